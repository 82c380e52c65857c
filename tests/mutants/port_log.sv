// Port log of tpcc for side-by-side runs

module tpcc_port_log (
    input logic        clk,
    input logic        ring_clk,
    input logic        rx_tready,
    input logic        sym_tready,
    input logic [23:0] can_tdata,
    input logic        can_tvalid,
    input logic        ring_out_valid,
    input logic [7:0]  ring_out_data,
    input logic [7:0]  scan_out,
    input logic        div_start,
    input logic        div_read
);

    int   file;
    int   starts;
    int   reads;
    string path;

    // Open the log named by +port_log
    initial begin
        file = 0;
        if ($value$plusargs("port_log=%s", path)) begin
            file = $fopen(path, "w");
        end
    end

    logic [34:0] core_last = 'x;
    logic [8:0]  ring_last = 'x;

    // Write the outputs of each clock at every edge where one has changed, with the time
    always @(posedge clk) begin
        if (file != 0 && {rx_tready, sym_tready, can_tdata, can_tvalid, scan_out} !== core_last) begin
            $fwrite(file, "c %0t %b %b %h %b %h\n", $time, rx_tready, sym_tready, can_tdata, can_tvalid, scan_out);
        end
        core_last <= {rx_tready, sym_tready, can_tdata, can_tvalid, scan_out};
        starts += int'(div_start);
        reads += int'(div_read);
    end

    always @(posedge ring_clk) begin
        if (file != 0 && {ring_out_valid, ring_out_data} !== ring_last) begin
            $fwrite(file, "r %0t %b %h\n", $time, ring_out_valid, ring_out_data);
        end
        ring_last <= {ring_out_valid, ring_out_data};
    end

    final begin
        if (file != 0) begin
            $fwrite(file, "divider starts %0d, quotient reads %0d\n", starts, reads);
            $fclose(file);
        end
    end

endmodule

bind tpcc tpcc_port_log u_port_log (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rx_tready      (rx_tready),
    .sym_tready     (sym_tready),
    .can_tdata      (can_tdata),
    .can_tvalid     (can_tvalid),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out),
    .div_start      (u_rls.div_start),
    .div_read       (u_rls.kind == 4'd7)
);
