module nce_ctx_active (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // activation
  input  logic             activate,
  input  logic [1:0]       activate_ctx,
  input  logic             activate_commit,
  input  logic [3:0]       stage_hold,
  output logic [3:0]       staged_commit,

  // pending copies, register layout without unused bits
  input  logic [3:0][17:0] pending_cfg0,
  input  logic [3:0][26:0] pending_cfg1,
  input  logic [3:0][15:0] pending_cfg2,
  input  logic [3:0][7:0]  pending_cfg3,
  input  logic [3:0][25:0] pending_cfg4,
  input  logic [3:0][25:0] pending_cfg5,
  input  logic [3:0][13:0] pending_cfg6,
  input  logic [3:0]       commit,
  input  logic [3:0]       pending_write,

  // context state
  output logic [3:0]       ctx_on,
  output logic [3:0]       ctx_source,

  // partition settings
  output logic [3:0]       cfg_system,
  output logic [3:0]       cfg_dmrs_type,
  output logic [11:0]      cfg_delta,
  output logic [3:0]       cfg_nscid,
  output logic [3:0]       cfg_source,
  output logic [7:0]       cfg_bundle,
  output logic [63:0]      cfg_nid,
  output logic [31:0]      cfg_cover,
  output logic [7:0]       cfg_port_en,
  output logic [55:0]      cfg_lmask,
  output logic [47:0]      cfg_seq_offset,
  output logic [23:0]      cfg_store_base,
  output logic [3:0][35:0] cfg_start_rb,
  output logic [3:0][27:0] cfg_nrb,

  // drain and output settings per context
  output logic [3:0][7:0]       drain_d,
  output logic [3:0][7:0]       drain_dlast,
  output logic [3:0][8:0]       drain_nb,
  output logic [3:0][7:0]       drain_reorder_base,
  output logic [3:0][7:0]       drain_w_side,
  output logic [3:0][3:0][6:0]  drain_count,
  output logic [3:0][3:0][7:0]  drain_raddr,
  output logic [3:0][3:0]       drain_lastshort
);

  logic [3:0][17:0] staged_cfg0;
  logic [3:0][26:0] staged_cfg1;
  logic [3:0][15:0] staged_cfg2;
  logic [3:0][7:0] staged_cfg3;
  logic [3:0][25:0] staged_cfg4;
  logic [3:0][25:0] staged_cfg5;
  logic [3:0][13:0] staged_cfg6;
  logic [3:0] staged_clk;
  logic [3:0][17:0] active_cfg0;
  logic [3:0][26:0] active_cfg1;
  logic [3:0][15:0] active_cfg2;
  logic [3:0][7:0] active_cfg3;
  logic [3:0][25:0] active_cfg4;
  logic [3:0][25:0] active_cfg5;
  logic [3:0][13:0] active_cfg6;
  logic [3:0] active_clk;
  logic derive_pending;
  logic derive_clk;

  // staged copies
  // each trails its pending copy by one clk edge, so the edge after a take
  // still finds the values from before the take edge
  for (genvar c = 0; c < 4; c++) begin : g_staged
    logic write_seen;
    logic stale;
    logic load;

    logic [17:0] copy0;
    logic [26:0] copy1;
    logic [15:0] copy2;
    logic [7:0] copy3;
    logic [25:0] copy4;
    logic [25:0] copy5;
    logic [13:0] copy6;

    assign load = !stage_hold[c] && (write_seen || stale);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_seen <= 1'b0;
        stale <= 1'b1;
        staged_commit[c] <= 1'b0;
      end else begin
        write_seen <= pending_write[c];
        stale <= stage_hold[c] && (stale || write_seen);
        if (!stage_hold[c]) begin
          staged_commit[c] <= commit[c];
        end
      end
    end

    nce_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (load || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (staged_clk[c])
    );

    always_ff @(posedge staged_clk[c]) begin
      if (!reset_n) begin
        copy0 <= '0;
        copy1 <= '0;
        copy2 <= '0;
        copy3 <= '0;
        copy4 <= '0;
        copy5 <= '0;
        copy6 <= '0;
      end else begin
        copy0 <= pending_cfg0[c];
        copy1 <= pending_cfg1[c];
        copy2 <= pending_cfg2[c];
        copy3 <= pending_cfg3[c];
        copy4 <= pending_cfg4[c];
        copy5 <= pending_cfg5[c];
        copy6 <= pending_cfg6[c];
      end
    end

    assign staged_cfg0[c] = copy0;
    assign staged_cfg1[c] = copy1;
    assign staged_cfg2[c] = copy2;
    assign staged_cfg3[c] = copy3;
    assign staged_cfg4[c] = copy4;
    assign staged_cfg5[c] = copy5;
    assign staged_cfg6[c] = copy6;
  end

  // active copies
  for (genvar c = 0; c < 4; c++) begin : g_active
    logic load;

    logic [17:0] copy0;
    logic [26:0] copy1;
    logic [15:0] copy2;
    logic [7:0] copy3;
    logic [25:0] copy4;
    logic [25:0] copy5;
    logic [13:0] copy6;

    assign load = activate && activate_commit && (activate_ctx == 2'(c));

    nce_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (load || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk[c])
    );

    always_ff @(posedge active_clk[c]) begin
      if (!reset_n) begin
        copy0 <= '0;
        copy1 <= '0;
        copy2 <= '0;
        copy3 <= '0;
        copy4 <= '0;
        copy5 <= '0;
        copy6 <= '0;
      end else begin
        copy0 <= staged_cfg0[c];
        copy1 <= staged_cfg1[c];
        copy2 <= staged_cfg2[c];
        copy3 <= staged_cfg3[c];
        copy4 <= staged_cfg4[c];
        copy5 <= staged_cfg5[c];
        copy6 <= staged_cfg6[c];
      end
    end

    assign active_cfg0[c] = copy0;
    assign active_cfg1[c] = copy1;
    assign active_cfg2[c] = copy2;
    assign active_cfg3[c] = copy3;
    assign active_cfg4[c] = copy4;
    assign active_cfg5[c] = copy5;
    assign active_cfg6[c] = copy6;
  end

  // settings taken straight from the active copies
  for (genvar c = 0; c < 4; c++) begin : g_fields
    assign ctx_on[c] = (active_cfg0[c][8:0] != 9'd0);
    assign ctx_source[c] = active_cfg0[c][11];
    assign cfg_bundle[2*c +: 2] = active_cfg0[c][10:9];
    assign cfg_source[c] = active_cfg0[c][11];
    assign cfg_system[c] = active_cfg0[c][12];
    assign cfg_dmrs_type[c] = active_cfg0[c][13];
    assign cfg_delta[3*c +: 3] = active_cfg0[c][16:14];
    assign cfg_nscid[c] = active_cfg0[c][17];
    assign cfg_nid[16*c +: 16] = active_cfg4[c][15:0];
    assign cfg_cover[8*c +: 8] = active_cfg4[c][23:16];
    assign cfg_port_en[2*c +: 2] = active_cfg4[c][25:24];
    assign cfg_seq_offset[12*c +: 12] = active_cfg5[c][11:0];
    assign cfg_lmask[14*c +: 14] = active_cfg5[c][25:12];
    assign cfg_store_base[6*c +: 6] = active_cfg6[c][5:0];
    assign drain_d[c] = active_cfg2[c][7:0];
    assign drain_dlast[c] = active_cfg2[c][15:8];
    assign drain_w_side[c] = active_cfg3[c];
    assign drain_reorder_base[c] = active_cfg6[c][13:6];
  end

  // derived values follow one cycle after an activation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      derive_pending <= 1'b0;
    end else begin
      derive_pending <= activate && activate_commit;
    end
  end

  nce_clock_gate u_derive_gate (
    .clk         (clk),
    .enable      (derive_pending || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (derive_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_derive
    logic [8:0] n_rb;
    logic [1:0] shift;
    logic [8:0] size_mask;
    logic [3:0][8:0] start;
    logic [3:0][8:0] finish;
    logic short_last;

    assign n_rb = active_cfg0[c][8:0];
    assign shift = (active_cfg0[c][10:9] == 2'd0) ? 2'd0 : (active_cfg0[c][10:9] == 2'd2) ? 2'd2 : 2'd1;
    assign size_mask = (9'd1 << shift) - 9'd1;
    assign start[0] = 9'd0;
    assign start[1] = active_cfg1[c][8:0];
    assign start[2] = active_cfg1[c][17:9];
    assign start[3] = active_cfg1[c][26:18];
    assign finish[0] = start[1];
    assign finish[1] = start[2];
    assign finish[2] = start[3];
    assign finish[3] = n_rb;
    assign short_last = ((n_rb & size_mask) != 9'd0);

    always_ff @(posedge derive_clk) begin
      if (!reset_n) begin
        drain_nb[c] <= '0;
      end else begin
        drain_nb[c] <= 9'((10'(n_rb) + 10'(size_mask)) >> shift);
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_partition
      logic [8:0] count_rb;

      assign count_rb = finish[p] - start[p];

      always_ff @(posedge derive_clk) begin
        if (!reset_n) begin
          cfg_start_rb[p][9*c +: 9] <= '0;
          cfg_nrb[p][7*c +: 7] <= '0;
          drain_count[c][p] <= '0;
          drain_raddr[c][p] <= '0;
          drain_lastshort[c][p] <= 1'b0;
        end else begin
          cfg_start_rb[p][9*c +: 9] <= start[p];
          cfg_nrb[p][7*c +: 7] <= count_rb[6:0];
          drain_count[c][p] <= 7'((8'(count_rb[6:0]) + 8'(size_mask)) >> shift);
          drain_raddr[c][p] <= active_cfg6[c][13:6] + 8'(start[p] >> shift);
          drain_lastshort[c][p] <= short_last && (count_rb != 9'd0) && (finish[p] == n_rb);
        end
      end
    end
  end

endmodule
