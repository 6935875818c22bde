module nce_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          aclk,
  input  logic          aresetn,

  input  logic          grid_valid,
  output logic          grid_ready,
  input  logic [767:0]  grid_data,
  input  logic [25:0]   grid_index,
  input  logic [8:0]    grid_type,

  input  logic          est_valid,
  output logic          est_ready,
  input  logic [767:0]  est_data,
  input  logic [25:0]   est_index,
  input  logic          est_port,

  output logic          cov_valid,
  input  logic          cov_ready,
  output logic [319:0]  cov_data,
  output logic [11:0]   cov_index,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  localparam int GRID_WIDTH = 768 + 26 + 9;
  localparam int EST_WIDTH = 768 + 26 + 1;
  localparam int GRID_NORTH_WIDTH = 384 + 26 + 5;
  localparam int EST_NORTH_WIDTH = 384 + 26 + 1;
  localparam int BUN_WIDTH = 80 + 11;

  // resets
  logic clk_reset_n;
  logic port_reset_n;
  logic aclk_reset_n;
  logic [3:0] part_reset_n;

  // base and stations
  logic grid_head_valid;
  logic [GRID_WIDTH-1:0] grid_head;
  logic grid_pop;
  logic grid_forward;
  logic est_head_valid;
  logic [EST_WIDTH-1:0] est_head;
  logic est_pop;
  logic est_forward;
  logic est_stop;
  logic foot_grid_valid;
  logic [GRID_WIDTH-1:0] foot_grid;
  logic foot_est_valid;
  logic [EST_WIDTH-1:0] foot_est;
  logic north_grid_valid;
  logic [GRID_NORTH_WIDTH-1:0] north_grid;
  logic north_est_valid;
  logic [EST_NORTH_WIDTH-1:0] north_est;

  // partition ports
  logic [3:0] part_grid_valid;
  logic [3:0][191:0] part_grid_data;
  logic [3:0][25:0] part_grid_index;
  logic [3:0][2:0] part_grid_type;
  logic [3:0] part_grid_credit;
  logic [3:0] part_est_valid;
  logic [3:0][191:0] part_est_data;
  logic [3:0][25:0] part_est_index;
  logic [3:0] part_est_port;
  logic [3:0] part_est_credit;
  logic [3:0] part_bun_valid;
  logic [3:0][79:0] part_bun_data;
  logic [3:0][10:0] part_bun_index;
  logic [3:0] part_drain_done;
  logic [3:0] part_overflow;

  // credits and status back from the partitions
  logic [3:0] north_grid_credit;
  logic [3:0] north_est_credit;
  logic [3:0] grid_credit;
  logic [3:0] est_credit;
  logic [3:0] bun_valid;
  logic [3:0][79:0] bun_data;
  logic [3:0][10:0] bun_index;
  logic [3:0] drain_done;
  logic [3:0] overflow;

  // contexts
  logic [3:0][17:0] pending_cfg0;
  logic [3:0][26:0] pending_cfg1;
  logic [3:0][15:0] pending_cfg2;
  logic [3:0][7:0] pending_cfg3;
  logic [3:0][25:0] pending_cfg4;
  logic [3:0][25:0] pending_cfg5;
  logic [3:0][13:0] pending_cfg6;
  logic [3:0] commit;
  logic [3:0] pending_write;
  logic [3:0] staged_commit;
  logic [3:0] stage_hold;
  logic [3:0] commit_take;
  logic activate;
  logic [1:0] activate_ctx;
  logic activate_commit;
  logic [3:0] ctx_on;
  logic [3:0] ctx_source;
  logic [3:0] cfg_system;
  logic [3:0] cfg_dmrs_type;
  logic [11:0] cfg_delta;
  logic [3:0] cfg_nscid;
  logic [3:0] cfg_source;
  logic [7:0] cfg_bundle;
  logic [63:0] cfg_nid;
  logic [31:0] cfg_cover;
  logic [7:0] cfg_port_en;
  logic [55:0] cfg_lmask;
  logic [47:0] cfg_seq_offset;
  logic [23:0] cfg_store_base;
  logic [3:0][35:0] cfg_start_rb;
  logic [3:0][27:0] cfg_nrb;
  logic [3:0][7:0] ctx_d;
  logic [3:0][7:0] ctx_dlast;
  logic [3:0][8:0] ctx_nb;
  logic [3:0][7:0] ctx_reorder_base;
  logic [3:0][7:0] ctx_w_side;
  logic [3:0][3:0][6:0] ctx_count;
  logic [3:0][3:0][7:0] ctx_raddr;
  logic [3:0][3:0] ctx_lastshort;

  // drains and output
  logic [3:0] drain_request;
  logic drain_valid;
  logic [1:0] drain_ctx;
  logic [5:0] drain_base;
  logic [3:0][6:0] drain_count;
  logic [3:0][7:0] drain_raddr;
  logic [7:0] drain_d;
  logic [7:0] drain_dlast;
  logic [3:0] drain_lastshort;
  logic drain_source;
  logic [3:0] drain_busy;
  logic drain_ctrl_busy;
  logic reorder_idle;
  logic output_reading;
  logic output_start;
  logic [1:0] output_ctx;
  logic [8:0] output_nb;
  logic [7:0] output_base;
  logic [7:0] output_w_side;
  logic output_busy;
  logic read_enable;
  logic [7:0] read_address;
  logic [320:0] read_data;
  logic smooth_valid;
  logic smooth_ready;
  logic [319:0] smooth_data;
  logic [11:0] smooth_index;
  logic cov_head_valid;
  logic unusable_sent;
  logic [15:0] unusable_count;

  // events
  logic error_order;
  logic error_inactive;
  logic [3:0] commit_taken;
  logic order_event;
  logic inactive_event;
  logic overflow_event;

  // resets
  nce_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (clk_reset_n)
  );

  nce_reset_sync u_aclk_reset (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .reset_out_n (aclk_reset_n)
  );

  // a second synchronizer at the south edge gates the pin handshakes, so
  // that the ready and valid outputs do not wait for a reset net from the
  // middle of the die
  nce_reset_sync u_port_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_reset_n)
  );

  // one register a partition, placed at its pins
  always_ff @(posedge clk) begin
    part_reset_n <= {4{clk_reset_n}};
  end

  // base FIFOs at the south pins
  nce_base_fifo #(
    .WIDTH (GRID_WIDTH)
  ) u_grid_fifo (
    .clk       (clk),
    .reset_n   (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (grid_valid),
    .in_ready  (grid_ready),
    .in_stop   (1'b0),
    .in_data   ({grid_data, grid_index, grid_type}),
    .out_valid (grid_head_valid),
    .out_pop   (grid_pop),
    .out_data  (grid_head)
  );

  nce_base_fifo #(
    .WIDTH (EST_WIDTH)
  ) u_est_fifo (
    .clk       (clk),
    .reset_n   (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (est_valid),
    .in_ready  (est_ready),
    .in_stop   (est_stop),
    .in_data   ({est_data, est_index, est_port}),
    .out_valid (est_head_valid),
    .out_pop   (est_pop),
    .out_data  (est_head)
  );

  // pass ordering
  nce_pass_ctrl u_pass_ctrl (
    .clk             (clk),
    .reset_n         (clk_reset_n),
    .grid_valid      (grid_head_valid),
    .grid_index      (grid_head[34:9]),
    .grid_kind       (grid_head[8]),
    .grid_pop        (grid_pop),
    .grid_forward    (grid_forward),
    .est_valid       (est_head_valid),
    .est_index       (est_head[26:1]),
    .est_port        (est_head[0]),
    .est_pop         (est_pop),
    .est_forward     (est_forward),
    .pin_grid_take   (grid_valid && grid_ready),
    .pin_grid_first  (grid_index[2]),
    .pin_grid_ctx    (grid_index[25:24]),
    .pin_est_take    (est_valid && est_ready),
    .pin_est_port    (est_port),
    .pin_est_last    (est_index[1]),
    .est_stop        (est_stop),
    .grid_credit     (grid_credit),
    .est_credit      (est_credit),
    .ctx_on          (ctx_on),
    .ctx_source      (ctx_source),
    .drain_busy      (drain_busy),
    .staged_commit   (staged_commit),
    .stage_hold      (stage_hold),
    .commit_take     (commit_take),
    .activate        (activate),
    .activate_ctx    (activate_ctx),
    .activate_commit (activate_commit),
    .error_order     (error_order),
    .error_inactive  (error_inactive),
    .drain_request   (drain_request)
  );

  // foot station at the bottom of the column
  nce_station #(
    .WIDTH (GRID_WIDTH)
  ) u_grid_foot (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .scan_en   (scan_en),
    .in_valid  (grid_forward),
    .in_data   (grid_head),
    .out_valid (foot_grid_valid),
    .out_data  (foot_grid)
  );

  nce_station #(
    .WIDTH (EST_WIDTH)
  ) u_est_foot (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .scan_en   (scan_en),
    .in_valid  (est_forward),
    .in_data   (est_head),
    .out_valid (foot_est_valid),
    .out_data  (foot_est)
  );

  // channel station for the north pair: slots 4 to 7
  nce_station #(
    .WIDTH (GRID_NORTH_WIDTH)
  ) u_grid_channel (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .scan_en   (scan_en),
    .in_valid  (foot_grid_valid),
    .in_data   ({foot_grid[418:35], foot_grid[34:9], foot_grid[8], foot_grid[3:0]}),
    .out_valid (north_grid_valid),
    .out_data  (north_grid)
  );

  nce_station #(
    .WIDTH (EST_NORTH_WIDTH)
  ) u_est_channel (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .scan_en   (scan_en),
    .in_valid  (foot_est_valid),
    .in_data   ({foot_est[410:27], foot_est[26:1], foot_est[0]}),
    .out_valid (north_est_valid),
    .out_data  (north_est)
  );

  // untangling: partition p takes slots 2p and 2p+1
  assign part_grid_valid[0] = foot_grid_valid;
  assign part_grid_data[0] = foot_grid[802:611];
  assign part_grid_index[0] = foot_grid[34:9];
  assign part_grid_type[0] = {foot_grid[8], foot_grid[7:6]};
  assign part_grid_valid[1] = foot_grid_valid;
  assign part_grid_data[1] = foot_grid[610:419];
  assign part_grid_index[1] = foot_grid[34:9];
  assign part_grid_type[1] = {foot_grid[8], foot_grid[5:4]};
  assign part_grid_valid[2] = north_grid_valid;
  assign part_grid_data[2] = north_grid[414:223];
  assign part_grid_index[2] = north_grid[30:5];
  assign part_grid_type[2] = {north_grid[4], north_grid[3:2]};
  assign part_grid_valid[3] = north_grid_valid;
  assign part_grid_data[3] = north_grid[222:31];
  assign part_grid_index[3] = north_grid[30:5];
  assign part_grid_type[3] = {north_grid[4], north_grid[1:0]};

  assign part_est_valid[0] = foot_est_valid;
  assign part_est_data[0] = foot_est[794:603];
  assign part_est_index[0] = foot_est[26:1];
  assign part_est_port[0] = foot_est[0];
  assign part_est_valid[1] = foot_est_valid;
  assign part_est_data[1] = foot_est[602:411];
  assign part_est_index[1] = foot_est[26:1];
  assign part_est_port[1] = foot_est[0];
  assign part_est_valid[2] = north_est_valid;
  assign part_est_data[2] = north_est[410:219];
  assign part_est_index[2] = north_est[26:1];
  assign part_est_port[2] = north_est[0];
  assign part_est_valid[3] = north_est_valid;
  assign part_est_data[3] = north_est[218:27];
  assign part_est_index[3] = north_est[26:1];
  assign part_est_port[3] = north_est[0];

  // credits return through matching stations
  nce_flag_station #(
    .WIDTH (4)
  ) u_credit_channel (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .in_flags  ({part_grid_credit[3:2], part_est_credit[3:2]}),
    .out_flags ({north_grid_credit[3:2], north_est_credit[3:2]})
  );

  assign north_grid_credit[1:0] = part_grid_credit[1:0];
  assign north_est_credit[1:0] = part_est_credit[1:0];

  nce_flag_station #(
    .WIDTH (8)
  ) u_credit_foot (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .in_flags  ({north_grid_credit, north_est_credit}),
    .out_flags ({grid_credit, est_credit})
  );

  // partitions
  nce_part u_part0 (
    .clk                 (clk),
    .rst_n               (part_reset_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .grid_valid          (part_grid_valid[0]),
    .grid_data           (part_grid_data[0]),
    .grid_index          (part_grid_index[0]),
    .grid_type           (part_grid_type[0]),
    .grid_credit         (part_grid_credit[0]),
    .est_valid           (part_est_valid[0]),
    .est_data            (part_est_data[0]),
    .est_index           (part_est_index[0]),
    .est_port            (part_est_port[0]),
    .est_credit          (part_est_credit[0]),
    .cfg_system          (cfg_system),
    .cfg_dmrs_type       (cfg_dmrs_type),
    .cfg_delta           (cfg_delta),
    .cfg_nscid           (cfg_nscid),
    .cfg_source          (cfg_source),
    .cfg_bundle          (cfg_bundle),
    .cfg_nid             (cfg_nid),
    .cfg_cover           (cfg_cover),
    .cfg_port_en         (cfg_port_en),
    .cfg_lmask           (cfg_lmask),
    .cfg_seq_offset      (cfg_seq_offset),
    .cfg_store_base      (cfg_store_base),
    .cfg_start_rb        (cfg_start_rb[0]),
    .cfg_nrb             (cfg_nrb[0]),
    .cfg_drain_valid     (drain_valid),
    .cfg_drain_ctx       (drain_ctx),
    .cfg_drain_base      (drain_base),
    .cfg_drain_count     (drain_count[0]),
    .cfg_drain_raddr     (drain_raddr[0]),
    .cfg_drain_d         (drain_d),
    .cfg_drain_dlast     (drain_dlast),
    .cfg_drain_lastshort (drain_lastshort[0]),
    .cfg_drain_source    (drain_source),
    .bun_valid           (part_bun_valid[0]),
    .bun_data            (part_bun_data[0]),
    .bun_index           (part_bun_index[0]),
    .sts_drain_done      (part_drain_done[0]),
    .sts_overflow        (part_overflow[0])
  );

  nce_part u_part1 (
    .clk                 (clk),
    .rst_n               (part_reset_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .grid_valid          (part_grid_valid[1]),
    .grid_data           (part_grid_data[1]),
    .grid_index          (part_grid_index[1]),
    .grid_type           (part_grid_type[1]),
    .grid_credit         (part_grid_credit[1]),
    .est_valid           (part_est_valid[1]),
    .est_data            (part_est_data[1]),
    .est_index           (part_est_index[1]),
    .est_port            (part_est_port[1]),
    .est_credit          (part_est_credit[1]),
    .cfg_system          (cfg_system),
    .cfg_dmrs_type       (cfg_dmrs_type),
    .cfg_delta           (cfg_delta),
    .cfg_nscid           (cfg_nscid),
    .cfg_source          (cfg_source),
    .cfg_bundle          (cfg_bundle),
    .cfg_nid             (cfg_nid),
    .cfg_cover           (cfg_cover),
    .cfg_port_en         (cfg_port_en),
    .cfg_lmask           (cfg_lmask),
    .cfg_seq_offset      (cfg_seq_offset),
    .cfg_store_base      (cfg_store_base),
    .cfg_start_rb        (cfg_start_rb[1]),
    .cfg_nrb             (cfg_nrb[1]),
    .cfg_drain_valid     (drain_valid),
    .cfg_drain_ctx       (drain_ctx),
    .cfg_drain_base      (drain_base),
    .cfg_drain_count     (drain_count[1]),
    .cfg_drain_raddr     (drain_raddr[1]),
    .cfg_drain_d         (drain_d),
    .cfg_drain_dlast     (drain_dlast),
    .cfg_drain_lastshort (drain_lastshort[1]),
    .cfg_drain_source    (drain_source),
    .bun_valid           (part_bun_valid[1]),
    .bun_data            (part_bun_data[1]),
    .bun_index           (part_bun_index[1]),
    .sts_drain_done      (part_drain_done[1]),
    .sts_overflow        (part_overflow[1])
  );

  nce_part u_part2 (
    .clk                 (clk),
    .rst_n               (part_reset_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .grid_valid          (part_grid_valid[2]),
    .grid_data           (part_grid_data[2]),
    .grid_index          (part_grid_index[2]),
    .grid_type           (part_grid_type[2]),
    .grid_credit         (part_grid_credit[2]),
    .est_valid           (part_est_valid[2]),
    .est_data            (part_est_data[2]),
    .est_index           (part_est_index[2]),
    .est_port            (part_est_port[2]),
    .est_credit          (part_est_credit[2]),
    .cfg_system          (cfg_system),
    .cfg_dmrs_type       (cfg_dmrs_type),
    .cfg_delta           (cfg_delta),
    .cfg_nscid           (cfg_nscid),
    .cfg_source          (cfg_source),
    .cfg_bundle          (cfg_bundle),
    .cfg_nid             (cfg_nid),
    .cfg_cover           (cfg_cover),
    .cfg_port_en         (cfg_port_en),
    .cfg_lmask           (cfg_lmask),
    .cfg_seq_offset      (cfg_seq_offset),
    .cfg_store_base      (cfg_store_base),
    .cfg_start_rb        (cfg_start_rb[2]),
    .cfg_nrb             (cfg_nrb[2]),
    .cfg_drain_valid     (drain_valid),
    .cfg_drain_ctx       (drain_ctx),
    .cfg_drain_base      (drain_base),
    .cfg_drain_count     (drain_count[2]),
    .cfg_drain_raddr     (drain_raddr[2]),
    .cfg_drain_d         (drain_d),
    .cfg_drain_dlast     (drain_dlast),
    .cfg_drain_lastshort (drain_lastshort[2]),
    .cfg_drain_source    (drain_source),
    .bun_valid           (part_bun_valid[2]),
    .bun_data            (part_bun_data[2]),
    .bun_index           (part_bun_index[2]),
    .sts_drain_done      (part_drain_done[2]),
    .sts_overflow        (part_overflow[2])
  );

  nce_part u_part3 (
    .clk                 (clk),
    .rst_n               (part_reset_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .grid_valid          (part_grid_valid[3]),
    .grid_data           (part_grid_data[3]),
    .grid_index          (part_grid_index[3]),
    .grid_type           (part_grid_type[3]),
    .grid_credit         (part_grid_credit[3]),
    .est_valid           (part_est_valid[3]),
    .est_data            (part_est_data[3]),
    .est_index           (part_est_index[3]),
    .est_port            (part_est_port[3]),
    .est_credit          (part_est_credit[3]),
    .cfg_system          (cfg_system),
    .cfg_dmrs_type       (cfg_dmrs_type),
    .cfg_delta           (cfg_delta),
    .cfg_nscid           (cfg_nscid),
    .cfg_source          (cfg_source),
    .cfg_bundle          (cfg_bundle),
    .cfg_nid             (cfg_nid),
    .cfg_cover           (cfg_cover),
    .cfg_port_en         (cfg_port_en),
    .cfg_lmask           (cfg_lmask),
    .cfg_seq_offset      (cfg_seq_offset),
    .cfg_store_base      (cfg_store_base),
    .cfg_start_rb        (cfg_start_rb[3]),
    .cfg_nrb             (cfg_nrb[3]),
    .cfg_drain_valid     (drain_valid),
    .cfg_drain_ctx       (drain_ctx),
    .cfg_drain_base      (drain_base),
    .cfg_drain_count     (drain_count[3]),
    .cfg_drain_raddr     (drain_raddr[3]),
    .cfg_drain_d         (drain_d),
    .cfg_drain_dlast     (drain_dlast),
    .cfg_drain_lastshort (drain_lastshort[3]),
    .cfg_drain_source    (drain_source),
    .bun_valid           (part_bun_valid[3]),
    .bun_data            (part_bun_data[3]),
    .bun_index           (part_bun_index[3]),
    .sts_drain_done      (part_drain_done[3]),
    .sts_overflow        (part_overflow[3])
  );

  assign scan_out[19:16] = 4'd0;

  // corrected bundles toward the reorder buffer
  for (genvar p = 0; p < 4; p++) begin : g_bun
    nce_station #(
      .WIDTH (BUN_WIDTH)
    ) u_bun_station (
      .clk       (clk),
      .reset_n   (clk_reset_n),
      .scan_en   (scan_en),
      .in_valid  (part_bun_valid[p]),
      .in_data   ({part_bun_data[p], part_bun_index[p]}),
      .out_valid (bun_valid[p]),
      .out_data  ({bun_data[p], bun_index[p]})
    );
  end

  nce_flag_station #(
    .WIDTH (8)
  ) u_status_station (
    .clk       (clk),
    .reset_n   (clk_reset_n),
    .in_flags  ({part_drain_done, part_overflow}),
    .out_flags ({drain_done, overflow})
  );

  // contexts
  nce_ctx_active u_ctx_active (
    .clk                (clk),
    .reset_n            (clk_reset_n),
    .scan_en            (scan_en),
    .activate           (activate),
    .activate_ctx       (activate_ctx),
    .activate_commit    (activate_commit),
    .stage_hold         (stage_hold),
    .staged_commit      (staged_commit),
    .pending_cfg0       (pending_cfg0),
    .pending_cfg1       (pending_cfg1),
    .pending_cfg2       (pending_cfg2),
    .pending_cfg3       (pending_cfg3),
    .pending_cfg4       (pending_cfg4),
    .pending_cfg5       (pending_cfg5),
    .pending_cfg6       (pending_cfg6),
    .commit             (commit),
    .pending_write      (pending_write),
    .ctx_on             (ctx_on),
    .ctx_source         (ctx_source),
    .cfg_system         (cfg_system),
    .cfg_dmrs_type      (cfg_dmrs_type),
    .cfg_delta          (cfg_delta),
    .cfg_nscid          (cfg_nscid),
    .cfg_source         (cfg_source),
    .cfg_bundle         (cfg_bundle),
    .cfg_nid            (cfg_nid),
    .cfg_cover          (cfg_cover),
    .cfg_port_en        (cfg_port_en),
    .cfg_lmask          (cfg_lmask),
    .cfg_seq_offset     (cfg_seq_offset),
    .cfg_store_base     (cfg_store_base),
    .cfg_start_rb       (cfg_start_rb),
    .cfg_nrb            (cfg_nrb),
    .drain_d            (ctx_d),
    .drain_dlast        (ctx_dlast),
    .drain_nb           (ctx_nb),
    .drain_reorder_base (ctx_reorder_base),
    .drain_w_side       (ctx_w_side),
    .drain_count        (ctx_count),
    .drain_raddr        (ctx_raddr),
    .drain_lastshort    (ctx_lastshort)
  );

  // drains
  nce_drain_ctrl u_drain_ctrl (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .scan_en          (scan_en),
    .drain_request    (drain_request),
    .ctx_source       (ctx_source),
    .ctx_store_base   (cfg_store_base),
    .ctx_d            (ctx_d),
    .ctx_dlast        (ctx_dlast),
    .ctx_nb           (ctx_nb),
    .ctx_reorder_base (ctx_reorder_base),
    .ctx_w_side       (ctx_w_side),
    .ctx_count        (ctx_count),
    .ctx_raddr        (ctx_raddr),
    .ctx_lastshort    (ctx_lastshort),
    .drain_valid      (drain_valid),
    .drain_ctx        (drain_ctx),
    .drain_base       (drain_base),
    .drain_count      (drain_count),
    .drain_raddr      (drain_raddr),
    .drain_d          (drain_d),
    .drain_dlast      (drain_dlast),
    .drain_lastshort  (drain_lastshort),
    .drain_source     (drain_source),
    .drain_done       (drain_done),
    .reorder_idle     (reorder_idle),
    .output_reading   (output_reading),
    .output_start     (output_start),
    .output_ctx       (output_ctx),
    .output_nb        (output_nb),
    .output_base      (output_base),
    .output_w_side    (output_w_side),
    .drain_busy       (drain_busy),
    .busy             (drain_ctrl_busy)
  );

  // reorder buffer
  nce_reorder u_reorder (
    .clk          (clk),
    .reset_n      (clk_reset_n),
    .scan_en      (scan_en),
    .bun_valid    (bun_valid),
    .bun_data     (bun_data),
    .bun_index    (bun_index),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .idle         (reorder_idle)
  );

  // smoothing and output
  nce_smooth u_smooth (
    .clk            (clk),
    .reset_n        (clk_reset_n),
    .scan_en        (scan_en),
    .start          (output_start),
    .start_ctx      (output_ctx),
    .start_nb       (output_nb),
    .start_base     (output_base),
    .start_w_side   (output_w_side),
    .reading        (output_reading),
    .busy           (output_busy),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .cov_valid      (smooth_valid),
    .cov_ready      (smooth_ready),
    .cov_data       (smooth_data),
    .cov_index      (smooth_index)
  );

  // output stage at the south pins; its ready toward the column is a register
  nce_base_fifo #(
    .WIDTH (332)
  ) u_cov_fifo (
    .clk       (clk),
    .reset_n   (port_reset_n),
    .scan_en   (scan_en),
    .in_valid  (smooth_valid),
    .in_ready  (smooth_ready),
    .in_stop   (1'b0),
    .in_data   ({smooth_data, smooth_index}),
    .out_valid (cov_head_valid),
    .out_pop   (cov_valid && cov_ready),
    .out_data  ({cov_data, cov_index})
  );

  assign cov_valid = cov_head_valid && port_reset_n;

  // unusable bundles sent, counted a cycle after the handshake so that
  // cov_ready only reaches one register
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      unusable_sent <= 1'b0;
      unusable_count <= '0;
    end else begin
      unusable_sent <= cov_valid && cov_ready && !cov_index[1];
      if (unusable_sent) begin
        unusable_count <= unusable_count + 16'd1;
      end
    end
  end

  // events toward the register file
  for (genvar c = 0; c < 4; c++) begin : g_commit_event
    nce_cdc_event u_commit_taken (
      .source_clk     (clk),
      .source_reset_n (clk_reset_n),
      .source_event   (commit_take[c]),
      .target_clk     (aclk),
      .target_reset_n (aclk_reset_n),
      .target_event   (commit_taken[c])
    );
  end

  nce_cdc_event u_order_event (
    .source_clk     (clk),
    .source_reset_n (clk_reset_n),
    .source_event   (error_order),
    .target_clk     (aclk),
    .target_reset_n (aclk_reset_n),
    .target_event   (order_event)
  );

  nce_cdc_event u_inactive_event (
    .source_clk     (clk),
    .source_reset_n (clk_reset_n),
    .source_event   (error_inactive),
    .target_clk     (aclk),
    .target_reset_n (aclk_reset_n),
    .target_event   (inactive_event)
  );

  nce_cdc_event u_overflow_event (
    .source_clk     (clk),
    .source_reset_n (clk_reset_n),
    .source_event   (overflow != 4'd0),
    .target_clk     (aclk),
    .target_reset_n (aclk_reset_n),
    .target_event   (overflow_event)
  );

  // register file
  nce_regfile u_regfile (
    .aclk           (aclk),
    .reset_n        (aclk_reset_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .clk_reset_n    (clk_reset_n),
    .status_busy    (drain_ctrl_busy || output_busy),
    .status_drain   (drain_busy),
    .status_ctx_on  (ctx_on),
    .unusable_count (unusable_count),
    .commit_taken   (commit_taken),
    .error_order    (order_event),
    .error_inactive (inactive_event),
    .error_overflow (overflow_event),
    .pending_cfg0   (pending_cfg0),
    .pending_cfg1   (pending_cfg1),
    .pending_cfg2   (pending_cfg2),
    .pending_cfg3   (pending_cfg3),
    .pending_cfg4   (pending_cfg4),
    .pending_cfg5   (pending_cfg5),
    .pending_cfg6   (pending_cfg6),
    .commit         (commit),
    .pending_write  (pending_write)
  );

endmodule
