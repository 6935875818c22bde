module nce_regfile (
  input  logic             aclk,
  input  logic             reset_n,
  input  logic             scan_en,

  // register port
  input  logic             axi_awvalid,
  output logic             axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  // clk domain levels
  input  logic             clk_reset_n,
  input  logic             status_busy,
  input  logic [3:0]       status_drain,
  input  logic [3:0]       status_ctx_on,
  input  logic [15:0]      unusable_count,

  // clk domain events, already in this domain
  input  logic [3:0]       commit_taken,
  input  logic             error_order,
  input  logic             error_inactive,
  input  logic             error_overflow,

  // pending copies
  output logic [3:0][17:0] pending_cfg0,
  output logic [3:0][26:0] pending_cfg1,
  output logic [3:0][15:0] pending_cfg2,
  output logic [3:0][7:0]  pending_cfg3,
  output logic [3:0][25:0] pending_cfg4,
  output logic [3:0][25:0] pending_cfg5,
  output logic [3:0][13:0] pending_cfg6,
  output logic [3:0]       commit,
  output logic [3:0]       pending_write
);

  localparam logic [31:0] IDENTITY = 32'h4E43_4501;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [9:0] read_word;
  logic [31:0] read_data;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_now;
  logic read_now;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic [31:0] write_mask;
  logic write_context;
  logic [1:0] write_ctx;
  logic [2:0] write_reg;
  logic [2:0] error;
  logic pending_clk;

  // handshakes
  assign axi_awready = awready_q && reset_n;
  assign axi_wready = wready_q && reset_n;
  assign axi_arready = arready_q && reset_n;
  assign axi_bvalid = bvalid_q && reset_n;
  assign axi_rvalid = rvalid_q && reset_n;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;
  assign axi_rdata = read_data;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign write_now = aw_full && w_full && !bvalid_q;
  assign read_now = ar_full && !rvalid_q;
  assign aw_full_next = (aw_full && !write_now) || aw_take;
  assign w_full_next = (w_full && !write_now) || w_take;
  assign ar_full_next = (ar_full && !read_now) || ar_take;

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready_q <= !aw_full_next;
      wready_q <= !w_full_next;
      arready_q <= !ar_full_next;
      if (write_now) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_now) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // request registers
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      write_word <= axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_take) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // write decode
  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  assign write_context = (write_word[9:5] == 5'b00010);
  assign write_ctx = write_word[4:3];
  assign write_reg = write_word[2:0];

  // pending copies
  nce_clock_gate u_pending_gate (
    .clk         (aclk),
    .enable      ((write_now && write_context) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_pending
    logic [6:0][31:0] current;
    logic [6:0][31:0] merged;
    logic selected;

    assign selected = write_context && (write_ctx == 2'(c));
    assign pending_write[c] = write_now && selected;
    assign current[0] = {14'd0, pending_cfg0[c]};
    assign current[1] = {5'd0, pending_cfg1[c]};
    assign current[2] = {16'd0, pending_cfg2[c]};
    assign current[3] = {8'd0, pending_cfg3[c], 16'd0};
    assign current[4] = {6'd0, pending_cfg4[c]};
    assign current[5] = {2'd0, pending_cfg5[c][25:12], 4'd0, pending_cfg5[c][11:0]};
    assign current[6] = {16'd0, pending_cfg6[c][13:6], 2'd0, pending_cfg6[c][5:0]};

    for (genvar r = 0; r < 7; r++) begin : g_merge
      assign merged[r] = (current[r] & ~write_mask) | (write_data & write_mask);
    end

    always_ff @(posedge pending_clk) begin
      if (!reset_n) begin
        pending_cfg0[c] <= '0;
        pending_cfg1[c] <= '0;
        pending_cfg2[c] <= '0;
        pending_cfg3[c] <= '0;
        pending_cfg4[c] <= '0;
        pending_cfg5[c] <= '0;
        pending_cfg6[c] <= '0;
      end else if (selected) begin
        case (write_reg)
          3'd0: pending_cfg0[c] <= merged[0][17:0];
          3'd1: pending_cfg1[c] <= merged[1][26:0];
          3'd2: pending_cfg2[c] <= merged[2][15:0];
          3'd3: pending_cfg3[c] <= merged[3][23:16];
          3'd4: pending_cfg4[c] <= merged[4][25:0];
          3'd5: pending_cfg5[c] <= {merged[5][29:16], merged[5][11:0]};
          3'd6: pending_cfg6[c] <= {merged[6][15:8], merged[6][5:0]};
          default: ;
        endcase
      end
    end

    // a write to any setting of the context withdraws its commit
    always_ff @(posedge aclk) begin
      if (!reset_n) begin
        commit[c] <= 1'b0;
      end else if (write_now && selected && (write_reg == 3'd7) && write_strobe[0] && write_data[0]) begin
        commit[c] <= 1'b1;
      end else if ((write_now && selected && (write_reg != 3'd7) && (write_strobe != 4'd0)) || commit_taken[c]) begin
        commit[c] <= 1'b0;
      end
    end
  end

  // sticky errors
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      error <= '0;
    end else begin
      error[0] <= error_order || (error[0] && !(write_now && (write_word == 10'h002) && write_strobe[0] && write_data[0]));
      error[1] <= error_inactive || (error[1] && !(write_now && (write_word == 10'h002) && write_strobe[0] && write_data[1]));
      error[2] <= error_overflow || (error[2] && !(write_now && (write_word == 10'h002) && write_strobe[0] && write_data[2]));
    end
  end

  // read data
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (read_now) begin
      read_data <= '0;
      if (read_word == 10'h000) begin
        read_data <= IDENTITY;
      end
      if (read_word == 10'h001) begin
        read_data <= {22'd0, status_ctx_on & {4{clk_reset_n}}, status_drain & {4{clk_reset_n}}, status_busy && clk_reset_n, !clk_reset_n};
      end
      if (read_word == 10'h002) begin
        read_data <= {29'd0, error[2:0]};
      end
      if (read_word == 10'h003) begin
        read_data <= {16'd0, unusable_count & {16{clk_reset_n}}};
      end
      if (read_word[9:5] == 5'b00010) begin
        case (read_word[2:0])
          3'd0: read_data <= {14'd0, pending_cfg0[read_word[4:3]]};
          3'd1: read_data <= {5'd0, pending_cfg1[read_word[4:3]]};
          3'd2: read_data <= {16'd0, pending_cfg2[read_word[4:3]]};
          3'd3: read_data <= {8'd0, pending_cfg3[read_word[4:3]], 16'd0};
          3'd4: read_data <= {6'd0, pending_cfg4[read_word[4:3]]};
          3'd5: read_data <= {2'd0, pending_cfg5[read_word[4:3]][25:12], 4'd0, pending_cfg5[read_word[4:3]][11:0]};
          3'd6: read_data <= {16'd0, pending_cfg6[read_word[4:3]][13:6], 2'd0, pending_cfg6[read_word[4:3]][5:0]};
          default: read_data <= {31'd0, commit[read_word[4:3]]};
        endcase
      end
    end
  end

endmodule
