// Shaper two-stage multiply-add

module tpcc_shaper_mul #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 12,
  parameter bit B_SIGNED = 1'b0,
  parameter int C_WIDTH = 18,
  parameter int SHIFT = 12,
  parameter int R_WIDTH = 19
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic        [B_WIDTH-1:0] b,
  input  logic signed [C_WIDTH-1:0] c,
  output logic signed [R_WIDTH-1:0] r
);

  localparam int HALF = B_WIDTH / 2;
  localparam int P_WIDTH = A_WIDTH + HALF + 1;
  localparam int C_SPAN = C_WIDTH + SHIFT;
  localparam int AB_SPAN = A_WIDTH + B_WIDTH;
  localparam int S_WIDTH = (C_SPAN > AB_SPAN ? C_SPAN : AB_SPAN) + 2;
  localparam logic signed [S_WIDTH-1:0] ROUND = (S_WIDTH'(1) <<< SHIFT) >>> 1;

  logic signed [HALF:0]         low_half;
  logic signed [HALF:0]         high_half;
  logic signed [P_WIDTH-1:0]    low_product;
  logic signed [P_WIDTH-1:0]    high_product;
  logic signed [C_WIDTH-1:0]    addend;
  logic signed [S_WIDTH-1:0]    total;

  // Split b into a low half without sign and a high half with the sign of b
  assign low_half = {1'b0, b[HALF-1:0]};
  assign high_half = B_SIGNED ? {b[B_WIDTH-1], b[B_WIDTH-1:HALF]} : {1'b0, b[B_WIDTH-1:HALF]};

  // Register the partial products
  always_ff @(posedge clk) begin
    low_product <= a * low_half;
    high_product <= a * high_half;
    addend <= c;
  end

  // Sum, round and shift
  assign total = (S_WIDTH'(addend) <<< SHIFT) + (S_WIDTH'(high_product) <<< HALF) + S_WIDTH'(low_product) + ROUND;

  always_ff @(posedge clk) begin
    r <= total[SHIFT +: R_WIDTH];
  end

endmodule
