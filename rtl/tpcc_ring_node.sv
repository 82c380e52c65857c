// Ring node, ring clock side

module tpcc_ring_node #(
    parameter int         NTERMS           = 8,
    parameter logic [7:0] NODE_ADDR        = 8'h21,
    parameter int         RLS_MIN_INTERVAL = 256
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // Ring bytes
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // Core side of the handshakes
    input  logic        rst_n,
    output logic        write_req,
    output logic [5:0]  hold_addr,
    output logic [31:0] hold_data,
    input  logic        write_ack,
    input  logic        refresh_req,
    input  logic [5:0]  refresh_addr,
    input  logic [31:0] refresh_data,
    input  logic        refresh_seq,
    output logic        refresh_ack
);

    localparam int WEIGHT_TERMS = (NTERMS < 8) ? NTERMS : 8;
    localparam int COPY_COUNT = 30 + 2 * WEIGHT_TERMS;
    localparam logic [15:0] MIN_INTERVAL = 16'(RLS_MIN_INTERVAL);

    localparam logic [7:0] READ_OK = 8'h01;
    localparam logic [7:0] WRITE_OK = 8'h02;
    localparam logic [7:0] BUSY = 8'h03;
    localparam logic [7:0] REJECTED = 8'h04;

    // See the core reset in this domain
    logic core_ok;

    tpcc_sync u_sync_core_rst (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (rst_n),
        .q     (core_ok)
    );

    // Synchronize the write acknowledge
    logic write_ack_sync;

    tpcc_sync u_sync_write_ack (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (write_ack),
        .q     (write_ack_sync)
    );

    // Synchronize the refresh request, one flop more than the reset
    logic refresh_req_sync;
    logic refresh_req_late;

    tpcc_sync u_sync_refresh_req (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (refresh_req),
        .q     (refresh_req_sync)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            refresh_req_late <= 1'b0;
        end else begin
            refresh_req_late <= refresh_req_sync;
        end
    end

    // Count the bytes of the packet
    logic [3:0] byte_count;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_count <= 4'd0;
        end else if (!ring_in_valid) begin
            byte_count <= 4'd0;
        end else if (byte_count != 4'd8) begin
            byte_count <= byte_count + 4'd1;
        end
    end

    // Latch the packet header
    logic       own;
    logic [7:0] reg_addr;
    logic [7:0] command;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            own <= 1'b0;
            reg_addr <= 8'd0;
            command <= 8'd0;
        end else if (ring_in_valid) begin
            if (byte_count == 4'd0) begin
                own <= (ring_in_data == NODE_ADDR);
            end
            if (byte_count == 4'd1) begin
                reg_addr <= ring_in_data;
            end
            if (byte_count == 4'd2) begin
                command <= ring_in_data;
            end
        end
    end

    // Classify the register address
    logic known;
    logic writable;

    always_comb begin
        known = 1'b0;
        writable = 1'b0;
        if (reg_addr <= 8'h09) begin
            known = 1'b1;
            writable = (reg_addr != 8'h00);
        end else if ((reg_addr >= 8'h10) && (reg_addr <= 8'h1F)) begin
            known = 1'b1;
            writable = 1'b1;
        end else if ((reg_addr >= 8'h20) && (reg_addr <= 8'h25)) begin
            known = 1'b1;
        end else if ((reg_addr >= 8'h30) && (reg_addr <= 8'h3F)) begin
            known = 1'b1;
        end
    end

    // Answer the packet
    logic ready;
    logic collecting;
    logic hold_busy;
    logic is_write;
    logic [7:0] answer;

    assign is_write = (command == 8'h01);
    assign hold_busy = collecting || (write_req != write_ack_sync);

    always_comb begin
        if (!core_ok) begin
            answer = REJECTED;
        end else if (!known || (command[7:1] != 7'd0)) begin
            answer = REJECTED;
        end else if (is_write && !writable) begin
            answer = REJECTED;
        end else if (!ready) begin
            answer = is_write ? REJECTED : BUSY;
        end else if (is_write && hold_busy) begin
            answer = BUSY;
        end else begin
            answer = is_write ? WRITE_OK : READ_OK;
        end
    end

    // Keep copies of the readable registers
    logic [3:0]  copy_ctrl;
    logic [15:0] copy_delay;
    logic [31:0] copy_car_freq;
    logic [9:0]  copy_car_gain;
    logic [9:0]  copy_dll_gain;
    logic [15:0] copy_rls_interval;
    logic [3:0]  copy_rls_lambda;
    logic [3:0]  copy_rls_pinit;
    logic [23:0] copy_const [16];
    logic [4:0]  copy_status;
    logic [15:0] copy_fill;
    logic [31:0] copy_samples;
    logic [31:0] copy_car_integ;
    logic [31:0] copy_dll_pos;
    logic [31:0] copy_rls_count;
    logic [17:0] copy_weight [2*WEIGHT_TERMS];

    // Select the read word
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        case (reg_addr[7:4])
            4'h0: begin
                case (reg_addr[3:0])
                    4'h0: read_value = 32'h5450_4343;
                    4'h1: read_value = {28'd0, copy_ctrl};
                    4'h3: read_value = {16'd0, copy_delay};
                    4'h4: read_value = copy_car_freq;
                    4'h5: read_value = {19'd0, copy_car_gain[9:5], 3'd0, copy_car_gain[4:0]};
                    4'h6: read_value = {19'd0, copy_dll_gain[9:5], 3'd0, copy_dll_gain[4:0]};
                    4'h7: read_value = {16'd0, copy_rls_interval};
                    4'h8: read_value = {28'd0, copy_rls_lambda};
                    4'h9: read_value = {28'd0, copy_rls_pinit};
                    default: read_value = 32'd0;
                endcase
            end
            4'h1: begin
                read_value = {4'd0, copy_const[reg_addr[3:0]][23:12], 4'd0, copy_const[reg_addr[3:0]][11:0]};
            end
            4'h2: begin
                case (reg_addr[3:0])
                    4'h0: read_value = {27'd0, copy_status};
                    4'h1: read_value = {16'd0, copy_fill};
                    4'h2: read_value = copy_samples;
                    4'h3: read_value = copy_car_integ;
                    4'h4: read_value = copy_dll_pos;
                    4'h5: read_value = copy_rls_count;
                    default: read_value = 32'd0;
                endcase
            end
            4'h3: begin
                if (int'(reg_addr[3:0]) < 2 * WEIGHT_TERMS) begin
                    read_value = {{14{copy_weight[reg_addr[3:0]][17]}}, copy_weight[reg_addr[3:0]]};
                end
            end
            default: read_value = 32'd0;
        endcase
    end

    // Forward the bytes and answer own packets
    // The read word is taken once, with the status byte, so a copy loaded
    // during the data bytes cannot mix two values.
    logic        read_ok;
    logic [31:0] read_word;
    logic        write_through;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
            read_ok <= 1'b0;
            collecting <= 1'b0;
            write_req <= 1'b0;
            write_through <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= ring_in_data;
            write_through <= 1'b0;

            if (ring_in_valid && own && (byte_count == 4'd3)) begin
                ring_out_data <= answer;
                read_ok <= (answer == READ_OK);
                collecting <= (answer == WRITE_OK);
            end

            if (ring_in_valid && read_ok) begin
                case (byte_count)
                    4'd4: ring_out_data <= read_word[7:0];
                    4'd5: ring_out_data <= read_word[15:8];
                    4'd6: ring_out_data <= read_word[23:16];
                    4'd7: ring_out_data <= read_word[31:24];
                    default: ;
                endcase
            end

            if (ring_in_valid && collecting && core_ok && (byte_count == 4'd7)) begin
                write_req <= !write_req;
                write_through <= 1'b1;
            end

            // A read answer runs to the packet's last byte once READ_OK has
            // gone out, because read_word no longer depends on the core. A
            // write still being collected is dropped at a core reset.
            if (!ring_in_valid || (byte_count >= 4'd7)) begin
                read_ok <= 1'b0;
                collecting <= 1'b0;
            end
            if (!core_ok) begin
                collecting <= 1'b0;
            end
        end
    end

    // Fill the read word and the holding register
    // Not reset, because the core may be taking the holding register when the
    // ring reset falls.
    always_ff @(posedge ring_clk) begin
        if (ring_in_valid && own && (byte_count == 4'd3)) begin
            read_word <= read_value;
        end
        if (ring_in_valid && collecting) begin
            case (byte_count)
                4'd4: hold_data[7:0] <= ring_in_data;
                4'd5: hold_data[15:8] <= ring_in_data;
                4'd6: hold_data[23:16] <= ring_in_data;
                4'd7: hold_data[31:24] <= ring_in_data;
                default: ;
            endcase
        end
        if (ring_in_valid && collecting && core_ok && (byte_count == 4'd7)) begin
            hold_addr <= reg_addr[5:0];
        end
    end

    // Take refreshes from the core
    // A refresh taken before the last write was applied carries the old
    // write sequence bit and is discarded for that address. A discard during
    // the first sweep restarts the count, because that copy may then hold a
    // write that a core reset dropped.
    logic refresh_pending;
    logic discard;
    logic [5:0] ready_count;

    assign refresh_pending = core_ok && (refresh_req_late != refresh_ack) && !write_through;
    assign discard = (refresh_seq != write_req) && (refresh_addr == hold_addr);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            refresh_ack <= 1'b0;
            ready_count <= 6'd0;
            ready <= 1'b0;
        end else if (!core_ok) begin
            refresh_ack <= 1'b0;
            ready_count <= 6'd0;
            ready <= 1'b0;
        end else if (refresh_pending) begin
            refresh_ack <= refresh_req_late;
            if (!ready && discard) begin
                ready_count <= 6'd0;
            end else if (!ready) begin
                ready_count <= ready_count + 6'd1;
                ready <= (int'(ready_count) == COPY_COUNT - 1);
            end
        end
    end

    // Load a copy from a write or a refresh
    logic        load;
    logic [5:0]  load_addr;
    logic [31:0] load_word;

    always_comb begin
        load = 1'b0;
        load_addr = refresh_addr;
        load_word = refresh_data;
        if (write_through) begin
            load = 1'b1;
            load_addr = hold_addr;
            load_word = hold_data;
            if (hold_addr == 6'h07) begin
                load_word[15:0] = (hold_data[15:0] < MIN_INTERVAL) ? MIN_INTERVAL : hold_data[15:0];
            end
            if (hold_addr == 6'h08) begin
                load_word[3:0] = (hold_data[3:0] < 4'd4) ? 4'd4 : (hold_data[3:0] > 4'd12) ? 4'd12 : hold_data[3:0];
            end
        end else if (refresh_pending && !discard) begin
            load = 1'b1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (load) begin
            case (load_addr)
                6'h01: copy_ctrl <= load_word[3:0];
                6'h03: copy_delay <= load_word[15:0];
                6'h04: copy_car_freq <= load_word;
                6'h05: copy_car_gain <= {load_word[12:8], load_word[4:0]};
                6'h06: copy_dll_gain <= {load_word[12:8], load_word[4:0]};
                6'h07: copy_rls_interval <= load_word[15:0];
                6'h08: copy_rls_lambda <= load_word[3:0];
                6'h09: copy_rls_pinit <= load_word[3:0];
                6'h20: copy_status <= load_word[4:0];
                6'h21: copy_fill <= load_word[15:0];
                6'h22: copy_samples <= load_word;
                6'h23: copy_car_integ <= load_word;
                6'h24: copy_dll_pos <= load_word;
                6'h25: copy_rls_count <= load_word;
                default: ;
            endcase
            if (load_addr[5:4] == 2'b01) begin
                copy_const[load_addr[3:0]] <= {load_word[27:16], load_word[11:0]};
            end
            if ((load_addr[5:4] == 2'b11) && (int'(load_addr[3:0]) < 2 * WEIGHT_TERMS)) begin
                copy_weight[load_addr[3:0]] <= load_word[17:0];
            end
        end
    end

endmodule
