// RLS engine gated register word

module tpcc_rls_word #(
  parameter int WIDTH = 48,
  parameter bit HAS_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic word_clk;
  logic word_enable;

  // Run the clock during reset so that the reset value also lands in simulation
  // when the reset is low from time zero.
  assign word_enable = enable | ~rst_n;

  tpcc_clkgate u_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        q <= RESET_VALUE;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge word_clk) begin
      q <= d;
    end
  end

endmodule
