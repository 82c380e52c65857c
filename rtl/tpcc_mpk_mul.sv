// Two-stage signed multiplier

module tpcc_mpk_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SHIFT = 0,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  output logic signed [OUT_WIDTH-1:0] p
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;
  localparam int ROUND_BIT = (SHIFT > 0) ? SHIFT - 1 : 0;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = (SHIFT > 0) ? (SUM_WIDTH'(1) <<< ROUND_BIT) : '0;

  logic signed [A_WIDTH+LOW:0]     low_part;
  logic signed [A_WIDTH+HIGH-1:0]  high_part;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [SCALED_WIDTH-1:0]  scaled;
  logic signed [OUT_WIDTH-1:0]     limited;

  // Partial products of the low and high halves of b
  always_ff @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[LOW-1:0]});
    high_part <= a * $signed(b[B_WIDTH-1:LOW]);
  end

  // Join, round and scale
  assign sum = (SUM_WIDTH'(high_part) <<< LOW) + SUM_WIDTH'(low_part) + ROUNDING;
  assign scaled = SCALED_WIDTH'(sum >>> SHIFT);

  // Saturate when the result is narrower than the product
  if (OUT_WIDTH < SCALED_WIDTH) begin : g_saturate
    localparam logic signed [SCALED_WIDTH-1:0] MAX = (SCALED_WIDTH'(1) <<< (OUT_WIDTH - 1)) - 1;
    localparam logic signed [SCALED_WIDTH-1:0] MIN = -(SCALED_WIDTH'(1) <<< (OUT_WIDTH - 1));
    always_comb begin
      if (scaled > MAX) begin
        limited = MAX[OUT_WIDTH-1:0];
      end else if (scaled < MIN) begin
        limited = MIN[OUT_WIDTH-1:0];
      end else begin
        limited = scaled[OUT_WIDTH-1:0];
      end
    end
  end else begin : g_extend
    assign limited = OUT_WIDTH'(scaled);
  end

  always_ff @(posedge clk) begin
    p <= limited;
  end

endmodule
