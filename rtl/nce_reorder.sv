module nce_reorder (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // corrected bundles from the partitions
  input  logic [3:0]            bun_valid,
  input  logic [3:0][79:0]      bun_data,
  input  logic [3:0][10:0]      bun_index,

  // output side
  input  logic                  read_enable,
  input  logic [7:0]            read_address,
  output logic [320:0]          read_data,
  output logic                  idle
);

  logic [3:0] hold_full;
  logic [3:0][328:0] hold_word;
  logic [3:0] grant;
  logic [1:0] pointer;
  logic write_valid;
  logic [7:0] write_address;
  logic [320:0] write_data;
  logic [328:0] grant_word;
  logic write_clk;
  logic [3:0][127:0] macro_write;
  // each macro keeps four fields, and the first one the usable bit too
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][127:0] macro_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic macro_enable;
  logic [7:0] macro_address;

  // assembly and holding registers
  for (genvar p = 0; p < 4; p++) begin : g_hold
    logic [2:0][79:0] segment;
    logic [2:0] segment_clk;
    logic hold_clk;
    logic [328:0] word;
    logic [1:0] beat;
    logic complete;

    assign beat = bun_index[p][2:1];
    assign complete = bun_valid[p] && (beat == 2'd3);

    for (genvar q = 0; q < 3; q++) begin : g_segment
      nce_clock_gate u_segment_gate (
        .clk         (clk),
        .enable      ((bun_valid[p] && (beat == 2'(q))) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (segment_clk[q])
      );

      always_ff @(posedge segment_clk[q]) begin
        segment[q] <= bun_data[p];
      end
    end

    nce_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (complete || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    // address, usable, then fields 0 to 15
    always_ff @(posedge hold_clk) begin
      word <= {bun_index[p][10:3], bun_index[p][0], segment[0], segment[1], segment[2], bun_data[p]};
    end

    assign hold_word[p] = word;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hold_full[p] <= 1'b0;
      end else if (complete) begin
        hold_full[p] <= 1'b1;
      end else if (grant[p]) begin
        hold_full[p] <= 1'b0;
      end
    end
  end

  // round-robin write arbiter
  always_comb begin
    grant = '0;
    for (int step = 3; step >= 0; step--) begin
      if (hold_full[2'(pointer + 2'(step))]) begin
        grant = 4'd1 << (2'(pointer + 2'(step)));
      end
    end
  end

  always_comb begin
    grant_word = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        grant_word = hold_word[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= (grant != 4'd0);
      if (grant != 4'd0) begin
        pointer <= pointer + 2'd1;
      end
    end
  end

  nce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((grant != 4'd0) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= grant_word[328:321];
    write_data <= grant_word[320:0];
  end

  assign idle = (hold_full == 4'd0) && !write_valid;

  // 256 x 512 buffer from four macros, one bundle beat of four fields in each
  assign macro_enable = write_valid || read_enable;
  assign macro_address = write_valid ? write_address : read_address;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    if (m == 0) begin : g_flag
      assign macro_write[m] = {47'd0, write_data[320], write_data[319-80*m -: 80]};
    end else begin : g_plain
      assign macro_write[m] = {48'd0, write_data[319-80*m -: 80]};
    end

    nce_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (write_valid),
      .address    (macro_address),
      .write_data (macro_write[m]),
      .read_data  (macro_read[m])
    );
  end

  assign read_data = {macro_read[0][80], macro_read[0][79:0], macro_read[1][79:0], macro_read[2][79:0], macro_read[3][79:0]};

endmodule
