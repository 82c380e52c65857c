// Symbol window

module tpcc_symwin (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        slot_ph,
    input  logic        cfg_enable,
    input  logic [15:0] cfg_delay,
    input  logic        smp_valid,
    input  logic [31:0] sym_tdata,
    input  logic        sym_tvalid,
    input  logic        shp_sym_take,
    output logic        win_sym_tready,
    output logic [3:0]  win_sym,
    output logic        win_sym_ok,
    output logic        sts_in_range,
    output logic [15:0] sts_fill,
    output logic        sts_muted,
    output logic [31:0] sts_samples
);

    localparam int BANKS = 8;
    localparam int ROWS = 3;
    localparam int WORDS = 4096;
    localparam int SPAN = 16;
    localparam int FIFO_WORDS = 2;
    localparam int FILL_MIN = FIFO_WORDS * 8 + SPAN / 2;
    localparam int FILL_MAX = WORDS * 8 - 8 - SPAN;
    localparam int META_STAGES = 6;
    localparam logic signed [30:0] FILL_LOW = 31'(FILL_MIN);
    localparam logic signed [30:0] FILL_HIGH = 31'(FILL_MAX);

    function automatic int bank_row(input int bank);
        return (bank < 3) ? 0 : (bank < 6) ? 1 : 2;
    endfunction

    logic                   ready;
    logic                   accept;
    logic [27:0]            words_accepted;
    logic [12:0]            words_written;
    logic                   capture_valid;
    logic [11:0]            capture_word;
    logic [31:0]            capture_data;

    logic [ROWS-1:0]        row_write;
    logic [2:0]             row_write_bank [ROWS];
    logic [8:0]             row_write_addr [ROWS];
    logic [31:0]            row_write_data [ROWS];

    logic                   run;
    logic                   run_next;
    logic                   start;
    logic                   loaded;
    logic                   take;
    logic                   took;

    logic                   sample_seen;
    logic [31:0]            samples;
    logic                   half_step;
    logic [30:0]            read_preset;
    logic [30:0]            load_index;
    logic [30:0]            read_index;

    logic [27:0]            fetch_word;
    logic [1:0]             fetch_ahead;
    logic                   fetch;
    logic                   fetch_ok;
    logic [27:0]            distance;
    logic [30:0]            fill;

    logic                   issue_valid;
    logic [2:0]             issue_bank;
    logic [8:0]             issue_addr;
    logic [META_STAGES-1:0] meta_valid;
    logic [META_STAGES-1:0] meta_ok;
    logic [2:0]             meta_tag [META_STAGES];

    logic [31:0]            bank_data [BANKS];
    logic [31:0]            row_data [ROWS];
    logic [31:0]            return_data;

    logic [FIFO_WORDS-1:0]  fifo_full;
    logic [FIFO_WORDS-1:0]  fifo_ok;
    logic [1:0]             fifo_tag [FIFO_WORDS];
    logic [31:0]            fifo_data [FIFO_WORDS];
    logic                   arrival;
    logic                   arrival_slot;

    logic [5:0]             head;
    logic                   head_slot;
    logic                   head_hit;

    logic [1:0]             beats_ahead;
    logic                   takes_ahead;
    logic [2:0][1:0]        room;

    // Drive sym_tready straight from its register
    // The register is cleared by the reset, so the port is low during reset
    // and in the first cycle after it, and no reset net reaches the port.
    assign win_sym_tready = ready;
    assign accept = sym_tvalid & ready;

    // Capture accepted beats at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            words_accepted <= '0;
            words_written <= '0;
        end else begin
            capture_valid <= accept;
            if (accept) begin
                words_accepted <= words_accepted + 28'd1;
            end
            if (capture_valid && words_written != 13'(WORDS)) begin
                words_written <= words_written + 13'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            capture_word <= words_accepted[11:0];
            capture_data <= sym_tdata;
        end
    end

    // Broadcast each word to its macro row
    for (genvar r = 0; r < ROWS; r++) begin : g_row
        logic selected;

        assign selected = capture_valid && bank_row(int'(capture_word[2:0])) == r;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_write[r] <= 1'b0;
            end else begin
                row_write[r] <= selected;
            end
        end

        always_ff @(posedge clk) begin
            if (selected) begin
                row_write_bank[r] <= capture_word[2:0];
                row_write_addr[r] <= capture_word[11:3];
                row_write_data[r] <= capture_data;
            end
        end
    end

    // Banks with their address registers and read valid
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
        localparam int ROW = bank_row(k);

        logic        write_selected;
        logic        read_selected;
        logic        wr_en;
        logic [8:0]  wr_addr;
        logic [31:0] wr_data;
        logic        rd_en;
        logic [8:0]  rd_addr;
        logic [31:0] rd_data;
        logic        rd_valid;

        assign write_selected = row_write[ROW] && row_write_bank[ROW] == 3'(k);
        assign read_selected = issue_valid && issue_bank == 3'(k);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                wr_en <= 1'b0;
                rd_en <= 1'b0;
            end else begin
                wr_en <= write_selected;
                rd_en <= read_selected;
            end
        end

        always_ff @(posedge clk) begin
            if (write_selected) begin
                wr_addr <= row_write_addr[ROW];
                wr_data <= row_write_data[ROW];
            end
            if (read_selected) begin
                rd_addr <= issue_addr;
            end
        end

        tpcc_sram u_sram (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .wr_en    (wr_en),
            .wr_addr  (wr_addr),
            .wr_data  (wr_data),
            .rd_en    (rd_en),
            .rd_addr  (rd_addr),
            .rd_data  (rd_data),
            .rd_valid (rd_valid)
        );

        assign bank_data[k] = rd_valid ? rd_data : 32'd0;
    end

    // Merge the read words of each row, then the rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_data[0] <= '0;
            row_data[1] <= '0;
            row_data[2] <= '0;
            return_data <= '0;
        end else begin
            row_data[0] <= bank_data[0] | bank_data[1] | bank_data[2];
            row_data[1] <= bank_data[3] | bank_data[4] | bank_data[5];
            row_data[2] <= bank_data[6] | bank_data[7];
            return_data <= row_data[0] | row_data[1] | row_data[2];
        end
    end

    // Follow the enable at slot edges
    assign run_next = slot_ph ? cfg_enable : run;
    assign start = slot_ph & cfg_enable & ~run;
    assign take = slot_ph & run & shp_sym_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            loaded <= 1'b0;
            took <= 1'b0;
        end else begin
            run <= run_next;
            loaded <= start;
            took <= take;
        end
    end

    // Count samples and keep the read index preset one cycle ahead
    assign sample_seen = smp_valid & ~slot_ph;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            samples <= '0;
            half_step <= 1'b0;
            read_preset <= '0;
        end else begin
            if (sample_seen) begin
                samples <= samples + 32'd1;
            end
            half_step <= sample_seen & samples[0];
            read_preset <= samples[31:1] - 31'(cfg_delay);
        end
    end

    assign sts_samples = samples;
    assign load_index = read_preset + 31'(half_step);

    // Move the read index and fetch up to two words ahead of it
    assign fetch_ahead = fetch_word[1:0] - read_index[4:3];
    assign fetch = slot_ph && run && fetch_ahead < 2'(FIFO_WORDS);

    // A word is valid when its write reached the macro before this read and
    // it is one of the last 4,096 written since reset. The write that would
    // replace it on the read's own edge needs a fill that sym_tready refuses.
    assign fetch_ok = distance[27:13] == '0
                   && distance[12:0] != '0
                   && distance[12:0] <= words_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= '0;
            fetch_word <= '0;
            distance <= '0;
            fill <= '0;
        end else begin
            if (start) begin
                read_index <= load_index;
                fetch_word <= load_index[30:3];
            end else begin
                if (take) begin
                    read_index <= read_index + 31'd1;
                end
                if (fetch) begin
                    fetch_word <= fetch_word + 28'd1;
                end
            end
            distance <= words_accepted - fetch_word;
            fill <= {words_accepted, 3'b000} - read_index;
        end
    end

    // Issue the read and carry its valid bit beside the return bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            meta_valid <= '0;
            meta_ok <= '0;
            for (int i = 0; i < META_STAGES; i++) begin
                meta_tag[i] <= '0;
            end
        end else begin
            issue_valid <= fetch & fetch_ok;
            if (start) begin
                meta_valid <= '0;
            end else begin
                meta_valid <= {meta_valid[META_STAGES-2:0], fetch};
            end
            meta_ok <= {meta_ok[META_STAGES-2:0], fetch_ok};
            meta_tag[0] <= fetch_word[2:0];
            for (int i = 1; i < META_STAGES; i++) begin
                meta_tag[i] <= meta_tag[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch & fetch_ok) begin
            issue_bank <= fetch_word[2:0];
            issue_addr <= fetch_word[11:3];
        end
    end

    // Write returning words into the FIFO
    assign arrival = meta_valid[META_STAGES-1];
    assign arrival_slot = meta_tag[META_STAGES-1][0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_full <= '0;
            fifo_ok <= '0;
            fifo_tag[0] <= '0;
            fifo_tag[1] <= '0;
        end else if (start) begin
            fifo_full <= '0;
        end else if (arrival) begin
            fifo_full[arrival_slot] <= 1'b1;
            fifo_ok[arrival_slot] <= meta_ok[META_STAGES-1];
            fifo_tag[arrival_slot] <= meta_tag[META_STAGES-1][2:1];
        end
    end

    always_ff @(posedge clk) begin
        if (arrival) begin
            fifo_data[arrival_slot] <= return_data;
        end
    end

    // Present the symbol at the read index for the next slot
    assign head = read_index[5:0] + 6'(take);
    assign head_slot = head[3];
    assign head_hit = fifo_full[head_slot] && fifo_ok[head_slot] && fifo_tag[head_slot] == head[5:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_sym <= '0;
            win_sym_ok <= 1'b0;
            sts_muted <= 1'b0;
        end else begin
            if (slot_ph) begin
                if (run_next && !start && head_hit) begin
                    win_sym <= fifo_data[head_slot][4*head[2:0] +: 4];
                    win_sym_ok <= 1'b1;
                end else begin
                    win_sym <= '0;
                    win_sym_ok <= 1'b0;
                end
            end
            sts_muted <= take & ~win_sym_ok;
        end
    end

    // Compare the fill of the next cycle with the limit, for every count of
    // beats and takes that can land on it, then pick the case that occurred.
    // Takes fall only on edges that end phase 1, so at most one is pending.
    for (genvar b = 0; b < 3; b++) begin : g_room_beats
        for (genvar t = 0; t < 2; t++) begin : g_room_takes
            localparam logic signed [30:0] LIMIT = 31'(FILL_MAX - 8 - 8 * b + t);

            assign room[b][t] = $signed(fill) <= LIMIT;
        end
    end

    assign beats_ahead = 2'(capture_valid) + 2'(accept);
    assign takes_ahead = took | take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (!run_next) begin
            ready <= 1'b1;
        end else if (start || loaded) begin
            ready <= 1'b0;
        end else begin
            ready <= room[beats_ahead][takes_ahead];
        end
    end

    // Report the fill
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_fill <= '0;
            sts_in_range <= 1'b0;
        end else begin
            if (fill[30]) begin
                sts_fill <= '0;
            end else if (fill[29:16] != '0) begin
                sts_fill <= '1;
            end else begin
                sts_fill <= fill[15:0];
            end
            sts_in_range <= run && !loaded && $signed(fill) >= FILL_LOW && $signed(fill) <= FILL_HIGH;
        end
    end

endmodule
