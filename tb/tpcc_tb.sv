// Tanganyika-PCC top-level testbench
`timescale 1ns / 1ps

module tpcc_tb;
  import tpcc_tb_pkg::*;

  // Figures from the specification
  localparam int LATENCY = 41;
  localparam int WINDOW_SYMBOLS = 32768;
  localparam int FILL_LIMIT = 32744;

  // Take the sweep length at eight terms, the longest at any NTERMS.
  localparam int REFRESH_CYCLES = 322;

  // Allow for the reset synchronizer, one polling packet and the rest of the answering packet
  localparam int REFRESH_LIMIT = REFRESH_CYCLES + 18;

  // Just-in-time beats: probe length, when STATUS is cleared, a delay known to be too late
  localparam int PROBE_CYCLES = 2400;
  localparam int PROBE_CLEAR_CYCLE = 800;
  localparam int PROBE_LATE = 480;

  // Gain write landing: the case cycle of the slot, and the cycles run after it
  localparam int LAND_CYCLE = 4000;
  localparam int LAND_AFTER = 3000;

  // Bench limits
  localparam int RING_TIMEOUT = 20000;
  localparam real RESET_MIN_NS = 120.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int ERROR_PRINT_LIMIT = 40;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real clk_period_ns = 13.333;
  real ring_delay_ns = 0.0;
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = 0.0;

  // Split the period in whole picoseconds so the applied period is exact.
  function automatic real high_time(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin : clk_source
    forever begin
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(high_time(clk_period_ns));
      clk = 1'b0;
      #(clk_period_ns - high_time(clk_period_ns));
    end
  end

  // Start the ring clock off the core clock's edges, and let a test slip its phase.
  initial begin : ring_clk_source
    #3.1;
    forever begin
      ring_clk = 1'b1;
      ring_rise_time = $realtime;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 + ring_delay_ns);
      ring_delay_ns = 0.0;
    end
  end

  // Design ports
  logic [23:0] rx_tdata = '0;
  logic rx_tvalid = 1'b0;
  wire rx_tready;
  logic [31:0] sym_tdata = '0;
  logic sym_tvalid = 1'b0;
  wire sym_tready;
  wire [23:0] can_tdata;
  wire can_tvalid;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
  string test_name = "workload";
  string cases_dir = "tests/cases";
  string case_list = "";
  int unsigned seed = 1;
  int sweep_steps = 51;
  real watchdog_us = 20000.0;

  // Error reporting
  int errors = 0;
  int checks = 0;
  int error_limit = 400;
  bit checks_on = 1'b0;

  task automatic finish_run();
    $display("%0d ns: %0d checks, %0d errors", $time, checks, errors);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("%0d ns: ERROR %s", $time, message);
    if (errors == ERROR_PRINT_LIMIT)
      $display("%0d ns: further errors are counted but not printed", $time);
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  function automatic void note(string message);
    $display("%0d ns: %s", $time, message);
  endfunction

  // Stop early once a run has clearly failed, to keep the regression short.
  always @(posedge clk) begin
    if (errors >= error_limit) begin
      $display("%0d ns: stopping after %0d errors", $time, errors);
      finish_run();
    end
  end

  // Random numbers
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rand_range(int unsigned low, int unsigned high);
    return low + (rand32() % (high - low + 1));
  endfunction

  // Core side

  typedef enum int {
    SOURCE_IDLE,
    SOURCE_STREAM,
    SOURCE_RANDOM,
    SOURCE_VECTOR
  } source_mode_t;

  source_mode_t rx_mode = SOURCE_IDLE;
  source_mode_t sym_mode = SOURCE_IDLE;
  int rx_rate_pct = 100;
  int sym_rate_pct = 50;

  longint edge_count = 0;
  int core_up = 0;
  realtime edge_time = 0.0;

  // Vector stimulus and expected outputs
  longint rx_offer[$];
  logic [23:0] rx_vector[$];
  longint sym_offer[$];
  logic [31:0] sym_vector[$];
  logic [23:0] can_vector[$];
  int rx_next = 0;
  int sym_next = 0;
  int can_next = 0;
  bit case_active = 1'b0;
  longint case_edge0 = 0;
  longint case_cycles = 0;
  int case_outputs = 0;
  int case_mismatches = 0;
  int case_beats_before_rx = 0;
  realtime case_first_output = 0.0;
  realtime case_last_output = 0.0;

  // Case variations: beats moved later, outputs checked only before a cycle, outputs kept
  longint beat_delay = 0;
  longint case_compare_until = 0;
  logic [23:0] case_record[$];

  // Samples waiting for their cancelled output
  longint pending_edge[$];
  logic [23:0] pending_data[$];
  bit pending_check[$];
  bit passthrough = 1'b0;
  int latency = -1;

  // Counts since the last core reset
  longint samples_since_reset = 0;
  longint beats_since_reset = 0;
  longint outputs_since_reset = 0;

  // Clock edges from a reset port rising to the domain leaving reset: two through the
  // synchronizer, none when test mode bypasses it
  int sync_edges = 2;

  // Window limit check
  bit window_check = 1'b0;
  int window_delay = 0;
  bit sym_always_ready = 1'b0;

  // Port history
  bit rx_stalled = 1'b0;
  logic [23:0] rx_stalled_data = '0;
  bit sym_stalled = 1'b0;
  logic [31:0] sym_stalled_data = '0;
  bit rst_seen_high = 1'b0;
  logic can_previous = 1'b0;
  bit can_hold_valid = 1'b0;
  logic [23:0] can_hold = '0;

  always @(posedge clk) begin : core_side
    int up_before;
    bit rx_accept;
    bit sym_accept;
    bit expect_ready;
    longint cycle;
    longint raise_edge;
    longint accept_edge;
    int measured;
    logic [23:0] data;
    bit check;

    edge_count = edge_count + 1;
    up_before = core_up;
    core_up = rst_n ? core_up + 1 : 0;
    rx_accept = rx_tvalid && (rx_tready === 1'b1);
    sym_accept = sym_tvalid && (sym_tready === 1'b1);
    raise_edge = edge_count - 1;

    if (checks_on) begin

      // Check ready pattern against the slot phase
      expect_ready = rst_n && up_before >= sync_edges + 2 && ((up_before - sync_edges) % 2) == 0;
      if (rx_tready !== expect_ready) begin
        fail($sformatf("rx_tready is %b, expected %b (%0d cycles after core reset release)",
                       rx_tready, expect_ready, up_before));
      end
      if ((!rst_n || up_before < sync_edges + 1) && sym_tready !== 1'b0)
        fail($sformatf("sym_tready is %b during core reset or the first cycle after it", sym_tready));
      if (rst_n && up_before == sync_edges + 1 && sym_tvalid && sym_tready !== 1'b1)
        fail("beat offered in the second cycle after core reset release was not accepted");
      if (rst_n && up_before >= sync_edges + 1 && sym_tready !== 1'b0 && sym_tready !== 1'b1)
        fail("sym_tready is unknown");
      if (sym_always_ready && rst_n && up_before >= sync_edges + 1 && sym_tready !== 1'b1)
        fail("sym_tready low while the canceller is disabled");
      if (!test_mode && scan_out !== 8'h00)
        fail($sformatf("scan_out is %h with test_mode low", scan_out));

      // Check bench-side stream stability
      if (rst_seen_high && rst_n && rx_stalled && (!rx_tvalid || rx_tdata !== rx_stalled_data))
        fail("bench changed rx_tdata or dropped rx_tvalid before acceptance");
      if (rst_seen_high && rst_n && sym_stalled && (!sym_tvalid || sym_tdata !== sym_stalled_data))
        fail("bench changed sym_tdata or dropped sym_tvalid before acceptance");

      // Drop what the core reset flushed
      if (!rst_n) begin
        if (can_tvalid !== 1'b0)
          fail("can_tvalid high while the core is in reset");
        pending_edge.delete();
        pending_data.delete();
        pending_check.delete();
        samples_since_reset = 0;
        beats_since_reset = 0;
        outputs_since_reset = 0;
        can_hold_valid = 1'b0;
      end

      // Check each cancelled sample
      if (rst_n && can_tvalid === 1'b1) begin
        if (can_previous === 1'b1)
          fail("can_tvalid high in two consecutive cycles");
        if (pending_edge.size() == 0) begin
          fail($sformatf("cancelled sample %h with no received sample pending", can_tdata));
        end else begin
          accept_edge = pending_edge.pop_front();
          data = pending_data.pop_front();
          check = pending_check.pop_front();
          measured = int'(raise_edge - accept_edge);
          if (latency < 0) begin
            latency = measured;
            note($sformatf("LATENCY %0d cycles from the accepting edge to can_tvalid", latency));
          end
          if (measured != LATENCY)
            fail($sformatf("latency %0d cycles, expected %0d", measured, LATENCY));
          else
            pass();
          if (check) begin
            if (can_tdata !== data)
              fail($sformatf("cancelled sample %h, expected the received %h (estimate zero)",
                             can_tdata, data));
            else
              pass();
          end
        end
        cycle = raise_edge - case_edge0;
        if (case_active && cycle >= 0 && cycle < case_cycles) begin
          if (case_outputs == 0)
            case_first_output = edge_time;
          case_last_output = edge_time;
          case_outputs++;
          case_record.push_back(can_tdata);
          if (cycle >= case_compare_until) begin
            pass();
          end else if (can_next >= can_vector.size()) begin
            fail($sformatf("cancelled sample %0d (%h) in cycle %0d is beyond the expected list",
                           can_next, can_tdata, cycle));
          end else if (can_tdata !== can_vector[can_next]) begin
            case_mismatches++;
            fail($sformatf("cancelled sample %0d in cycle %0d is %h, expected %h",
                           can_next, cycle, can_tdata, can_vector[can_next]));
          end else begin
            pass();
          end
          can_next++;
        end
        outputs_since_reset++;
        can_hold_valid = 1'b1;
        can_hold = can_tdata;
      end else if (rst_n && can_tvalid !== 1'b0) begin
        fail("can_tvalid is unknown");
      end else if (rst_n && can_hold_valid && can_tdata !== can_hold) begin
        fail($sformatf("can_tdata changed from %h to %h without can_tvalid", can_hold, can_tdata));
        can_hold = can_tdata;
      end

      // Check for samples that never came out
      if (pending_edge.size() > 0) begin
        measured = int'(raise_edge - pending_edge[0]);
        if (measured >= LATENCY) begin
          fail($sformatf("sample %h accepted %0d cycles ago has no cancelled output",
                         pending_data[0], measured));
          void'(pending_edge.pop_front());
          void'(pending_data.pop_front());
          void'(pending_check.pop_front());
        end
      end

      // Record accepted transfers
      if (rx_accept) begin
        pending_edge.push_back(edge_count);
        pending_data.push_back(rx_tdata);
        pending_check.push_back(passthrough && rx_mode != SOURCE_VECTOR);
        samples_since_reset++;
        if (rx_mode == SOURCE_VECTOR)
          rx_next++;
      end
      if (sym_accept) begin
        beats_since_reset++;
        if (sym_mode == SOURCE_VECTOR) begin
          sym_next++;
          if (rx_vector.size() > 0 && raise_edge - case_edge0 < rx_offer[0])
            case_beats_before_rx++;
        end
      end

      // Check the window never overwrites a symbol not yet consumed
      if (window_check && rst_n) begin
        longint consumed;
        consumed = samples_since_reset == 0 ? 1 : (samples_since_reset - 1) / 2 + 2 - window_delay;
        if (beats_since_reset * 8 > FILL_LIMIT + consumed)
          fail($sformatf("window accepted %0d beats after %0d samples, above its capacity",
                         beats_since_reset, samples_since_reset));
      end
    end

    can_previous = can_tvalid;
    rst_seen_high = rst_n;
    rx_stalled = rx_tvalid && !rx_accept;
    rx_stalled_data = rx_tdata;
    sym_stalled = sym_tvalid && !sym_accept;
    sym_stalled_data = sym_tdata;
    edge_time = $realtime;

    // End a vector case at its last cycle
    cycle = edge_count - case_edge0;
    if (case_active && cycle >= case_cycles) begin
      case_active = 1'b0;
      rx_mode = SOURCE_IDLE;
      sym_mode = SOURCE_IDLE;
    end

    // Drive the received samples
    if (!(rx_tvalid && !rx_accept)) begin
      case (rx_mode)
        SOURCE_IDLE: rx_tvalid <= 1'b0;
        SOURCE_STREAM: begin
          rx_tvalid <= 1'b1;
          rx_tdata <= 24'(rand32());
        end
        SOURCE_RANDOM: begin
          rx_tvalid <= rand_range(0, 99) < rx_rate_pct;
          rx_tdata <= 24'(rand32());
        end
        SOURCE_VECTOR: begin
          if (rx_next < rx_vector.size() && cycle >= rx_offer[rx_next]) begin
            rx_tvalid <= 1'b1;
            rx_tdata <= rx_vector[rx_next];
          end else begin
            rx_tvalid <= 1'b0;
          end
        end
        default: rx_tvalid <= 1'b0;
      endcase
    end

    // Drive the symbol beats, dropping a stalled beat while the core is in reset
    if (!rst_n) begin
      sym_tvalid <= 1'b0;
    end else if (!(sym_tvalid && !sym_accept)) begin
      case (sym_mode)
        SOURCE_IDLE: sym_tvalid <= 1'b0;
        SOURCE_STREAM: begin
          sym_tvalid <= 1'b1;
          sym_tdata <= rand32();
        end
        SOURCE_RANDOM: begin
          sym_tvalid <= rand_range(0, 99) < sym_rate_pct;
          sym_tdata <= rand32();
        end
        SOURCE_VECTOR: begin
          if (sym_next < sym_vector.size() && cycle >= sym_offer[sym_next] + beat_delay) begin
            sym_tvalid <= 1'b1;
            sym_tdata <= sym_vector[sym_next];
          end else begin
            sym_tvalid <= 1'b0;
          end
        end
        default: sym_tvalid <= 1'b0;
      endcase
    end
  end

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every accepted sample has left the block
  task automatic drain_outputs();
    int waited;
    waited = 0;
    while (pending_edge.size() > 0 && waited < LATENCY + 10) begin
      @(negedge clk);
      waited++;
    end
    wait_clk(4);
  endtask

  task automatic stop_sources();
    rx_mode = SOURCE_IDLE;
    sym_mode = SOURCE_IDLE;
    wait_clk(4);
  endtask

  // Ring side

  typedef struct {
    bit valid;
    logic [7:0] data;
    int id;
    int position;
    bit hold;
  } ring_beat_t;

  ring_beat_t ring_queue[$];
  ring_beat_t ring_now = '{default: 0, id: -1};
  ring_beat_t ring_before = '{default: 0, id: -1};
  int ring_now_up = 0;
  int ring_before_up = 0;
  int ring_up = 0;
  longint ring_edges = 0;
  int next_packet = 0;
  int started_packet = -1;
  int ring_writes = 0;
  event packet_started;

  // Per packet: bytes sent, bytes seen one cycle later, state and times
  logic [63:0] packet_sent[int];
  logic [63:0] packet_back[int];
  bit packet_done[int];
  bit packet_lost[int];
  int packet_length[int];
  realtime packet_start[int];
  realtime packet_end[int];

  always @(posedge ring_clk) begin : ring_side
    ring_beat_t beat;
    bit expect_valid;
    bit own;
    bit is_write;
    int id;
    int position;

    ring_edges = ring_edges + 1;
    ring_up = ring_rst_n ? ring_up + 1 : 0;

    if (checks_on) begin

      // Check the byte forwarded from the cycle before
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high while the ring is in reset");
      end else begin
        expect_valid = ring_before.valid && ring_before_up >= sync_edges;
        if (ring_out_valid !== expect_valid) begin
          fail($sformatf("ring_out_valid is %b, expected %b one cycle after the input",
                         ring_out_valid, expect_valid));
        end else if (expect_valid) begin
          id = ring_before.id;
          position = ring_before.position;
          own = packet_sent[id][7:0] == NODE_ADDR;
          is_write = packet_sent[id][16];
          if (position < 8)
            packet_back[id][position*8+:8] = ring_out_data;
          if (own && position == 3) begin
            pass();
          end else if (own && !is_write && position >= 4 && position < 8 &&
                       packet_back[id][31:24] == READ_OK) begin
            pass();
          end else if (ring_out_data !== ring_before.data) begin
            fail($sformatf("ring byte %0d of packet %0d forwarded as %h, sent as %h",
                           position, id, ring_out_data, ring_before.data));
          end else begin
            pass();
          end
          if (position == packet_length[id] - 1)
            packet_done[id] = 1'b1;

          // Count the writes that the node sends to the core
          if (own && is_write && position == 7 && packet_back[id][31:24] == WRITE_OK)
            ring_writes++;
        end
      end
    end

    // Note when the node has taken a packet's last byte
    if (ring_rst_n && ring_now.valid && ring_now.position == 7 && ring_now_up >= sync_edges &&
        packet_length[ring_now.id] >= 8)
      packet_end[ring_now.id] = $realtime;

    // Drive the next byte
    beat = '{default: 0, id: -1};
    if (ring_rst_n && ring_queue.size() > 0 && !(ring_queue[0].hold && ring_up < sync_edges))
      beat = ring_queue.pop_front();
    ring_in_valid <= beat.valid;
    ring_in_data <= beat.valid ? beat.data : 8'(rand32());
    ring_before = ring_now;
    ring_before_up = ring_now_up;
    ring_now = beat;
    ring_now_up = ring_up;
    if (beat.valid && beat.position == 0) begin
      packet_start[beat.id] = $realtime;
      started_packet = beat.id;
      ->packet_started;
    end
  end

  // Abort the packets in flight when the ring reset is asserted
  always @(negedge ring_rst_n) begin : ring_abort
    ring_beat_t kept[$];
    kept.delete();
    foreach (ring_queue[index]) begin
      if (ring_queue[index].hold)
        kept.push_back(ring_queue[index]);
    end
    ring_queue = kept;
    ring_writes = 0;
    foreach (packet_done[id]) begin
      if (!packet_done[id] && !packet_lost[id] && !ring_hold_pending(id))
        packet_lost[id] = 1'b1;
    end
  end

  function automatic bit ring_hold_pending(int id);
    foreach (ring_queue[index]) begin
      if (ring_queue[index].id == id)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Queue a run of bytes, followed by gap idle cycles
  task automatic ring_send_bytes(input logic [7:0] bytes[$], input int gap, input bit hold,
                                 output int id);
    id = next_packet;
    next_packet++;
    packet_sent[id] = '0;
    foreach (bytes[position]) begin
      if (position < 8)
        packet_sent[id][position*8+:8] = bytes[position];
    end
    packet_back[id] = '0;
    packet_done[id] = 1'b0;
    packet_lost[id] = 1'b0;
    packet_length[id] = bytes.size();
    foreach (bytes[position])
      ring_queue.push_back('{1'b1, bytes[position], id, position, hold});
    for (int count = 0; count < gap; count++)
      ring_queue.push_back('{1'b0, 8'h00, -1, 0, hold});
  endtask

  task automatic ring_send(input logic [7:0] node, input logic [7:0] address,
                           input logic [7:0] command, input logic [7:0] status,
                           input logic [31:0] data, input int gap, input bit hold,
                           output int id);
    logic [7:0] bytes[$];
    bytes = '{node, address, command, status, data[7:0], data[15:8], data[23:16], data[31:24]};
    ring_send_bytes(bytes, gap, hold, id);
  endtask

  // Wait for a packet to come round, or for a ring reset to cut it
  task automatic ring_wait(input int id, output int status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!packet_done[id] && !packet_lost[id] && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (packet_done[id]) begin
      status = int'(packet_back[id][31:24]);
      data = packet_back[id][63:32];
    end else begin
      if (!packet_lost[id])
        fail($sformatf("packet %0d never came back on ring_out", id));
      status = LOST;
      data = '0;
    end
  endtask

  task automatic ring_access(input logic [7:0] address, input bit write, input logic [31:0] data,
                             input bit hold, output int status, output logic [31:0] value);
    int id;
    ring_send(NODE_ADDR, address, {7'b0, write}, 8'h00, write ? data : rand32(), 1, hold, id);
    ring_wait(id, status, value);
    if (status != LOST) begin
      if (write && !(status inside {WRITE_OK, BUSY, REJECTED}))
        fail($sformatf("write to %s answered %s", reg_name(address), status_name(status)));
      if (!write && !(status inside {READ_OK, BUSY, REJECTED}))
        fail($sformatf("read of %s answered %s", reg_name(address), status_name(status)));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output int status, output logic [31:0] value);
    ring_access(address, 1'b0, '0, 1'b0, status, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    ring_access(address, 1'b1, data, 1'b0, status, unused);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected,
                             input string context_text);
    int status;
    logic [31:0] value;
    reg_read(address, status, value);
    if (status != READ_OK)
      fail($sformatf("%s: read of %s answered %s", context_text, reg_name(address),
                     status_name(status)));
    else if (value !== expected)
      fail($sformatf("%s: %s reads %h, expected %h", context_text, reg_name(address), value,
                     expected));
    else
      pass();
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data,
                              input string context_text);
    int status;
    reg_write(address, data, status);
    if (status != WRITE_OK)
      fail($sformatf("%s: write of %h to %s answered %s", context_text, data,
                     reg_name(address), status_name(status)));
    else
      pass();
  endtask

  task automatic expect_status(input logic [7:0] address, input bit write, input int expected,
                               input string context_text);
    int status;
    logic [31:0] value;
    ring_access(address, write, rand32(), 1'b0, status, value);
    if (status != expected)
      fail($sformatf("%s: %s of %s answered %s, expected %s", context_text,
                     write ? "write" : "read", reg_name(address), status_name(status),
                     status_name(expected)));
    else
      pass();
  endtask

  // Registers

  logic [31:0] min_interval = '0;
  bit min_interval_known = 1'b0;
  int refresh_cycles = 0;
  int refresh_longest = 64;
  logic [31:0] shadow[logic [7:0]];

  // Poll until the copies are refreshed after a reset
  task automatic wait_refresh(input string context_text, input int first_id);
    longint start;
    int status;
    int busy_seen;
    logic [31:0] value;
    bit first;
    start = ring_edges;
    busy_seen = 0;
    first = 1'b1;
    forever begin
      if (first && first_id >= 0) begin
        ring_wait(first_id, status, value);
        if (status == READ_OK)
          fail($sformatf("%s: read in the first ring cycle after reset answered READ_OK",
                         context_text));
      end else begin
        reg_read(REG_ID, status, value);
      end
      if (first && status == READ_OK)
        fail($sformatf("%s: first read after reset answered READ_OK before the refresh",
                       context_text));
      first = 1'b0;
      if (status == READ_OK) begin
        if (value !== ID_VALUE)
          fail($sformatf("%s: ID reads %h", context_text, value));
        break;
      end
      if (status == BUSY)
        busy_seen++;
      else if (status == REJECTED && busy_seen > 0)
        fail($sformatf("%s: read answered REJECTED after BUSY during the refresh", context_text));
      else if (status != REJECTED)
        fail($sformatf("%s: read during the refresh answered %s", context_text,
                       status_name(status)));
      if (ring_edges - start > REFRESH_LIMIT) begin
        fail($sformatf("%s: copies not refreshed after %0d ring cycles", context_text,
                       REFRESH_LIMIT));
        break;
      end
    end
    refresh_cycles = int'(ring_edges - start);
    if (refresh_cycles > refresh_longest)
      refresh_longest = refresh_cycles;
    note($sformatf("%s: registers readable %0d ring cycles after reset", context_text,
                   refresh_cycles));
  endtask

  // Wait for two full refresh sweeps, so every copy has come from the core
  task automatic wait_sweeps();
    wait_ring(2 * refresh_longest + 20);
  endtask

  task automatic learn_min_interval();
    int status;
    logic [31:0] value;
    reg_read(REG_RLS_INTERVAL, status, value);
    if (status != READ_OK) begin
      fail($sformatf("RLS_INTERVAL read answered %s", status_name(status)));
    end else if (!min_interval_known) begin
      min_interval = value;
      min_interval_known = 1'b1;
      note($sformatf("RLS_INTERVAL resets to %0d samples", value));
      if (!(value inside {32'd77, 32'd102, 32'd132}))
        fail("RLS_INTERVAL reset value is not the minimum for 6, 8 or 10 terms");
    end else if (value !== min_interval) begin
      fail($sformatf("RLS_INTERVAL resets to %0d, earlier %0d", value, min_interval));
    end else begin
      pass();
    end
  endtask

  task automatic config_write(input logic [7:0] address, input logic [31:0] data,
                              input string context_text);
    expect_write(address, data, context_text);
    shadow[address] = reg_after_write(address, data, min_interval);
  endtask

  task automatic shadow_reset();
    shadow.delete();
    for (int address = 1; address < 32; address++) begin
      if (reg_writable(8'(address)))
        shadow[8'(address)] = reg_reset(8'(address), min_interval);
    end
  endtask

  task automatic check_config(input string context_text);
    foreach (shadow[address]) begin
      expect_read(address, shadow[address], context_text);
    end
  endtask

  // Read every register, the traffic counters only when told to
  task automatic check_reset_values(input string context_text, input bit counters);
    for (int address = 0; address < 64; address++) begin
      logic [7:0] reg_address;
      reg_address = 8'(address);
      if (!reg_known(reg_address))
        continue;
      if (!counters && (reg_address == REG_STATUS || reg_address == REG_FILL ||
                        reg_address == REG_SAMPLES))
        continue;
      if (reg_address == REG_SAMPLES)
        expect_read(reg_address, 32'(samples_since_reset), context_text);
      else
        expect_read(reg_address, reg_reset(reg_address, min_interval), context_text);
    end
  endtask

  // Write random values to every configuration register, canceller off
  task automatic random_config(input string context_text);
    logic [31:0] value;
    for (int address = 1; address < 32; address++) begin
      if (!reg_writable(8'(address)) || address == REG_CMD)
        continue;
      value = rand32();
      if (address == REG_CTRL)
        value = value & ~CTRL_ENABLE;
      config_write(8'(address), value, context_text);
    end
  endtask

  // Resets

  // Keep reset edges clear of both clocks' rising edges
  function automatic bit near_edge();
    realtime now;
    realtime clk_next;
    realtime ring_next;
    now = $realtime;
    clk_next = clk_rise_time + clk_period_ns;
    ring_next = ring_rise_time + RING_PERIOD_NS;
    return (now - clk_rise_time) < 0.6 || (clk_next - now) < 0.6 ||
           (now - ring_rise_time) < 0.6 || (ring_next - now) < 0.6;
  endfunction

  task automatic clear_of_edges();
    while (near_edge())
      #0.7;
  endtask

  typedef enum int {
    RESET_CORE,
    RESET_RING,
    RESET_BOTH
  } reset_kind_t;

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_RING: return "ring_rst_n";
      default: return "both resets";
    endcase
  endfunction

  task automatic assert_reset(reset_kind_t kind);
    clear_of_edges();
    if (kind != RESET_RING)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      ring_rst_n = 1'b0;
  endtask

  task automatic release_reset(reset_kind_t kind);
    clear_of_edges();
    if (kind != RESET_RING)
      rst_n = 1'b1;
    if (kind != RESET_CORE)
      ring_rst_n = 1'b1;
  endtask

  task automatic pulse_reset(reset_kind_t kind, real length_ns);
    assert_reset(kind);
    #(length_ns);
    release_reset(kind);
  endtask

  // Reset both domains and wait until the registers can be read
  task automatic restart(input string context_text);
    pulse_reset(RESET_BOTH, 200.0);
    wait_clk(4);
    wait_refresh(context_text, -1);
    learn_min_interval();
    shadow_reset();
  endtask

  // Vector cases

  longint meta[string];
  logic [7:0] ring_address[$];
  logic [31:0] ring_data[$];
  logic [31:0] ring_expect[$];
  bit ring_has_expect[$];

  function automatic bit skip_line(string line);
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == "#")
        return 1'b1;
      if (line[index] != " " && line[index] != "\t" && line[index] != "\n" &&
          line[index] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Count the fields first, because the simulator's $sscanf gives -1 for a line shorter than
  // its format.
  function automatic int word_count(string line);
    int count;
    bit inside_word;
    count = 0;
    inside_word = 1'b0;
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] == " " || line[index] == "\t" || line[index] == "\n" || line[index] == "\r") begin
        inside_word = 1'b0;
      end else if (!inside_word) begin
        inside_word = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string dir;
    string line;
    string key;
    string word;
    int file;
    int fields;
    longint number;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;

    ok = 1'b0;
    dir = {cases_dir, "/", name};
    meta.delete();
    ring_address.delete();
    ring_data.delete();
    ring_expect.delete();
    ring_has_expect.delete();
    rx_offer.delete();
    rx_vector.delete();
    sym_offer.delete();
    sym_vector.delete();
    can_vector.delete();

    file = $fopen({dir, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %s/meta.txt", name, dir));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%s %d", key, number) == 2)
        meta[key] = number;
    end
    $fclose(file);

    file = $fopen({dir, "/ring.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) > 0) begin
        if (skip_line(line))
          continue;
        fields = word_count(line);
        if (fields == 4)
          void'($sscanf(line, "%s %h %h %h", word, first, second, third));
        else if (fields == 3)
          void'($sscanf(line, "%s %h %h", word, first, second));
        if (fields < 3 || fields > 4 || word != "W") begin
          fail($sformatf("case %s: ring.txt line not understood: %s", name, line));
          continue;
        end
        ring_address.push_back(8'(first));
        ring_data.push_back(second);
        ring_expect.push_back(third);
        ring_has_expect.push_back(fields == 4);
      end
      $fclose(file);
    end

    file = $fopen({dir, "/rx.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open rx.txt", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%d %h", number, first) == 2) begin
        rx_offer.push_back(number);
        rx_vector.push_back(24'(first));
      end
    end
    $fclose(file);

    file = $fopen({dir, "/sym.txt"}, "r");
    if (file != 0) begin
      while ($fgets(line, file) > 0) begin
        if (skip_line(line))
          continue;
        if ($sscanf(line, "%d %h", number, first) == 2) begin
          sym_offer.push_back(number);
          sym_vector.push_back(first);
        end
      end
      $fclose(file);
    end

    file = $fopen({dir, "/can.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open can.txt", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (skip_line(line))
        continue;
      if ($sscanf(line, "%h", first) == 1)
        can_vector.push_back(24'(first));
    end
    $fclose(file);

    if (!meta.exists("cycles")) begin
      fail($sformatf("case %s: meta.txt gives no cycles", name));
      return;
    end
    if (meta.exists("samples") && meta["samples"] != rx_vector.size())
      fail($sformatf("case %s: meta gives %0d samples, rx.txt holds %0d", name,
                     meta["samples"], rx_vector.size()));
    if (meta.exists("outputs") && meta["outputs"] != can_vector.size())
      fail($sformatf("case %s: meta gives %0d outputs, can.txt holds %0d", name,
                     meta["outputs"], can_vector.size()));
    ok = 1'b1;
  endtask

  logic [31:0] case_ctrl = '0;
  bit case_seen[logic [7:0]];

  // Reset, configure through the ring and start the sources at cycle 0. A case may be
  // cut short at stop (0 for its own length).
  task automatic case_begin(input string name, input longint stop, output bit ok);
    longint last_write;
    logic [31:0] expected;

    load_case(name, ok);
    if (!ok)
      return;
    note($sformatf("case %s: %0d writes, %0d samples, %0d beats, %0d outputs in %0d cycles",
                   name, ring_address.size(), rx_vector.size(), sym_vector.size(),
                   can_vector.size(), meta["cycles"]));
    if (beat_delay != 0)
      note($sformatf("case %s: every beat offered %0d cycles later than the case gives", name,
                     beat_delay));

    // Reset and configure through the ring
    restart({"case ", name});
    case_ctrl = '0;
    case_seen.delete();
    last_write = edge_count;
    foreach (ring_address[index]) begin
      expect_write(ring_address[index], ring_data[index], {"case ", name});
      last_write = edge_count;
      if (ring_address[index] == REG_CTRL)
        case_ctrl = ring_data[index];
    end

    // Read back the last value written to each register
    for (int index = ring_address.size() - 1; index >= 0; index--) begin
      if (case_seen.exists(ring_address[index]))
        continue;
      case_seen[ring_address[index]] = 1'b1;
      if (ring_has_expect[index])
        expected = ring_expect[index];
      else
        expected = reg_after_write(ring_address[index], ring_data[index], min_interval);
      expect_read(ring_address[index], expected, {"case ", name, " read-back"});
    end

    // Start at a cycle with rx_tready high, at least 64 cycles after the last write
    while (edge_count < last_write + 64)
      @(negedge clk);
    while (rx_tready !== 1'b1)
      @(negedge clk);
    case_edge0 = edge_count + 2;
    case_cycles = (stop > 0) ? stop : meta["cycles"];
    case_compare_until = case_cycles;
    case_record.delete();
    case_outputs = 0;
    case_mismatches = 0;
    case_beats_before_rx = 0;
    rx_next = 0;
    sym_next = 0;
    can_next = 0;
    passthrough = 1'b0;
    rx_mode = SOURCE_VECTOR;
    sym_mode = SOURCE_VECTOR;
    case_active = 1'b1;
  endtask

  // Wait until a case cycle, or the end of the case, reporting every tenth of the case
  task automatic case_wait(input string name, input longint last_cycle);
    longint waited;
    int next_report;
    next_report = int'((edge_count - case_edge0) * 10 / case_cycles) + 1;
    while (case_active && edge_count - case_edge0 < last_cycle) begin
      @(negedge clk);
      waited = edge_count - case_edge0;
      if (waited >= next_report * case_cycles / 10) begin
        note($sformatf("case %s: cycle %0d, %0d samples in, %0d outputs checked, %0d mismatches",
                       name, waited, rx_next, case_outputs, case_mismatches));
        next_report++;
      end
    end
  endtask

  task automatic run_case(input string name, output real msps);
    bit ok;
    int status;
    logic [31:0] value;

    msps = 0.0;
    case_begin(name, 0, ok);
    if (!ok)
      return;
    case_wait(name, case_cycles);
    drain_outputs();

    // Check the counts
    if (case_outputs != can_vector.size())
      fail($sformatf("case %s: %0d cancelled samples in %0d cycles, expected %0d", name,
                     case_outputs, case_cycles, can_vector.size()));
    else
      pass();
    if (rx_next != rx_vector.size())
      fail($sformatf("case %s: %0d of %0d samples accepted", name, rx_next, rx_vector.size()));
    else
      pass();

    // Beats moved later leave the last ones unsent, and the case's beat counts do not apply
    if (beat_delay == 0 && meta.exists("beats_accepted") && sym_next != meta["beats_accepted"])
      fail($sformatf("case %s: %0d beats accepted, expected %0d", name, sym_next,
                     meta["beats_accepted"]));
    else
      pass();
    if (beat_delay == 0 && meta.exists("beats_before_rx") &&
        case_beats_before_rx != meta["beats_before_rx"])
      fail($sformatf("case %s: %0d beats accepted before the first sample, expected %0d", name,
                     case_beats_before_rx, meta["beats_before_rx"]));
    else
      pass();
    if (meta.exists("latency") && meta["latency"] != LATENCY)
      fail($sformatf("case %s was made with a latency of %0d cycles, the block has %0d", name,
                     meta["latency"], LATENCY));
    if (case_outputs > 1)
      msps = real'(case_outputs - 1) * 1000.0 / (case_last_output - case_first_output);
    note($sformatf("case %s: %0d outputs, %0d mismatches, %.3f Msample/s", name, case_outputs,
                   case_mismatches, msps));

    // Check the sample count and show the status registers
    wait_sweeps();
    expect_read(REG_SAMPLES, 32'(samples_since_reset), {"case ", name, " end"});
    foreach (shadow[address]) begin
      if (address != REG_CMD && !case_seen.exists(address))
        expect_read(address, shadow[address], {"case ", name, " end"});
    end
    for (int address = REG_STATUS; address <= REG_RLS_COUNT; address++) begin
      reg_read(8'(address), status, value);
      note($sformatf("case %s: %s = %h (%s)", name, reg_name(8'(address)), value,
                     status_name(status)));
    end

    // Check the settled register values that the case gives as reg_XX keys. The fill
    // depends on when the beats came, so it is left out when they were moved.
    foreach (meta[key]) begin
      logic [7:0] address;
      if (key.len() != 6 || key.substr(0, 3) != "reg_")
        continue;
      address = 8'(key.substr(4, 5).atohex());
      if (beat_delay != 0 && address == REG_FILL)
        continue;
      expect_read(address, 32'(meta[key]), {"case ", name, " settled"});
    end
  endtask

  task automatic run_cases(input string names[$]);
    real msps;
    foreach (names[index]) begin
      run_case(names[index], msps);
      if (names[index] == "workload")
        $display("FIGURE throughput_msps %.3f", msps);
    end
  endtask

  function automatic void split_list(string text, ref string names[$]);
    int start;
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > start)
          names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Ring test

  task automatic test_ring();
    int status;
    int first;
    int second;
    int ids[$];
    logic [31:0] value;
    logic [31:0] values[4];
    logic [7:0] address;
    logic [7:0] node;
    logic [7:0] unknown[$];
    logic [7:0] read_only[$];
    logic [7:0] bad_commands[$];
    logic [7:0] raw[$];

    note("ring: reset and refresh");
    restart("ring");
    expect_read(REG_ID, ID_VALUE, "ring ID");

    note("ring: reset values of every register");
    check_reset_values("ring reset values", 1'b1);
    unknown = '{8'h0A, 8'h0B, 8'h0F, 8'h26, 8'h2F, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    bad_commands = '{8'h02, 8'h03, 8'h80, 8'h81, 8'hFF};
    foreach (unknown[index])
      expect_status(unknown[index], 1'b0, REJECTED, "ring unknown address");

    note("ring: writes and read-back of every writable register");
    for (int address = 1; address < 32; address++) begin
      if (!reg_writable(8'(address)))
        continue;
      value = rand32();
      config_write(8'(address), value, "ring write");
      expect_read(8'(address), shadow[8'(address)], "ring read-back");
      config_write(8'(address), 32'hFFFF_FFFF, "ring write ones");
      expect_read(8'(address), shadow[8'(address)], "ring unused bits");
    end

    note("ring: RLS_INTERVAL and RLS_LAMBDA limits");
    values = '{32'h0, min_interval - 1, min_interval + 1, 32'hABCD_1234};
    foreach (values[index]) begin
      config_write(REG_RLS_INTERVAL, values[index], "ring RLS_INTERVAL");
      expect_read(REG_RLS_INTERVAL, shadow[REG_RLS_INTERVAL], "ring RLS_INTERVAL clamp");
    end
    for (int lambda = 0; lambda < 16; lambda++) begin
      config_write(REG_RLS_LAMBDA, 32'(lambda) | 32'h7700_0000, "ring RLS_LAMBDA");
      expect_read(REG_RLS_LAMBDA, shadow[REG_RLS_LAMBDA], "ring RLS_LAMBDA clamp");
    end
    config_write(REG_CTRL, 32'h0, "ring CTRL off");
    expect_write(REG_CMD, CMD_P_RESET | CMD_CLEAR, "ring CMD");
    expect_read(REG_CMD, 32'h0, "ring CMD reads 0");

    note("ring: copies still hold every write after two refresh sweeps");
    wait_sweeps();
    check_config("ring after sweeps");

    note("ring: STATUS bit 3 follows ENABLE");
    for (int round = 0; round < 2; round++) begin
      config_write(REG_CTRL, round == 0 ? CTRL_ENABLE : 32'h0, "ring CTRL");
      wait_sweeps();
      reg_read(REG_STATUS, status, value);
      if (status != READ_OK || value[STATUS_RUNNING] !== (round == 0))
        fail($sformatf("STATUS %h with CTRL.ENABLE %0d", value, round == 0));
      else
        pass();
    end

    note("ring: command bytes other than read and write");
    foreach (bad_commands[index]) begin
      ring_send(NODE_ADDR, REG_DELAY, bad_commands[index], 8'h00, rand32(), 1, 1'b0, first);
      ring_wait(first, status, value);
      if (status != REJECTED)
        fail($sformatf("command %h answered %s, expected REJECTED", bad_commands[index],
                       status_name(status)));
      else
        pass();
    end
    expect_read(REG_DELAY, shadow[REG_DELAY], "ring after bad commands");

    note("ring: packets cut short and runs longer than eight bytes");
    for (int length = 3; length < 8; length += 2) begin
      raw = '{NODE_ADDR, REG_DELAY, 8'h01, 8'h00, 8'h5A, 8'hA5, 8'h3C, 8'hC3};
      raw = raw[0:length-1];
      ring_send_bytes(raw, 1, 1'b0, first);
      ring_wait(first, status, value);
      expect_read(REG_DELAY, shadow[REG_DELAY], $sformatf("ring after a %0d-byte write", length));
    end
    raw = '{NODE_ADDR, REG_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, NODE_ADDR, REG_DELAY,
            8'h01, 8'h00};
    ring_send_bytes(raw, 1, 1'b0, first);
    ring_wait(first, status, value);
    if (status != READ_OK || value !== ID_VALUE)
      fail($sformatf("read in a 12-byte run answered %s %h", status_name(status), value));
    else
      pass();
    expect_read(REG_DELAY, shadow[REG_DELAY], "ring after a 12-byte run");

    note("ring: back-to-back writes at nominal clocks");
    for (int round = 0; round < 3; round++) begin
      ids.delete();
      for (int index = 0; index < 4; index++) begin
        values[index] = rand32();
        ring_send(NODE_ADDR, REG_DELAY, 8'h01, 8'h00, values[index], 1, 1'b0, first);
        ids.push_back(first);
      end
      foreach (ids[index]) begin
        ring_wait(ids[index], status, value);
        if (status != WRITE_OK)
          fail($sformatf("back-to-back write %0d answered %s", index, status_name(status)));
        else
          pass();
      end
      shadow[REG_DELAY] = values[3] & 32'hFFFF;
      expect_read(REG_DELAY, shadow[REG_DELAY], "ring back-to-back, same register");
    end
    ids.delete();
    for (int index = 0; index < 4; index++) begin
      address = REG_CONST0 + 8'(index);
      values[index] = rand32();
      ring_send(NODE_ADDR, address, 8'h01, 8'h00, values[index], 1, 1'b0, first);
      ids.push_back(first);
      shadow[address] = values[index] & 32'h0FFF_0FFF;
    end
    foreach (ids[index]) begin
      ring_wait(ids[index], status, value);
      if (status != WRITE_OK)
        fail($sformatf("back-to-back write to CONST%0d answered %s", index, status_name(status)));
      else
        pass();
    end
    for (int round = 0; round < 6; round++) begin
      expect_read(REG_DELAY, shadow[REG_DELAY], "ring back-to-back after refresh");
      for (int index = 0; index < 4; index++)
        expect_read(REG_CONST0 + 8'(index), shadow[REG_CONST0 + 8'(index)],
                    "ring back-to-back, four registers");
      wait_ring(refresh_cycles / 4);
    end

    note("ring: writes to read-only and unknown addresses");
    read_only = '{REG_ID, REG_STATUS, REG_FILL, REG_SAMPLES, REG_CAR_INTEG, REG_DLL_POS,
                  REG_RLS_COUNT, 8'h30, 8'h37, 8'h3F};
    foreach (read_only[index])
      expect_status(read_only[index], 1'b1, REJECTED, "ring read-only write");
    foreach (unknown[index])
      expect_status(unknown[index], 1'b1, REJECTED, "ring unknown write");
    expect_read(REG_ID, ID_VALUE, "ring ID after rejected writes");
    for (int address = REG_WEIGHT0; address < 8'h40; address++)
      expect_read(8'(address), 32'h0, "ring weights after rejected writes");
    check_config("ring after rejected writes");

    note("ring: packets of other nodes pass unchanged");
    foreach (unknown[index]) begin
      node = (index % 2 == 0) ? unknown[index] : (NODE_ADDR ^ (8'h1 << (index % 8)));
      ring_send(node, 8'(rand32()), 8'(rand32() % 2), 8'(rand32() % 5), rand32(),
                1 + int'(rand32() % 4), 1'b0, first);
      ring_wait(first, status, value);
      if (packet_back[first] !== packet_sent[first])
        fail($sformatf("packet for node %h came back as %h, sent %h", node, packet_back[first],
                       packet_sent[first]));
      else
        pass();
    end
    ring_send(8'h20, REG_ID, 8'h00, 8'h00, 32'h0, 1, 1'b0, first);
    ring_send(NODE_ADDR, REG_ID, 8'h00, 8'h00, 32'h0, 1, 1'b0, second);
    ring_wait(first, status, value);
    if (status != UNCLAIMED)
      fail($sformatf("UNCLAIMED packet for node 20 came back %s", status_name(status)));
    else
      pass();
    ring_wait(second, status, value);
    if (status != READ_OK || value !== ID_VALUE)
      fail($sformatf("read of ID after another node's packet: %s %h", status_name(status), value));
    else
      pass();

    note("ring: own packets while the core is in reset");
    config_write(REG_DELAY, 32'h0000_1357, "ring before core reset");

    // End on a CTRL write, the first address of the refresh sweep, after an odd number of
    // writes since the ring reset. The first refresh after the core reset then carries the
    // write sequence bit from before that write, so the node must drop it and count the
    // sweep again, and CTRL must still read its reset value afterwards.
    if (ring_writes % 2 == 1)
      config_write(REG_DLL_GAIN, rand32(), "ring before core reset");
    config_write(REG_CTRL, CTRL_DLL_EN | CTRL_RLS_EN, "ring before core reset");
    wait_ring(8);
    assert_reset(RESET_CORE);
    wait_ring(4);
    expect_status(REG_ID, 1'b0, REJECTED, "ring in core reset");
    expect_status(REG_DELAY, 1'b1, REJECTED, "ring in core reset");
    expect_status(REG_CMD, 1'b0, REJECTED, "ring in core reset");
    ring_send(8'h22, REG_DELAY, 8'h01, 8'h00, rand32(), 1, 1'b0, first);
    ring_wait(first, status, value);
    if (packet_back[first] !== packet_sent[first])
      fail("packet for another node changed while the core is in reset");
    else
      pass();
    release_reset(RESET_CORE);
    expect_status(REG_DELAY, 1'b1, REJECTED, "ring write during refresh");
    wait_ring(8);
    expect_status(REG_CTRL, 1'b0, BUSY, "ring read during refresh");
    expect_status(8'h0A, 1'b0, REJECTED, "ring unknown read during refresh");
    expect_status(REG_SAMPLES, 1'b1, REJECTED, "ring read-only write during refresh");
    wait_refresh("ring after core reset", -1);
    shadow_reset();
    check_config("ring after core reset");

    note("ring: BUSY with the core clock far below nominal");
    clk_period_ns = 400.0;
    wait_clk(4);
    for (int round = 0; round < 3; round++) begin
      values[0] = rand32() & 32'hFFFF;
      values[1] = ~values[0] & 32'hFFFF;
      ring_send(NODE_ADDR, REG_DELAY, 8'h01, 8'h00, values[0], 1, 1'b0, first);
      ring_send(NODE_ADDR, REG_DELAY, 8'h01, 8'h00, values[1], 1, 1'b0, second);
      ring_wait(first, status, value);
      if (status != WRITE_OK)
        fail($sformatf("slow core: first write answered %s", status_name(status)));
      ring_wait(second, status, value);
      if (status != BUSY)
        fail($sformatf("slow core: second back-to-back write answered %s, expected BUSY",
                       status_name(status)));
      else
        pass();
      for (int count = 0; count < 8; count++)
        expect_read(REG_DELAY, values[0], "slow core, BUSY write dropped");
      expect_write(REG_DELAY, values[1], "slow core retry");
      for (int count = 0; count < 8; count++)
        expect_read(REG_DELAY, values[1], "slow core, write racing the refresh");
    end
    shadow[REG_DELAY] = values[1];
    note("ring: answers with the holding register full");
    values[0] = rand32() & 32'hFFFF;
    ring_send(NODE_ADDR, REG_DELAY, 8'h01, 8'h00, values[0], 1, 1'b0, first);
    ring_send(NODE_ADDR, REG_ID, 8'h01, 8'h00, rand32(), 1, 1'b0, second);
    ring_wait(first, status, value);
    if (status != WRITE_OK)
      fail($sformatf("slow core: write answered %s", status_name(status)));
    ring_wait(second, status, value);
    if (status != REJECTED)
      fail($sformatf("slow core: write to ID after a write answered %s, expected REJECTED",
                     status_name(status)));
    else
      pass();
    wait_ring(100);
    values[1] = ~values[0] & 32'hFFFF;
    ring_send(NODE_ADDR, REG_DELAY, 8'h01, 8'h00, values[1], 1, 1'b0, first);
    ring_send(NODE_ADDR, REG_DELAY, 8'h00, 8'h00, rand32(), 1, 1'b0, second);
    ring_wait(first, status, value);
    if (status != WRITE_OK)
      fail($sformatf("slow core: write answered %s", status_name(status)));
    ring_wait(second, status, value);
    if (status != READ_OK || value !== values[1])
      fail($sformatf("slow core: read right after a write answered %s %h, expected %h",
                     status_name(status), value, values[1]));
    else
      pass();
    wait_ring(100);
    shadow[REG_DELAY] = values[1];
    note("ring: write racing the refresh at the slow core clock");
    for (int round = 0; round < 20; round++) begin
      address = (round % 2 == 0) ? REG_CAR_FREQ : REG_CONST0 + 8'(round % 16);
      value = rand32();

      // Let the holding register empty first: at a 400 ns core clock the
      // write before needs about 2 us to be applied and acknowledged.
      wait_ring(60);
      config_write(address, value, "slow core write");
      for (int count = 0; count < 4; count++)
        expect_read(address, shadow[address], "slow core, refresh never undoes a write");
    end
    clk_period_ns = 13.333;
    wait_clk(8);
    wait_sweeps();
    check_config("ring after slow core");
  endtask

  // Reset test

  // Start random traffic with the canceller off, so every output equals its input
  task automatic start_traffic();
    passthrough = 1'b1;
    rx_mode = SOURCE_STREAM;
    sym_mode = SOURCE_RANDOM;
    sym_rate_pct = 30;
  endtask

  // One reset in mid-traffic, with own packets during it when it is long enough
  task automatic reset_episode(reset_kind_t kind, real length_ns);
    string text;
    int status;
    int first;
    logic [31:0] value;
    longint samples_before;
    realtime start;

    text = $sformatf("reset %s %.0f ns", kind_name(kind), length_ns);
    note(text);
    start_traffic();
    wait_clk(20 + int'(rand32() % 40));
    samples_before = samples_since_reset;
    sym_mode = SOURCE_STREAM;
    assert_reset(kind);
    start = $realtime;

    // Send own packets while only the core is in reset
    if (kind == RESET_CORE && length_ns >= 1000.0) begin
      wait_ring(3);
      expect_status(REG_ID, 1'b0, REJECTED, {text, ", during reset"});
      expect_status(REG_CTRL, 1'b1, REJECTED, {text, ", during reset"});
      ring_send(8'h7E, REG_CTRL, 8'h01, 8'h00, rand32(), 1, 1'b0, first);
      ring_wait(first, status, value);
      if (packet_back[first] !== packet_sent[first])
        fail({text, ": packet for another node changed during core reset"});
      else
        pass();
    end

    // Queue a read for the first ring cycle after the ring reset ends
    first = -1;
    if (kind != RESET_CORE)
      ring_send(NODE_ADDR, REG_ID, 8'h00, 8'h00, 32'h0, 1, 1'b1, first);
    while ($realtime < start + length_ns)
      #1.0;
    release_reset(kind);

    // A core reset empties the block, a ring reset leaves the core running
    if (kind != RESET_RING) begin
      wait_clk(6);
      sym_mode = SOURCE_RANDOM;
      if (samples_since_reset == 0)
        fail({text, ": no sample accepted in the first cycles after release"});
      else
        pass();
    end else begin
      wait_clk(6);
      if (samples_since_reset <= samples_before)
        fail({text, ": samples stopped during the ring reset"});
      else
        pass();
    end
    wait_refresh(text, first);
    if (kind != RESET_RING)
      shadow_reset();
    check_config({text, ", after refresh"});

    // Stop traffic and check counters and status at their reset values
    if (kind != RESET_RING) begin
      stop_sources();
      drain_outputs();
      wait_sweeps();
      expect_read(REG_SAMPLES, 32'(samples_since_reset), {text, ", sample count"});
      for (int address = REG_CAR_INTEG; address <= REG_RLS_COUNT; address++)
        expect_read(8'(address), 32'h0, {text, ", counters"});
      for (int address = REG_WEIGHT0; address < 8'h40; address++)
        expect_read(8'(address), 32'h0, {text, ", weights"});
    end
  endtask

  // Sweep a reset's assertion across one write's crossing
  task automatic reset_sweep(reset_kind_t kind, int steps);
    int status;
    int id;
    int first;
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] mask;
    realtime offset;
    realtime asserted;
    realtime applied_by;
    string text;
    int counts[3];

    counts = '{0, 0, 0};
    note($sformatf("reset: %s swept over a write crossing in %0d steps", kind_name(kind), steps));
    for (int step = 0; step < steps; step++) begin
      text = $sformatf("sweep %s step %0d", kind_name(kind), step);

      // Set a known old value from a random state
      start_traffic();
      ring_delay_ns = real'(rand32() % 13000) / 1000.0;
      // CTRL keeps ENABLE clear, so the samples still pass unchanged
      case (step % 4)
        0: address = REG_CAR_FREQ;
        1: address = REG_DELAY;
        2: address = REG_CONST0 + 8'(rand32() % 16);
        default: address = REG_CTRL;
      endcase
      mask = reg_mask(address);
      if (address == REG_CTRL)
        mask = mask & ~CTRL_ENABLE;
      old_value = rand32() & mask;
      new_value = ~old_value & mask;
      config_write(address, old_value, text);
      config_write(REG_DLL_GAIN, rand32(), text);
      wait_ring(12);

      // Write the new value and assert the reset at the swept offset
      offset = real'(step) * 13.333 + real'(rand32() % 1000) / 1000.0;
      first = -1;
      ring_send(NODE_ADDR, address, 8'h01, 8'h00, new_value, 1, 1'b0, id);
      fork
        begin
          ring_wait(id, status, value);
        end
        begin
          while (started_packet < id)
            @(packet_started);
          #(offset);
          assert_reset(kind);
          asserted = $realtime;
          if (kind != RESET_CORE)
            ring_send(NODE_ADDR, REG_ID, 8'h00, 8'h00, 32'h0, 1, 1'b1, first);
          #(RESET_MIN_NS);
          release_reset(kind);
        end
      join
      wait_refresh(text, first);

      // Judge the outcome of the write
      if (kind != RESET_RING) begin
        shadow_reset();
        expect_read(address, reg_reset(address, min_interval), {text, ", core reset"});
        expect_read(REG_DLL_GAIN, reg_reset(REG_DLL_GAIN, min_interval), {text, ", core reset"});
        counts[0]++;
      end else begin
        reg_read(address, status, value);
        applied_by = packet_end.exists(id) ? packet_end[id] + 5.0 * clk_period_ns + 1.0 : 0.0;
        if (value === old_value) begin
          counts[1]++;
          if (packet_back[id][31:24] == WRITE_OK && packet_end.exists(id) && asserted > applied_by)
            fail($sformatf("%s: write answered WRITE_OK was lost, %s reads the old %h", text,
                           reg_name(address), value));
          else
            pass();
        end else if (value === new_value) begin
          counts[2]++;
          if (!packet_end.exists(id) || asserted < packet_end[id] ||
              packet_back[id][31:24] != WRITE_OK)
            fail($sformatf("%s: %s took the new value %h from an incomplete or refused write",
                           text, reg_name(address), value));
          else
            pass();
        end else begin
          fail($sformatf("%s: %s reads %h, neither the old %h nor the new %h", text,
                         reg_name(address), value, old_value, new_value));
        end
        shadow[address] = value;
        check_config({text, ", other registers"});
      end
      packet_end.delete(id);
    end
    if (kind == RESET_RING)
      note($sformatf("reset: ring sweep kept the old value %0d times, the new %0d times",
                     counts[1], counts[2]));
  endtask

  // Core reset over read packets: first offset from the edge that takes byte 0, step and
  // number of steps, in ring_clk cycles
  localparam real READ_SWEEP_FIRST = -1.0;
  localparam real READ_SWEEP_STEP = 0.375;
  localparam int READ_SWEEP_STEPS = 27;

  // Sweep a core reset over reads of ID, CAR_FREQ and one CONST register. A READ_OK answer must
  // carry the whole word taken with its status byte, also when the node sees the reset during
  // the data bytes, so the data bytes sent differ from that word in every byte.
  task automatic reset_read_sweep();
    logic [7:0] addresses[3];
    logic [7:0] address;
    logic [31:0] expected;
    logic [31:0] sent;
    logic [31:0] value;
    ring_beat_t idle;
    realtime first_edge;
    realtime status_edge;
    realtime last_edge;
    realtime planned;
    realtime asserted;
    realtime lead;
    int status;
    int id;
    int answered_ok;
    int answered_rejected;
    int during_data;
    string text;
    string when;

    addresses = '{REG_ID, REG_CAR_FREQ, REG_CONST0 + 8'(rand32() % 16)};
    idle = '{default: 0, id: -1};
    during_data = 0;
    foreach (addresses[index]) begin
      address = addresses[index];
      answered_ok = 0;
      answered_rejected = 0;
      note($sformatf("reset: rst_n swept over reads of %s in %0d steps of %.3f ring cycles",
                     reg_name(address), READ_SWEEP_STEPS, READ_SWEEP_STEP));
      for (int step = 0; step < READ_SWEEP_STEPS; step++) begin
        text = $sformatf("read sweep %s step %0d", reg_name(address), step);

        // Give a writable register a value other than its reset value
        start_traffic();
        ring_delay_ns = real'(rand32() % 13000) / 1000.0;
        expected = ID_VALUE;
        if (address != REG_ID) begin
          do
            value = rand32() & reg_mask(address);
          while (value == reg_reset(address, min_interval));
          config_write(address, value, text);
          expected = shadow[address];
        end
        wait_ring(12);
        while (ring_queue.size() > 0)
          wait_ring(1);

        // Send the read after two idle cycles, so its edges are known before byte 0 goes out
        sent = expected ^ (rand32() | 32'h0101_0101);
        first_edge = ring_rise_time + 4.0 * RING_PERIOD_NS;
        status_edge = first_edge + 3.0 * RING_PERIOD_NS;
        last_edge = first_edge + 7.0 * RING_PERIOD_NS;
        planned = first_edge + (READ_SWEEP_FIRST + real'(step) * READ_SWEEP_STEP) * RING_PERIOD_NS +
                  real'(rand32() % 1000) / 1000.0;
        ring_queue.push_back(idle);
        ring_queue.push_back(idle);
        ring_send(NODE_ADDR, address, 8'h00, 8'h00, sent, 1, 1'b0, id);
        fork
          ring_wait(id, status, value);
          begin
            #(planned - $realtime);
            assert_reset(RESET_CORE);
            asserted = $realtime;
            #(RESET_MIN_NS);
            release_reset(RESET_CORE);
          end
        join
        if (!packet_start.exists(id) || packet_start[id] < first_edge - RING_PERIOD_NS - 0.01 ||
            packet_start[id] > first_edge - RING_PERIOD_NS + 0.01)
          fail($sformatf("%s: byte 0 sent at %.3f ns, planned for %.3f ns", text,
                         packet_start.exists(id) ? packet_start[id] : 0.0,
                         first_edge - RING_PERIOD_NS));

        // Judge the answer by the fall of rst_n against the edge that takes the status byte.
        // The node sees the reset 2 or 3 ring cycles after the fall, so it must answer READ_OK
        // to a fall less than 2 cycles before that edge and REJECTED to one more than 3 before.
        lead = status_edge - asserted;
        when = lead >= 0.0 ? $sformatf("%.1f ns before", lead) : $sformatf("%.1f ns after", -lead);
        if (status == READ_OK) begin
          answered_ok++;
          if (asserted + 3.0 * RING_PERIOD_NS < last_edge)
            during_data++;
          if (value !== expected)
            fail($sformatf("%s: READ_OK with data %h, expected %s = %h (data sent %h, rst_n fell %s the status byte's edge)",
                           text, value, reg_name(address), expected, sent, when));
          else
            pass();
          if (lead > 3.0 * RING_PERIOD_NS)
            fail($sformatf("%s: READ_OK, but rst_n fell %s the status byte's edge", text, when));
        end else if (status == REJECTED) begin
          answered_rejected++;
          if (lead < 2.0 * RING_PERIOD_NS)
            fail($sformatf("%s: REJECTED, but rst_n fell %s the status byte's edge", text, when));
          else
            pass();
        end else begin
          fail($sformatf("%s: read of %s answered %s", text, reg_name(address),
                         status_name(status)));
        end

        // Restore the copies and the shadow after the core reset
        wait_refresh(text, -1);
        shadow_reset();
      end
      note($sformatf("reset: reads of %s answered READ_OK %0d times and REJECTED %0d times",
                     reg_name(address), answered_ok, answered_rejected));
    end

    // Fail a sweep that never reached the data bytes
    note($sformatf("reset: %0d READ_OK answers with the core reset reaching the node before their last data byte",
                   during_data));
    if (during_data == 0)
      fail("reset: no READ_OK answer met the core reset during its data bytes");
    else
      pass();
  endtask

  task automatic test_reset();
    note("reset: start from a random configuration with traffic");
    restart("reset");
    random_config("reset setup");

    reset_episode(RESET_CORE, 1500.0);
    random_config("reset setup");
    reset_episode(RESET_RING, 1500.0);
    reset_episode(RESET_BOTH, 1500.0);
    random_config("reset setup");
    reset_episode(RESET_CORE, RESET_MIN_NS);
    random_config("reset setup");
    reset_episode(RESET_RING, RESET_MIN_NS);
    reset_episode(RESET_BOTH, RESET_MIN_NS);

    reset_sweep(RESET_CORE, sweep_steps);
    reset_sweep(RESET_RING, sweep_steps);
    reset_sweep(RESET_BOTH, sweep_steps);
    reset_read_sweep();
    stop_sources();
    drain_outputs();
    test_mode_episode();
  endtask

  // In test mode each reset port drives its domain's flops directly, so both domains leave
  // reset as the port rises, two clock edges sooner than through the synchronizers.
  task automatic test_mode_episode();
    string text;
    longint samples_before;

    text = "reset: test mode";
    note({text, ", both resets for 120 ns with the synchronizers bypassed"});
    random_config("test mode setup");
    start_traffic();
    wait_clk(20);
    test_mode = 1'b1;
    sync_edges = 0;
    wait_clk(10);
    samples_before = samples_since_reset;
    if (samples_before == 0)
      fail({text, ": no samples accepted before the reset"});
    pulse_reset(RESET_BOTH, RESET_MIN_NS);
    wait_clk(4);
    if (samples_since_reset == 0)
      fail({text, ": no sample accepted in the first cycles after release"});
    else
      pass();
    wait_refresh(text, -1);
    shadow_reset();
    check_config({text, ", after refresh"});
    stop_sources();
    drain_outputs();
    wait_sweeps();
    expect_read(REG_SAMPLES, 32'(samples_since_reset), {text, ", sample count"});

    // Leave test mode with both resets high, which moves no reset edge
    test_mode = 1'b0;
    sync_edges = 2;
    start_traffic();
    wait_clk(40);
    stop_sources();
    drain_outputs();
    wait_sweeps();
    expect_read(REG_SAMPLES, 32'(samples_since_reset), {text, ", after leaving it"});
  endtask

  // Window test

  task automatic test_window();
    longint full;
    longint start_beats;
    int status;
    int id;
    int low_cycles;
    int low_runs;
    bit previous_low;
    logic [31:0] value;
    string names[$];

    note("window: a disabled canceller takes every beat");
    restart("window");
    passthrough = 1'b1;
    sym_always_ready = 1'b1;
    sym_mode = SOURCE_STREAM;
    wait_clk(WINDOW_SYMBOLS / 8 + 400);
    sym_mode = SOURCE_IDLE;
    wait_clk(4);
    sym_always_ready = 1'b0;
    note($sformatf("window: %0d beats taken while disabled", beats_since_reset));

    note("window: ENABLE in mid-stream stops sym_tready for one slot");
    restart("window");
    config_write(REG_DELAY, 32'h0, "window setup");
    passthrough = 1'b1;
    rx_mode = SOURCE_STREAM;
    wait_clk(200);
    sym_mode = SOURCE_STREAM;
    wait_clk(20);
    ring_send(NODE_ADDR, REG_CTRL, 8'h01, 8'h00, CTRL_ENABLE, 1, 1'b0, id);
    low_cycles = 0;
    low_runs = 0;
    previous_low = 1'b0;
    for (int cycle = 0; cycle < 80; cycle++) begin
      @(negedge clk);
      if (sym_tvalid && sym_tready !== 1'b1) begin
        if (low_cycles == 0 || !previous_low)
          low_runs++;
        if (low_cycles == 0 && rx_tready !== 1'b1)
          fail("sym_tready fell at enable in phase 1 of a slot");
        low_cycles++;
        previous_low = 1'b1;
      end else begin
        previous_low = 1'b0;
      end
    end
    ring_wait(id, status, value);
    if (status != WRITE_OK || low_runs != 1 || low_cycles != 2)
      fail($sformatf("enable in mid-stream: sym_tready low in %0d cycles in %0d runs, expected 2 in 1",
                     low_cycles, low_runs));
    else
      pass();
    stop_sources();
    drain_outputs();

    note("window: hold sym_tvalid high with no received samples");
    restart("window");
    config_write(REG_DELAY, 32'h0, "window setup");
    config_write(REG_CTRL, CTRL_ENABLE, "window setup");
    wait_clk(64);
    window_delay = 0;
    window_check = 1'b1;
    sym_mode = SOURCE_STREAM;
    wait_clk(WINDOW_SYMBOLS / 8 + 400);
    full = beats_since_reset;
    wait_clk(1000);
    if (beats_since_reset != full)
      fail($sformatf("window still accepting: %0d beats, %0d a thousand cycles earlier",
                     beats_since_reset, full));
    else
      pass();
    note($sformatf("window: stopped after %0d beats (%0d symbols)", full, full * 8));
    if (full * 8 != FILL_LIMIT)
      fail($sformatf("window stopped at a fill of %0d symbols, expected %0d", full * 8,
                     FILL_LIMIT));
    else
      pass();
    expect_read(REG_FILL, FILL_LIMIT, "window full");
    reg_read(REG_STATUS, status, value);
    if (status != READ_OK || value[STATUS_IN_RANGE] !== 1'b1 || value[STATUS_RUNNING] !== 1'b1)
      fail($sformatf("window full: STATUS %h, expected in range and running", value));
    else
      pass();

    note("window: samples free the window word by word");
    start_beats = beats_since_reset;
    rx_mode = SOURCE_STREAM;
    wait_clk(6000);
    note($sformatf("window: %0d more beats after %0d samples", beats_since_reset - start_beats,
                   samples_since_reset));
    if (beats_since_reset * 8 < FILL_LIMIT + samples_since_reset / 2 - 64)
      fail("window did not take new beats as symbols were consumed");
    else
      pass();

    note("window: canceller in range and not muted once the reader runs");
    expect_write(REG_CMD, CMD_CLEAR, "window clear");
    wait_clk(2000);
    wait_sweeps();
    reg_read(REG_STATUS, status, value);
    note($sformatf("window: STATUS = %h", value));
    if (status != READ_OK || value[STATUS_IN_RANGE] !== 1'b1 || value[STATUS_MUTED] !== 1'b0 ||
        value[STATUS_RUNNING] !== 1'b1)
      fail($sformatf("window: STATUS %h, expected in range, running and not muted", value));
    else
      pass();
    stop_sources();
    drain_outputs();
    window_check = 1'b0;
    passthrough = 1'b0;

    names = '{"window", "prefetch", "delay_max"};
    if (case_list.len() > 0) begin
      names.delete();
      split_list(case_list, names);
    end
    run_cases(names);
    beats_in_time("qpsk");
  endtask

  // Run the first cycles of a case with every beat moved later, clear STATUS once the
  // symbols before symbol 0 have gone and report whether a symbol was taken not valid
  task automatic beat_probe(input string name, input longint delay, output bit muted);
    bit ok;
    int status;
    logic [31:0] value;

    beat_delay = delay;
    case_begin(name, PROBE_CYCLES, ok);
    muted = 1'b1;
    if (!ok)
      return;

    // Symbols that arrive too late change the outputs, so none is compared
    case_compare_until = 0;
    case_wait(name, PROBE_CLEAR_CYCLE);
    expect_write(REG_CMD, CMD_CLEAR, "window probe");
    case_wait(name, case_cycles);
    drain_outputs();
    wait_sweeps();
    reg_read(REG_STATUS, status, value);
    if (status != READ_OK)
      fail($sformatf("window probe: STATUS read answered %s", status_name(status)));
    muted = value[STATUS_MUTED];
    note($sformatf("window: beats %0d cycles late, STATUS = %h, %s", delay, value,
                   muted ? "a symbol was taken not valid" : "no symbol taken not valid"));
  endtask

  // Offer every beat as late as the window allows. Each word is then read on the edge after
  // its write reaches the macro, which the window must still mark valid and read correctly,
  // so the case must give its own outputs and settled registers.
  task automatic beats_in_time(input string name);
    longint early;
    longint late;
    longint middle;
    bit muted;
    real msps;

    note({"window: beats of case ", name, " offered just in time for the reader"});
    early = 0;
    late = PROBE_LATE;
    beat_probe(name, early, muted);
    if (muted)
      fail({"window: a symbol was taken not valid with the beat times of case ", name});
    beat_probe(name, late, muted);
    if (!muted)
      fail($sformatf("window: no symbol was taken not valid with beats %0d cycles late", late));

    // The reader's demand is periodic, so the last delay without a muted symbol reads every
    // word right after its write
    while (late - early > 1) begin
      middle = (early + late) / 2;
      beat_probe(name, middle, muted);
      if (muted)
        late = middle;
      else
        early = middle;
    end
    note($sformatf("window: the latest beat delay without a muted symbol is %0d cycles", early));
    beat_delay = early;
    run_case(name, msps);
    beat_delay = 0;
  endtask

  // Carrier test

  // Write a register so that the core applies it on clk edge number target. The core applies
  // a write on the fourth clk edge after the ring edge that takes byte 7, so that ring edge is
  // placed half a clk period after the edge three before the target.
  task automatic landing_write(input logic [7:0] address, input logic [31:0] data,
                               input longint target, input string context_text);
    longint reference_edge;
    realtime reference_time;
    realtime target_time;
    realtime last_byte;
    realtime delay;
    int id;
    int status;
    logic [31:0] value;

    @(negedge clk);
    reference_edge = edge_count;
    reference_time = clk_rise_time;
    target_time = reference_time + real'(target - reference_edge) * clk_period_ns;
    last_byte = target_time - 3.5 * clk_period_ns;
    if (ring_queue.size() != 0)
      fail($sformatf("%s: ring busy before a timed write", context_text));

    // Stretch one low phase of the ring clock so that byte 0 leaves on the next edge but one
    forever begin
      @(posedge ring_clk);
      #1.0;
      delay = last_byte - 8.0 * RING_PERIOD_NS - (ring_rise_time + RING_PERIOD_NS);
      if (delay < RING_PERIOD_NS)
        break;
    end
    if (delay < 0.0) begin
      fail($sformatf("%s: too late to time the write", context_text));
      return;
    end
    ring_delay_ns = delay;
    ring_send(NODE_ADDR, address, 8'h01, 8'h00, data, 1, 1'b0, id);
    ring_wait(id, status, value);
    if (status != WRITE_OK)
      fail($sformatf("%s: timed write answered %s", context_text, status_name(status)));
    else if (!packet_end.exists(id) || packet_end[id] < last_byte - 0.01 ||
             packet_end[id] > last_byte + 0.01)
      fail($sformatf("%s: byte 7 taken at %.3f ns, planned for %.3f ns", context_text,
                     packet_end.exists(id) ? packet_end[id] : 0.0, last_byte));
    else
      pass();
  endtask

  // The loop filter applies KP in phase 0 of a slot, so a new KP that lands on the edge ending
  // phase 0 acts from the next slot, like one that lands a cycle later, and one that lands a
  // cycle sooner acts in that slot already.
  task automatic gain_landing(input string name);
    logic [23:0] outputs[3][$];
    logic [31:0] gain;
    logic [31:0] new_gain;
    longint target;
    int first_difference;
    bit ok;
    string labels[3];

    labels = '{"a cycle before the end of phase 0", "at the end of phase 0",
               "a cycle after the end of phase 0"};
    for (int run = 0; run < 3; run++) begin
      note($sformatf("carrier: case %s with KP changed %s of cycle %0d", name, labels[run],
                     LAND_CYCLE));
      case_begin(name, LAND_CYCLE + LAND_AFTER, ok);
      if (!ok)
        return;
      gain = reg_reset(REG_CAR_GAIN, min_interval);
      foreach (ring_address[index]) begin
        if (ring_address[index] == REG_CAR_GAIN)
          gain = ring_data[index] & reg_mask(REG_CAR_GAIN);
      end
      new_gain = {gain[31:5], 5'd4};
      if (gain[4:0] == 5'd4)
        new_gain = {gain[31:5], 5'd8};
      if ((case_ctrl & (CTRL_ENABLE | CTRL_CAR_EN)) != (CTRL_ENABLE | CTRL_CAR_EN))
        fail({"carrier: case ", name, " does not run the carrier loop"});

      // Cycle LAND_CYCLE is phase 0, because cycle 0 has rx_tready high
      case_compare_until = LAND_CYCLE;
      case_wait(name, LAND_CYCLE - 120);
      target = case_edge0 + LAND_CYCLE + 1 + (run - 1);
      landing_write(REG_CAR_GAIN, new_gain, target, "carrier gain landing");
      case_wait(name, case_cycles);
      drain_outputs();
      outputs[run] = case_record;
      note($sformatf("carrier: %0d outputs, KP %0d to %0d", outputs[run].size(), gain[4:0],
                     new_gain[4:0]));
    end

    if (outputs[1].size() != outputs[2].size() || outputs[0].size() != outputs[1].size()) begin
      fail("carrier: the gain landing runs gave different numbers of outputs");
      return;
    end
    first_difference = -1;
    foreach (outputs[1][index]) begin
      if (outputs[1][index] !== outputs[2][index]) begin
        first_difference = index;
        break;
      end
    end
    if (first_difference >= 0)
      fail($sformatf("carrier: KP landing at the end of phase 0 and a cycle later differ from output %0d",
                     first_difference));
    else
      pass();
    first_difference = -1;
    foreach (outputs[1][index]) begin
      if (outputs[0][index] !== outputs[1][index]) begin
        first_difference = index;
        break;
      end
    end
    if (first_difference < 0)
      fail("carrier: KP landing a cycle before the end of phase 0 changed no output");
    else
      note($sformatf("carrier: KP landing a cycle sooner first changes output %0d", first_difference));
  endtask

  task automatic test_carrier();
    real msps;
    run_case("carrier", msps);
    gain_landing("carrier");
  endtask

  // RLS test

  task automatic test_rls();
    string names[$];
    int status;
    int first;
    int second;
    logic [31:0] value;
    logic [31:0] count;
    real msps;

    names = '{"rls_min"};
    if (case_list.len() > 0) begin
      names.delete();
      split_list(case_list, names);
    end
    foreach (names[index]) begin
      run_case(names[index], msps);

      // Check the engine updated when the case enabled it
      reg_read(REG_RLS_COUNT, status, count);
      note($sformatf("rls: %0d updates in case %s", count, names[index]));
      if ((case_ctrl & (CTRL_ENABLE | CTRL_RLS_EN)) == (CTRL_ENABLE | CTRL_RLS_EN)) begin
        if (status != READ_OK || count == 0)
          fail($sformatf("RLS_COUNT is %0d after a case with the RLS engine on", count));
        else
          pass();
      end

      // Keep the engine busy on the symbols still in the window, then reset P and stop it
      note("rls: P_RESET while updates run");
      rx_mode = SOURCE_STREAM;
      wait_clk(200 + int'(rand32() % 150));
      ring_send(NODE_ADDR, REG_CMD, 8'h01, 8'h00, CMD_P_RESET, 1, 1'b0, first);
      ring_send(NODE_ADDR, REG_CTRL, 8'h01, 8'h00, case_ctrl & ~CTRL_RLS_EN, 1, 1'b0, second);
      ring_wait(first, status, value);
      if (status != WRITE_OK)
        fail($sformatf("rls: P_RESET write answered %s", status_name(status)));
      wait_clk(16);
      passthrough = 1'b1;
      ring_wait(second, status, value);
      if (status != WRITE_OK)
        fail($sformatf("rls: CTRL write answered %s", status_name(status)));
      wait_clk(400);
      stop_sources();
      drain_outputs();
      passthrough = 1'b0;
      wait_sweeps();
      for (int address = REG_WEIGHT0; address < 8'h40; address++)
        expect_read(8'(address), 32'h0, "rls weights after P_RESET");
      reg_read(REG_RLS_COUNT, status, value);
      note($sformatf("rls: RLS_COUNT %0d before the extra samples, %0d after P_RESET", count,
                     value));

      // Check CLEAR empties the sticky bits
      expect_write(REG_CMD, CMD_CLEAR, "rls CLEAR");
      wait_sweeps();
      reg_read(REG_STATUS, status, value);
      note($sformatf("rls: STATUS after CLEAR = %h", value));
      if (status != READ_OK || value[STATUS_MUTED] !== 1'b0 || value[STATUS_PGUARD] !== 1'b0 ||
          value[STATUS_DLL_STEP] !== 1'b0)
        fail($sformatf("rls: sticky STATUS bits %h still set after CLEAR", value));
      else
        pass();
    end
  endtask

  // Run

  initial begin : watchdog
    real limit;
    #1.0;
    limit = watchdog_us * 1000.0;
    #(limit);
    fail($sformatf("watchdog: run not finished after %.0f us", watchdog_us));
    finish_run();
  end

  initial begin : main
    string names[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_steps=%d", sweep_steps));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("error_limit=%d", error_limit));
    rng_state = rng_state ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    $display("tpcc_tb: test %s, clk %.3f ns, ring_clk %.1f ns, seed %0d", test_name,
             clk_period_ns, RING_PERIOD_NS, seed);

    // Assert both resets at once, after the inputs are settled
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checks_on = 1'b1;
    #(RESET_MIN_NS);
    release_reset(RESET_BOTH);

    case (test_name)
      "ring": test_ring();
      "reset": test_reset();
      "window": test_window();
      "rls": test_rls();
      "carrier": test_carrier();
      default: begin
        if (case_list.len() > 0)
          split_list(case_list, names);
        else if (test_name == "drift")
          names = '{"drift", "drift_lo", "drift_hi"};
        else
          names.push_back(test_name);
        run_cases(names);
      end
    endcase

    stop_sources();
    drain_outputs();
    finish_run();
  end

endmodule
