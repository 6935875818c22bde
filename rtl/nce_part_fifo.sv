module nce_part_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int DEPTH = 8;

  // port register
  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (reset) in_valid_q <= 1'b0;
    else in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // pointers
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       push;

  assign push = in_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      credit <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 3'd1;
      if (pop) read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
      credit <= pop;
    end
  end

  // storage, one clock gate per entry as its write enable
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = (push && write_pointer == 3'(i)) || reset;

    nce_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= in_data_q;
    end

    assign entry[i] = stored;
  end

  assign head_valid = count != 4'd0;
  assign head_data = entry[read_pointer];

endmodule
