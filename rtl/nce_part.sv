module nce_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         grid_valid,
  input  logic [191:0] grid_data,
  input  logic [25:0]  grid_index,
  input  logic [2:0]   grid_type,
  output logic         grid_credit,

  input  logic         est_valid,
  input  logic [191:0] est_data,
  input  logic [25:0]  est_index,
  input  logic         est_port,
  output logic         est_credit,

  input  logic [3:0]   cfg_system,
  input  logic [3:0]   cfg_dmrs_type,
  input  logic [11:0]  cfg_delta,
  input  logic [3:0]   cfg_nscid,
  input  logic [3:0]   cfg_source,
  input  logic [7:0]   cfg_bundle,
  input  logic [63:0]  cfg_nid,
  input  logic [31:0]  cfg_cover,
  input  logic [7:0]   cfg_port_en,
  input  logic [55:0]  cfg_lmask,
  input  logic [47:0]  cfg_seq_offset,
  input  logic [23:0]  cfg_store_base,
  input  logic [35:0]  cfg_start_rb,
  input  logic [27:0]  cfg_nrb,

  input  logic         cfg_drain_valid,
  input  logic [1:0]   cfg_drain_ctx,
  input  logic [5:0]   cfg_drain_base,
  input  logic [6:0]   cfg_drain_count,
  input  logic [7:0]   cfg_drain_raddr,
  input  logic [7:0]   cfg_drain_d,
  input  logic [7:0]   cfg_drain_dlast,
  input  logic         cfg_drain_lastshort,
  input  logic         cfg_drain_source,

  output logic         bun_valid,
  output logic [79:0]  bun_data,
  output logic [10:0]  bun_index,
  output logic         sts_drain_done,
  output logic         sts_overflow
);

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // settings
  logic [3:0]  system_q;
  logic [3:0]  dmrs_type_q;
  logic [11:0] delta_q;
  logic [3:0]  nscid_q;
  logic [3:0]  source_q;
  logic [7:0]  bundle_q;
  logic [63:0] nid_q;
  logic [31:0] cover_q;
  logic [7:0]  port_en_q;
  logic [55:0] lmask_q;
  logic [47:0] seq_offset_q;
  logic [23:0] store_base_q;
  logic [35:0] start_rb_q;
  logic [27:0] nrb_q;
  logic        drain_valid_q;
  logic [5:0]  drain_base_q;
  logic [6:0]  drain_count_q;
  logic [7:0]  drain_raddr_q;
  logic [7:0]  drain_d_q;
  logic [7:0]  drain_dlast_q;
  logic        drain_lastshort_q;
  logic        drain_source_q;

  always_ff @(posedge clk) begin
    system_q <= cfg_system;
    dmrs_type_q <= cfg_dmrs_type;
    delta_q <= cfg_delta;
    nscid_q <= cfg_nscid;
    source_q <= cfg_source;
    bundle_q <= cfg_bundle;
    nid_q <= cfg_nid;
    cover_q <= cfg_cover;
    port_en_q <= cfg_port_en;
    lmask_q <= cfg_lmask;
    seq_offset_q <= cfg_seq_offset;
    store_base_q <= cfg_store_base;
    start_rb_q <= cfg_start_rb;
    nrb_q <= cfg_nrb;
    drain_base_q <= cfg_drain_base;
    drain_count_q <= cfg_drain_count;
    drain_raddr_q <= cfg_drain_raddr;
    drain_d_q <= cfg_drain_d;
    drain_dlast_q <= cfg_drain_dlast;
    drain_lastshort_q <= cfg_drain_lastshort;
    drain_source_q <= cfg_drain_source;
  end

  always_ff @(posedge clk) begin
    if (reset) drain_valid_q <= 1'b0;
    else drain_valid_q <= cfg_drain_valid;
  end

  // input FIFOs
  logic         grid_head_valid;
  logic [219:0] grid_head;
  logic         grid_pop;
  logic         grid_credit_q;
  logic         est_head_valid;
  logic [204:0] est_head;
  logic         est_pop;
  logic         est_credit_q;

  nce_part_fifo #(
    .WIDTH (220)
  ) u_grid_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (grid_valid),
    .in_data    ({grid_data, grid_index[25:1], grid_type}),
    .pop        (grid_pop),
    .head_valid (grid_head_valid),
    .head_data  (grid_head),
    .credit     (grid_credit_q)
  );

  nce_part_fifo #(
    .WIDTH (205)
  ) u_est_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (est_valid),
    .in_data    ({est_data, est_index[25:24], est_index[11:3], est_index[1], est_port}),
    .pop        (est_pop),
    .head_valid (est_head_valid),
    .head_data  (est_head),
    .credit     (est_credit_q)
  );

  assign grid_credit = grid_credit_q && !reset;
  assign est_credit = est_credit_q && !reset;

  // control
  logic       pilot_ce;
  logic       pilot_we;
  logic [8:0] pilot_addr;
  logic       estimate_ce;
  logic       estimate_we;
  logic [8:0] estimate_addr;
  logic       seq_ready;
  logic       seq_start;
  logic [1:0] seq_start_ctx;
  logic [7:0] seq_start_slot;
  logic [3:0] seq_start_symbol;
  logic       lane_select_valid;
  logic       lane_select_est;
  logic       item_1_valid;
  logic       item_1_est;
  logic [2:0] item_1_phase;
  logic       item_1_in_range;
  logic       item_2_data_free;
  logic [1:0] item_2_flags;
  logic       regen_active;
  logic       lane_active;
  logic       acc_valid;
  logic       acc_flush;
  logic       acc_start;
  logic       acc_end;
  logic [5:0] acc_word;
  logic       acc_write_pending;
  logic       clear;
  logic [5:0] clear_base;
  logic [6:0] clear_count;
  logic       drain_done;
  logic       drain_start;

  nce_part_ctrl u_ctrl (
    .clk               (clk),
    .reset             (reset),
    .cfg_source        (source_q),
    .cfg_bundle        (bundle_q),
    .cfg_store_base    (store_base_q),
    .cfg_nrb           (nrb_q),
    .grid_head_valid   (grid_head_valid),
    .grid_head_ctx     (grid_head[27:26]),
    .grid_head_slot    (grid_head[25:18]),
    .grid_head_symbol  (grid_head[17:14]),
    .grid_head_beat    (grid_head[13:5]),
    .grid_head_first   (grid_head[4]),
    .grid_head_last    (grid_head[3]),
    .grid_head_kind    (grid_head[2]),
    .grid_head_mask    (grid_head[1:0]),
    .grid_pop          (grid_pop),
    .est_head_valid    (est_head_valid),
    .est_head_ctx      (est_head[12:11]),
    .est_head_beat     (est_head[10:2]),
    .est_head_last     (est_head[1]),
    .est_head_port     (est_head[0]),
    .est_pop           (est_pop),
    .pilot_ce          (pilot_ce),
    .pilot_we          (pilot_we),
    .pilot_addr        (pilot_addr),
    .estimate_ce       (estimate_ce),
    .estimate_we       (estimate_we),
    .estimate_addr     (estimate_addr),
    .seq_ready         (seq_ready),
    .seq_start         (seq_start),
    .seq_start_ctx     (seq_start_ctx),
    .seq_start_slot    (seq_start_slot),
    .seq_start_symbol  (seq_start_symbol),
    .lane_select_valid (lane_select_valid),
    .lane_select_est   (lane_select_est),
    .item_1_valid      (item_1_valid),
    .item_1_est        (item_1_est),
    .item_1_phase      (item_1_phase),
    .item_1_in_range   (item_1_in_range),
    .item_2_data_free  (item_2_data_free),
    .item_2_flags      (item_2_flags),
    .regen_active      (regen_active),
    .lane_active       (lane_active),
    .acc_valid         (acc_valid),
    .acc_flush         (acc_flush),
    .acc_start         (acc_start),
    .acc_end           (acc_end),
    .acc_word          (acc_word),
    .acc_write_pending (acc_write_pending),
    .clear             (clear),
    .clear_base        (clear_base),
    .clear_count       (clear_count),
    .drain_request     (drain_valid_q),
    .drain_done        (drain_done),
    .drain_start       (drain_start)
  );

  // beat data registers
  logic [191:0] grid_1_data;
  logic [191:0] est_1_data;
  logic [191:0] item_1_data;
  logic [191:0] item_2_data;
  logic         grid_data_clk;
  logic         est_data_clk;
  logic         item_1_clk;
  logic         item_2_clk;

  nce_clock_gate u_grid_data_gate (
    .clk         (clk),
    .enable      (grid_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (grid_data_clk)
  );

  nce_clock_gate u_est_data_gate (
    .clk         (clk),
    .enable      (est_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (est_data_clk)
  );

  nce_clock_gate u_item_1_gate (
    .clk         (clk),
    .enable      (lane_select_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (item_1_clk)
  );

  nce_clock_gate u_item_2_gate (
    .clk         (clk),
    .enable      (item_1_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (item_2_clk)
  );

  always_ff @(posedge grid_data_clk) begin
    grid_1_data <= grid_head[219:28];
  end

  always_ff @(posedge est_data_clk) begin
    est_1_data <= est_head[204:13];
  end

  always_ff @(posedge item_1_clk) begin
    item_1_data <= lane_select_est ? est_1_data : grid_1_data;
  end

  always_ff @(posedge item_2_clk) begin
    item_2_data <= item_1_data;
  end

  // pilot and estimate buffers
  logic [191:0] pilot_rdata;
  logic [191:0] estimate_rdata;

  nce_elem_buf u_pilot_buffer (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .ce      (pilot_ce),
    .we      (pilot_we),
    .addr    (pilot_addr),
    .wdata   (grid_1_data),
    .rdata   (pilot_rdata)
  );

  nce_elem_buf u_estimate_buffer (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .ce      (estimate_ce),
    .we      (estimate_we),
    .addr    (estimate_addr),
    .wdata   (est_1_data),
    .rdata   (estimate_rdata)
  );

  // sequence generator
  logic [3:0] seq_qpsk;
  logic [7:0] seq_weights;
  logic [1:0] seq_flags;

  nce_seq_gen u_seq_gen (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (seq_start),
    .start_ctx      (seq_start_ctx),
    .start_slot     (seq_start_slot),
    .start_symbol   (seq_start_symbol),
    .cfg_system     (system_q),
    .cfg_dmrs_type  (dmrs_type_q),
    .cfg_delta      (delta_q),
    .cfg_nscid      (nscid_q),
    .cfg_source     (source_q),
    .cfg_nid        (nid_q),
    .cfg_cover      (cover_q),
    .cfg_port_en    (port_en_q),
    .cfg_lmask      (lmask_q),
    .cfg_seq_offset (seq_offset_q),
    .cfg_start_rb   (start_rb_q),
    .ready          (seq_ready),
    .beat_valid     (item_1_valid && item_1_est),
    .beat_phase     (item_1_phase),
    .beat_in_range  (item_1_in_range),
    .qpsk           (seq_qpsk),
    .weights        (seq_weights),
    .flags          (seq_flags)
  );

  // regeneration
  logic [191:0] residual;
  logic [1:0]   residual_flags;

  nce_regen u_regen (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .active     (regen_active),
    .received   (pilot_rdata),
    .estimate_a (estimate_rdata),
    .beat_data  (item_2_data),
    .data_free  (item_2_data_free),
    .qpsk       (seq_qpsk),
    .weights    (seq_weights),
    .flags_in   (item_2_data_free ? item_2_flags : seq_flags),
    .residual   (residual),
    .flags      (residual_flags)
  );

  // outer-product lanes
  logic [335:0] terms [2];
  logic [1:0]   term_flags;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    nce_lane u_lane (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .active   (lane_active),
      .residual (residual[191 - 96*lane -: 96]),
      .flag_in  (residual_flags[1 - lane]),
      .terms    (terms[lane]),
      .flag     (term_flags[1 - lane])
    );
  end

  // bundle sums
  logic         drain_read;
  logic [5:0]   drain_word;
  logic [455:0] read_word;
  logic         overflow;

  nce_accum u_accum (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .item_valid    (acc_valid),
    .item_flush    (acc_flush),
    .item_start    (acc_start),
    .item_end      (acc_end),
    .item_word     (acc_word),
    .terms_0       (terms[0]),
    .terms_1       (terms[1]),
    .flag_0        (term_flags[1]),
    .flag_1        (term_flags[0]),
    .clear         (clear),
    .clear_base    (clear_base),
    .clear_count   (clear_count),
    .drain_read    (drain_read),
    .drain_word    (drain_word),
    .read_word     (read_word),
    .write_pending (acc_write_pending),
    .overflow      (overflow)
  );

  assign sts_overflow = overflow && !reset;

  // drain and bias correction
  logic bun_valid_q;
  logic done;

  nce_bias u_bias (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start           (drain_start),
    .drain_base      (drain_base_q),
    .drain_count     (drain_count_q),
    .drain_raddr     (drain_raddr_q),
    .drain_d         (drain_d_q),
    .drain_dlast     (drain_dlast_q),
    .drain_lastshort (drain_lastshort_q),
    .drain_source    (drain_source_q),
    .drain_read      (drain_read),
    .drain_word      (drain_word),
    .read_word       (read_word),
    .bun_valid       (bun_valid_q),
    .bun_data        (bun_data),
    .bun_index       (bun_index),
    .done            (done)
  );

  assign bun_valid = bun_valid_q && !reset;
  assign sts_drain_done = done && !reset;
  assign drain_done = done;

endmodule
