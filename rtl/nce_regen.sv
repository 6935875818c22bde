module nce_regen (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         active,

  input  logic [191:0] received,
  input  logic [191:0] estimate_a,
  input  logic [191:0] beat_data,
  input  logic         data_free,
  input  logic [3:0]   qpsk,
  input  logic [7:0]   weights,
  input  logic [1:0]   flags_in,

  output logic [191:0] residual,
  output logic [1:0]   flags
);

  logic gated_clk;

  nce_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // pipeline side registers
  logic [191:0] received_1;
  logic [191:0] received_2;
  logic [7:0]   weights_1;
  logic [7:0]   weights_2;
  logic [1:0]   flags_1;
  logic [1:0]   flags_2;

  always_ff @(posedge gated_clk) begin
    received_1 <= data_free ? beat_data : received;
    weights_1 <= data_free ? 8'd0 : weights;
    flags_1 <= flags_in;
    received_2 <= received_1;
    weights_2 <= weights_1;
    flags_2 <= flags_1;
    flags <= flags_2;
  end

  for (genvar e = 0; e < 2; e++) begin : g_element
    logic chip_re;
    logic chip_im;
    logic weight_a_on;
    logic weight_a_neg;
    logic weight_b_on;
    logic weight_b_neg;

    assign chip_re = qpsk[3 - 2*e];
    assign chip_im = qpsk[2 - 2*e];
    assign weight_a_on = weights_2[7 - 4*e];
    assign weight_a_neg = weights_2[6 - 4*e];
    assign weight_b_on = weights_2[5 - 4*e];
    assign weight_b_neg = weights_2[4 - 4*e];

    for (genvar a = 0; a < 4; a++) begin : g_antenna
      localparam int MSB = 191 - 96*e - 24*a;

      logic signed [13:0] ha_re;
      logic signed [13:0] ha_im;
      logic signed [13:0] hb_re;
      logic signed [13:0] hb_im;

      assign ha_re = 14'(signed'(estimate_a[MSB -: 12]));
      assign ha_im = 14'(signed'(estimate_a[MSB-12 -: 12]));
      assign hb_re = 14'(signed'(beat_data[MSB -: 12]));
      assign hb_im = 14'(signed'(beat_data[MSB-12 -: 12]));

      // estimate times the QPSK value (a + jb), a and b being +1 or -1
      logic signed [13:0] va_re;
      logic signed [13:0] va_im;
      logic signed [13:0] vb_re;
      logic signed [13:0] vb_im;

      always_ff @(posedge gated_clk) begin
        va_re <= (chip_re ? -ha_re : ha_re) + (chip_im ? ha_im : -ha_im);
        va_im <= (chip_im ? -ha_re : ha_re) + (chip_re ? -ha_im : ha_im);
        vb_re <= (chip_re ? -hb_re : hb_re) + (chip_im ? hb_im : -hb_im);
        vb_im <= (chip_im ? -hb_re : hb_re) + (chip_re ? -hb_im : hb_im);
      end

      // scaling by 181 / 256
      logic signed [20:0] sa_re;
      logic signed [20:0] sa_im;
      logic signed [20:0] sb_re;
      logic signed [20:0] sb_im;
      logic signed [12:0] pa_re;
      logic signed [12:0] pa_im;
      logic signed [12:0] pb_re;
      logic signed [12:0] pb_im;

      assign sa_re = 21'(va_re) * 21'sd181;
      assign sa_im = 21'(va_im) * 21'sd181;
      assign sb_re = 21'(vb_re) * 21'sd181;
      assign sb_im = 21'(vb_im) * 21'sd181;

      always_ff @(posedge gated_clk) begin
        pa_re <= sa_re[20:8];
        pa_im <= sa_im[20:8];
        pb_re <= sb_re[20:8];
        pb_im <= sb_im[20:8];
      end

      // residual with saturation; a weight of +1 subtracts by inversion and carry
      logic [14:0]        addend_a_re;
      logic [14:0]        addend_a_im;
      logic [14:0]        addend_b_re;
      logic [14:0]        addend_b_im;
      logic               carry_a;
      logic               carry_b;
      logic signed [14:0] r_re;
      logic signed [14:0] r_im;

      assign carry_a = weight_a_on && !weight_a_neg;
      assign carry_b = weight_b_on && !weight_b_neg;
      assign addend_a_re = !weight_a_on ? 15'd0 : weight_a_neg ? 15'(pa_re) : ~15'(pa_re);
      assign addend_a_im = !weight_a_on ? 15'd0 : weight_a_neg ? 15'(pa_im) : ~15'(pa_im);
      assign addend_b_re = !weight_b_on ? 15'd0 : weight_b_neg ? 15'(pb_re) : ~15'(pb_re);
      assign addend_b_im = !weight_b_on ? 15'd0 : weight_b_neg ? 15'(pb_im) : ~15'(pb_im);
      assign r_re = 15'(signed'(received_2[MSB -: 12])) + addend_a_re + addend_b_re + 15'(carry_a) + 15'(carry_b);
      assign r_im = 15'(signed'(received_2[MSB-12 -: 12])) + addend_a_im + addend_b_im + 15'(carry_a) + 15'(carry_b);

      always_ff @(posedge gated_clk) begin
        residual[MSB -: 12] <= r_re > 15'sd2047 ? 12'h7ff : r_re < -15'sd2048 ? 12'h800 : r_re[11:0];
        residual[MSB-12 -: 12] <= r_im > 15'sd2047 ? 12'h7ff : r_im < -15'sd2048 ? 12'h800 : r_im[11:0];
      end
    end
  end

endmodule
