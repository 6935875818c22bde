module nce_pass_ctrl (
  input  logic        clk,
  input  logic        reset_n,

  // heads of the base FIFOs
  input  logic        grid_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0] grid_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        grid_kind,
  output logic        grid_pop,
  output logic        grid_forward,
  input  logic        est_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0] est_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        est_port,
  output logic        est_pop,
  output logic        est_forward,

  // beats taken at the pins
  input  logic        pin_grid_take,
  input  logic        pin_grid_first,
  input  logic [1:0]  pin_grid_ctx,
  input  logic        pin_est_take,
  input  logic        pin_est_port,
  input  logic        pin_est_last,
  output logic        est_stop,

  // credits back from the partitions
  input  logic [3:0]  grid_credit,
  input  logic [3:0]  est_credit,

  // context state
  input  logic [3:0]  ctx_on,
  input  logic [3:0]  ctx_source,
  input  logic [3:0]  drain_busy,
  input  logic [3:0]  staged_commit,
  output logic [3:0]  stage_hold,
  output logic [3:0]  commit_take,
  output logic        activate,
  output logic [1:0]  activate_ctx,
  output logic        activate_commit,

  // results
  output logic        error_order,
  output logic        error_inactive,
  output logic [3:0]  drain_request
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;
  localparam int CREDITS = 8;

  logic [1:0] pilot_state;
  logic [13:0] pilot_symbol;
  logic [1:0] estimate_state;
  logic [13:0] estimate_symbol;
  logic first_taken;
  logic [1:0] first_taken_ctx;
  logic [3:0] activate_done;
  logic [3:0][1:0] staged_beats;
  logic activated;
  logic [2:0] activate_wait;
  logic [3:0][3:0] grid_credits;
  logic [3:0][3:0] est_credits;
  logic [3:0][3:0] grid_credits_next;
  logic [3:0][3:0] est_credits_next;
  logic grid_credit_ok;
  logic est_credit_ok;

  logic [1:0] grid_ctx;
  logic [13:0] grid_symbol;
  logic grid_first;
  logic grid_last;
  logic grid_eos;
  logic grid_hold;
  logic grid_inactive;
  logic grid_pilot_ok;
  logic grid_ctx_pilot;
  logic grid_discard;
  logic pilot_void;

  logic [1:0] est_ctx;
  logic [13:0] est_symbol;
  logic est_last;
  logic est_eos;
  logic est_inactive;
  logic est_estimate_match;
  logic est_pilot_match;
  logic est_order;
  logic est_second_go;
  logic est_discard;
  logic est_release;
  logic est_slot_end;
  logic second_wait;
  logic second_ready;
  logic [3:0] closing;

  logic pilot_watch_load;
  logic pilot_watch_busy;
  logic [3:0][3:0] pilot_watch;
  logic free_watch_load;
  logic free_watch_busy;
  logic free_watch_eos;
  logic [1:0] free_watch_ctx;
  logic [3:0][3:0] free_watch;
  logic free_watch_done;
  logic slot_watch_load;
  logic [3:0] slot_watch_mask;
  logic [3:0][3:0] slot_watch;
  logic slot_watch_done;

  // grid head
  assign grid_ctx = grid_index[25:24];
  assign grid_symbol = grid_index[25:12];
  assign grid_first = grid_index[2];
  assign grid_last = grid_index[1];
  assign grid_eos = grid_index[0];

  // a data-free slot-first beat waits while pbuf holds a symbol of its
  // context, which keeps it behind a residual slot's last estimate passes
  assign grid_ctx_pilot = (pilot_state != FREE) && (pilot_symbol[13:12] == grid_ctx);
  assign activate = grid_valid && grid_first && !activated && !closing[grid_ctx] && !drain_busy[grid_ctx] && (grid_kind ? !grid_ctx_pilot : grid_pilot_ok);
  assign activate_ctx = grid_ctx;
  assign activate_commit = staged_commit[grid_ctx];

  assign grid_hold = grid_first && !(activated && (activate_wait == 3'd0));
  assign grid_inactive = !ctx_on[grid_ctx];
  assign grid_pilot_ok = (pilot_state == FREE) || ((pilot_state == FILL) && (pilot_symbol == grid_symbol));

  // the last beat of a pilot pass of an inactive context waits for pbuf
  // FREE and leaves pbuf FULL with its symbol, so that the symbol's port-B
  // pass frees it and no later slot-first beat of the context gets ahead
  assign grid_discard = grid_valid && !grid_hold && grid_inactive && (grid_kind || !grid_last || (pilot_state == FREE));
  assign pilot_void = grid_discard && !grid_kind && grid_last;
  assign grid_forward = grid_valid && !grid_hold && !grid_inactive && grid_credit_ok && (grid_kind || grid_pilot_ok);
  assign grid_pop = grid_discard || grid_forward;

  // estimate head
  assign est_ctx = est_index[25:24];
  assign est_symbol = est_index[25:12];
  assign est_last = est_index[1];
  assign est_eos = est_index[0];

  // a port-A beat may lead the slot's activation, so it is taken in any
  // state. A port-B beat of an inactive context waits for pbuf FULL like
  // any other, and its last beat frees both trackers.
  assign est_inactive = est_port && !ctx_on[est_ctx] && (pilot_state == FULL);
  assign est_estimate_match = (estimate_state == FULL) && (estimate_symbol == est_symbol);
  assign est_pilot_match = (pilot_symbol == est_symbol);
  assign est_second_go = (pilot_state == FULL) && est_pilot_match && !pilot_watch_busy;

  always_comb begin
    if (est_port) begin
      est_order = (pilot_state == FULL) && (!est_estimate_match || !est_pilot_match);
    end else begin
      est_order = !((estimate_state == FREE) || ((estimate_state == FILL) && (estimate_symbol == est_symbol)));
    end
  end

  assign est_forward = est_valid && !est_inactive && !est_order && est_credit_ok && (!est_port || est_second_go);
  assign est_discard = est_valid && !est_inactive && est_order;
  assign est_release = (est_forward || est_discard || (est_valid && est_inactive)) && est_port && est_last;
  assign est_slot_end = est_forward && est_port && est_last && est_eos && !ctx_source[est_ctx];
  assign est_pop = (est_valid && est_inactive) || est_discard || est_forward;
  assign error_order = est_discard;
  assign error_inactive = grid_discard || (est_valid && est_inactive);

  // slot-first beats taken at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_taken <= 1'b0;
      first_taken_ctx <= '0;
    end else begin
      first_taken <= pin_grid_take && pin_grid_first;
      first_taken_ctx <= pin_grid_ctx;
    end
  end

  // a second slot-first beat of a context taken while its staged copy is
  // still held shares that copy, so COMMIT is taken once
  for (genvar c = 0; c < 4; c++) begin : g_stage
    logic taken;

    assign taken = first_taken && (first_taken_ctx == 2'(c));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        activate_done[c] <= 1'b0;
        staged_beats[c] <= '0;
      end else begin
        activate_done[c] <= activate && (grid_ctx == 2'(c));
        staged_beats[c] <= staged_beats[c] + 2'(taken) - 2'(activate_done[c]);
      end
    end

    assign stage_hold[c] = taken || (staged_beats[c] != 2'd0);
    assign commit_take[c] = taken && (staged_beats[c] == 2'd0) && staged_commit[c];
  end

  // slot-first activation
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      activated <= 1'b0;
      activate_wait <= '0;
    end else begin
      if (activate) begin
        activated <= 1'b1;
        activate_wait <= 3'd4;
      end else if (grid_pop && grid_first) begin
        activated <= 1'b0;
      end else if (activate_wait != 3'd0) begin
        activate_wait <= activate_wait - 3'd1;
      end
    end
  end

  // credits
  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign grid_credits_next[p] = grid_credits[p] - 4'(grid_forward) + 4'(grid_credit[p]);
    assign est_credits_next[p] = est_credits[p] - 4'(est_forward) + 4'(est_credit[p]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        grid_credits[p] <= 4'(CREDITS);
        est_credits[p] <= 4'(CREDITS);
      end else begin
        grid_credits[p] <= grid_credits_next[p];
        est_credits[p] <= est_credits_next[p];
      end
    end
  end

  assign grid_credit_ok = (grid_credits[0] != 4'd0) && (grid_credits[1] != 4'd0) && (grid_credits[2] != 4'd0) && (grid_credits[3] != 4'd0);
  assign est_credit_ok = (est_credits[0] != 4'd0) && (est_credits[1] != 4'd0) && (est_credits[2] != 4'd0) && (est_credits[3] != 4'd0);

  // buffer trackers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pilot_state <= FREE;
      pilot_symbol <= '0;
      estimate_state <= FREE;
      estimate_symbol <= '0;
    end else begin
      if ((grid_forward && !grid_kind) || pilot_void) begin
        pilot_state <= grid_last ? FULL : FILL;
        pilot_symbol <= grid_symbol;
      end else if (est_release) begin
        pilot_state <= RELEASE;
      end else if (free_watch_done) begin
        pilot_state <= FREE;
      end
      if (est_forward && !est_port) begin
        estimate_state <= est_last ? FULL : FILL;
        estimate_symbol <= est_symbol;
      end else if (est_release) begin
        estimate_state <= FREE;
      end
    end
  end

  // each watch counts the credits that were outstanding when its beat went
  // out. Credits return in order, so the beat has left every partition's
  // input FIFO when all of them are back, whatever follows it on the bus.
  assign pilot_watch_load = grid_forward && !grid_kind && grid_last;
  assign free_watch_load = est_release;
  assign slot_watch_load = grid_forward && grid_kind && grid_last && grid_eos && ctx_source[grid_ctx];
  assign free_watch_done = free_watch_busy && (free_watch == '0);
  assign slot_watch_done = (slot_watch_mask != 4'd0) && (slot_watch == '0);

  for (genvar p = 0; p < 4; p++) begin : g_watch
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pilot_watch[p] <= '0;
        free_watch[p] <= '0;
        slot_watch[p] <= '0;
      end else begin
        if (pilot_watch_load) begin
          pilot_watch[p] <= 4'(CREDITS) - grid_credits_next[p];
        end else begin
          pilot_watch[p] <= pilot_watch[p] - 4'(grid_credit[p] && (pilot_watch[p] != 4'd0));
        end
        if (slot_watch_load) begin
          slot_watch[p] <= 4'(CREDITS) - grid_credits_next[p];
        end else begin
          slot_watch[p] <= slot_watch[p] - 4'(grid_credit[p] && (slot_watch[p] != 4'd0));
        end
        if (free_watch_load) begin
          free_watch[p] <= 4'(CREDITS) - est_credits_next[p];
        end else begin
          free_watch[p] <= free_watch[p] - 4'(est_credit[p] && (free_watch[p] != 4'd0));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pilot_watch_busy <= 1'b0;
      free_watch_busy <= 1'b0;
      free_watch_eos <= 1'b0;
      free_watch_ctx <= '0;
      slot_watch_mask <= '0;
      drain_request <= '0;
    end else begin
      if (pilot_watch_load) begin
        pilot_watch_busy <= 1'b1;
      end else if (pilot_watch == '0) begin
        pilot_watch_busy <= 1'b0;
      end
      if (free_watch_load) begin
        free_watch_busy <= 1'b1;
        free_watch_eos <= est_slot_end;
        free_watch_ctx <= est_ctx;
      end else if (free_watch_done) begin
        free_watch_busy <= 1'b0;
      end
      drain_request <= '0;
      if (free_watch_done && free_watch_eos) begin
        drain_request[free_watch_ctx] <= 1'b1;
      end
      if (slot_watch_done) begin
        drain_request <= slot_watch_mask | ((free_watch_done && free_watch_eos) ? (4'd1 << free_watch_ctx) : 4'd0);
      end
      if (slot_watch_load) begin
        slot_watch_mask <= (slot_watch_done ? 4'd0 : slot_watch_mask) | (4'd1 << grid_ctx);
      end else if (slot_watch_done) begin
        slot_watch_mask <= '0;
      end
    end
  end

  // a slot closes with the last beat of its eos pass and stays closed until
  // its drain request, after which the drain itself holds the next slot
  for (genvar c = 0; c < 4; c++) begin : g_closing
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        closing[c] <= 1'b0;
      end else if ((est_slot_end && (est_ctx == 2'(c))) || (slot_watch_load && (grid_ctx == 2'(c)))) begin
        closing[c] <= 1'b1;
      end else if (drain_request[c]) begin
        closing[c] <= 1'b0;
      end
    end
  end

  // the pins take no port-B beat before it can be forwarded. Otherwise the
  // wait for the grid pass would count against the pass's own beats.
  assign second_ready = (pilot_state == FULL) && !pilot_watch_busy;
  assign est_stop = ((pin_est_take && !pin_est_port && pin_est_last) || second_wait) && !second_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_wait <= 1'b0;
    end else begin
      second_wait <= est_stop;
    end
  end

endmodule
