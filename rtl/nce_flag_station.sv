module nce_flag_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] in_flags,
  output logic [WIDTH-1:0] out_flags
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_flags <= '0;
    end else begin
      out_flags <= in_flags;
    end
  end

endmodule
