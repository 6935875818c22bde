module nce_part_ctrl (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  cfg_source,
  input  logic [7:0]  cfg_bundle,
  input  logic [23:0] cfg_store_base,
  input  logic [27:0] cfg_nrb,

  // grid head: ctx, slot, symbol, beat, first, last, kind, lane masks
  input  logic        grid_head_valid,
  input  logic [1:0]  grid_head_ctx,
  input  logic [7:0]  grid_head_slot,
  input  logic [3:0]  grid_head_symbol,
  input  logic [8:0]  grid_head_beat,
  input  logic        grid_head_first,
  input  logic        grid_head_last,
  input  logic        grid_head_kind,
  input  logic [1:0]  grid_head_mask,
  output logic        grid_pop,

  // estimate head
  input  logic        est_head_valid,
  input  logic [1:0]  est_head_ctx,
  input  logic [8:0]  est_head_beat,
  input  logic        est_head_last,
  input  logic        est_head_port,
  output logic        est_pop,

  // element buffers
  output logic        pilot_ce,
  output logic        pilot_we,
  output logic [8:0]  pilot_addr,
  output logic        estimate_ce,
  output logic        estimate_we,
  output logic [8:0]  estimate_addr,

  // sequence generator
  input  logic        seq_ready,
  output logic        seq_start,
  output logic [1:0]  seq_start_ctx,
  output logic [7:0]  seq_start_slot,
  output logic [3:0]  seq_start_symbol,

  // lane items
  output logic        lane_select_valid,
  output logic        lane_select_est,
  output logic        item_1_valid,
  output logic        item_1_est,
  output logic [2:0]  item_1_phase,
  output logic        item_1_in_range,
  output logic        item_2_data_free,
  output logic [1:0]  item_2_flags,
  output logic        regen_active,
  output logic        lane_active,

  // accumulation control, two cycles ahead of the lane outputs
  output logic        acc_valid,
  output logic        acc_flush,
  output logic        acc_start,
  output logic        acc_end,
  output logic [5:0]  acc_word,
  input  logic        acc_write_pending,

  output logic        clear,
  output logic [5:0]  clear_base,
  output logic [6:0]  clear_count,

  // drain
  input  logic        drain_request,
  input  logic        drain_done,
  output logic        drain_start
);

  localparam int ACC_DELAY = 5;
  localparam int HISTORY = 10;

  // pop decision
  logic       est_second_head;
  logic       second_pass;
  logic       hold_lanes;
  logic       est_candidate;
  logic       grid_candidate;
  logic       candidate;
  logic       candidate_est;
  logic       candidate_last;
  logic       stream_open;
  logic       stream_est;
  logic       stream_closed;
  logic       continue_stream;
  logic       start_stream;
  logic       lane_pop;
  logic       flush;
  logic       quiet;
  logic       drain_pending;
  logic       drain_busy;
  logic [HISTORY-1:0] history;
  logic       second_pass_active;

  assign est_second_head = est_head_valid && est_head_port;
  assign second_pass = est_second_head || second_pass_active;
  assign hold_lanes = drain_pending || drain_busy;
  assign est_candidate = est_second_head && seq_ready && !hold_lanes;
  assign grid_candidate = grid_head_valid && grid_head_kind && !second_pass && !hold_lanes;
  assign candidate = est_candidate || grid_candidate;
  assign candidate_est = est_candidate;
  assign candidate_last = est_candidate ? est_head_last : grid_head_last;
  assign quiet = history[5:0] == 6'd0;
  assign continue_stream = stream_open && stream_est == candidate_est;
  assign start_stream = !continue_stream && stream_closed && quiet;
  assign lane_pop = candidate && (continue_stream || start_stream);
  assign flush = !stream_closed && ((candidate && !continue_stream) || drain_pending);

  assign est_pop = est_head_valid && (!est_head_port || (est_candidate && lane_pop));
  assign grid_pop = grid_head_valid && (!grid_head_kind || (grid_candidate && lane_pop));

  always_ff @(posedge clk) begin
    if (reset) begin
      second_pass_active <= 1'b0;
      stream_open <= 1'b0;
      stream_est <= 1'b0;
      stream_closed <= 1'b1;
      history <= '0;
    end else begin
      if (est_pop && est_head_port) second_pass_active <= !est_head_last;
      if (lane_pop) begin
        stream_open <= !candidate_last;
        stream_est <= candidate_est;
        stream_closed <= candidate_last;
      end else if (flush) begin
        stream_open <= 1'b0;
        stream_closed <= 1'b1;
      end
      history <= {history[HISTORY-2:0], lane_pop || flush};
    end
  end

  // first stage registers
  logic       grid_1_valid;
  logic       grid_1_kind;
  logic [1:0] grid_1_ctx;
  logic [8:0] grid_1_beat;
  logic       grid_1_first;
  logic [1:0] grid_1_mask;
  logic       est_1_valid;
  logic       est_1_port;
  logic [1:0] est_1_ctx;
  logic [8:0] est_1_beat;
  logic       flush_1;
  logic       forced_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      grid_1_valid <= 1'b0;
      est_1_valid <= 1'b0;
      flush_1 <= 1'b0;
    end else begin
      grid_1_valid <= grid_pop;
      est_1_valid <= est_pop;
      flush_1 <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_pop) begin
      grid_1_kind <= grid_head_kind;
      grid_1_ctx <= grid_head_ctx;
      seq_start_slot <= grid_head_slot;
      seq_start_symbol <= grid_head_symbol;
      grid_1_beat <= grid_head_beat;
      grid_1_first <= grid_head_first;
      grid_1_mask <= grid_head_mask;
    end
    if (est_pop) begin
      est_1_port <= est_head_port;
      est_1_ctx <= est_head_ctx;
      est_1_beat <= est_head_beat;
    end
    forced_1 <= start_stream;
  end

  // element buffers
  assign pilot_we = grid_1_valid && !grid_1_kind;
  assign pilot_ce = pilot_we || (est_1_valid && est_1_port);
  assign pilot_addr = pilot_we ? grid_1_beat : est_1_beat;
  assign estimate_ce = est_1_valid;
  assign estimate_we = !est_1_port;
  assign estimate_addr = est_1_beat;

  assign seq_start = grid_1_valid && !grid_1_kind && grid_1_beat == 9'd0;
  assign seq_start_ctx = grid_1_ctx;

  // beats of a pass arrive in order from 0, so each source counts its own
  // resource blocks instead of dividing the beat number by 6
  logic [1:0] ctx;
  logic [8:0] beat;
  logic [6:0] block;
  logic [2:0] phase;
  logic [6:0] nrb;
  logic [1:0] bundle_code;
  logic [1:0] bundle_shift;
  logic [1:0] bundle_mask;
  logic [6:0] bundle;
  logic       in_range;
  logic       block_start;
  logic       block_end;
  logic       source;
  logic [6:0] est_block;
  logic [2:0] est_phase;
  logic [6:0] grid_block;
  logic [2:0] grid_phase;

  assign lane_select_est = est_1_valid && est_1_port;
  assign lane_select_valid = lane_select_est || (grid_1_valid && grid_1_kind);
  assign ctx = lane_select_est ? est_1_ctx : grid_1_ctx;
  assign beat = lane_select_est ? est_1_beat : grid_1_beat;

  always_comb begin
    if (beat == 9'd0) begin
      block = 7'd0;
      phase = 3'd0;
    end else if (lane_select_est) begin
      block = est_block;
      phase = est_phase;
    end else begin
      block = grid_block;
      phase = grid_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      est_block <= 7'd0;
      est_phase <= 3'd0;
      grid_block <= 7'd0;
      grid_phase <= 3'd0;
    end else if (lane_select_valid) begin
      if (lane_select_est) begin
        est_block <= phase == 3'd5 ? block + 7'd1 : block;
        est_phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
      end else begin
        grid_block <= phase == 3'd5 ? block + 7'd1 : block;
        grid_phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
      end
    end
  end

  assign nrb = cfg_nrb[7*ctx +: 7];
  assign bundle_code = cfg_bundle[2*ctx +: 2];
  assign bundle_shift = bundle_code == 2'd2 ? 2'd2 : bundle_code == 2'd0 ? 2'd0 : 2'd1;
  assign bundle_mask = bundle_code == 2'd2 ? 2'd3 : bundle_code == 2'd0 ? 2'd0 : 2'd1;
  assign bundle = block >> bundle_shift;
  assign in_range = block < nrb;
  assign block_start = phase == 3'd0 && (block[1:0] & bundle_mask) == 2'd0;
  assign block_end = phase == 3'd5 && ((block[1:0] & bundle_mask) == bundle_mask || block == nrb - 7'd1);
  assign source = cfg_source[ctx];

  logic       acc_valid_1;
  logic       acc_flush_1;
  logic       acc_start_1;
  logic       acc_end_1;
  logic [5:0] acc_word_1;
  logic       data_free_1;
  logic [1:0] flags_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      item_1_valid <= 1'b0;
      acc_valid_1 <= 1'b0;
    end else begin
      item_1_valid <= lane_select_valid;
      acc_valid_1 <= flush_1 || (lane_select_valid && in_range);
    end
  end

  always_ff @(posedge clk) begin
    item_1_est <= lane_select_est;
    item_1_phase <= phase;
    item_1_in_range <= in_range;
    data_free_1 <= !lane_select_est;
    flags_1 <= {2{in_range && source}} & grid_1_mask;
    acc_flush_1 <= flush_1;
    acc_start_1 <= forced_1 || block_start;
    acc_end_1 <= block_end;
    acc_word_1 <= cfg_store_base[6*ctx +: 6] + bundle[5:0];
  end

  always_ff @(posedge clk) begin
    item_2_data_free <= data_free_1;
    item_2_flags <= flags_1;
  end

  // accumulation control delay
  logic [ACC_DELAY-1:0] acc_valid_d;
  logic [ACC_DELAY-1:0] acc_flush_d;
  logic [ACC_DELAY-1:0] acc_start_d;
  logic [ACC_DELAY-1:0] acc_end_d;
  logic [5:0]           acc_word_d [ACC_DELAY];
  logic [5:0]           item_d;

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid_d <= '0;
      item_d <= '0;
    end else begin
      acc_valid_d <= {acc_valid_d[ACC_DELAY-2:0], acc_valid_1};
      item_d <= {item_d[4:0], item_1_valid};
    end
  end

  always_ff @(posedge clk) begin
    acc_flush_d <= {acc_flush_d[ACC_DELAY-2:0], acc_flush_1};
    acc_start_d <= {acc_start_d[ACC_DELAY-2:0], acc_start_1};
    acc_end_d <= {acc_end_d[ACC_DELAY-2:0], acc_end_1};
    acc_word_d[0] <= acc_word_1;
    for (int i = 1; i < ACC_DELAY; i++) begin
      acc_word_d[i] <= acc_word_d[i-1];
    end
  end

  assign acc_valid = acc_valid_d[ACC_DELAY-1];
  assign acc_flush = acc_flush_d[ACC_DELAY-1];
  assign acc_start = acc_start_d[ACC_DELAY-1];
  assign acc_end = acc_end_d[ACC_DELAY-1];
  assign acc_word = acc_word_d[ACC_DELAY-1];

  // item_d[k] holds an item of stage k + 2
  assign regen_active = item_d[0] || item_d[1] || item_d[2];
  assign lane_active = item_d[3] || item_d[4] || item_d[5];

  // valid bits of the context cleared at the first beat of its slot
  logic [6:0] clear_nrb;
  logic [1:0] clear_code;

  assign clear_nrb = cfg_nrb[7*grid_1_ctx +: 7];
  assign clear_code = cfg_bundle[2*grid_1_ctx +: 2];

  always_ff @(posedge clk) begin
    if (reset) clear <= 1'b0;
    else clear <= grid_1_valid && grid_1_first;
  end

  always_ff @(posedge clk) begin
    clear_base <= cfg_store_base[6*grid_1_ctx +: 6];
    if (clear_code == 2'd2) clear_count <= 7'(({1'b0, clear_nrb} + 8'd3) >> 2);
    else if (clear_code == 2'd0) clear_count <= clear_nrb;
    else clear_count <= 7'(({1'b0, clear_nrb} + 8'd1) >> 1);
  end

  // drain
  logic idle;

  assign idle = stream_closed && history == '0 && !acc_write_pending && !flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pending <= 1'b0;
      drain_busy <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= drain_pending && idle;
      if (drain_request) drain_pending <= 1'b1;
      else if (drain_pending && idle) drain_pending <= 1'b0;
      if (drain_pending && idle) drain_busy <= 1'b1;
      else if (drain_done) drain_busy <= 1'b0;
    end
  end

endmodule
