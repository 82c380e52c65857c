// Four-state check after reset
`timescale 1ns / 1ps

module tpcc_fourstate_tb;

  localparam logic [7:0] NODE_ADDR = 8'h21;
  localparam logic [31:0] ID_VALUE = 32'h5450_4343;

  // Registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CMD = 8'h02;
  localparam logic [7:0] REG_DELAY = 8'h03;
  localparam logic [7:0] REG_CAR_FREQ = 8'h04;
  localparam logic [7:0] REG_RLS_INTERVAL = 8'h07;
  localparam logic [7:0] REG_RLS_PINIT = 8'h09;
  localparam logic [7:0] REG_CONST0 = 8'h10;
  localparam logic [7:0] REG_CONST15 = 8'h1F;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_FILL = 8'h21;
  localparam logic [7:0] REG_SAMPLES = 8'h22;
  localparam logic [7:0] REG_CAR_INTEG = 8'h23;
  localparam logic [7:0] REG_DLL_POS = 8'h24;
  localparam logic [7:0] REG_RLS_COUNT = 8'h25;
  localparam logic [7:0] REG_WEIGHT0 = 8'h30;
  localparam logic [7:0] REG_WEIGHT_LAST = 8'h3F;

  localparam logic [31:0] CTRL_ALL = 32'h0000_000F;
  localparam logic [31:0] CMD_P_RESET_CLEAR = 32'h0000_0003;

  // Ring status codes
  localparam logic [7:0] READ_OK = 8'h01;
  localparam logic [7:0] WRITE_OK = 8'h02;
  localparam logic [7:0] BUSY = 8'h03;

  localparam real CLK_HIGH_NS = 6.666;
  localparam real CLK_LOW_NS = 6.667;
  localparam real RING_HALF_NS = 20.0;

  // Hold each reset past the 120 ns minimum and release it between clock
  // edges. The other reset is released almost a microsecond later, so each
  // run also has one domain running while the other is still held.
  localparam real FIRST_RELEASE_NS = 130.3;
  localparam real SECOND_RELEASE_NS = 1010.7;
  localparam real CHECK_START_NS = 15.0;

  localparam int RING_TIMEOUT = 64;
  localparam int REFRESH_POLLS = 120;
  localparam int WRITE_TRIES = 8;
  localparam int SECOND_DELAY = 1000;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam real WATCHDOG_NS = 1_000_000.0;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin : clk_source
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin : ring_clk_source
    #3.1;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Design ports
  // Every data input is X while its valid is low, as a real source may leave
  // it. scan_in is X too, because nothing drives it outside scan test.
  logic rst_n;
  logic ring_rst_n;
  logic [23:0] rx_tdata = 'x;
  logic rx_tvalid = 1'b0;
  wire rx_tready;
  logic [31:0] sym_tdata = 'x;
  logic sym_tvalid = 1'b0;
  wire sym_tready;
  wire [23:0] can_tdata;
  wire can_tvalid;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 'x;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  tpcc dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .sym_tdata(sym_tdata),
    .sym_tvalid(sym_tvalid),
    .sym_tready(sym_tready),
    .can_tdata(can_tdata),
    .can_tvalid(can_tvalid),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string order = "core_first";
  bit ring_first = 1'b0;
  int unsigned seed = 1;
  int samples_enabled = 1500;

  // Results
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int packets = 0;
  bit checks_on = 1'b0;
  bit reported[string];
  int unsigned random_state;

  function automatic int unsigned rand32();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 15);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("%t: ERROR %s", $realtime, message);
  endfunction

  // Report each output the first time it is unknown and count every later time
  function automatic void check_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width >= 32) ? '1 : ((32'd1 << width) - 32'd1);
    if ($isunknown(value & mask)) begin
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        fail($sformatf("%s is %0h, not 0 or 1", name, value & mask));
      end else begin
        errors++;
      end
    end
  endfunction

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin : core_monitor
    if (checks_on) begin
      check_known("rx_tready", 32'(rx_tready), 1);
      check_known("sym_tready", 32'(sym_tready), 1);
      check_known("can_tvalid", 32'(can_tvalid), 1);
      check_known("scan_out", 32'(scan_out), 8);
      if (can_tvalid === 1'b1)
        check_known("can_tdata", 32'(can_tdata), 24);
      if (scan_out !== 8'd0 && !$isunknown(scan_out))
        fail($sformatf("scan_out is %h while test_mode is 0", scan_out));
      core_checks++;
    end
  end

  // Check the ring outputs in every ring_clk cycle and collect the returning packets
  logic [7:0] reply_bytes[$];
  logic [63:0] reply_word;
  int replies = 0;

  always @(negedge ring_clk) begin : ring_monitor
    if (checks_on) begin
      check_known("ring_out_valid", 32'(ring_out_valid), 1);
      if (ring_out_valid === 1'b1)
        check_known("ring_out_data", 32'(ring_out_data), 8);
      ring_checks++;
    end
    if (ring_out_valid === 1'b1) begin
      reply_bytes.push_back(ring_out_data);
      if (reply_bytes.size() == 8) begin
        for (int position = 0; position < 8; position++)
          reply_word[position*8+:8] = reply_bytes[position];
        reply_bytes.delete();
        replies++;
      end
    end else begin
      reply_bytes.delete();
    end
  end

  // Offer received samples back to back while the core reset is high
  bit rx_take = 1'b0;
  int samples_accepted = 0;

  always @(negedge clk) begin : rx_source
    if (rx_take) begin
      samples_accepted++;
      rx_tvalid = 1'b0;
      rx_tdata = 'x;
    end
    if (rst_n !== 1'b1) begin
      rx_tvalid = 1'b0;
      rx_tdata = 'x;
    end else if (!rx_tvalid) begin
      rx_tvalid = 1'b1;
      rx_tdata = 24'(rand32());
    end
    rx_take = rx_tvalid && rx_tready === 1'b1;
  end

  // Offer a symbol beat in one of every sym_gap cycles on average
  bit sym_take = 1'b0;
  int sym_gap = 64;
  int beats_accepted = 0;

  always @(negedge clk) begin : sym_source
    if (sym_take) begin
      beats_accepted++;
      sym_tvalid = 1'b0;
      sym_tdata = 'x;
    end
    if (rst_n !== 1'b1) begin
      sym_tvalid = 1'b0;
      sym_tdata = 'x;
    end else if (!sym_tvalid && rand32() % sym_gap == 0) begin
      sym_tvalid = 1'b1;
      sym_tdata = rand32();
    end
    sym_take = sym_tvalid && sym_tready === 1'b1;
  end

  // Send one packet to the node and wait for it to come round
  task automatic ring_packet(input logic [7:0] address, input bit write, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] value);
    logic [7:0] bytes[8];
    int sent_at;
    int waited;
    bytes = '{NODE_ADDR, address, {7'd0, write}, 8'h00, data[7:0], data[15:8], data[23:16],
              data[31:24]};
    sent_at = replies;
    foreach (bytes[position]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[position];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    waited = 0;
    while (replies == sent_at && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies == sent_at) begin
      fail($sformatf("packet for register %h never came back", address));
      status = 8'hFF;
      value = 'x;
    end else begin
      status = reply_word[31:24];
      value = reply_word[63:32];
      packets++;
      if ($isunknown(status))
        fail($sformatf("status byte for register %h is %h", address, status));
      if (status === READ_OK && $isunknown(value))
        fail($sformatf("register %h reads %h", address, value));
    end
  endtask

  // Retry a write that finds the holding register busy
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    for (int attempt = 0; attempt < WRITE_TRIES; attempt++) begin
      ring_packet(address, 1'b1, data, status, value);
      if (status !== BUSY)
        break;
    end
    if (status !== WRITE_OK)
      fail($sformatf("write of %h to register %h answered %h", data, address, status));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_packet(address, 1'b0, rand32(), status, value);
    if (status !== READ_OK)
      fail($sformatf("read of register %h answered %h", address, status));
  endtask

  // Poll ID until the copies have been refreshed after reset
  task automatic wait_refresh();
    logic [7:0] status;
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ring_packet(REG_ID, 1'b0, rand32(), status, value);
      polls++;
    end while (status !== READ_OK && polls < REFRESH_POLLS);
    if (status !== READ_OK)
      fail($sformatf("ID still answered %h after %0d reads", status, polls));
    else if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    else
      $display("%t: ID reads %h after %0d reads", $realtime, value, polls);
  endtask

  // Wait for the ring domain to leave reset, because bytes sent before are lost
  task automatic wait_ring_domain();
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic wait_samples(int count);
    int target;
    target = samples_accepted + count;
    while (samples_accepted < target)
      @(negedge clk);
  endtask

  // Read every register that has an address
  logic [31:0] readback[logic [7:0]];

  task automatic read_all(input string label);
    logic [31:0] value;
    for (int address = 0; address <= REG_WEIGHT_LAST; address++) begin
      if (address <= REG_RLS_PINIT || (address >= REG_CONST0 && address <= REG_RLS_COUNT) ||
          address >= REG_WEIGHT0) begin
        reg_read(8'(address), value);
        readback[8'(address)] = value;
      end
    end
    $display("%t: %s: read %0d registers, %0d samples and %0d beats accepted, %0d errors",
             $realtime, label, readback.num(), samples_accepted, beats_accepted, errors);
    $display("%t: STATUS %h FILL %0d RLS_COUNT %0d CAR_INTEG %h DLL_POS %h WEIGHT0 %h %h",
             $realtime, readback[REG_STATUS], readback[REG_FILL], readback[REG_RLS_COUNT],
             readback[REG_CAR_INTEG], readback[REG_DLL_POS], readback[REG_WEIGHT0],
             readback[REG_WEIGHT0+8'd1]);
  endtask

  task automatic finish_run();
    $display("%t: %0d core cycles and %0d ring cycles checked, %0d packets, %0d errors",
             $realtime, core_checks, ring_checks, packets, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Drop both resets 1 ns after start, so that the asynchronous resets see a
  // falling edge whatever order the processes start in at time 0
  initial begin : reset_source
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(FIRST_RELEASE_NS - 1.0);
    if (ring_first)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    $display("%t: %s released", $realtime, ring_first ? "ring_rst_n" : "rst_n");
    #(SECOND_RELEASE_NS - FIRST_RELEASE_NS);
    if (ring_first)
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    $display("%t: %s released", $realtime, ring_first ? "rst_n" : "ring_rst_n");
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // Test sequence
  initial begin : main
    logic [7:0] status;
    logic [31:0] value;

    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("samples=%d", samples_enabled));
    if (order != "core_first" && order != "ring_first")
      $fatal(1, "FOUR-STATE FAIL: +order=%s, expected core_first or ring_first", order);
    ring_first = order == "ring_first";
    random_state = seed;
    $timeformat(-9, 1, " ns", 0);
    $display("four-state run: order %s, seed %0d", order, seed);

    // Check from the first cycle with both resets asserted
    #(CHECK_START_NS);
    checks_on = 1'b1;
    $display("%t: output checks on, both resets asserted", $realtime);

    // Ask the node while the core is still in reset
    // The samples and beats start on their own when the core reset is released.
    if (ring_first) begin
      wait (ring_rst_n === 1'b1);
      wait_ring_domain();
      ring_packet(REG_ID, 1'b0, rand32(), status, value);
      $display("%t: ID read with the core in reset answered %h", $realtime, status);
    end

    // Configure the block with the canceller off
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    if (!ring_first)
      wait_ring_domain();
    wait_refresh();
    for (int point = 0; point < 16; point++)
      reg_write(REG_CONST0 + 8'(point), rand32() & 32'h0FFF_0FFF);
    reg_write(REG_CAR_FREQ, 32'h0123_4567);
    reg_write(REG_RLS_INTERVAL, 32'd0);
    reg_write(REG_RLS_PINIT, 32'd2);
    reg_write(REG_DELAY, 32'd0);
    read_all("configured");

    // Enable while the read position is ahead of the written symbols
    // The words there were never written and hold X in the SRAM, so every
    // symbol must come out not valid.
    reg_write(REG_CTRL, CTRL_ALL);
    $display("%t: enabled with %0d samples and %0d beats accepted", $realtime,
             samples_accepted, beats_accepted);
    wait_samples(200);

    // Let the writes overtake the reader so the loops and the RLS engine run
    sym_gap = 2;
    for (int block = 0; block < samples_enabled / 250; block++) begin
      wait_samples(250);
      reg_read(REG_SAMPLES, value);
      $display("%t: %0d samples, %0d beats accepted, SAMPLES reads %0d, %0d errors", $realtime,
               samples_accepted, beats_accepted, value, errors);
    end
    reg_write(REG_CMD, CMD_P_RESET_CLEAR);

    // Enable again in mid-stream, which restarts the window's prefetch
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_DELAY, SECOND_DELAY);
    reg_write(REG_CTRL, CTRL_ALL);
    $display("%t: enabled again with DELAY %0d", $realtime, SECOND_DELAY);
    wait_samples(500);
    read_all("after streaming");

    checks_on = 1'b0;
    finish_run();
  end

endmodule
