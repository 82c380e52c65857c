// Window SRAM bank

module tpcc_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,
    output logic        rd_valid
);

    logic        read_pending;
    logic        read_clk;
    logic [31:0] macro_dout;

    // Port 0 writes whole words, port 1 only reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (~wr_en),
        .wmask0 (4'hF),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
    );

    // Open the read register gate in the cycle after a read, and mark the
    // cycle in which the register holds the new word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            read_pending <= rd_en;
            rd_valid <= read_pending;
        end
    end

    tpcc_clkgate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    // The macro output settles after the falling edge and drives only a short
    // wire, so this register must be placed beside the macro.
    always_ff @(posedge read_clk) begin
        rd_data <= macro_dout;
    end

endmodule
