module nce_seq_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // symbol start, from the first pilot beat
  input  logic        start,
  input  logic [1:0]  start_ctx,
  input  logic [7:0]  start_slot,
  input  logic [3:0]  start_symbol,

  input  logic [3:0]  cfg_system,
  input  logic [3:0]  cfg_dmrs_type,
  input  logic [11:0] cfg_delta,
  input  logic [3:0]  cfg_nscid,
  input  logic [3:0]  cfg_source,
  input  logic [63:0] cfg_nid,
  input  logic [31:0] cfg_cover,
  input  logic [7:0]  cfg_port_en,
  input  logic [55:0] cfg_lmask,
  input  logic [47:0] cfg_seq_offset,
  input  logic [35:0] cfg_start_rb,

  output logic        ready,

  // second-port beat
  input  logic        beat_valid,
  input  logic [2:0]  beat_phase,
  input  logic        beat_in_range,

  output logic [3:0]  qpsk,
  output logic [7:0]  weights,
  output logic [1:0]  flags
);

  localparam logic [1:0] STATE_READY = 2'd0;
  localparam logic [1:0] STATE_MULTIPLY = 2'd1;
  localparam logic [1:0] STATE_LOAD = 2'd2;
  localparam logic [1:0] STATE_ADVANCE = 2'd3;

  function automatic logic [30:0] step_x1(input logic [30:0] state, input int steps);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[3] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] state, input int steps);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[3] ^ next[2] ^ next[1] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  logic [1:0]  state;
  logic        gated_clk;

  nce_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || beat_valid || state != STATE_READY || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // symbol settings
  logic        system;
  logic        dmrs_type;
  logic [2:0]  delta;
  logic        nscid;
  logic        source;
  logic [15:0] nid;
  logic [7:0]  cover_code;
  logic [1:0]  port_en;
  logic        symbol_swap;
  logic [13:0] first_index;

  logic [11:0] nr_factor;
  logic [11:0] lte_factor;
  logic [15:0] factor;
  logic [13:0] start_rb_scaled;
  logic [8:0]  start_rb;

  logic [15:0] symbol_lmask;

  assign start_rb = cfg_start_rb[9*start_ctx +: 9];
  assign symbol_lmask = {2'd0, cfg_lmask[14*start_ctx +: 14]};
  assign nr_factor = 12'd14 * {4'd0, start_slot} + {8'd0, start_symbol} + 12'd1;
  assign lte_factor = 12'd7 * ({4'd0, start_slot} + 12'd1) + {8'd0, start_symbol} + 12'd1;

  always_comb begin
    if (cfg_system[start_ctx]) start_rb_scaled = {4'd0, start_rb, 1'b0};
    else if (cfg_dmrs_type[start_ctx]) start_rb_scaled = {3'd0, start_rb, 2'b0};
    else start_rb_scaled = {3'd0, start_rb, 2'b0} + {4'd0, start_rb, 1'b0};
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      system <= cfg_system[start_ctx];
      dmrs_type <= cfg_dmrs_type[start_ctx];
      delta <= cfg_delta[3*start_ctx +: 3];
      nscid <= cfg_nscid[start_ctx];
      source <= cfg_source[start_ctx];
      nid <= cfg_nid[16*start_ctx +: 16];
      cover_code <= cfg_cover[8*start_ctx +: 8];
      port_en <= cfg_port_en[2*start_ctx +: 2];
      symbol_swap <= symbol_lmask[start_symbol];
      first_index <= {2'd0, cfg_seq_offset[12*start_ctx +: 12]} + start_rb_scaled;
      factor <= {4'd0, cfg_system[start_ctx] ? lte_factor : nr_factor};
    end
  end

  // initialization value, factor * (2 N_ID + 1) by shift and add
  logic [20:0] product;
  logic [20:0] addend;
  logic [3:0]  iteration;
  logic [30:0] c_init;
  logic [13:0] remaining;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      product <= 21'd0;
    end else if (state == STATE_MULTIPLY) begin
      if (factor[iteration]) product <= product + addend;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      addend <= {4'd0, cfg_nid[16*start_ctx +: 16], 1'b1};
    end else if (state == STATE_MULTIPLY) begin
      addend <= {addend[19:0], 1'b0};
    end
  end

  assign c_init = system
    ? {product, 10'd0} + {14'd0, nid, nscid}
    : {product[13:0], 17'd0} + {14'd0, nid, nscid};

  // sequence registers, x(n) to x(n + 30) with x(n) at bit 0
  logic [30:0] x1;
  logic [30:0] x2;
  logic        advance_two;
  logic        advance_four;
  logic        pilot_beat;
  logic [1:0]  beat_mod3;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_READY;
      ready <= 1'b0;
    end else if (start) begin
      // a new symbol restarts the generator in any state, because a port-B
      // pass discarded for its order leaves the previous fast-forward running
      state <= STATE_MULTIPLY;
      ready <= 1'b0;
    end else if (state == STATE_MULTIPLY) begin
      if (iteration == 4'd11) state <= STATE_LOAD;
    end else if (state == STATE_LOAD) begin
      state <= STATE_ADVANCE;
    end else if (state == STATE_ADVANCE && remaining == 14'd0) begin
      state <= STATE_READY;
      ready <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) iteration <= 4'd0;
    else if (state == STATE_MULTIPLY) iteration <= iteration + 4'd1;
  end

  // the sequence starts at c(2 m) of the partition's first element, n = 1600 + 2 m
  always_ff @(posedge gated_clk) begin
    case (state)
      STATE_LOAD: begin
        x1 <= 31'd1;
        x2 <= c_init;
        remaining <= 14'd1600 + {first_index[12:0], 1'b0};
      end
      STATE_ADVANCE: begin
        if (remaining >= 14'd64) begin
          x1 <= step_x1(x1, 64);
          x2 <= step_x2(x2, 64);
          remaining <= remaining - 14'd64;
        end else if (remaining >= 14'd4) begin
          x1 <= step_x1(x1, 4);
          x2 <= step_x2(x2, 4);
          remaining <= remaining - 14'd4;
        end else if (remaining != 14'd0) begin
          x1 <= step_x1(x1, 2);
          x2 <= step_x2(x2, 2);
          remaining <= remaining - 14'd2;
        end
      end
      default: begin
        if (beat_valid && advance_four) begin
          x1 <= step_x1(x1, 4);
          x2 <= step_x2(x2, 4);
        end else if (beat_valid && advance_two) begin
          x1 <= step_x1(x1, 2);
          x2 <= step_x2(x2, 2);
        end
      end
    endcase
  end

  // per-beat pattern
  logic [3:0] chips;
  logic [3:0] shift_a;
  logic [3:0] shift_b;
  logic [2:0] position_a;
  logic [2:0] position_b;
  logic [2:0] element_u0;
  logic [2:0] element_u1;
  logic       port_a0;
  logic       port_a1;
  logic       port_b0;
  logic       port_b1;
  logic       kprime0;
  logic       kprime1;
  logic       sign_a0;
  logic       sign_a1;
  logic       sign_b0;
  logic       sign_b1;

  assign chips = x1[3:0] ^ x2[3:0];
  assign beat_mod3 = beat_phase >= 3'd3 ? 2'(beat_phase - 3'd3) : beat_phase[1:0];
  assign pilot_beat = beat_mod3 == delta[2:1];

  always_comb begin
    if (system) begin
      advance_two = beat_mod3 == 2'd2;
      advance_four = 1'b0;
    end else if (dmrs_type) begin
      advance_two = 1'b0;
      advance_four = pilot_beat;
    end else begin
      advance_two = 1'b1;
      advance_four = 1'b0;
    end
  end

  // LTE reference signal positions within three beats
  assign shift_a = (symbol_swap ? 4'd3 : 4'd0) + {1'b0, delta};
  assign shift_b = (symbol_swap ? 4'd0 : 4'd3) + {1'b0, delta};
  assign position_a = 3'(shift_a >= 4'd6 ? shift_a - 4'd6 : shift_a);
  assign position_b = 3'(shift_b >= 4'd6 ? shift_b - 4'd6 : shift_b);
  assign element_u0 = {beat_mod3, 1'b0};
  assign element_u1 = {beat_mod3, 1'b1};
  assign port_a0 = element_u0 == position_a;
  assign port_a1 = element_u1 == position_a;
  assign port_b0 = element_u0 == position_b;
  assign port_b1 = element_u1 == position_b;

  // NR cover codes
  assign kprime0 = dmrs_type ? 1'b0 : beat_phase[0];
  assign kprime1 = dmrs_type ? 1'b1 : beat_phase[0];
  assign sign_a0 = cover_code[{2'd0, kprime0}] ^ cover_code[{2'd1, symbol_swap}];
  assign sign_a1 = cover_code[{2'd0, kprime1}] ^ cover_code[{2'd1, symbol_swap}];
  assign sign_b0 = cover_code[{2'd2, kprime0}] ^ cover_code[{2'd3, symbol_swap}];
  assign sign_b1 = cover_code[{2'd2, kprime1}] ^ cover_code[{2'd3, symbol_swap}];

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      if (system) begin
        qpsk <= {chips[0], chips[1], chips[0], chips[1]};
        weights <= {port_a0 && port_en[0], 1'b0, port_b0 && port_en[1], 1'b0,
                    port_a1 && port_en[0], 1'b0, port_b1 && port_en[1], 1'b0};
        flags <= {beat_in_range && !source && (port_a0 || port_b0),
                  beat_in_range && !source && (port_a1 || port_b1)};
      end else if (dmrs_type) begin
        qpsk <= {chips[0], chips[1], chips[2], chips[3]};
        weights <= {port_en[0], sign_a0, port_en[1], sign_b0,
                    port_en[0], sign_a1, port_en[1], sign_b1};
        flags <= {2{beat_in_range && !source && pilot_beat}};
      end else begin
        qpsk <= {chips[0], chips[1], chips[0], chips[1]};
        weights <= {port_en[0], sign_a0, port_en[1], sign_b0,
                    port_en[0], sign_a1, port_en[1], sign_b1};
        flags <= {beat_in_range && !source && !delta[0],
                  beat_in_range && !source && delta[0]};
      end
    end
  end

endmodule
