// Register ring node and register file

module tpcc_ring #(
    parameter int         NTERMS           = 8,
    parameter logic [7:0] NODE_ADDR        = 8'h21,
    parameter int         RLS_MIN_INTERVAL = 256
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 ring_clk,
    input  logic                 ring_rst_n,
    input  logic                 scan_en,

    input  logic                 ring_in_valid,
    input  logic [7:0]           ring_in_data,
    output logic                 ring_out_valid,
    output logic [7:0]           ring_out_data,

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

    logic        write_req;
    logic [5:0]  hold_addr;
    logic [31:0] hold_data;
    logic        write_ack;
    logic        refresh_req;
    logic [5:0]  refresh_addr;
    logic [31:0] refresh_data;
    logic        refresh_seq;
    logic        refresh_ack;

    tpcc_ring_node #(
        .NTERMS           (NTERMS),
        .NODE_ADDR        (NODE_ADDR),
        .RLS_MIN_INTERVAL (RLS_MIN_INTERVAL)
    ) u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .rst_n          (rst_n),
        .write_req      (write_req),
        .hold_addr      (hold_addr),
        .hold_data      (hold_data),
        .write_ack      (write_ack),
        .refresh_req    (refresh_req),
        .refresh_addr   (refresh_addr),
        .refresh_data   (refresh_data),
        .refresh_seq    (refresh_seq),
        .refresh_ack    (refresh_ack)
    );

    tpcc_ring_regs #(
        .NTERMS           (NTERMS),
        .RLS_MIN_INTERVAL (RLS_MIN_INTERVAL)
    ) u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .ring_rst_n       (ring_rst_n),
        .write_req        (write_req),
        .hold_addr        (hold_addr),
        .hold_data        (hold_data),
        .write_ack        (write_ack),
        .refresh_req      (refresh_req),
        .refresh_addr     (refresh_addr),
        .refresh_data     (refresh_data),
        .refresh_seq      (refresh_seq),
        .refresh_ack      (refresh_ack),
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
