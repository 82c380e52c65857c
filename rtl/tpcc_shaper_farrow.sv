// Shaper cubic Farrow interpolator

module tpcc_shaper_farrow (
  input  logic               clk,
  input  logic               slot_ph,
  input  logic [5*14-1:0]    window,
  input  logic               odd,
  input  logic [11:0]        mu,
  output logic signed [13:0] value,
  output logic signed [7:0]  slope
);

  localparam logic signed [18:0] SIXTH = 19'sd174763;

  logic signed [13:0] early;
  logic signed [13:0] here;
  logic signed [13:0] after;
  logic signed [13:0] late;

  logic signed [14:0] step_k1;
  logic signed [14:0] fall_k1;
  logic signed [14:0] gap_k1;
  logic signed [14:0] rise_k1;
  logic signed [13:0] here_k1;

  logic signed [16:0] cubic_k2;
  logic signed [17:0] square_k2;
  logic signed [17:0] linear_k2;
  logic signed [13:0] here_k2;
  logic signed [14:0] centre_k2;
  logic signed [15:0] difference_k2;
  logic signed [20:0] blend;

  logic signed [17:0] linear_k3;
  logic signed [17:0] linear_k4;
  logic signed [13:0] here_k3;
  logic signed [13:0] here_k4;
  logic signed [13:0] here_k5;
  logic signed [13:0] here_k6;

  logic signed [18:0] square_k4;
  logic signed [18:0] linear_k6;

  logic [11:0] mu_k2;
  logic [11:0] mu_k4;
  logic signed [13:0] sixth_k4;
  logic [13:0] sixth_k6;

  // Pick the four points around the sample position
  always_comb begin
    if (odd) begin
      early = window[3*14 +: 14];
      here = window[2*14 +: 14];
      after = window[1*14 +: 14];
      late = window[0*14 +: 14];
    end else begin
      early = window[4*14 +: 14];
      here = window[3*14 +: 14];
      after = window[2*14 +: 14];
      late = window[1*14 +: 14];
    end
  end

  always_ff @(posedge clk) begin
    step_k1 <= 15'(late) - 15'(early);
    fall_k1 <= 15'(here) - 15'(after);
    gap_k1 <= 15'(early) - 15'(after);
    rise_k1 <= 15'(late) - 15'(here);
    here_k1 <= here;
  end

  // Form the Farrow coefficients, scaled by six
  always_ff @(posedge clk) begin
    cubic_k2 <= 17'(step_k1) + 17'(fall_k1) + (17'(fall_k1) <<< 1);
    square_k2 <= 18'(gap_k1) + (18'(gap_k1) <<< 1) - (18'(fall_k1) <<< 1) - (18'(fall_k1) <<< 2);
    linear_k2 <= -18'(step_k1) - 18'(gap_k1) - (18'(gap_k1) <<< 1) - 18'(fall_k1) - (18'(fall_k1) <<< 1);
    here_k2 <= here_k1;
    centre_k2 <= -gap_k1;
    difference_k2 <= 16'(rise_k1) + 16'(gap_k1);
  end

  // Blend the central differences at the two middle points by mu for the DLL
  assign blend = (21'(centre_k2) <<< 4) + 21'(difference_k2) * $signed({1'b0, mu_k2[11:8]}) + 21'sd8;
  assign slope = 8'(blend >>> 11);

  // Hold mu for the stages that multiply by it
  always_ff @(posedge clk) begin
    if (slot_ph) begin
      mu_k2 <= mu;
      mu_k4 <= mu_k2;
      sixth_k6 <= sixth_k4;
    end
  end

  tpcc_shaper_mul #(
    .A_WIDTH(19),
    .B_WIDTH(12),
    .B_SIGNED(1'b0),
    .C_WIDTH(1),
    .SHIFT(16),
    .R_WIDTH(14)
  ) u_sixth (
    .clk(clk),
    .a(SIXTH),
    .b(mu_k2),
    .c(1'sb0),
    .r(sixth_k4)
  );

  // Add mu times cubic to square
  tpcc_shaper_mul #(
    .A_WIDTH(17),
    .B_WIDTH(12),
    .B_SIGNED(1'b0),
    .C_WIDTH(18),
    .SHIFT(12),
    .R_WIDTH(19)
  ) u_cubic (
    .clk(clk),
    .a(cubic_k2),
    .b(mu_k2),
    .c(square_k2),
    .r(square_k4)
  );

  always_ff @(posedge clk) begin
    linear_k3 <= linear_k2;
    linear_k4 <= linear_k3;
    here_k3 <= here_k2;
    here_k4 <= here_k3;
    here_k5 <= here_k4;
    here_k6 <= here_k5;
  end

  // Add mu times square to linear
  tpcc_shaper_mul #(
    .A_WIDTH(19),
    .B_WIDTH(12),
    .B_SIGNED(1'b0),
    .C_WIDTH(18),
    .SHIFT(12),
    .R_WIDTH(19)
  ) u_square (
    .clk(clk),
    .a(square_k4),
    .b(mu_k4),
    .c(linear_k4),
    .r(linear_k6)
  );

  // Add mu / 6 times linear to here. The worst case over all symbol sequences
  // and mu is 8077, so the result needs no saturation.
  tpcc_shaper_mul #(
    .A_WIDTH(19),
    .B_WIDTH(14),
    .B_SIGNED(1'b0),
    .C_WIDTH(14),
    .SHIFT(16),
    .R_WIDTH(14)
  ) u_linear (
    .clk(clk),
    .a(linear_k6),
    .b(sixth_k6),
    .c(here_k6),
    .r(value)
  );

endmodule
