// Symbol window unit harness

module tb_symwin;

    logic        clk;
    logic        rst_n;
    logic        slot_ph;
    logic        cfg_enable;
    logic [15:0] cfg_delay;
    logic        smp_valid;
    logic [31:0] sym_tdata;
    logic        sym_tvalid;
    logic        shp_sym_take;
    logic        win_sym_tready;
    logic [3:0]  win_sym;
    logic        win_sym_ok;
    logic        sts_in_range;
    logic [15:0] sts_fill;
    logic        sts_muted;
    logic [31:0] sts_samples;

    tpcc_symwin dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .slot_ph        (slot_ph),
        .cfg_enable     (cfg_enable),
        .cfg_delay      (cfg_delay),
        .smp_valid      (smp_valid),
        .sym_tdata      (sym_tdata),
        .sym_tvalid     (sym_tvalid),
        .shp_sym_take   (shp_sym_take),
        .win_sym_tready (win_sym_tready),
        .win_sym        (win_sym),
        .win_sym_ok     (win_sym_ok),
        .sts_in_range   (sts_in_range),
        .sts_fill       (sts_fill),
        .sts_muted      (sts_muted),
        .sts_samples    (sts_samples)
    );

    initial begin
        clk = 1'b0;
        forever #6.667 clk = ~clk;
    end

    // Replay the model's inputs and compare every output in every cycle
    initial begin
        string path;
        int    file;
        int    fields;
        int    cycle;
        int    errors;
        logic [31:0] in_reset;
        logic [31:0] in_ph;
        logic [31:0] in_enable;
        logic [31:0] in_delay;
        logic [31:0] in_smp;
        logic [31:0] in_tdata;
        logic [31:0] in_tvalid;
        logic [31:0] in_take;
        logic [31:0] exp_ready;
        logic [31:0] exp_sym;
        logic [31:0] exp_ok;
        logic [31:0] exp_range;
        logic [31:0] exp_fill;
        logic [31:0] exp_muted;
        logic [31:0] exp_samples;

        if (!$value$plusargs("stim=%s", path)) begin
            $fatal(1, "no +stim file");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        rst_n = 1'b0;
        slot_ph = 1'b0;
        cfg_enable = 1'b0;
        cfg_delay = '0;
        smp_valid = 1'b0;
        sym_tdata = '0;
        sym_tvalid = 1'b0;
        shp_sym_take = 1'b0;
        repeat (4) @(negedge clk);

        cycle = 0;
        errors = 0;
        while (!$feof(file)) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             in_reset, in_ph, in_enable, in_delay, in_smp, in_tdata, in_tvalid, in_take,
                             exp_ready, exp_sym, exp_ok, exp_range, exp_fill, exp_muted, exp_samples);
            if (fields != 15) begin
                break;
            end

            // Assert or release the reset at the falling edge, then compare
            rst_n = ~in_reset[0];
            #1;

            if (win_sym_tready !== exp_ready[0] || win_sym !== exp_sym[3:0] || win_sym_ok !== exp_ok[0]
                || sts_in_range !== exp_range[0] || sts_fill !== exp_fill[15:0]
                || sts_muted !== exp_muted[0] || sts_samples !== exp_samples) begin
                errors++;
                if (errors <= 5) begin
                    $display("MISMATCH cycle %0d: rtl ready %b sym %h ok %b range %b fill %0d muted %b samples %0d",
                             cycle, win_sym_tready, win_sym, win_sym_ok, sts_in_range, sts_fill, sts_muted,
                             sts_samples);
                    $display("         model ready %b sym %h ok %b range %b fill %0d muted %b samples %0d",
                             exp_ready[0], exp_sym[3:0], exp_ok[0], exp_range[0], exp_fill[15:0], exp_muted[0],
                             exp_samples);
                end
            end

            slot_ph = in_ph[0];
            cfg_enable = in_enable[0];
            cfg_delay = in_delay[15:0];
            smp_valid = in_smp[0];
            sym_tdata = in_tdata;
            sym_tvalid = in_tvalid[0];
            shp_sym_take = in_take[0];
            cycle++;
            @(negedge clk);
        end

        $display("RESULT cycles %0d mismatches %0d", cycle, errors);
        $finish;
    end

endmodule
