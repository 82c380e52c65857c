// Complex kernel sum

module tpcc_mpk_kernel #(
  parameter int NTERMS = 8
) (
  input  logic                   clk,
  input  logic                   slot_ph,
  input  logic [NTERMS*36-1:0]   weights,
  input  logic [NTERMS*16-1:0]   terms,
  output logic [31:0]            y
);

  localparam int PAIRS = NTERMS / 2;
  localparam int PART_WIDTH = 27;
  localparam int PAIR_WIDTH = 36;
  localparam int SUM_WIDTH = 39;

  logic signed [PART_WIDTH-1:0] a_low [NTERMS];
  logic signed [PART_WIDTH-1:0] a_high [NTERMS];
  logic signed [PART_WIDTH-1:0] b_low [NTERMS];
  logic signed [PART_WIDTH-1:0] b_high [NTERMS];
  logic signed [PAIR_WIDTH-1:0] pair_a [PAIRS];
  logic signed [PAIR_WIDTH-1:0] pair_b [PAIRS];
  logic signed [SUM_WIDTH-1:0]  total_a;
  logic signed [SUM_WIDTH-1:0]  total_b;
  logic signed [SUM_WIDTH-1:0]  sum_a;
  logic signed [SUM_WIDTH-1:0]  sum_b;
  logic signed [SUM_WIDTH-1:0]  hold_a;
  logic signed [SUM_WIDTH-1:0]  hold_b;
  logic signed [SUM_WIDTH-1:0]  real_sum;
  logic signed [SUM_WIDTH-1:0]  imag_sum;
  logic signed [15:0]           real_part;
  logic signed [15:0]           imag_part;

  // Products a = wI * term and b = wQ * term, split on the low and high bytes of the term.
  // A term carries its I part in phase 0 and its Q part in phase 1.
  for (genvar j = 0; j < NTERMS; j++) begin : g_term
    logic signed [17:0] weight_i;
    logic signed [17:0] weight_q;
    logic signed [8:0]  term_low;
    logic signed [7:0]  term_high;

    assign weight_i = weights[36*j +: 18];
    assign weight_q = weights[36*j+18 +: 18];
    assign term_low = $signed({1'b0, terms[16*j +: 8]});
    assign term_high = terms[16*j+8 +: 8];

    always_ff @(posedge clk) begin
      a_low[j] <= weight_i * term_low;
      a_high[j] <= weight_i * term_high;
      b_low[j] <= weight_q * term_low;
      b_high[j] <= weight_q * term_high;
    end
  end

  // Finish the products two terms at a time
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_a[k] <= (PAIR_WIDTH'(a_high[2*k]) <<< 8) + PAIR_WIDTH'(a_low[2*k]) + (PAIR_WIDTH'(a_high[2*k+1]) <<< 8) + PAIR_WIDTH'(a_low[2*k+1]);
      pair_b[k] <= (PAIR_WIDTH'(b_high[2*k]) <<< 8) + PAIR_WIDTH'(b_low[2*k]) + (PAIR_WIDTH'(b_high[2*k+1]) <<< 8) + PAIR_WIDTH'(b_low[2*k+1]);
    end
  end

  // Add the pairs
  always_comb begin
    total_a = '0;
    total_b = '0;
    for (int k = 0; k < PAIRS; k++) begin
      total_a = total_a + SUM_WIDTH'(pair_a[k]);
      total_b = total_b + SUM_WIDTH'(pair_b[k]);
    end
  end

  always_ff @(posedge clk) begin
    sum_a <= total_a;
    sum_b <= total_b;
  end

  // Hold the I-part sums over the Q-part cycle
  always_ff @(posedge clk) begin
    if (slot_ph) begin
      hold_a <= sum_a;
      hold_b <= sum_b;
    end
  end

  // Combine, round and saturate in phase 0
  assign real_sum = hold_a - sum_b + SUM_WIDTH'(4096);
  assign imag_sum = hold_b + sum_a + SUM_WIDTH'(4096);

  always_comb begin
    real_part = saturate(real_sum >>> 13);
    imag_part = saturate(imag_sum >>> 13);
  end

  always_ff @(posedge clk) begin
    if (!slot_ph) begin
      y <= {imag_part, real_part};
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > SUM_WIDTH'(32767)) begin
      return 16'sh7FFF;
    end
    if (value < -SUM_WIDTH'(32768)) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
