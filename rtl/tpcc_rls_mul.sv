// RLS engine multiplier

module tpcc_rls_mul (
  input  logic               clk,
  input  logic signed [27:0] a,
  input  logic signed [23:0] b,
  output logic signed [51:0] p
);

  logic signed [13:0] a_high;
  logic signed [14:0] a_low;
  logic signed [7:0]  b_high;
  logic signed [8:0]  b_middle;
  logic signed [8:0]  b_low;
  logic signed [21:0] high_high;
  logic signed [22:0] high_middle;
  logic signed [22:0] high_low;
  logic signed [22:0] low_high;
  logic signed [23:0] low_middle;
  logic signed [23:0] low_low;

  // Split a in two and b in three, so that each partial product is at most 15 by 9 bits
  assign a_high = a[27:14];
  assign a_low = $signed({1'b0, a[13:0]});
  assign b_high = b[23:16];
  assign b_middle = $signed({1'b0, b[15:8]});
  assign b_low = $signed({1'b0, b[7:0]});

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    high_high <= a_high * b_high;
    high_middle <= a_high * b_middle;
    high_low <= a_high * b_low;
    low_high <= a_low * b_high;
    low_middle <= a_low * b_middle;
    low_low <= a_low * b_low;
  end

  // Stage 2: weighted sum
  always_ff @(posedge clk) begin
    p <= (52'(high_high) <<< 30) + (52'(high_middle) <<< 22) + (52'(high_low) <<< 14) +
         (52'(low_high) <<< 16) + (52'(low_middle) <<< 8) + 52'(low_low);
  end

endmodule
