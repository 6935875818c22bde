`timescale 1ns/1ps

module nce_tb_source #(
  parameter int DEPTH = 4096,
  parameter int SIDE_W = 9
) (
  input  logic              clk,
  input  logic              aclk,
  input  longint            cycle,
  input  int                phase,
  input  int                peer_position,
  output logic              valid,
  input  logic              ready,
  output logic [767:0]      data,
  output logic [25:0]       index,
  output logic [SIDE_W-1:0] side
);

  // record: peer position, gate, flags, index, side, data
  localparam int REC_W = 848;
  localparam int FLAG_MARK = 0;
  localparam int FLAG_PARITY = 1;
  localparam int FLAG_PARITY_VALUE = 2;
  localparam int FLAG_END = 7;
  localparam real DRIVE_DELAY = 0.01;

  logic [REC_W-1:0] records [DEPTH];

  int position;
  int accepted;
  int marks;
  int skip_gate;
  bit enabled;
  int gap_mode;
  int gap_percent;
  int gap_max;
  int gap_left;
  logic [31:0] random_state;
  longint last_accept_cycle;
  longint mark_cycle;

  // pass timing
  longint pass_start;
  int pass_beats;
  int pass_count;
  int pass_max;
  int pass_last;
  int pass_expected_beats;
  longint pass_first_cycle;
  longint pass_last_cycle;

  initial begin
    valid = 1'b0;
    data = '0;
    index = '0;
    side = '0;
    position = 0;
    accepted = 0;
    marks = 0;
    skip_gate = -1;
    enabled = 1'b0;
    gap_mode = 0;
    gap_percent = 0;
    gap_max = 1;
    gap_left = 0;
    random_state = 32'h1234_5678;
    last_accept_cycle = 0;
    mark_cycle = -1;
    pass_start = -1;
    pass_beats = 0;
    pass_count = 0;
    pass_max = 0;
    pass_last = 0;
    pass_first_cycle = -1;
    pass_last_cycle = -1;
  end

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  task automatic restart();
    valid = 1'b0;
    position = 0;
    accepted = 0;
    marks = 0;
    skip_gate = -1;
    enabled = 1'b0;
    gap_mode = 0;
    gap_percent = 0;
    gap_max = 1;
    gap_left = 0;
    random_state = 32'h1234_5678;
    last_accept_cycle = cycle;
    mark_cycle = -1;
    pass_start = -1;
    pass_beats = 0;
    pass_count = 0;
    pass_max = 0;
    pass_last = 0;
    pass_first_cycle = -1;
    pass_last_cycle = -1;
  endtask

  task automatic load(input string file);
    for (int i = 0; i < DEPTH; i++) begin
      records[i] = '0;
    end
    $readmemh(file, records);
    position = 0;
  endtask

  // mode 0: always valid, 1: random gaps (percent, up to max cycles), 2: fixed gap of max cycles
  task automatic set_gaps(input int mode, input int percent, input int max, input int seed);
    gap_mode = mode;
    gap_percent = percent;
    gap_max = max < 1 ? 1 : max;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  function automatic int gate_of(input int i);
    return int'(records[i][831:824]);
  endfunction

  function automatic logic [7:0] flags_of(input int i);
    return records[i][823:816];
  endfunction

  function automatic bit at_end();
    return position >= DEPTH || flags_of(position)[FLAG_END];
  endfunction

  function automatic int remaining_in_gate(input int gate);
    int count;
    count = 0;
    for (int i = position; i < DEPTH; i++) begin
      if (flags_of(i)[FLAG_END] || gate_of(i) > gate) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic bit gate_done(input int gate);
    return at_end() || gate_of(position) > gate;
  endfunction

  function automatic bit can_present();
    logic [7:0] flags;
    if (!enabled || at_end()) begin
      return 1'b0;
    end
    flags = flags_of(position);
    if (gate_of(position) > phase) begin
      return 1'b0;
    end
    if (int'(records[position][847:832]) > peer_position) begin
      return 1'b0;
    end
    if (flags[FLAG_PARITY] && aclk != flags[FLAG_PARITY_VALUE]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit taken;
    logic [25:0] taken_index;
    taken = valid && ready;
    taken_index = index;

    // acceptance and pass timing
    if (taken) begin
      if (flags_of(position)[FLAG_MARK]) begin
        marks++;
        mark_cycle = cycle;
      end
      position++;
      accepted++;
      last_accept_cycle = cycle;
      if (taken_index[11:3] == 9'd0) begin
        pass_start = cycle;
        pass_beats = 0;
      end
      if (pass_start >= 0) begin
        pass_beats++;
        if (taken_index[1]) begin
          if (pass_beats == int'(taken_index[11:3]) + 1) begin
            pass_last = int'(cycle - pass_start) + 1;
            pass_first_cycle = pass_start;
            pass_last_cycle = cycle;
            pass_count++;
            if (pass_last > pass_max) begin
              pass_max = pass_last;
            end
          end
          pass_start = -1;
        end
      end
      if (gap_mode == 2) begin
        gap_left = gap_max;
      end else if (gap_mode == 1 && (next_random() % 100) < gap_percent) begin
        gap_left = 1 + int'(next_random() % gap_max);
      end
    end

    // present the next record a little after the edge
    if (skip_gate >= 0) begin
      while (!at_end() && gate_of(position) < skip_gate) begin
        position++;
      end
      skip_gate = -1;
      pass_start = -1;
      gap_left = 0;
      #(DRIVE_DELAY);
      valid = 1'b0;
    end else if (!valid || taken) begin
      if (gap_left > 0) begin
        gap_left--;
        #(DRIVE_DELAY);
        valid = 1'b0;
      end else if (can_present()) begin
        #(DRIVE_DELAY);
        valid = 1'b1;
        data = records[position][767:0];
        index = records[position][809:784];
        side = records[position][768 +: SIDE_W];
      end else begin
        #(DRIVE_DELAY);
        valid = 1'b0;
      end
    end
  end

endmodule
