// Carrier phase detector

module tpcc_nco_pdet (
  input  logic               clk,
  input  logic signed [13:0] residual_i,
  input  logic signed [13:0] residual_q,
  input  logic signed [13:0] estimate_i,
  input  logic signed [13:0] estimate_q,
  output logic signed [28:0] detector
);

  logic signed [21:0] first_low;
  logic signed [20:0] first_high;
  logic signed [21:0] second_low;
  logic signed [20:0] second_high;

  // Partial products of rQ eI and rI eQ on the low and high halves of the estimate
  always_ff @(posedge clk) begin
    first_low <= residual_q * $signed({1'b0, estimate_i[6:0]});
    first_high <= residual_q * $signed(estimate_i[13:7]);
    second_low <= residual_i * $signed({1'b0, estimate_q[6:0]});
    second_high <= residual_i * $signed(estimate_q[13:7]);
  end

  // Im(r conj(e)) = rQ eI - rI eQ
  always_ff @(posedge clk) begin
    detector <= (29'(first_high) <<< 7) + 29'(first_low) - (29'(second_high) <<< 7) - 29'(second_low);
  end

endmodule
