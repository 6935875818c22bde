module nce_smooth (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  // output command
  input  logic          start,
  input  logic [1:0]    start_ctx,
  input  logic [8:0]    start_nb,
  input  logic [7:0]    start_base,
  input  logic [7:0]    start_w_side,
  output logic          reading,
  output logic          busy,

  // reorder buffer
  output logic          read_enable,
  output logic [7:0]    read_address,
  input  logic [320:0]  read_data,

  // covariance bus
  output logic          cov_valid,
  input  logic          cov_ready,
  output logic [319:0]  cov_data,
  output logic [11:0]   cov_index
);

  localparam int DEPTH = 7;
  localparam int FIELDS = 16;

  logic [1:0] ctx;
  logic [8:0] nb;
  logic [7:0] base;
  logic [7:0] w_side;
  logic params_clk;
  logic active;
  logic [8:0] step;
  logic [2:0] reserved;
  logic issue;
  logic produce;
  logic out_load;

  // token of each step: produce, first bundle, last bundle, bundle number
  logic [10:0] token0;
  logic [10:0] token1;
  logic [9:0] token2;
  logic valid0;
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;

  logic [320:0] window_prev;
  logic [320:0] window_cur;
  logic [320:0] window_next;
  logic window_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic [FIELDS-1:0][19:0] center;
  logic [FIELDS-1:0][21:0] side;
  logic [11:0] index3;
  logic [FIELDS-1:0][19:0] center4;
  logic [FIELDS-1:0][25:0] side_low;
  logic [FIELDS-1:0][25:0] side_high;
  logic [11:0] index4;
  logic [331:0] result;

  logic [DEPTH-1:0][331:0] entry;
  logic [331:0] head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic out_valid;
  logic out_clk;

  // parameters of the running output
  nce_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    ctx <= start_ctx;
    nb <= start_nb;
    base <= start_base;
    w_side <= start_w_side;
  end

  // steps 0 to nb-1 read one word each and step nb only flushes the window.
  // bundle b leaves with step b+1, so step 0 produces nothing.
  assign produce = (step != 9'd0);
  assign issue = active && (reserved < 3'(DEPTH));

  // the flush step may still wait for room in the output buffer, and its
  // bundle reads ctx and w_side up to the weight stage
  assign reading = active || valid0 || valid1 || valid2 || valid3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      step <= '0;
      read_enable <= 1'b0;
      valid0 <= 1'b0;
    end else begin
      read_enable <= issue && (step < nb);
      valid0 <= issue;
      if (start) begin
        active <= (start_nb != 9'd0);
        step <= '0;
      end else if (issue) begin
        step <= step + 9'd1;
        if (step == nb) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= base + step[7:0];
      token0 <= {produce, step == 9'd1, step == nb, 8'(step - 9'd1)};
    end
  end

  // read data straight into the window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= valid0;
      valid2 <= valid1 && token1[10];
    end
  end

  always_ff @(posedge clk) begin
    token1 <= token0;
    token2 <= token1[9:0];
  end

  nce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (valid1 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_prev <= window_cur;
    window_cur <= window_next;
    window_next <= read_data;
  end

  // neighbours and side sums
  nce_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar f = 0; f < FIELDS; f++) begin : g_side
    logic signed [19:0] mean_prev;
    logic signed [19:0] mean_cur;
    logic signed [19:0] mean_next;
    logic signed [19:0] left;
    logic signed [19:0] right;

    assign mean_prev = window_prev[319-20*f -: 20];
    assign mean_cur = window_cur[319-20*f -: 20];
    assign mean_next = window_next[319-20*f -: 20];
    assign left = (!token2[9] && window_prev[320]) ? mean_prev : mean_cur;
    assign right = (!token2[8] && window_next[320]) ? mean_next : mean_cur;

    // w_self is 256 - 2*w_side, so only the neighbours' difference from
    // the centre needs a product
    always_ff @(posedge stage3_clk) begin
      center[f] <= window_cur[320] ? mean_cur : 20'sd0;
      side[f] <= window_cur[320] ? (22'(left) + 22'(right) - (22'(mean_cur) <<< 1)) : 22'sd0;
    end
  end

  // the index reaches cov_index, which must be known after reset even
  // while cov_valid is low
  always_ff @(posedge stage3_clk) begin
    if (!reset_n) begin
      index3 <= '0;
    end else begin
      index3 <= {ctx, token2[7:0], window_cur[320], token2[8]};
    end
  end

  // weights
  nce_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // each product is split at bit 4 of the weight and the partial products
  // are summed in the next stage, which shortens the product stage
  for (genvar f = 0; f < FIELDS; f++) begin : g_weight
    logic signed [29:0] sum;
    logic signed [21:0] scaled;

    always_ff @(posedge stage4_clk) begin
      center4[f] <= center[f];
      side_low[f] <= 26'($signed(side[f]) * $signed({1'b0, w_side[3:0]}));
      side_high[f] <= 26'($signed(side[f]) * $signed({1'b0, w_side[7:4]}));
    end

    assign sum = (30'($signed(center4[f])) <<< 8) + 30'($signed(side_low[f])) + (30'($signed(side_high[f])) <<< 4);
    assign scaled = 22'(sum >>> 8);
    assign result[331-20*f -: 20] = (scaled > 22'sd524287) ? 20'h7FFFF : (scaled < -22'sd524288) ? 20'h80000 : scaled[19:0];
  end

  always_ff @(posedge stage4_clk) begin
    index4 <= index3;
  end

  assign result[11:0] = index4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // output buffer: a step is issued only while the bundles in flight and in
  // the buffer stay below its depth, so back-pressure never stops the pipeline.
  assign out_load = (count != 4'd0) && (!out_valid || cov_ready);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [331:0] stored;

    nce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((valid4 && (write_pointer == 3'(e))) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= result;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
      out_valid <= 1'b0;
    end else begin
      if (valid4) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (out_load) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 4'(valid4) - 4'(out_load);
      reserved <= reserved + 3'(issue && produce) - 3'(out_load);
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (cov_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  nce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == 3'(e)) begin
        head = entry[e];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    cov_data <= head[331:12];
    cov_index <= head[11:0];
  end

  assign cov_valid = out_valid && reset_n;

  assign busy = active || valid0 || valid1 || valid2 || valid3 || valid4 || (count != 4'd0) || out_valid;

endmodule
