module nce_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         active,

  input  logic [95:0]  residual,
  input  logic         flag_in,

  output logic [335:0] terms,
  output logic         flag
);

  localparam int PAIRS = 6;
  localparam int FIRST [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int SECOND [PAIRS] = '{1, 2, 3, 2, 3, 3};

  logic gated_clk;

  nce_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic flag_1;
  logic flag_2;

  always_ff @(posedge gated_clk) begin
    flag_1 <= flag_in;
    flag_2 <= flag_1;
    flag <= flag_2;
  end

  // operands and pre-additions
  logic signed [11:0] re [4];
  logic signed [11:0] im [4];
  logic signed [12:0] re_plus_im [4];
  logic signed [12:0] re_minus_im [4];

  for (genvar a = 0; a < 4; a++) begin : g_operand
    logic signed [11:0] in_re;
    logic signed [11:0] in_im;

    assign in_re = residual[95 - 24*a -: 12];
    assign in_im = residual[83 - 24*a -: 12];

    always_ff @(posedge gated_clk) begin
      re[a] <= in_re;
      im[a] <= in_im;
      re_plus_im[a] <= 13'(in_re) + 13'(in_im);
      re_minus_im[a] <= 13'(in_re) - 13'(in_im);
    end
  end

  // a 12-bit factor is split into a signed upper and an unsigned lower 6-bit half
  function automatic logic signed [6:0] upper(input logic signed [11:0] value);
    return 7'(signed'(value[11:6]));
  endfunction

  function automatic logic signed [6:0] lower(input logic signed [11:0] value);
    return {1'b0, value[5:0]};
  endfunction

  // partial products, first stage
  logic signed [19:0] re_square_upper [4];
  logic signed [19:0] re_square_lower [4];
  logic signed [19:0] im_square_upper [4];
  logic signed [19:0] im_square_lower [4];

  for (genvar a = 0; a < 4; a++) begin : g_power_partial
    always_ff @(posedge gated_clk) begin
      re_square_upper[a] <= 20'(re[a] * upper(re[a]));
      re_square_lower[a] <= 20'(re[a] * lower(re[a]));
      im_square_upper[a] <= 20'(im[a] * upper(im[a]));
      im_square_lower[a] <= 20'(im[a] * lower(im[a]));
    end
  end

  // three products per pair: k1 = re_j (re_i + im_i), k2 = re_i (re_j + im_j),
  // k3 = im_i (re_j - im_j), real = k1 - k3, imaginary = k1 - k2
  logic signed [19:0] k1_upper [PAIRS];
  logic signed [19:0] k1_lower [PAIRS];
  logic signed [19:0] k2_upper [PAIRS];
  logic signed [19:0] k2_lower [PAIRS];
  logic signed [19:0] k3_upper [PAIRS];
  logic signed [19:0] k3_lower [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_partial
    localparam int I = FIRST[p];
    localparam int J = SECOND[p];

    always_ff @(posedge gated_clk) begin
      k1_upper[p] <= 20'(re_plus_im[I] * upper(re[J]));
      k1_lower[p] <= 20'(re_plus_im[I] * lower(re[J]));
      k2_upper[p] <= 20'(re_plus_im[J] * upper(re[I]));
      k2_lower[p] <= 20'(re_plus_im[J] * lower(re[I]));
      k3_upper[p] <= 20'(re_minus_im[J] * upper(im[I]));
      k3_lower[p] <= 20'(re_minus_im[J] * lower(im[I]));
    end
  end

  // products, second stage, divided by 16 with floor
  function automatic logic [20:0] combine(input logic signed [19:0] upper_plus,
                                          input logic signed [19:0] upper_minus,
                                          input logic signed [19:0] lower_plus,
                                          input logic signed [19:0] lower_minus);
    logic signed [26:0] full;
    full = ((27'(upper_plus) - 27'(upper_minus)) <<< 6) + 27'(lower_plus) - 27'(lower_minus);
    return full[24:4];
  endfunction

  function automatic logic [20:0] combine_power(input logic signed [19:0] upper_re,
                                                input logic signed [19:0] upper_im,
                                                input logic signed [19:0] lower_re,
                                                input logic signed [19:0] lower_im);
    logic signed [26:0] full;
    full = ((27'(upper_re) + 27'(upper_im)) <<< 6) + 27'(lower_re) + 27'(lower_im);
    return full[24:4];
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      terms[21*a +: 21] <= flag_2 ? combine_power(re_square_upper[a], im_square_upper[a], re_square_lower[a], im_square_lower[a]) : 21'd0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      terms[21*(4 + 2*p) +: 21] <= flag_2 ? combine(k1_upper[p], k3_upper[p], k1_lower[p], k3_lower[p]) : 21'd0;
      terms[21*(5 + 2*p) +: 21] <= flag_2 ? combine(k1_upper[p], k2_upper[p], k1_lower[p], k2_lower[p]) : 21'd0;
    end
  end

endmodule
