module nce_drain_ctrl (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // requests and context settings
  input  logic [3:0]           drain_request,
  input  logic [3:0]           ctx_source,
  input  logic [23:0]          ctx_store_base,
  input  logic [3:0][7:0]      ctx_d,
  input  logic [3:0][7:0]      ctx_dlast,
  input  logic [3:0][8:0]      ctx_nb,
  input  logic [3:0][7:0]      ctx_reorder_base,
  input  logic [3:0][7:0]      ctx_w_side,
  input  logic [3:0][3:0][6:0] ctx_count,
  input  logic [3:0][3:0][7:0] ctx_raddr,
  input  logic [3:0][3:0]      ctx_lastshort,

  // partitions
  output logic                 drain_valid,
  output logic [1:0]           drain_ctx,
  output logic [5:0]           drain_base,
  output logic [3:0][6:0]      drain_count,
  output logic [3:0][7:0]      drain_raddr,
  output logic [7:0]           drain_d,
  output logic [7:0]           drain_dlast,
  output logic [3:0]           drain_lastshort,
  output logic                 drain_source,
  input  logic [3:0]           drain_done,

  // reorder buffer and output
  input  logic                 reorder_idle,
  input  logic                 output_reading,
  output logic                 output_start,
  output logic [1:0]           output_ctx,
  output logic [8:0]           output_nb,
  output logic [7:0]           output_base,
  output logic [7:0]           output_w_side,

  // state
  output logic [3:0]           drain_busy,
  output logic                 busy
);

  logic [3:0] pending;
  logic running;
  logic waiting;
  logic [3:0] done_seen;
  logic start;
  logic [1:0] select;
  logic settings_clk;

  // lowest pending context first
  always_comb begin
    select = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pending[c]) begin
        select = 2'(c);
      end
    end
  end

  assign start = (pending != 4'd0) && !running && !waiting && !output_start && !output_reading;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      running <= 1'b0;
      waiting <= 1'b0;
      done_seen <= '0;
      drain_valid <= 1'b0;
      output_start <= 1'b0;
    end else begin
      pending <= (pending & ~(start ? (4'd1 << select) : 4'd0)) | drain_request;
      drain_valid <= start;
      output_start <= waiting && reorder_idle;
      if (start) begin
        running <= 1'b1;
        done_seen <= '0;
      end else if (running && (done_seen == 4'hF)) begin
        running <= 1'b0;
        waiting <= 1'b1;
      end else if (running) begin
        done_seen <= done_seen | drain_done;
      end else if (waiting && reorder_idle) begin
        waiting <= 1'b0;
      end
    end
  end

  // drain copy of the settings
  nce_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      drain_ctx <= '0;
      drain_base <= '0;
      drain_count <= '0;
      drain_raddr <= '0;
      drain_d <= '0;
      drain_dlast <= '0;
      drain_lastshort <= '0;
      drain_source <= 1'b0;
      output_nb <= '0;
      output_base <= '0;
      output_w_side <= '0;
    end else begin
      drain_ctx <= select;
      drain_base <= ctx_store_base[6*select +: 6];
      drain_count <= ctx_count[select];
      drain_raddr <= ctx_raddr[select];
      drain_d <= ctx_d[select];
      drain_dlast <= ctx_dlast[select];
      drain_lastshort <= ctx_lastshort[select];
      drain_source <= ctx_source[select];
      output_nb <= ctx_nb[select];
      output_base <= ctx_reorder_base[select];
      output_w_side <= ctx_w_side[select];
    end
  end

  assign output_ctx = drain_ctx;

  for (genvar c = 0; c < 4; c++) begin : g_busy
    assign drain_busy[c] = pending[c] || (running && (drain_ctx == 2'(c)));
  end

  assign busy = (pending != 4'd0) || running || waiting;

endmodule
