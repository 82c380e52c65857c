// RLS matrix bank row

module tpcc_rls_row #(
  parameter int LENGTH = 7
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rotate,
  input  logic signed [27:0] tail_re,
  input  logic signed [27:0] tail_im,
  output logic signed [27:0] head_re,
  output logic signed [27:0] head_im
);

  logic               row_clk;
  logic signed [27:0] entry_re [LENGTH];
  logic signed [27:0] entry_im [LENGTH];

  tpcc_clkgate u_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  // Shift toward the head on every gated edge. The entries hold no reset value
  // because the engine clears the bank after every reset.
  always_ff @(posedge row_clk) begin
    for (int position = 0; position < LENGTH - 1; position++) begin
      entry_re[position] <= entry_re[position + 1];
      entry_im[position] <= entry_im[position + 1];
    end
    entry_re[LENGTH - 1] <= tail_re;
    entry_im[LENGTH - 1] <= tail_im;
  end

  assign head_re = entry_re[0];
  assign head_im = entry_im[0];

endmodule
