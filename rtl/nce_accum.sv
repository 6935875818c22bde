module nce_accum (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // item control, two cycles ahead of the terms
  input  logic         item_valid,
  input  logic         item_flush,
  input  logic         item_start,
  input  logic         item_end,
  input  logic [5:0]   item_word,

  input  logic [335:0] terms_0,
  input  logic [335:0] terms_1,
  input  logic         flag_0,
  input  logic         flag_1,

  // valid bits cleared at the first beat of a slot
  input  logic         clear,
  input  logic [5:0]   clear_base,
  input  logic [6:0]   clear_count,

  // drain read port
  input  logic         drain_read,
  input  logic [5:0]   drain_word,
  output logic [455:0] read_word,

  output logic         write_pending,
  output logic         overflow
);

  localparam int FIELDS = 16;

  // item pipeline
  logic       valid_7;
  logic       flush_7;
  logic       start_7;
  logic       end_7;
  logic       fetch_7;
  logic [5:0] word_7;
  logic       valid_8;
  logic       flush_8;
  logic       start_8;
  logic       end_8;
  logic [5:0] word_8;
  logic       fetch_8;
  logic       fetch_9;
  logic       valid_9;
  logic       flush_9;
  logic       start_9;
  logic       end_9;
  logic [5:0] word_9;
  logic [63:0] word_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
    end else begin
      valid_7 <= item_valid;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
    end
  end

  always_ff @(posedge clk) begin
    flush_7 <= item_flush;
    start_7 <= item_start;
    end_7 <= item_end;
    word_7 <= item_word;
    fetch_7 <= item_valid && !item_flush && item_start && word_valid[item_word];
    flush_8 <= flush_7;
    start_8 <= start_7;
    end_8 <= end_7;
    word_8 <= word_7;
    fetch_8 <= fetch_7;
    fetch_9 <= fetch_8;
    flush_9 <= flush_8;
    start_9 <= start_8;
    end_9 <= end_8;
    word_9 <= word_8;
  end

  // bundle store port, reads take precedence over the write-back
  logic         read_now;
  logic         write_now;
  logic [5:0]   store_addr;
  logic [511:0] store_wdata;
  logic [511:0] store_rdata;
  logic [5:0]   acc_word;
  logic [27:0]  acc [FIELDS];
  logic [7:0]   acc_count;

  assign read_now = (valid_7 && fetch_7) || drain_read;
  assign write_now = write_pending && !read_now;
  assign store_addr = write_now ? acc_word : drain_read ? drain_word : word_7;

  always_comb begin
    store_wdata = '0;
    for (int f = 0; f < FIELDS; f++) begin
      store_wdata[28*f +: 28] = acc[f];
    end
    store_wdata[455:448] = acc_count;
  end

  for (genvar half = 0; half < 2; half++) begin : g_store
    nce_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (read_now || write_now),
      .we    (write_now),
      .addr  (store_addr),
      .wdata (store_wdata[256*half +: 256]),
      .rdata (store_rdata[256*half +: 256])
    );
  end

  // read data register, zero for a word whose valid bit is clear
  logic read_q;
  logic read_keep_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) read_q <= 1'b0;
    else read_q <= read_now;
  end

  always_ff @(posedge clk) begin
    read_keep_q <= !drain_read || word_valid[drain_word];
  end

  nce_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_keep_q ? store_rdata[455:0] : 456'd0;
  end

  // valid bits
  logic [63:0] clear_mask;
  logic [6:0]  clear_limit;

  assign clear_limit = {1'b0, clear_base} + clear_count;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      clear_mask[w] = clear && 7'(w) >= {1'b0, clear_base} && 7'(w) < clear_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 64'd0;
    end else begin
      for (int w = 0; w < 64; w++) begin
        if (write_now && acc_word == 6'(w)) word_valid[w] <= 1'b1;
        else if (clear_mask[w]) word_valid[w] <= 1'b0;
      end
    end
  end

  // sum of the two lanes
  logic [21:0] beat_sum [FIELDS];
  logic [1:0]  beat_count;
  logic        sum_clk;

  nce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_8 || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      beat_sum[f] <= 22'(signed'(terms_0[21*f +: 21])) + 22'(signed'(terms_1[21*f +: 21]));
    end
    beat_count <= {1'b0, flag_0} + {1'b0, flag_1};
  end

  // accumulation
  logic        accumulate;
  logic        acc_clk;
  logic [8:0]  count_sum;
  logic        open;
  logic [455:0] base_word;

  // a bundle whose word was not fetched starts from zero
  assign base_word = fetch_9 ? read_word : 456'd0;

  assign accumulate = valid_9 && !flush_9;
  assign count_sum = (start_9 ? {1'b0, base_word[455:448]} : {1'b0, acc_count}) + {7'd0, beat_count};

  nce_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (accumulate || reset),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      acc[f] <= (start_9 ? base_word[28*f +: 28] : acc[f]) + 28'(signed'(beat_sum[f]));
    end
    acc_count <= count_sum[8] ? 8'd255 : count_sum[7:0];
    if (start_9) acc_word <= word_9;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      write_pending <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (write_now) write_pending <= 1'b0;
      if (accumulate) begin
        open <= !end_9;
        if (end_9) write_pending <= 1'b1;
      end else if (valid_9 && flush_9 && open) begin
        open <= 1'b0;
        write_pending <= 1'b1;
      end
      overflow <= accumulate && count_sum[8];
    end
  end

endmodule
