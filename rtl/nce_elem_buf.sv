module nce_elem_buf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [8:0]   addr,
  input  logic [191:0] wdata,
  output logic [191:0] rdata
);

  // two banks of three macros, addr[8] selects the bank
  logic [191:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_ce;

    assign bank_ce = ce && addr[8] == 1'(bank);

    for (genvar column = 0; column < 3; column++) begin : g_column
      nce_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce),
        .we    (we),
        .addr  (addr[7:0]),
        .wdata (wdata[64*column +: 64]),
        .rdata (bank_rdata[bank][64*column +: 64])
      );
    end
  end

  // read data register
  logic read_q;
  logic bank_q;

  always_ff @(posedge clk) begin
    if (reset) read_q <= 1'b0;
    else read_q <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (ce && !we) bank_q <= addr[8];
  end

  logic data_clk;

  nce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_q || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= bank_rdata[bank_q];
  end

endmodule
