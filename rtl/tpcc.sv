// Tanganyika-PCC top level

module tpcc #(
    parameter int         NTERMS    = 6,
    parameter logic [7:0] NODE_ADDR = 8'h21
) (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,

    input  logic [23:0] rx_tdata,
    input  logic        rx_tvalid,
    output logic        rx_tready,

    input  logic [31:0] sym_tdata,
    input  logic        sym_tvalid,
    output logic        sym_tready,

    output logic [23:0] can_tdata,
    output logic        can_tvalid,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Set the unit latencies in slots
    localparam int SHP_SLOTS = 9;
    localparam int MPK_SLOTS = 9;
    localparam int NCO_SLOTS = 2;
    localparam int RD_SLOTS = 2;

    // Derive the delays between units
    localparam int RX_SLOTS = SHP_SLOTS + MPK_SLOTS + NCO_SLOTS;
    localparam int BACK_SLOTS = MPK_SLOTS + NCO_SLOTS + RD_SLOTS;
    localparam int RD_LAG = NCO_SLOTS + RD_SLOTS;
    localparam int W2R_SLOTS = MPK_SLOTS + NCO_SLOTS;

    // Compute the shortest RLS interval in samples
    // The engine count follows the microcode length of tpcc_rls.
    localparam int RLS_TRIANGLE = NTERMS * (NTERMS + 1) / 2;
    localparam int RLS_ENGINE_SLOTS = (NTERMS * NTERMS + 3 * NTERMS + RLS_TRIANGLE + 51 + 5) / 2;
    localparam int RLS_MIN_INTERVAL = RLS_ENGINE_SLOTS + W2R_SLOTS + 1;

    // Tie off scan, which is stitched after synthesis
    assign scan_out = 8'd0;

    // Synchronize both resets
    logic core_rst_n;
    logic ring_domain_rst_n;

    tpcc_rstsync u_rst_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    tpcc_rstsync u_rst_ring (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_domain_rst_n)
    );

    // Toggle the slot phase, 0 in the first cycle after reset
    logic slot_ph;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_ph <= 1'b0;
        end else begin
            slot_ph <= !slot_ph;
        end
    end

    // Copy the slot phase for each unit
    // The copies toggle together from reset. Each one drives a single unit,
    // so that no flop fans out to every datapath register on the die.
    logic [4:0] unit_ph;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            unit_ph <= 5'b00000;
        end else begin
            unit_ph <= ~unit_ph;
        end
    end

    // Raise rx_tready in phase 0 of every slot after the first
    // It comes straight from a register cleared by the reset, so no reset net
    // reaches the port.
    logic rx_ready;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rx_ready <= 1'b0;
        end else begin
            rx_ready <= slot_ph;
        end
    end

    assign rx_tready = rx_ready;

    // Accept a sample in phase 0 and present it in the next slot
    logic        rx_accept;
    logic        hold_valid;
    logic [23:0] hold_data;
    logic        smp_valid;
    logic [23:0] smp_data;

    assign rx_accept = rx_tvalid && rx_ready;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_valid <= 1'b0;
            hold_data <= 24'd0;
            smp_valid <= 1'b0;
            smp_data <= 24'd0;
        end else if (!slot_ph) begin
            hold_valid <= rx_accept;
            if (rx_accept) begin
                hold_data <= rx_tdata;
            end
        end else begin
            smp_valid <= hold_valid;
            if (hold_valid) begin
                smp_data <= hold_data;
            end
        end
    end

    // Configuration and status
    logic                 cfg_enable;
    logic                 cfg_dll_en;
    logic                 cfg_car_en;
    logic                 cfg_rls_en;
    logic                 cfg_p_reset;
    logic                 cfg_clear;
    logic [15:0]          cfg_delay;
    logic [31:0]          cfg_car_freq;
    logic [4:0]           cfg_car_kp;
    logic [4:0]           cfg_car_ki;
    logic [4:0]           cfg_dll_kp;
    logic [4:0]           cfg_dll_ki;
    logic [15:0]          cfg_rls_interval;
    logic [3:0]           cfg_rls_lambda;
    logic [3:0]           cfg_rls_pinit;
    logic [16*24-1:0]     cfg_const;

    logic                 sts_in_range;
    logic                 sts_muted;
    logic                 sts_pguard;
    logic                 sts_dll_step;
    logic [15:0]          sts_fill;
    logic [31:0]          sts_samples;
    logic [31:0]          sts_car_integ;
    logic [31:0]          sts_dll_pos;
    logic [31:0]          sts_rls_count;
    logic [NTERMS*36-1:0] sts_weights;

    // Datapath between units
    logic [3:0]           win_sym;
    logic                 win_sym_ok;
    logic                 shp_sym_take;
    logic [27:0]          shp_x;
    logic                 shp_x_valid;
    logic                 shp_x_ok;
    logic [31:0]          mpk_y;
    logic                 mpk_valid;
    logic                 mpk_ok;
    logic [NTERMS*32-1:0] mpk_phi;
    logic                 mpk_phi_valid;
    logic [27:0]          nco_rd;
    logic                 nco_rd_valid;
    logic                 nco_rd_ok;
    logic [NTERMS*36-1:0] rls_w;
    logic                 rls_w_load;

    // Symbol window
    tpcc_symwin u_win (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .slot_ph        (unit_ph[0]),
        .cfg_enable     (cfg_enable),
        .cfg_delay      (cfg_delay),
        .smp_valid      (smp_valid),
        .sym_tdata      (sym_tdata),
        .sym_tvalid     (sym_tvalid),
        .shp_sym_take   (shp_sym_take),
        .win_sym_tready (sym_tready),
        .win_sym        (win_sym),
        .win_sym_ok     (win_sym_ok),
        .sts_in_range   (sts_in_range),
        .sts_fill       (sts_fill),
        .sts_muted      (sts_muted),
        .sts_samples    (sts_samples)
    );

    // Shaper, interpolator and delay loop
    tpcc_shaper #(
        .SHP_SLOTS  (SHP_SLOTS),
        .BACK_SLOTS (BACK_SLOTS)
    ) u_shp (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .slot_ph      (unit_ph[1]),
        .cfg_enable   (cfg_enable),
        .cfg_dll_en   (cfg_dll_en),
        .cfg_dll_kp   (cfg_dll_kp),
        .cfg_dll_ki   (cfg_dll_ki),
        .cfg_const    (cfg_const),
        .smp_valid    (smp_valid),
        .win_sym      (win_sym),
        .win_sym_ok   (win_sym_ok),
        .nco_rd       (nco_rd),
        .nco_rd_valid (nco_rd_valid),
        .nco_rd_ok    (nco_rd_ok),
        .rls_w_lin    (sts_weights[35:0]),
        .shp_sym_take (shp_sym_take),
        .shp_x        (shp_x),
        .shp_x_valid  (shp_x_valid),
        .shp_x_ok     (shp_x_ok),
        .sts_dll_pos  (sts_dll_pos),
        .sts_dll_step (sts_dll_step)
    );

    // Basis and kernel
    tpcc_mpk #(
        .NTERMS    (NTERMS),
        .MPK_SLOTS (MPK_SLOTS)
    ) u_mpk (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .slot_ph       (unit_ph[2]),
        .shp_x         (shp_x),
        .shp_x_valid   (shp_x_valid),
        .shp_x_ok      (shp_x_ok),
        .rls_w         (rls_w),
        .rls_w_load    (rls_w_load),
        .mpk_y         (mpk_y),
        .mpk_valid     (mpk_valid),
        .mpk_ok        (mpk_ok),
        .mpk_phi       (mpk_phi),
        .mpk_phi_valid (mpk_phi_valid)
    );

    // NCO, rotator and carrier loop
    tpcc_nco #(
        .RX_SLOTS  (RX_SLOTS),
        .NCO_SLOTS (NCO_SLOTS),
        .RD_SLOTS  (RD_SLOTS)
    ) u_nco (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .slot_ph        (unit_ph[3]),
        .cfg_enable     (cfg_enable),
        .cfg_car_en     (cfg_car_en),
        .cfg_car_freq   (cfg_car_freq),
        .cfg_car_kp     (cfg_car_kp),
        .cfg_car_ki     (cfg_car_ki),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .mpk_y          (mpk_y),
        .mpk_valid      (mpk_valid),
        .mpk_ok         (mpk_ok),
        .nco_can_tdata  (can_tdata),
        .nco_can_tvalid (can_tvalid),
        .nco_rd         (nco_rd),
        .nco_rd_valid   (nco_rd_valid),
        .nco_rd_ok      (nco_rd_ok),
        .sts_car_integ  (sts_car_integ)
    );

    // RLS engine
    tpcc_rls #(
        .NTERMS    (NTERMS),
        .RD_LAG    (RD_LAG),
        .W2R_SLOTS (W2R_SLOTS)
    ) u_rls (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .slot_ph          (unit_ph[4]),
        .cfg_enable       (cfg_enable),
        .cfg_rls_en       (cfg_rls_en),
        .cfg_p_reset      (cfg_p_reset),
        .cfg_rls_interval (cfg_rls_interval),
        .cfg_rls_lambda   (cfg_rls_lambda),
        .cfg_rls_pinit    (cfg_rls_pinit),
        .mpk_phi          (mpk_phi),
        .mpk_phi_valid    (mpk_phi_valid),
        .mpk_ok           (mpk_ok),
        .nco_rd           (nco_rd),
        .nco_rd_valid     (nco_rd_valid),
        .nco_rd_ok        (nco_rd_ok),
        .rls_w            (rls_w),
        .rls_w_load       (rls_w_load),
        .sts_weights      (sts_weights),
        .sts_rls_count    (sts_rls_count),
        .sts_pguard       (sts_pguard)
    );

    // Register ring node and register file
    tpcc_ring #(
        .NTERMS           (NTERMS),
        .NODE_ADDR        (NODE_ADDR),
        .RLS_MIN_INTERVAL (RLS_MIN_INTERVAL)
    ) u_ring (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_domain_rst_n),
        .scan_en          (scan_en),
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

endmodule
