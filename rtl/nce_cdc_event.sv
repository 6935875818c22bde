module nce_cdc_event (
  input  logic source_clk,
  input  logic source_reset_n,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_reset_n,
  output logic target_event
);

  logic source_toggle;
  logic source_pending;
  logic [1:0] source_live;
  logic target_copy;
  logic target_taken;

  // sender: a new toggle only once the receiver has taken the previous one
  assign target_taken = (source_toggle == target_copy);

  always_ff @(posedge source_clk) begin
    if (!source_reset_n) begin
      source_toggle <= 1'b0;
      source_pending <= 1'b0;
      source_live <= 2'b00;
    end else begin
      source_live <= {source_live[0], 1'b1};
      if ((source_pending || source_event) && target_taken) begin
        source_toggle <= !source_toggle;
        source_pending <= 1'b0;
      end else if (source_event) begin
        source_pending <= 1'b1;
      end
    end
  end

  // receiver follows silently while either side is in reset and for two
  // source cycles after the source leaves reset
  always_ff @(posedge target_clk) begin
    if (!target_reset_n || !source_live[1]) begin
      target_copy <= source_toggle;
      target_event <= 1'b0;
    end else begin
      target_copy <= source_toggle;
      target_event <= (source_toggle != target_copy);
    end
  end

endmodule
