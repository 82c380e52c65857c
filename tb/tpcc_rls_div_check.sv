// RLS reciprocal checker
`timescale 1ns / 1ps

module tpcc_rls_div_check (
  input logic        clk,
  input logic        start,
  input logic [23:0] divisor,
  input logic [22:0] quotient
);

  localparam int STEPS = 23;

  bit armed = 1'b0;
  bit reported = 1'b0;
  int steps = 0;
  logic [23:0] held = '0;

  // Quotient after k steps of 2^45 / n, most significant bit first
  function automatic logic [22:0] partial(logic [23:0] n, int k);
    return 23'((64'd1 << (22 + k)) / 64'(n));
  endfunction

  // Compare the quotient as the divider's own flops sample it, then follow the start.
  // Nothing is judged before the first start, because the divider has no reset.
  always @(posedge clk) begin
    if (armed && quotient !== partial(held, steps)) begin
      if (steps < STEPS)
        $error("%0d ns: tpcc_rls_div: quotient %06h after %0d steps of n = %06h, expected %06h",
               $time, quotient, steps, held, partial(held, steps));
      else
        $error("%0d ns: tpcc_rls_div: quotient %06h moved after the 23rd step of n = %06h, expected %06h held",
               $time, quotient, held, partial(held, STEPS));
    end

    if (armed && steps == STEPS && !reported) begin
      $display("%0d ns: tpcc_rls_div check: first reciprocal %06h of n = %06h after 23 steps", $time, quotient, held);
      reported = 1'b1;
    end

    if (start) begin
      if (divisor[23] !== 1'b1)
        $error("%0d ns: tpcc_rls_div: start with divisor %06h, whose top bit is not set", $time, divisor);
      armed = 1'b1;
      steps = 0;
      held = divisor;
    end else if (armed && steps < STEPS) begin
      steps++;
    end
  end

endmodule

// Netlists without a tpcc_rls_div module leave this bind without a target, and the
// simulator then drops it.
bind tpcc_rls_div tpcc_rls_div_check u_div_check (
  .clk      (clk),
  .start    (start),
  .divisor  (divisor),
  .quotient (quotient)
);
