// Ring unit testbench
`timescale 1ns/1ps

module tb_ring #(
    parameter int NTERMS = 8
);

    localparam int RLS_MIN = 300;
    localparam logic [7:0] NODE = 8'h21;
    localparam int WEIGHT_TERMS = (NTERMS < 8) ? NTERMS : 8;
    localparam int COPY_COUNT = 30 + 2 * WEIGHT_TERMS;

    localparam logic [7:0] READ_OK = 8'h01;
    localparam logic [7:0] WRITE_OK = 8'h02;
    localparam logic [7:0] BUSY = 8'h03;
    localparam logic [7:0] REJECTED = 8'h04;

    localparam logic [31:0] ID_VALUE = 32'h5450_4343;

    // Clocks with unrelated periods
    real clk_period;
    real ring_period;
    real ring_phase;
    int  seed;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("clk_ns=%f", clk_period)) clk_period = 13.333;
        if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 40.0;
        if (!$value$plusargs("phase_ns=%f", ring_phase)) ring_phase = 3.7;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("config NTERMS %0d, clk %0.3f ns, ring_clk %0.3f ns, seed %0d", NTERMS, clk_period, ring_period, seed);
    end

    initial begin
        #1;
        forever begin
            #(clk_period / 2.0);
            clk = !clk;
        end
    end

    initial begin
        #1;
        #(ring_phase);
        forever begin
            #(ring_period / 2.0);
            ring_clk = !ring_clk;
        end
    end

    // Resets through the same synchronizers as the top
    logic rst_n_port = 1'b0;
    logic ring_rst_n_port = 1'b0;
    logic rst_n;
    logic ring_rst_n;

    tpcc_rstsync u_rst_core (
        .clk       (clk),
        .rst_n_in  (rst_n_port),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    tpcc_rstsync u_rst_ring (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n_port),
        .test_mode (1'b0),
        .rst_n_out (ring_rst_n)
    );

    // Unit under test
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;

    logic        cfg_enable;
    logic        cfg_dll_en;
    logic        cfg_car_en;
    logic        cfg_rls_en;
    logic        cfg_p_reset;
    logic        cfg_clear;
    logic [15:0] cfg_delay;
    logic [31:0] cfg_car_freq;
    logic [4:0]  cfg_car_kp;
    logic [4:0]  cfg_car_ki;
    logic [4:0]  cfg_dll_kp;
    logic [4:0]  cfg_dll_ki;
    logic [15:0] cfg_rls_interval;
    logic [3:0]  cfg_rls_lambda;
    logic [3:0]  cfg_rls_pinit;
    logic [16*24-1:0] cfg_const;

    logic        sts_in_range = 1'b0;
    logic        sts_muted = 1'b0;
    logic        sts_pguard = 1'b0;
    logic        sts_dll_step = 1'b0;
    logic [15:0] sts_fill = 16'd0;
    logic [31:0] sts_samples = 32'd0;
    logic [31:0] sts_car_integ = 32'd0;
    logic [31:0] sts_dll_pos = 32'd0;
    logic [31:0] sts_rls_count = 32'd0;
    logic [NTERMS*36-1:0] sts_weights = '0;

    tpcc_ring #(
        .NTERMS           (NTERMS),
        .NODE_ADDR        (NODE),
        .RLS_MIN_INTERVAL (RLS_MIN)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .scan_en          (1'b0),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .cfg_enable       (cfg_enable),
        .cfg_dll_en       (cfg_dll_en),
        .cfg_car_en       (cfg_car_en),
        .cfg_rls_en       (cfg_rls_en),
        .cfg_p_reset      (cfg_p_reset),
        .cfg_clear        (cfg_clear),
        .cfg_delay        (cfg_delay),
        .cfg_car_freq     (cfg_car_freq),
        .cfg_car_kp       (cfg_car_kp),
        .cfg_car_ki       (cfg_car_ki),
        .cfg_dll_kp       (cfg_dll_kp),
        .cfg_dll_ki       (cfg_dll_ki),
        .cfg_rls_interval (cfg_rls_interval),
        .cfg_rls_lambda   (cfg_rls_lambda),
        .cfg_rls_pinit    (cfg_rls_pinit),
        .cfg_const        (cfg_const),
        .sts_in_range     (sts_in_range),
        .sts_muted        (sts_muted),
        .sts_pguard       (sts_pguard),
        .sts_dll_step     (sts_dll_step),
        .sts_fill         (sts_fill),
        .sts_samples      (sts_samples),
        .sts_car_integ    (sts_car_integ),
        .sts_dll_pos      (sts_dll_pos),
        .sts_rls_count    (sts_rls_count),
        .sts_weights      (sts_weights)
    );

    // Check bookkeeping
    string test_name = "start";
    int    test_checks = 0;
    int    test_errors = 0;
    int    total_errors = 0;
    int    printed_errors = 0;

    function automatic void check(input bit ok, input string what);
        test_checks++;
        if (!ok) begin
            test_errors++;
            total_errors++;
            if (printed_errors < 40) begin
                $display("  FAIL %0.1f ns %s: %s", $realtime, test_name, what);
                printed_errors++;
            end
        end
    endfunction

    task automatic begin_test(input string name);
        test_name = name;
        test_checks = 0;
        test_errors = 0;
        $display("running %s", name);
    endtask

    task automatic end_test();
        $display("TEST %s %s (%0d checks, %0d failed)", test_name, (test_errors == 0) ? "ok" : "FAIL", test_checks, test_errors);
    endtask

    // Register map
    function automatic bit is_known(input logic [7:0] addr);
        return (addr <= 8'h09) || ((addr >= 8'h10) && (addr <= 8'h25)) || ((addr >= 8'h30) && (addr <= 8'h3F));
    endfunction

    function automatic bit is_writable(input logic [7:0] addr);
        return ((addr >= 8'h01) && (addr <= 8'h09)) || ((addr >= 8'h10) && (addr <= 8'h1F));
    endfunction

    function automatic bit is_config(input logic [7:0] addr);
        return is_writable(addr) && (addr != 8'h02);
    endfunction

    function automatic logic [31:0] reset_value(input logic [7:0] addr);
        case (addr)
            8'h00: return ID_VALUE;
            8'h05: return 32'h0000_0C06;
            8'h06: return 32'h0000_0E08;
            8'h07: return 32'(RLS_MIN);
            8'h08: return 32'd7;
            default: return 32'd0;
        endcase
    endfunction

    // Value a register holds after a write
    function automatic logic [31:0] stored_value(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] value;
        value = 32'd0;
        case (addr)
            8'h01: value = {28'd0, data[3:0]};
            8'h03: value = {16'd0, data[15:0]};
            8'h04: value = data;
            8'h05: value = {19'd0, data[12:8], 3'd0, data[4:0]};
            8'h06: value = {19'd0, data[12:8], 3'd0, data[4:0]};
            8'h07: value = {16'd0, (data[15:0] < 16'(RLS_MIN)) ? 16'(RLS_MIN) : data[15:0]};
            8'h08: value = {28'd0, (data[3:0] < 4'd4) ? 4'd4 : (data[3:0] > 4'd12) ? 4'd12 : data[3:0]};
            8'h09: value = {28'd0, data[3:0]};
            default: value = 32'd0;
        endcase
        if ((addr >= 8'h10) && (addr <= 8'h1F)) begin
            value = {4'd0, data[27:16], 4'd0, data[11:0]};
        end
        return value;
    endfunction

    // Register image seen on the configuration outputs
    function automatic logic [31:0] cfg_value(input logic [7:0] addr);
        logic [23:0] point;
        case (addr)
            8'h01: return {28'd0, cfg_rls_en, cfg_car_en, cfg_dll_en, cfg_enable};
            8'h03: return {16'd0, cfg_delay};
            8'h04: return cfg_car_freq;
            8'h05: return {19'd0, cfg_car_ki, 3'd0, cfg_car_kp};
            8'h06: return {19'd0, cfg_dll_ki, 3'd0, cfg_dll_kp};
            8'h07: return {16'd0, cfg_rls_interval};
            8'h08: return {28'd0, cfg_rls_lambda};
            8'h09: return {28'd0, cfg_rls_pinit};
            default: begin
                if ((addr >= 8'h10) && (addr <= 8'h1F)) begin
                    point = cfg_const[24*int'(addr[3:0]) +: 24];
                    return {4'd0, point[23:12], 4'd0, point[11:0]};
                end
                return 32'd0;
            end
        endcase
    endfunction

    // Expected read value of the status and weight registers
    function automatic logic [31:0] status_value(input logic [7:0] addr, input logic [4:0] sticky_status);
        logic [17:0] part;
        case (addr)
            8'h20: return {27'd0, sticky_status};
            8'h21: return {16'd0, sts_fill};
            8'h22: return sts_samples;
            8'h23: return sts_car_integ;
            8'h24: return sts_dll_pos;
            8'h25: return sts_rls_count;
            default: begin
                if ((addr >= 8'h30) && (addr <= 8'h3F) && (int'(addr[3:1]) < WEIGHT_TERMS)) begin
                    part = sts_weights[36*int'(addr[3:1]) + 18*int'(addr[0]) +: 18];
                    return {{14{part[17]}}, part};
                end
                return 32'd0;
            end
        endcase
    endfunction

    // Expected state
    int          discard_count = 0;
    realtime     sweep_start = 0;
    int          longest_sweep = 0;
    logic [31:0] ring_image [64];
    logic [7:0]  pending_addr [$];
    logic [31:0] pending_data [$];
    realtime     pending_time [$];
    int          applies = 0;
    int          pulse_p_reset = 0;
    int          pulse_clear = 0;

    task automatic reset_images();
        for (int a = 0; a < 64; a++) begin
            ring_image[a] = reset_value(8'(a));
        end
    endtask

    // Forwarding monitor
    int          in_index = 0;
    logic        prev_valid = 1'b0;
    logic [7:0]  prev_data = 8'd0;
    int          prev_index = 0;
    logic        prev_reset = 1'b0;
    logic        packet_own = 1'b0;
    logic [7:0]  packet_cmd = 8'd0;
    logic [7:0]  out_status = 8'd0;
    logic [31:0] out_data = 32'd0;
    int          packets_out = 0;
    int          forward_errors = 0;

    function automatic void forward_error(input string what);
        forward_errors++;
        if (forward_errors < 10) begin
            $display("  FAIL %0.1f ns forwarding: %s", $realtime, what);
        end
    endfunction
    int          forwarded_bytes = 0;

    // Note a reset asserted between two edges
    logic reset_between = 1'b1;

    always @(negedge ring_rst_n) begin
        reset_between = 1'b1;
    end

    always @(posedge ring_clk) begin
        if (!prev_reset || reset_between) begin
            if ((ring_out_valid !== 1'b0) && ($realtime > 3.0 * ring_period)) begin
                forward_error("valid out of a node in reset");
            end
        end else begin
            if (ring_out_valid !== prev_valid) begin
                forward_error("valid not one cycle later");
            end else if (prev_valid) begin
                forwarded_bytes++;
                if (prev_index == 3) begin
                    out_status = ring_out_data;
                    if (!packet_own && (ring_out_data !== prev_data)) begin
                        forward_error("status of another node's packet changed");
                    end
                end else if (packet_own && (prev_index >= 4) && (prev_index <= 7) && (out_status == READ_OK) && (packet_cmd == 8'h00)) begin
                    out_data[8*(prev_index-4) +: 8] = ring_out_data;
                end else if (ring_out_data !== prev_data) begin
                    forward_error($sformatf("byte %0d changed from %02x to %02x", prev_index, prev_data, ring_out_data));
                end
                if (prev_index == 7) begin
                    packets_out++;
                end
            end
        end

        if (ring_in_valid) begin
            if (in_index == 0) begin
                packet_own = (ring_in_data == NODE);
                out_status = 8'hEE;
                out_data = 32'hDEAD_BEEF;
            end
            if (in_index == 2) begin
                packet_cmd = ring_in_data;
            end
        end
        prev_valid = ring_in_valid;
        prev_data = ring_in_data;
        prev_index = in_index;
        prev_reset = ring_rst_n;
        reset_between = !ring_rst_n;
        in_index = ring_in_valid ? in_index + 1 : 0;
    end

    // Ring master
    realtime last_byte_time = 0;
    bit      expect_return = 1'b1;

    task automatic ring_idle(input int cycles);
        repeat (cycles) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'($urandom);
        end
    endtask

    task automatic ring_packet(input logic [7:0] node, input logic [7:0] addr, input logic [7:0] cmd,
                               input logic [31:0] data, output logic [7:0] status, output logic [31:0] rdata);
        logic [7:0] bytes [8];
        int count;
        bit tracked;
        bytes[0] = node;
        bytes[1] = addr;
        bytes[2] = cmd;
        bytes[3] = 8'h00;
        bytes[4] = data[7:0];
        bytes[5] = data[15:8];
        bytes[6] = data[23:16];
        bytes[7] = data[31:24];
        count = packets_out;
        tracked = 1'b0;
        for (int i = 0; i < 8; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
            if ((i == 5) && (node == NODE) && (cmd == 8'h01) && (out_status == WRITE_OK)) begin
                tracked = 1'b1;
                pending_addr.push_back(addr);
                pending_data.push_back(data);
                pending_time.push_back(0);
                if (is_config(addr)) begin
                    ring_image[addr] = stored_value(addr, data);
                end
            end
        end
        @(posedge ring_clk);
        last_byte_time = $realtime;
        if (tracked && (pending_time.size() > 0)) begin
            pending_time[pending_time.size() - 1] = $realtime;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
        @(posedge ring_clk);
        #0.1;
        if (expect_return) begin
            check(packets_out == count + 1, "packet came back");
        end
        status = out_status;
        rdata = out_data;
    endtask

    // Read and write with the expected answers
    task automatic read_reg(input logic [7:0] addr, output logic [7:0] status, output logic [31:0] rdata);
        ring_packet(NODE, addr, 8'h00, $urandom, status, rdata);
        ring_idle(1);
    endtask

    task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, output logic [7:0] status);
        logic [31:0] rdata;
        ring_packet(NODE, addr, 8'h01, data, status, rdata);
        ring_idle(1);
    endtask

    // Write and retry while the holding register is busy
    task automatic write_retry(input logic [7:0] addr, input logic [31:0] data);
        logic [7:0] status;
        int tries;
        tries = 0;
        do begin
            write_reg(addr, data, status);
            tries++;
        end while ((status == BUSY) && (tries < 50));
        check(status == WRITE_OK, $sformatf("write 0x%02x answered 0x%02x", addr, status));
    endtask

    // Wait until reads are answered again after a reset
    int ready_cycles = 0;
    int longest_ready = 0;

    task automatic wait_ready(input int limit_cycles);
        logic [7:0] status;
        logic [31:0] rdata;
        realtime start;
        start = $realtime;
        do begin
            read_reg(8'h00, status, rdata);
            check((status == BUSY) || (status == REJECTED) || (status == READ_OK), $sformatf("answer 0x%02x while refreshing", status));
        end while ((status != READ_OK) && ($realtime - start < limit_cycles * ring_period * 4));
        ready_cycles = int'(($realtime - start) / ring_period);
        if (ready_cycles > longest_ready) begin
            longest_ready = ready_cycles;
        end
        check(status == READ_OK, "copies refreshed");
        check(rdata == ID_VALUE, "ID after refresh");
    endtask

    // Core side monitor
    // A write is applied at the clk edge where the register file sees its
    // request. Every change of a configuration output must come from the
    // write applied at that edge, within the crossing bound.
    logic [31:0] seen_image [64];
    int          core_errors = 0;
    int          late_applies = 0;
    int          max_apply_edges = 0;
    bit          applied_now = 1'b0;
    logic [7:0]  applied_addr = 8'd0;
    logic [31:0] applied_data = 32'd0;

    always @(posedge clk) begin
        applied_now = 1'b0;
        if (rst_n && dut.u_regs.apply) begin
            if (pending_addr.size() == 0) begin
                core_errors++;
                $display("  FAIL %0.1f ns write applied with none pending", $realtime);
            end else begin
                applied_now = 1'b1;
                applied_addr = pending_addr.pop_front();
                applied_data = pending_data.pop_front();
                begin
                    realtime delay;
                    int edges;
                    delay = $realtime - pending_time.pop_front();
                    edges = int'(delay / clk_period + 0.5);
                    if (edges > max_apply_edges) begin
                        max_apply_edges = edges;
                    end
                    if (delay > 5.0 * clk_period) begin
                        late_applies++;
                    end
                end
                applies++;
            end
        end
    end

    always @(negedge clk) begin
        if (!rst_n) begin
            for (int a = 0; a < 64; a++) begin
                if (is_config(8'(a)) && (cfg_value(8'(a)) !== reset_value(8'(a)))) begin
                    core_errors++;
                    $display("  FAIL %0.1f ns cfg 0x%02x not at its reset value in reset", $realtime, a);
                end
            end
            if (cfg_p_reset || cfg_clear) begin
                core_errors++;
            end
        end else begin
            for (int a = 0; a < 64; a++) begin
                if (is_config(8'(a)) && (cfg_value(8'(a)) !== seen_image[a])) begin
                    if (!applied_now || (applied_addr != 8'(a))) begin
                        core_errors++;
                        $display("  FAIL %0.1f ns cfg 0x%02x changed with no write applied", $realtime, a);
                    end else if (cfg_value(8'(a)) !== stored_value(8'(a), applied_data)) begin
                        core_errors++;
                        $display("  FAIL %0.1f ns cfg 0x%02x is %h, written %h", $realtime, a, cfg_value(8'(a)), applied_data);
                    end
                end
            end
            if (applied_now && (applied_addr == 8'h02)) begin
                if ((cfg_p_reset !== applied_data[0]) || (cfg_clear !== applied_data[1])) begin
                    core_errors++;
                    $display("  FAIL %0.1f ns command pulses %b%b for data %h", $realtime, cfg_clear, cfg_p_reset, applied_data);
                end
            end else if (cfg_p_reset || cfg_clear) begin
                core_errors++;
                $display("  FAIL %0.1f ns command pulse with no command applied", $realtime);
            end
            if (cfg_p_reset) begin
                pulse_p_reset++;
            end
            if (cfg_clear) begin
                pulse_clear++;
            end
        end
        applied_now = 1'b0;
        for (int a = 0; a < 64; a++) begin
            seen_image[a] = cfg_value(8'(a));
        end
    end

    // Status driven from the core side
    logic [4:0] sticky = 5'd0;

    task automatic random_status();
        @(negedge clk);
        sts_in_range = 1'($urandom);
        sts_fill = 16'($urandom);
        sts_samples = $urandom;
        sts_dll_pos = $urandom;
        sts_rls_count = $urandom;
        for (int j = 0; j < NTERMS * 36; j += 32) begin
            sts_weights[j +: 32] = $urandom;
        end
    endtask

    task automatic pulse_status(input bit muted, input bit pguard, input bit dll_step);
        @(negedge clk);
        sts_muted = muted;
        sts_pguard = pguard;
        sts_dll_step = dll_step;
        @(negedge clk);
        sts_muted = 1'b0;
        sts_pguard = 1'b0;
        sts_dll_step = 1'b0;
    endtask

    // Counter whose four bytes always change together
    always @(negedge clk) begin
        if (rst_n) begin
            sts_car_integ <= {4{sts_car_integ[7:0] + 8'd1}};
        end
    end

    // Wait for at least one full sweep
    task automatic wait_sweep();
        #(COPY_COUNT * 8 * ring_period + COPY_COUNT * 8 * clk_period);
    endtask

    // Resets
    // The shortest reset is three cycles of the slower clock, 120 ns at the
    // nominal clocks.
    function automatic realtime reset_length(input realtime extra);
        realtime slower;
        slower = (clk_period > ring_period) ? clk_period : ring_period;
        return ((3.0 * slower > 120.0) ? 3.0 * slower : 120.0) + extra;
    endfunction

    task automatic core_reset_pulse(input realtime length);
        @(negedge clk);
        #(1.3);
        rst_n_port = 1'b0;
        #(length);
        rst_n_port = 1'b1;
    endtask

    task automatic apply_core_reset_effects();
        pending_addr.delete();
        pending_data.delete();
        pending_time.delete();
        reset_images();
    endtask

    // Read every register and compare with the expected image
    task automatic read_all(input string what);
        logic [7:0] status;
        logic [31:0] rdata;
        for (int a = 0; a < 64; a++) begin
            read_reg(8'(a), status, rdata);
            if (!is_known(8'(a))) begin
                check(status == REJECTED, $sformatf("%s: unknown 0x%02x answered 0x%02x", what, a, status));
            end else begin
                check(status == READ_OK, $sformatf("%s: read 0x%02x answered 0x%02x", what, a, status));
                if (a == 0) begin
                    check(rdata == ID_VALUE, $sformatf("%s: ID %h", what, rdata));
                end else if (a == 2) begin
                    check(rdata == 32'd0, $sformatf("%s: CMD reads %h", what, rdata));
                end else if (is_config(8'(a))) begin
                    check(rdata == ring_image[a], $sformatf("%s: 0x%02x reads %h, expected %h", what, a, rdata, ring_image[a]));
                end else if ((a != 8'h20) && (a != 8'h23)) begin
                    check(rdata == status_value(8'(a), 5'd0), $sformatf("%s: 0x%02x reads %h, expected %h", what, a, rdata, status_value(8'(a), 5'd0)));
                end
            end
        end
    endtask

    // Main sequence
    initial begin
        logic [7:0] status;
        logic [31:0] rdata;
        logic [31:0] value;
        logic [7:0] addr;
        int discards_before;
        int outcome_old;
        int outcome_new;

        reset_images();
        for (int a = 0; a < 64; a++) begin
            seen_image[a] = reset_value(8'(a));
        end
        random_status();

        // Reset release, first packet in the first ring cycle after it
        begin_test("reset_release");
        #(200);
        rst_n_port = 1'b1;
        #(57);
        @(negedge ring_clk);
        ring_rst_n_port = 1'b1;
        @(posedge ring_rst_n);
        ring_packet(NODE, 8'h00, 8'h00, 32'd0, status, rdata);
        check((status == BUSY) || (status == REJECTED), $sformatf("first read answered 0x%02x", status));
        ring_packet(NODE, 8'h03, 8'h01, 32'h1234, status, rdata);
        check(status == REJECTED, $sformatf("write before refresh answered 0x%02x", status));
        wait_ready(2000);
        $display("  reads answered %0d ring cycles after release", ready_cycles);
        end_test();

        begin_test("read_reset_values");
        read_all("reset");
        for (int a = 64; a < 256; a += 29) begin
            read_reg(8'(a), status, rdata);
            check(status == REJECTED, $sformatf("unknown 0x%02x answered 0x%02x", a, status));
        end
        end_test();

        begin_test("forwarding");
        for (int k = 0; k < 200; k++) begin
            addr = 8'($urandom);
            if (addr == NODE) begin
                addr = 8'h22;
            end
            ring_packet(addr, 8'($urandom), 8'($urandom), $urandom, status, rdata);
            check(status == 8'h00, $sformatf("other node's status changed to 0x%02x", status));
            ring_idle($urandom_range(1, 3));
        end
        check(forward_errors == 0, $sformatf("%0d forwarding errors", forward_errors));
        end_test();

        begin_test("write_read");
        for (int k = 0; k < 300; k++) begin
            addr = 8'($urandom_range(1, 25));
            if (addr >= 8'h0A) begin
                addr = addr + 8'h06;
            end
            if (addr == 8'h02) begin
                addr = 8'h03;
            end
            value = $urandom;
            write_retry(addr, value);
            read_reg(addr, status, rdata);
            check(status == READ_OK, "read after write answered");
            check(rdata == stored_value(addr, value), $sformatf("0x%02x reads %h after writing %h", addr, rdata, value));
        end
        #(10 * clk_period);
        for (int a = 1; a < 32; a++) begin
            if (is_config(8'(a))) begin
                check(cfg_value(8'(a)) == ring_image[a], $sformatf("cfg 0x%02x is %h, expected %h", a, cfg_value(8'(a)), ring_image[a]));
            end
        end
        check(pending_addr.size() == 0, "every write applied");
        check(late_applies == 0, $sformatf("%0d writes applied late", late_applies));
        $display("  latest apply %0d clk cycles after the last byte", max_apply_edges);
        end_test();

        begin_test("back_to_back");
        begin
            int busy_count;
            int ok_count;
            int applies_before;
            busy_count = 0;
            ok_count = 0;
            applies_before = applies;
            for (int k = 0; k < 64; k++) begin
                addr = (k % 2 == 0) ? 8'h04 : 8'h10 + 8'(k % 16);
                value = $urandom;
                ring_packet(NODE, addr, 8'h01, value, status, rdata);
                if (status == WRITE_OK) begin
                    ok_count++;
                end else begin
                    busy_count++;
                    check(status == BUSY, $sformatf("back-to-back write answered 0x%02x", status));
                end
            end
            ring_idle(4);
            #(8 * clk_period);
            check(applies - applies_before == ok_count, "each accepted write applied once");
            $display("  %0d accepted, %0d busy", ok_count, busy_count);
            if ((clk_period < 14.0) && (ring_period > 39.0)) begin
                check(busy_count == 0, "no busy write at the nominal clocks");
            end
            read_all("after back-to-back");
        end
        end_test();

        begin_test("rejected");
        for (int a = 0; a < 256; a++) begin
            if (!is_writable(8'(a)) && ((a < 8'h40) || ($urandom_range(0, 7) == 0))) begin
                write_reg(8'(a), $urandom, status);
                check(status == REJECTED, $sformatf("write to 0x%02x answered 0x%02x", a, status));
            end
        end
        ring_packet(NODE, 8'h03, 8'h03, 32'h5555, status, rdata);
        check(status == REJECTED, "bad command rejected");
        ring_packet(NODE, 8'h03, 8'h80, 32'h5555, status, rdata);
        check(status == REJECTED, "bad command rejected");
        ring_idle(20);
        check(pending_addr.size() == 0, "nothing pending");
        read_all("after rejected");
        end_test();

        begin_test("command");
        begin
            int p_before;
            int c_before;
            p_before = pulse_p_reset;
            c_before = pulse_clear;
            write_retry(8'h02, 32'h1);
            write_retry(8'h02, 32'h2);
            write_retry(8'h02, 32'h3);
            write_retry(8'h02, 32'hFFFF_FFFC);
            ring_idle(10);
            check(pulse_p_reset - p_before == 2, $sformatf("%0d P_RESET pulses", pulse_p_reset - p_before));
            check(pulse_clear - c_before == 2, $sformatf("%0d CLEAR pulses", pulse_clear - c_before));
            read_reg(8'h02, status, rdata);
            check((status == READ_OK) && (rdata == 0), "CMD reads 0");
        end
        end_test();

        begin_test("status");
        for (int k = 0; k < 6; k++) begin
            random_status();
            write_retry(8'h01, 32'($urandom_range(0, 15)));
            wait_sweep();
            read_all("status");
            read_reg(8'h20, status, rdata);
            check(rdata[0] == sts_in_range, "in range bit");
            check(rdata[3] == cfg_enable, "running bit");
        end
        pulse_status(1'b1, 1'b0, 1'b0);
        wait_sweep();
        read_reg(8'h20, status, rdata);
        check(rdata[2:1] == 2'b01 && rdata[4] == 1'b0, $sformatf("muted sticky, status %h", rdata));
        pulse_status(1'b0, 1'b1, 1'b1);
        wait_sweep();
        read_reg(8'h20, status, rdata);
        check(rdata[2:1] == 2'b11 && rdata[4] == 1'b1, $sformatf("all sticky, status %h", rdata));
        write_retry(8'h02, 32'h2);
        wait_sweep();
        read_reg(8'h20, status, rdata);
        check(rdata[2:1] == 2'b00 && rdata[4] == 1'b0, $sformatf("sticky cleared, status %h", rdata));
        for (int k = 0; k < 300; k++) begin
            read_reg(8'h23, status, rdata);
            check((rdata[7:0] == rdata[15:8]) && (rdata[7:0] == rdata[23:16]) && (rdata[7:0] == rdata[31:24]), $sformatf("read of a moving counter mixed: %h", rdata));
            ring_idle($urandom_range(0, 7));
        end
        end_test();

        // Reads right after writes of one register, racing the sweep
        begin_test("refresh_discard");
        discards_before = discard_count;
        for (int k = 0; k < 600; k++) begin
            addr = (k % 3 == 0) ? 8'h03 : (k % 3 == 1) ? 8'h04 : 8'h17;
            value = $urandom;
            write_retry(addr, value);
            ring_idle($urandom_range(0, 12));
            read_reg(addr, status, rdata);
            check(rdata == stored_value(addr, value), $sformatf("0x%02x reads %h after writing %h", addr, rdata, value));
            ring_idle($urandom_range(0, 12));
            read_reg(addr, status, rdata);
            check(rdata == stored_value(addr, value), $sformatf("0x%02x reads %h later, written %h", addr, rdata, value));
        end
        $display("  %0d refreshes discarded", discard_count - discards_before);
        check(discard_count > discards_before, "the race was hit");
        end_test();

        // Core reset alone during a write, swept over the crossing
        begin_test("core_reset");
        outcome_old = 0;
        outcome_new = 0;
        for (int k = 0; k < 40; k++) begin
            realtime offset;
            offset = k * ring_period / 8.0;
            fork
                begin
                    write_retry(8'h04, $urandom);
                end
                begin
                    wait (ring_in_valid);
                    repeat (7) @(posedge ring_clk);
                    #(offset);
                    core_reset_pulse(reset_length((k % 3) * 37.0));
                end
            join
            apply_core_reset_effects();
            check_reset_answers();
            wait_ready(2000);
            read_all("after core reset");
        end
        end_test();

        // Ring reset alone during a write, swept over the crossing
        begin_test("ring_reset");
        for (int k = 0; k < 72; k++) begin
            realtime offset;
            logic [31:0] old_value;
            logic [31:0] written;
            old_value = cfg_car_freq;
            written = $urandom;
            offset = k * clk_period / 3.0;
            expect_return = 1'b0;
            fork
                ring_packet(NODE, 8'h04, 8'h01, written, status, rdata);
                begin
                    wait (ring_in_valid);
                    #(5.5 * ring_period + offset);
                    ring_reset_pulse(reset_length((k % 4) * 13.0));
                end
            join
            expect_return = 1'b1;
            pending_addr.delete();
            pending_data.delete();
            pending_time.delete();
            check((cfg_car_freq == old_value) || (cfg_car_freq == written), $sformatf("CAR_FREQ %h is neither %h nor %h", cfg_car_freq, old_value, written));
            if (cfg_car_freq == old_value) begin
                outcome_old++;
            end else begin
                outcome_new++;
            end
            for (int a = 0; a < 64; a++) begin
                ring_image[a] = is_config(8'(a)) ? cfg_value(8'(a)) : reset_value(8'(a));
            end
            wait_ready(2000);
            read_all("after ring reset");
            check(cfg_car_freq == ring_image[4], "core kept its registers");
        end
        $display("  write kept %0d times, dropped %0d times", outcome_new, outcome_old);
        end_test();

        begin_test("both_resets");
        for (int k = 0; k < 12; k++) begin
            expect_return = 1'b0;
            fork
                ring_packet(NODE, 8'h10 + 8'(k), 8'h01, $urandom, status, rdata);
                begin
                    #($urandom_range(0, 400) * 1.0);
                    fork
                        core_reset_pulse(reset_length(0.0));
                        ring_reset_pulse(reset_length(k * 3.0));
                    join
                end
            join
            expect_return = 1'b1;
            apply_core_reset_effects();
            wait_ready(2000);
            read_all("after both resets");
        end
        end_test();

        begin_test("core_side");
        check(core_errors == 0, $sformatf("%0d configuration output errors", core_errors));
        check(forward_errors == 0, $sformatf("%0d forwarding errors", forward_errors));
        check(late_applies == 0, $sformatf("%0d late applies", late_applies));
        $display("  %0d writes applied, %0d bytes forwarded", applies, forwarded_bytes);
        $display("  longest sweep %0d ring cycles, longest wait for reads after a reset %0d", longest_sweep, longest_ready);
        if ((clk_period < 14.0) && (ring_period > 39.0)) begin
            check(longest_sweep <= 7 * COPY_COUNT, "sweep within REFRESH_CYCLES");
            check(longest_ready <= 7 * COPY_COUNT + 20, "reads answered within REFRESH_CYCLES after a reset");
        end
        end_test();

        $display("RESULT errors %0d", total_errors);
        $finish;
    end

    // Ring reset at any time
    task automatic ring_reset_pulse(input realtime length);
        ring_rst_n_port = 1'b0;
        #(length);
        ring_rst_n_port = 1'b1;
        wait (ring_rst_n);
    endtask

    // Own packets while the core is in reset
    task automatic check_reset_answers();
        logic [7:0] status;
        logic [31:0] rdata;
        fork
            core_reset_pulse(2000.0);
            begin
                #(4 * ring_period);
                for (int k = 0; k < 4; k++) begin
                    ring_packet(NODE, 8'($urandom_range(0, 9)), 8'(k % 2), $urandom, status, rdata);
                    check(status == REJECTED, $sformatf("packet during core reset answered 0x%02x", status));
                end
            end
        join
        wait (rst_n);
        ring_packet(NODE, 8'h00, 8'h00, 32'd0, status, rdata);
        check((status == REJECTED) || (status == BUSY), $sformatf("first read after core reset answered 0x%02x", status));
    endtask

    // Discards seen inside the node
    always @(posedge ring_clk) begin
        if (dut.u_node.refresh_pending && dut.u_node.discard) begin
            discard_count++;
        end
    end

    // Sweep length at the ring side
    always @(posedge ring_clk) begin
        if (dut.u_node.refresh_pending && (dut.u_node.refresh_addr == 6'h01)) begin
            if ((sweep_start > 0) && dut.u_node.ready) begin
                int cycles;
                cycles = int'(($realtime - sweep_start) / ring_period + 0.5);
                if (cycles > longest_sweep) begin
                    longest_sweep = cycles;
                end
            end
            sweep_start = $realtime;
        end
        if (!ring_rst_n || !rst_n) begin
            sweep_start = 0;
        end
    end

    // Watchdog
    initial begin
        #(400_000_000.0);
        $display("  FAIL watchdog");
        $display("RESULT errors 1");
        $finish;
    end

endmodule
