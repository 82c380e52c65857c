// Clock gate

module tpcc_clkgate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // Instantiate the kit cell so that simulation sees the latch as built
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
