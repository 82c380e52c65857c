// RLS engine reciprocal

module tpcc_rls_div (
  input  logic        clk,
  input  logic        start,
  input  logic [23:0] divisor,
  output logic [22:0] quotient
);

  logic [24:0] remainder;
  logic [23:0] held;
  logic [4:0]  left;
  logic [24:0] difference;

  // Divide 2^45 by a divisor with its top bit set, one quotient bit a cycle. The
  // first remainder is 2^23 because the quotient bits above 2^22 are always 0.
  assign difference = remainder - {1'b0, held};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 25'd1 << 23;
      held <= divisor;
      quotient <= '0;
      left <= 5'd23;
    end else if (left != 5'd0) begin
      left <= left - 5'd1;
      if (!difference[24]) begin
        remainder <= {difference[23:0], 1'b0};
        quotient <= {quotient[21:0], 1'b1};
      end else begin
        remainder <= {remainder[23:0], 1'b0};
        quotient <= {quotient[21:0], 1'b0};
      end
    end
  end

endmodule
