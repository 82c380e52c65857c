// Ring register file, core side

module tpcc_ring_regs #(
    parameter int NTERMS           = 8,
    parameter int RLS_MIN_INTERVAL = 256
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Ring domain side of the handshakes
    input  logic                 ring_rst_n,
    input  logic                 write_req,
    input  logic [5:0]           hold_addr,
    input  logic [31:0]          hold_data,
    output logic                 write_ack,
    output logic                 refresh_req,
    output logic [5:0]           refresh_addr,
    output logic [31:0]          refresh_data,
    output logic                 refresh_seq,
    input  logic                 refresh_ack,

    // Configuration
    output logic                 cfg_enable,
    output logic                 cfg_dll_en,
    output logic                 cfg_car_en,
    output logic                 cfg_rls_en,
    output logic                 cfg_p_reset,
    output logic                 cfg_clear,
    output logic [15:0]          cfg_delay,
    output logic [31:0]          cfg_car_freq,
    output logic [4:0]           cfg_car_kp,
    output logic [4:0]           cfg_car_ki,
    output logic [4:0]           cfg_dll_kp,
    output logic [4:0]           cfg_dll_ki,
    output logic [15:0]          cfg_rls_interval,
    output logic [3:0]           cfg_rls_lambda,
    output logic [3:0]           cfg_rls_pinit,
    output logic [16*24-1:0]     cfg_const,

    // Status
    input  logic                 sts_in_range,
    input  logic                 sts_muted,
    input  logic                 sts_pguard,
    input  logic                 sts_dll_step,
    input  logic [15:0]          sts_fill,
    input  logic [31:0]          sts_samples,
    input  logic [31:0]          sts_car_integ,
    input  logic [31:0]          sts_dll_pos,
    input  logic [31:0]          sts_rls_count,
    input  logic [NTERMS*36-1:0] sts_weights
);

    localparam int WEIGHT_TERMS = (NTERMS < 8) ? NTERMS : 8;
    localparam logic [5:0] LAST_ADDR = 6'(48 + 2 * WEIGHT_TERMS - 1);
    localparam logic [15:0] MIN_INTERVAL = 16'(RLS_MIN_INTERVAL);

    // See the ring reset in this domain
    logic ring_ok;

    tpcc_sync u_sync_ring_rst (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_ok)
    );

    // Synchronize the write request, one flop more than the reset
    logic write_req_sync;
    logic write_req_late;

    tpcc_sync u_sync_write_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_req),
        .q     (write_req_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_req_late <= 1'b0;
        end else begin
            write_req_late <= write_req_sync;
        end
    end

    // Synchronize the refresh acknowledge
    logic refresh_ack_sync;

    tpcc_sync u_sync_refresh_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (refresh_ack),
        .q     (refresh_ack_sync)
    );

    // Apply a held write
    // After a reset of either side the acknowledge takes over the request
    // without applying it, until the first refresh has come back. A request
    // toggled before the ring saw the reset is dropped that way.
    logic write_open;
    logic apply;

    assign apply = ring_ok && write_open && (write_req_late != write_ack);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ack <= 1'b0;
        end else if (apply || !write_open || !ring_ok) begin
            write_ack <= write_req_late;
        end
    end

    // Decode the held address
    logic to_config;
    logic to_const;
    logic to_command;

    assign to_config = (hold_addr == 6'h01) || ((hold_addr >= 6'h03) && (hold_addr <= 6'h09));
    assign to_const = (hold_addr[5:4] == 2'b01);
    assign to_command = (hold_addr == 6'h02);

    // Gate the configuration and constellation banks
    // The gates also open during reset. A simulation that starts with the
    // reset already low gives the banks no reset edge, and they then take
    // the reset from the clock instead.
    logic config_clk;
    logic const_clk;
    logic config_open;
    logic const_open;

    assign config_open = (apply && to_config) || !rst_n;
    assign const_open = (apply && to_const) || !rst_n;

    tpcc_clkgate u_gate_config (
        .clk         (clk),
        .enable      (config_open),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    tpcc_clkgate u_gate_const (
        .clk         (clk),
        .enable      (const_open),
        .test_enable (scan_en),
        .gclk        (const_clk)
    );

    // Clamp the RLS fields
    logic [15:0] interval_clamped;
    logic [3:0]  lambda_clamped;

    assign interval_clamped = (hold_data[15:0] < MIN_INTERVAL) ? MIN_INTERVAL : hold_data[15:0];
    assign lambda_clamped = (hold_data[3:0] < 4'd4) ? 4'd4 : (hold_data[3:0] > 4'd12) ? 4'd12 : hold_data[3:0];

    // Load the configuration bank
    // The clock gate is the only write enable in this bank.
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_dll_en <= 1'b0;
            cfg_car_en <= 1'b0;
            cfg_rls_en <= 1'b0;
            cfg_delay <= 16'd0;
            cfg_car_freq <= 32'd0;
            cfg_car_kp <= 5'd6;
            cfg_car_ki <= 5'd12;
            cfg_dll_kp <= 5'd8;
            cfg_dll_ki <= 5'd14;
            cfg_rls_interval <= MIN_INTERVAL;
            cfg_rls_lambda <= 4'd7;
            cfg_rls_pinit <= 4'd0;
        end else begin
            case (hold_addr)
                6'h01: begin
                    cfg_enable <= hold_data[0];
                    cfg_dll_en <= hold_data[1];
                    cfg_car_en <= hold_data[2];
                    cfg_rls_en <= hold_data[3];
                end
                6'h03: cfg_delay <= hold_data[15:0];
                6'h04: cfg_car_freq <= hold_data;
                6'h05: begin
                    cfg_car_kp <= hold_data[4:0];
                    cfg_car_ki <= hold_data[12:8];
                end
                6'h06: begin
                    cfg_dll_kp <= hold_data[4:0];
                    cfg_dll_ki <= hold_data[12:8];
                end
                6'h07: cfg_rls_interval <= interval_clamped;
                6'h08: cfg_rls_lambda <= lambda_clamped;
                6'h09: cfg_rls_pinit <= hold_data[3:0];
                default: ;
            endcase
        end
    end

    // Load the constellation table
    logic [23:0] const_point [16];

    always_ff @(posedge const_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                const_point[k] <= 24'd0;
            end
        end else begin
            const_point[hold_addr[3:0]] <= {hold_data[27:16], hold_data[11:0]};
        end
    end

    for (genvar k = 0; k < 16; k++) begin : g_const
        assign cfg_const[24*k +: 24] = const_point[k];
    end

    // Pulse the commands
    logic clear_now;

    assign clear_now = apply && to_command && hold_data[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_p_reset <= 1'b0;
            cfg_clear <= 1'b0;
        end else begin
            cfg_p_reset <= apply && to_command && hold_data[0];
            cfg_clear <= clear_now;
        end
    end

    // Collect the sticky status bits
    // An event in the cycle of a clear is kept, so none is lost.
    logic muted_seen;
    logic pguard_seen;
    logic dll_step_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            muted_seen <= 1'b0;
            pguard_seen <= 1'b0;
            dll_step_seen <= 1'b0;
        end else begin
            muted_seen <= (muted_seen && !clear_now) || sts_muted;
            pguard_seen <= (pguard_seen && !clear_now) || sts_pguard;
            dll_step_seen <= (dll_step_seen && !clear_now) || sts_dll_step;
        end
    end

    // Select the word of each refreshed address
    logic [17:0] weight_part [16];

    for (genvar i = 0; i < 16; i++) begin : g_weight
        if (i / 2 < WEIGHT_TERMS) begin : g_used
            assign weight_part[i] = sts_weights[36*(i/2) + 18*(i%2) +: 18];
        end else begin : g_unused
            assign weight_part[i] = 18'd0;
        end
    end

    logic [31:0] sweep_value;
    logic [5:0]  sweep_addr;

    always_comb begin
        case (sweep_addr[5:4])
            2'b00: begin
                case (sweep_addr[3:0])
                    4'h1: sweep_value = {28'd0, cfg_rls_en, cfg_car_en, cfg_dll_en, cfg_enable};
                    4'h3: sweep_value = {16'd0, cfg_delay};
                    4'h4: sweep_value = cfg_car_freq;
                    4'h5: sweep_value = {19'd0, cfg_car_ki, 3'd0, cfg_car_kp};
                    4'h6: sweep_value = {19'd0, cfg_dll_ki, 3'd0, cfg_dll_kp};
                    4'h7: sweep_value = {16'd0, cfg_rls_interval};
                    4'h8: sweep_value = {28'd0, cfg_rls_lambda};
                    4'h9: sweep_value = {28'd0, cfg_rls_pinit};
                    default: sweep_value = 32'd0;
                endcase
            end
            2'b01: begin
                sweep_value = {4'd0, const_point[sweep_addr[3:0]][23:12], 4'd0, const_point[sweep_addr[3:0]][11:0]};
            end
            2'b10: begin
                case (sweep_addr[3:0])
                    4'h0: sweep_value = {27'd0, dll_step_seen, cfg_enable, pguard_seen, muted_seen, sts_in_range};
                    4'h1: sweep_value = {16'd0, sts_fill};
                    4'h2: sweep_value = sts_samples;
                    4'h3: sweep_value = sts_car_integ;
                    4'h4: sweep_value = sts_dll_pos;
                    4'h5: sweep_value = sts_rls_count;
                    default: sweep_value = 32'd0;
                endcase
            end
            default: begin
                sweep_value = {{14{weight_part[sweep_addr[3:0]][17]}}, weight_part[sweep_addr[3:0]]};
            end
        endcase
    end

    // Step to the next address with a ring copy
    logic [5:0] sweep_next;

    always_comb begin
        case (sweep_addr)
            6'h01: sweep_next = 6'h03;
            6'h09: sweep_next = 6'h10;
            6'h25: sweep_next = 6'h30;
            LAST_ADDR: sweep_next = 6'h01;
            default: sweep_next = sweep_addr + 6'd1;
        endcase
    end

    // Run the refresh sweep
    logic send;
    logic refresh_started;

    assign send = ring_ok && (refresh_ack_sync == refresh_req);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_req <= 1'b0;
            refresh_started <= 1'b0;
            write_open <= 1'b0;
            sweep_addr <= 6'h01;
        end else if (!ring_ok) begin
            refresh_req <= 1'b0;
            refresh_started <= 1'b0;
            write_open <= 1'b0;
        end else if (send) begin
            refresh_req <= !refresh_req;
            refresh_started <= 1'b1;
            write_open <= refresh_started;
            sweep_addr <= sweep_next;
        end
    end

    // Hold the refresh word while it crosses
    always_ff @(posedge clk) begin
        if (ring_ok && send) begin
            refresh_addr <= sweep_addr;
            refresh_data <= sweep_value;
            refresh_seq <= write_ack;
        end
    end

endmodule
