module nce_base_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_stop,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic ready_q;
  logic head_valid;
  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic push;
  logic head_load;
  logic spare_load;
  logic head_open;
  logic spare_open;
  logic head_clk;
  logic spare_clk;

  assign in_ready = ready_q && reset_n;
  assign out_valid = head_valid;
  assign push = in_valid && in_ready;

  // the head takes the spare entry first, else the pins
  assign head_load = (push && (!head_valid || (out_pop && !spare_valid))) || (out_pop && spare_valid);
  assign spare_load = push && head_valid && !out_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (out_pop) begin
        head_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (out_pop) begin
        spare_valid <= 1'b0;
      end
      ready_q <= !in_stop && !(spare_load || (spare_valid && !out_pop));
    end
  end

  // data banks
  // a bank takes the pins whenever it is free, beat or not, so that no input port reaches a clock gate;
  // the valid flags mark the loads that hold a beat
  assign head_open = !head_valid || out_pop;
  assign spare_open = head_valid && !spare_valid && !out_pop;

  nce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  nce_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_open || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
