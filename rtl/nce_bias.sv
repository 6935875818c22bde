module nce_bias (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [5:0]   drain_base,
  input  logic [6:0]   drain_count,
  input  logic [7:0]   drain_raddr,
  input  logic [7:0]   drain_d,
  input  logic [7:0]   drain_dlast,
  input  logic         drain_lastshort,
  input  logic         drain_source,

  output logic         drain_read,
  output logic [5:0]   drain_word,
  input  logic [455:0] read_word,

  output logic         bun_valid,
  output logic [79:0]  bun_data,
  output logic [10:0]  bun_index,
  output logic         done
);

  // R(k) = floor((2^17 + k) / (2 k))
  function automatic logic [16:0] reciprocal(input int k);
    return k == 0 ? 17'd0 : 17'(((1 << 17) + k) / (2 * k));
  endfunction

  localparam int ENTRIES = 256;

  logic [16:0] reciprocal_table [ENTRIES];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_reciprocal
    assign reciprocal_table[k] = reciprocal(k);
  end

  // read sequence, one bundle every four cycles
  logic       running;
  logic [1:0] phase;
  logic [6:0] bundle;
  logic [7:0] raddr;
  logic       issue;
  logic       issued_q;
  logic       issued_last;
  logic [7:0] issued_raddr;

  assign issue = running && phase == 2'd0;
  assign drain_read = issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      if (start) running <= drain_count != 7'd0;
      else if (running && phase == 2'd3 && bundle == drain_count - 7'd1) running <= 1'b0;
      issued_q <= issue;
    end
  end

  logic gated_clk;
  logic select_valid;
  logic multiply_valid;
  logic combine_valid;
  logic saturate_valid;

  nce_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || running || issued_q || select_valid || multiply_valid || combine_valid || saturate_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      phase <= 2'd0;
      bundle <= 7'd0;
      drain_word <= drain_base;
      raddr <= drain_raddr;
    end else if (running) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        bundle <= bundle + 7'd1;
        drain_word <= drain_word + 6'd1;
        raddr <= raddr + 8'd1;
      end
    end
    if (issue) begin
      issued_last <= bundle == drain_count - 7'd1;
      issued_raddr <= raddr;
    end
  end

  // the read word is valid two cycles after the issue, for four cycles
  logic [1:0] select_beat;

  always_ff @(posedge clk) begin
    if (reset) select_valid <= 1'b0;
    else select_valid <= issued_q || (select_valid && select_beat != 2'd3);
  end

  always_ff @(posedge gated_clk) begin
    select_beat <= issued_q ? 2'd0 : select_beat + 2'd1;
  end

  // bundle factor
  logic [7:0]        count;
  logic [7:0]        dof;
  logic signed [9:0] divisor;
  logic [16:0]       factor;
  logic              usable;
  logic              bundle_last;
  logic [7:0]        bundle_raddr;

  assign count = read_word[455:448];
  assign dof = drain_lastshort && issued_last ? drain_dlast : drain_d;
  assign divisor = drain_source ? 10'(count) : 10'(count) - 10'(dof);

  always_ff @(posedge gated_clk) begin
    if (select_valid && select_beat == 2'd0) begin
      usable <= count != 8'd0 && divisor > 10'sd0;
      factor <= reciprocal_table[divisor[7:0]];
      bundle_last <= issued_last;
      bundle_raddr <= issued_raddr;
    end
  end

  // field select
  logic signed [27:0] field [4];
  logic [1:0]         field_beat;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      field[i] <= read_word[28*(4*int'(select_beat) + i) +: 28];
    end
    field_beat <= select_beat;
  end

  // scaling, two stages, the factor in four parts
  logic signed [32:0] product [4][4];
  logic [1:0]         multiply_beat;
  logic               multiply_usable;
  logic               multiply_last;
  logic [7:0]         multiply_raddr;

  always_ff @(posedge clk) begin
    if (reset) multiply_valid <= 1'b0;
    else multiply_valid <= select_valid;
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i][0] <= 33'(field[i]) * 33'(signed'({1'b0, factor[4:0]}));
      product[i][1] <= 33'(field[i]) * 33'(signed'({1'b0, factor[9:5]}));
      product[i][2] <= 33'(field[i]) * 33'(signed'({1'b0, factor[14:10]}));
      product[i][3] <= 33'(field[i]) * 33'(signed'({3'b0, factor[16:15]}));
    end
    multiply_beat <= field_beat;
    multiply_usable <= usable;
    multiply_last <= bundle_last;
    multiply_raddr <= bundle_raddr;
  end

  logic signed [28:0] scaled [4];
  logic [1:0]         combine_beat;
  logic               combine_usable;
  logic               combine_last;
  logic [7:0]         combine_raddr;

  always_ff @(posedge clk) begin
    if (reset) combine_valid <= 1'b0;
    else combine_valid <= multiply_valid;
  end

  function automatic logic signed [28:0] scale(input logic signed [32:0] part_0,
                                               input logic signed [32:0] part_1,
                                               input logic signed [32:0] part_2,
                                               input logic signed [32:0] part_3);
    logic signed [47:0] full;
    full = 48'(part_0) + (48'(part_1) <<< 5) + (48'(part_2) <<< 10) + (48'(part_3) <<< 15);
    return full[44:16];
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      scaled[i] <= scale(product[i][0], product[i][1], product[i][2], product[i][3]);
    end
    combine_beat <= multiply_beat;
    combine_usable <= multiply_usable;
    combine_last <= multiply_last;
    combine_raddr <= multiply_raddr;
  end

  // saturation and output register
  logic output_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      saturate_valid <= 1'b0;
      bun_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      saturate_valid <= combine_valid;
      bun_valid <= saturate_valid;
      done <= (start && drain_count == 7'd0) || (bun_valid && output_last && bun_index[2:1] == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!combine_usable) bun_data[79 - 20*i -: 20] <= 20'd0;
      else if (scaled[i] > 29'sd524287) bun_data[79 - 20*i -: 20] <= 20'h7ffff;
      else if (scaled[i] < -29'sd524288) bun_data[79 - 20*i -: 20] <= 20'h80000;
      else bun_data[79 - 20*i -: 20] <= scaled[i][19:0];
    end
    bun_index <= {combine_raddr, combine_beat, combine_usable};
    output_last <= combine_last;
  end

endmodule
