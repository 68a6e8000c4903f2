`timescale 1ns/1ps

module oloron_atcam_tb;

  import atcam_model::*;

  localparam int  CREDIT_LIMIT = 128;
  localparam int  POOL_KEYS = 64;
  localparam real RING_PERIOD = 10.0;
  localparam real TX_PERIOD = 1.2423;
  localparam real FAR_END_LATENCY = 24.0;
  localparam int  MARKER_SPACING = 2050;
  localparam int  TIMEOUT_RESET = 2048;
  localparam int  TIMEOUT_MARGIN = 48;

  // REGISTERS
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CONTROL = 16'h0001;
  localparam bit [15:0] STATUS = 16'h0002;
  localparam bit [15:0] CREDIT = 16'h0003;
  localparam bit [15:0] RESPONSE_TIMEOUT = 16'h0004;
  localparam bit [15:0] LANE_STATUS = 16'h0010;
  localparam bit [15:0] LINK_DOWNS = 16'h0020;
  localparam bit [15:0] ALIGNS = 16'h0021;
  localparam bit [15:0] LINK_ERRORS = 16'h0022;
  localparam bit [15:0] TAG_ERRORS = 16'h0023;
  localparam bit [15:0] STALE_DROPS = 16'h0024;
  localparam bit [15:0] LOOKUPS = 16'h0025;
  localparam bit [15:0] RESULTS = 16'h0026;
  localparam bit [15:0] BUCKETS = 16'h0027;
  localparam bit [15:0] TIMEOUTS = 16'h0028;
  localparam bit [15:0] TABLE_BASE = 16'h0030;
  localparam bit [15:0] TABLE_SIZE = 16'h0034;
  localparam bit [15:0] PROFILE = 16'h0040;
  localparam bit [15:0] DESCRIPTOR = 16'h1000;

  // CLOCKS AND RESETS
  logic          core_clk = 1'b0;
  logic          tx_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          tx_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [15:0]   rx_rst_n = '0;
  logic [15:0]   rx_clk;
  bit            clocks_running = 1'b0;
  real           core_period = 0.6779;
  real           core_rise_time = -1.0;
  real           tx_stop_until = 0.0;

  // PORTS
  logic          lkp_valid;
  logic          lkp_ready;
  logic [159:0]  lkp_key;
  logic [5:0]    lkp_profile;
  logic [15:0]   lkp_tag;
  logic          res_valid;
  logic          res_ready = 1'b1;
  logic [15:0]   res_tag;
  logic          res_hit;
  logic          res_error;
  logic [23:0]   res_result;
  logic [15:0]   res_priority;
  logic [1023:0] rx_data;
  logic [15:0]   rx_ctrl;
  logic [127:0]  tx_data;
  logic [1:0]    tx_ctrl;
  logic          ring_in_valid;
  logic [53:0]   ring_in_frame;
  logic          ring_out_valid;
  logic [53:0]   ring_out_frame;
  logic [31:0]   scan_out;
  logic [1:0]    request_valid;
  logic [39:0]   request_tag;
  logic [63:0]   request_address;

  // SCOREBOARD PROBES
  // With +probe=drop the scoreboard never sees the 20th result, and with +probe=swap it sees the 20th
  // after the 21st, in a cycle in which the design is held. Either run must fail.
  localparam int PROBE_RESULT = 20;

  string       probe = "";
  int          handshakes = 0;
  logic        probe_stall = 1'b0;
  logic        port_handshake;
  logic        res_ready_dut;
  logic        seen_valid;
  logic        seen_ready;
  logic [57:0] port_result;    // tag, hit, error, result, priority
  logic [57:0] held_probe;
  logic [57:0] seen_result;

  initial void'($value$plusargs("probe=%s", probe));

  assign res_ready_dut = res_ready & ~probe_stall;
  assign port_handshake = res_valid === 1'b1 && res_ready_dut;
  assign port_result = {res_tag, res_hit, res_error, res_result, res_priority};
  assign seen_ready = probe_stall | res_ready_dut;
  assign seen_result = probe_stall ? held_probe : port_result;

  always_comb begin
    seen_valid = res_valid;
    if (probe_stall) begin
      seen_valid = 1'b1;
    end else if (port_handshake && handshakes == PROBE_RESULT - 1 && (probe == "drop" || probe == "swap")) begin
      seen_valid = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    probe_stall <= 1'b0;
    if (port_handshake) begin
      handshakes <= handshakes + 1;
      if (handshakes == PROBE_RESULT - 1) begin
        held_probe <= port_result;
      end
      if (handshakes == PROBE_RESULT && probe == "swap") begin
        probe_stall <= 1'b1;
      end
    end
  end

  // A netlist has no parameter, so the table count is set only where a build asks for another one.
`ifdef BENCH_TABLES
  oloron_atcam #(.TABLES(`BENCH_TABLES)) dut (
`else
  oloron_atcam dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_key        (lkp_key),
    .lkp_profile    (lkp_profile),
    .lkp_tag        (lkp_tag),
    .res_valid      (res_valid),
    .res_ready      (res_ready_dut),
    .res_tag        (res_tag),
    .res_hit        (res_hit),
    .res_error      (res_error),
    .res_result     (res_result),
    .res_priority   (res_priority),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_ctrl        (rx_ctrl),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .tx_data        (tx_data),
    .tx_ctrl        (tx_ctrl),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out)
  );

  // BENCH PARTS
  far_end u_far_end (
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_data         (tx_data),
    .tx_ctrl         (tx_ctrl),
    .rx_clk          (rx_clk),
    .rx_data         (rx_data),
    .rx_ctrl         (rx_ctrl),
    .request_valid   (request_valid),
    .request_tag     (request_tag),
    .request_address (request_address)
  );

  link_decoder u_decoder (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .rx_ctrl (rx_ctrl),
    .enable  (u_far_end.running)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame)
  );

  lookup_source u_source (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lkp_valid   (lkp_valid),
    .lkp_ready   (lkp_ready),
    .lkp_key     (lkp_key),
    .lkp_profile (lkp_profile),
    .lkp_tag     (lkp_tag)
  );

  scoreboard u_scoreboard (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lkp_valid       (lkp_valid),
    .lkp_ready       (lkp_ready),
    .lkp_key         (lkp_key),
    .lkp_profile     (lkp_profile),
    .lkp_tag         (lkp_tag),
    .res_valid       (seen_valid),
    .res_ready       (seen_ready),
    .res_tag         (seen_result[57:42]),
    .res_hit         (seen_result[41]),
    .res_error       (seen_result[40]),
    .res_result      (seen_result[39:16]),
    .res_priority    (seen_result[15:0]),
    .tx_clk          (tx_clk),
    .request_valid   (request_valid),
    .request_tag     (request_tag),
    .request_address (request_address)
  );

  model_check u_model_check ();

  // CLOCK GENERATORS
  // Edges are placed from an accumulated real time, so rounding to the time precision never drifts.
  initial begin
    real next_edge;
    wait (clocks_running);
    next_edge = $realtime + 0.25;
    forever begin
      #(next_edge - $realtime);
      core_rise_time = $realtime;
      core_clk = 1'b1;
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = 1'b0;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  initial begin
    real next_edge;
    wait (clocks_running);
    next_edge = $realtime + 0.4;
    forever begin
      #(next_edge - $realtime);
      tx_clk = $realtime >= tx_stop_until;
      next_edge = next_edge + TX_PERIOD / 2.0;
      #(next_edge - $realtime);
      tx_clk = 1'b0;
      next_edge = next_edge + TX_PERIOD / 2.0;
    end
  end

  initial begin
    wait (clocks_running);
    #0.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // PORT EDGES
  // lkp_ready and res_valid may change only at a rising core edge, so an asynchronous reset
  // assertion must not reach them before the synchronizer does.
  always @(lkp_ready or res_valid) begin
    if (u_scoreboard.reset_acted && $realtime != core_rise_time) begin
      fail($sformatf("lkp_ready %b res_valid %b changed %0.3f ns after the last core edge", lkp_ready, res_valid,
                     $realtime - core_rise_time));
    end
  end

  // RESULT BACKPRESSURE
  int        ready_percent = 100;
  bit [63:0] ready_state = 64'hBACC0001;

  always @(posedge core_clk) begin
    bit [63:0] r;
    ready_state = step(ready_state);
    r = mix64(ready_state);
    #(u_source.DRIVE_DELAY);
    res_ready = int'(r[15:0]) % 100 < ready_percent;
  end

  // CORE CYCLES
  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // FAR-END SELF-CHECK
  // Every slot that the bench's own decoder rebuilds from the RX lanes must be the next one sent.
  int loopback_slots = 0;
  int loopback_errors = 0;

  always @(posedge core_clk) begin
    slot_t sent;
    slot_t seen;
    while (u_decoder.decoded.size() != 0 && u_far_end.sent_log.size() != 0) begin
      seen = u_decoder.decoded.pop_front();
      sent = u_far_end.sent_log.pop_front();
      loopback_slots++;
      if (seen != sent) begin
        loopback_errors++;
        if (loopback_errors <= 5) begin
          $display("ERROR %t loopback: slot %0d decoded with tag %h, sent with tag %h", $realtime, loopback_slots,
                   seen[62:43], sent[62:43]);
        end
      end
    end
  end

  // TEST STATE
  string test = "workload";
  int    ppm = 0;
  int    bench_errors = 0;
  bit    clean_link = 1'b1;
  int    link_downs_base = 0;
  int    aligns_base = 0;
  bit [2:0] profile_code [64];
  bit       profile_used [64];

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 30) begin
      $display("ERROR %t bench: %s", $realtime, message);
    end
  endfunction

  function automatic int total_errors();
    return bench_errors + u_far_end.errors + u_decoder.errors + u_ring.errors + u_scoreboard.errors +
           u_model_check.errors + loopback_errors;
  endfunction

  task automatic finish_run();
    if (u_far_end.buckets_sent - loopback_slots > 64) begin
      fail($sformatf("the decoder rebuilt %0d of %0d slots sent", loopback_slots, u_far_end.buckets_sent));
    end
    $display("SUMMARY test %s: %0d results (%0d hits, %0d misses, %0d errors), %0d requests checked, %0d buckets sent, %0d slots looped back, %0d ring transactions, far-end queue peak %0d",
             test, u_scoreboard.results, u_scoreboard.hits, u_scoreboard.misses, u_scoreboard.error_results,
             u_scoreboard.requests_checked, u_far_end.buckets_sent, loopback_slots, u_ring.transactions,
             u_far_end.queue_peak);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  // WATCHDOG
  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // RING ACCESS
  task automatic config_write(bit [15:0] address, bit [31:0] data);
    note_write(address, data);
    u_ring.write(address, data);
    u_scoreboard.event_done();
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] mask, bit [31:0] wanted, string name);
    bit [31:0] data;
    u_ring.read(address, data);
    if ((data & mask) != (wanted & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, wanted, mask));
    end
  endtask

  task automatic read_register(bit [15:0] address, output int value);
    bit [31:0] data;
    u_ring.read(address, data);
    value = int'(data);
  endtask

  // CONFIGURATION
  function automatic descriptor_t make_descriptor(int f, int p, int version);
    descriptor_t d;
    bit [63:0]   seed;
    d = '0;
    case ((f + p + version) % 4)
      0: d[159:0] = {{128{1'b1}}, 32'h0};
      1: d[159:0] = {64'h0, {96{1'b1}}};
      2: d[159:0] = '1;
      default: d[159:0] = {32'hFFFFFFFF, 32'h0, 32'hFFFFFFFF, 32'h0, 32'hFFFFFFFC};
    endcase
    seed = 64'h5EED0000 + 64'(f * 64 + p * 8 + version);
    for (int t = 0; t < tables; t++) begin
      seed = step(seed);
      d[160 + 32*t +: 32] = 32'(mix64(seed));
    end
    return d;
  endfunction

  task automatic write_descriptor(int f, int p, descriptor_t d);
    for (int w = 0; w < 8; w++) begin
      config_write(DESCRIPTOR + 16'(8 * (4 * f + p) + w), d[32*w +: 32]);
    end
  endtask

  // Entries for pool keys go where the key hashes in one pass of the profile, and for even keys also
  // in the next pass and table, so that hits, escalations and merges across passes are all common.
  function automatic void program_pool(int f, int passes, descriptor_t descriptors [4]);
    key_t      key;
    key_t      mask;
    int        home;
    int        t;
    int        e;
    bit [31:0] address;
    for (int i = 0; i < POOL_KEYS; i++) begin
      key = u_source.pool_key(i);
      home = (i + f) % passes;
      t = i % tables;
      e = (i / 4 + f) % ENTRIES;
      case (i % 3)
        0: mask = {{158{1'b1}}, 2'b00};
        1: mask = '1;
        default: mask = ~(key_t'(1) << (i * 2 + 40));
      endcase
      address = bucket_address(key, descriptors[home], t, table_base[t], table_size[t]);
      place_entry(address, e, make_entry(key, mask, {6'(f), 8'(i), 2'(home), 8'hA5}, 16'(1 + (i * 5 + f) % 4), 1'b1));
      if (i % 2 == 0 && passes > 1) begin
        home = (home + 1) % passes;
        t = (t + 1) % tables;
        address = bucket_address(key, descriptors[home], t, table_base[t], table_size[t]);
        place_entry(address, (e + 1) % ENTRIES,
                    make_entry(key, '1, {6'(f), 8'(i), 2'(home), 8'h5A}, 16'(1 + (i + f) % 4), 1'b1));
      end
    end
  endfunction

  // The passes run uses small tables, so that every bit of the size decode is seen.
  function automatic int table_size_code(int t);
    return (test == "passes") ? 3 + t : 7 - t;
  endfunction

  task automatic configure_registers(int credit = CREDIT_LIMIT);
    config_write(CREDIT, credit);
    u_far_end.set_credit_limit(credit);
    for (int t = 0; t < tables; t++) begin
      config_write(TABLE_BASE + 16'(t), 32'h10000 * (t + 1));
      config_write(TABLE_SIZE + 16'(t), 32'(table_size_code(t)));
    end
    for (int f = 0; f < 64; f++) begin
      if (profile_used[f]) begin
        config_write(PROFILE + 16'(f), 32'(profile_code[f]));
      end
    end
  endtask

  task automatic configure_descriptors();
    descriptor_t d [4];
    for (int f = 0; f < 64; f++) begin
      if (profile_used[f]) begin
        for (int p = 0; p < 4; p++) begin
          d[p] = make_descriptor(f, p, 0);
          if (p <= int'(profile_code[f][1:0])) begin
            write_descriptor(f, p, d[p]);
          end
        end
        program_pool(f, int'(profile_code[f][1:0]) + 1, d);
      end
    end
  endtask

  // The port may open as soon as the write lands, before its response returns.
  task automatic enable();
    u_scoreboard.enable_sent();
    config_write(CONTROL, 32'h1);
  endtask

  function automatic void use_profile(int f, bit [2:0] code);
    profile_used[f] = 1'b1;
    profile_code[f] = code;
  endfunction

  // LINK AND TRAFFIC
  real beat_period;
  real drain_ns;

  task automatic wait_link_up(real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (lkp_ready !== 1'b1 && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (lkp_ready !== 1'b1) begin
      fail($sformatf("lkp_ready did not rise within %0.0f ns", timeout_ns));
      finish_run();
    end
  endtask

  task automatic start_traffic(int offer_percent);
    u_source.offer_percent = offer_percent;
    u_source.offering = 1'b1;
  endtask

  task automatic drain_results(real timeout_ns);
    real limit;
    u_source.offering = 1'b0;
    ready_percent = 100;
    limit = $realtime + timeout_ns;
    // The port is sampled after the source's drive delay, since at the edge itself a directed key can
    // have left the source's queue before lkp_valid rises.
    while ((u_source.directed_key.size() != 0 || lkp_valid || u_scoreboard.order.size() != 0) && $realtime < limit) begin
      @(posedge core_clk);
      #(2 * u_source.DRIVE_DELAY);
    end
    repeat (4) @(posedge core_clk);
    if (u_scoreboard.order.size() != 0) begin
      fail($sformatf("%0d results missing after %0.0f ns of drain", u_scoreboard.order.size(), timeout_ns));
    end
  endtask

  task automatic read_baselines();
    read_register(LINK_DOWNS, link_downs_base);
    read_register(ALIGNS, aligns_base);
  endtask

  // End-of-run registers: status, and counters against what the bench saw.
  task automatic check_counters();
    int value;
    expect_register(STATUS, 32'h01FFFF03, {7'h0, 9'd0, 8'(CREDIT_LIMIT), 8'h03}, "STATUS after drain");
    expect_register(LOOKUPS, '1, u_scoreboard.accepted_since_clear, "LOOKUPS");
    expect_register(RESULTS, '1, u_scoreboard.results_since_clear, "RESULTS");
    read_register(LINK_DOWNS, value);
    if (clean_link) begin
      if (value != link_downs_base) begin
        fail($sformatf("LINK_DOWNS went from %0d to %0d in a run without disruption", link_downs_base, value));
      end
      expect_register(ALIGNS, '1, aligns_base, "ALIGNS");
      expect_register(LINK_ERRORS, '1, 0, "LINK_ERRORS");
      expect_register(BUCKETS, '1, u_scoreboard.buckets_since_clear, "BUCKETS");
    end else begin
      if (value <= link_downs_base) begin
        fail($sformatf("LINK_DOWNS stayed at %0d across a disruption", value));
      end
      read_register(ALIGNS, value);
      if (value <= aligns_base) begin
        fail($sformatf("ALIGNS stayed at %0d across a disruption", value));
      end
    end
    expect_register(TAG_ERRORS, '1, (test == "far_end_faults" || test == "model_cases") ? 1 : 0, "TAG_ERRORS");
    expect_register(TIMEOUTS, '1, (test == "far_end_faults") ? 2 : 0, "TIMEOUTS");
  endtask

  task automatic read_id();
    bit [31:0] id;
    u_ring.read(ID, id);
    if (id[31:8] != 24'h0A7C01 || id[7:0] < 1 || id[7:0] > 3) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
    end
    tables = int'(id[7:0]);
  endtask

  // TESTS
  task automatic test_workload();
    longint cycles_start;
    int     buckets_start;
    real    figure;
    start_traffic(100);
    #600;
    cycles_start = core_cycles;
    buckets_start = u_far_end.buckets_sent;
    #2500;
    figure = real'(core_cycles - cycles_start) / real'(u_far_end.buckets_sent - buckets_start + 1e-9);
    $display("FIGURE cycles_per_bucket %0.3f", figure);
    drain_results(4000.0);
    check_counters();
  endtask

  task automatic test_skew();
    int high_water;
    int highest;
    int value;
    start_traffic(100);
    #2500;
    drain_results(4000.0);
    check_counters();
    highest = 0;
    for (int n = 0; n < 16; n++) begin
      read_register(LANE_STATUS + 16'(n), value);
      high_water = value & 32'h7F;
      if (value[8]) begin
        fail($sformatf("lane %0d reports an overflow", n));
      end
      $display("lane %0d skew %0d high-water mark %0d", n, u_far_end.lane_skew[n], high_water);
      if (high_water > highest) begin
        highest = high_water;
      end
    end
    if (highest == 0) begin
      fail("every high-water mark reads 0");
    end
    $display("FIGURE min_buffer_margin %0d", 64 - highest);
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit [1:0]  kind;
    bit        ok;
    bit        asserted;
    real       release_time = 1.0e12;
    real       phase;
    int        first;
    descriptor_t kept;
    start_traffic(100);
    #1000;

    // reset asserted at a random point between core edges while a lookup is offered and results are taken
    phase = 0.02 + 0.96 * real'(mix64(64'h5E7C0DE5) % 64'd1000) / 1000.0;
    $display("core reset asserted %0.3f of a period after a core edge", phase);
    asserted = 1'b0;
    while (!asserted) begin
      @(posedge core_clk);
      #(core_period * phase);
      if (lkp_valid === 1'b1 && res_ready === 1'b1) begin
        core_rst_n = 1'b0;
        asserted = 1'b1;
      end
    end
    u_source.offering = 1'b0;
    u_far_end.set_credit_limit(64);

    // The reset is held long enough that a ring read sent with it reaches the core during the reset. A
    // lookup is offered in the first core cycle after the reset ends, at the second edge after release.
    fork
      begin
        repeat (300) @(posedge core_clk);
        #(core_period * 0.6);
        core_rst_n = 1'b1;
        release_time = $realtime;
        @(posedge core_clk);
        #(core_period * 0.3);
        first = u_scoreboard.serial;
        u_source.queue_lookup(u_source.pool_key(5), 6'd2);
        repeat (2) @(posedge core_clk);
        #(core_period * 0.3);
        if (lkp_valid !== 1'b1) begin
          fail("no lookup offered in the first cycle after the core reset");
        end
      end
      begin
        u_ring.transact(2'd0, CONTROL, 32'h0, kind, data, ok);
        if (!ok || kind != 2'd2 || data != 32'h0) begin
          fail($sformatf("CONTROL read across the core reset: ok %0d kind %0d data %h", ok, kind, data));
        end
        if ($realtime < release_time || core_rst_n == 1'b0) begin
          fail("ring read answered while the core was in reset");
        end
      end
    join
    u_scoreboard.counters_cleared();

    // first ring access after the reset, and reset values
    u_ring.read(CREDIT, data);
    if (data != 32'd64) fail($sformatf("CREDIT_LIMIT after core reset reads %0d", data));
    expect_register(RESPONSE_TIMEOUT, '1, TIMEOUT_RESET, "RESPONSE_TIMEOUT after core reset");
    expect_register(CONTROL, '1, 0, "CONTROL after core reset");
    expect_register(LOOKUPS, '1, 0, "LOOKUPS after core reset");
    expect_register(PROFILE + 16'd4, '1, 0, "PROFILE 4 after core reset");
    expect_register(TABLE_BASE, '1, 0, "TABLE_BASE 0 after core reset");
    expect_register(TABLE_SIZE + 16'd1, '1, 0, "TABLE_SIZE 1 after core reset");
    expect_register(STATUS, 32'h01FF0000, 0, "lookups in flight after core reset");
    kept = descriptor_now(4 * 4 + 3);
    for (int w = 0; w < 8; w++) begin
      expect_register(DESCRIPTOR + 16'(8 * (4 * 4 + 3) + w), '1, kept[32*w +: 32], "descriptor kept over core reset");
    end
    #300;
    if (u_scoreboard.accepted != 0) fail("lookup accepted before ENABLE was set again");

    // the waiting lookup goes first once the link is up, then traffic resumes
    configure_registers();
    enable();
    wait_link_up(12000.0);
    read_baselines();
    start_traffic(100);
    #800;
    drain_results(4000.0);
    if (!u_scoreboard.returned_result(first)) begin
      fail("the lookup offered in the first cycle after the core reset did not return its result");
    end
    check_counters();
    short_core_reset();
  endtask

  // A core reset of four core cycles, the shortest allowed, ends before the lanes can answer the pair
  // clear. Afterwards every lane's buffer holds no more than the lane skew needs, so no lane kept blocks
  // from before the reset.
  task automatic short_core_reset();
    @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    configure_registers();
    enable();
    wait_link_up(12000.0);
    start_traffic(100);
    #1000;
    drain_results(4000.0);
    check_lane_status("a short core reset");
  endtask

  // Offers stop a little before the reset, so that the lookup port is idle when it ends, and a lookup is
  // offered in the first core cycle that begins after the second edge of the reset domain's release.
  task automatic test_reset_lane(bit tx);
    int first;
    start_traffic(100);
    #1000;
    u_source.offering = 1'b0;
    while (lkp_valid) begin
      @(posedge core_clk);
    end
    repeat (8) @(posedge core_clk);
    #(core_period * 0.45);
    u_scoreboard.disruption_begin(drain_ns);
    if (tx) begin
      tx_rst_n = 1'b0;
      #(TX_PERIOD * 8);
      tx_rst_n = 1'b1;
      repeat (2) @(posedge tx_clk);
    end else begin
      rx_rst_n[0] = 1'b0;
      #(beat_period * 8);
      rx_rst_n[0] = 1'b1;
      repeat (2) @(posedge rx_clk[0]);
    end
    first = u_scoreboard.serial;
    u_source.queue_lookup(u_source.pool_key(6), 6'd4);
    repeat (2) @(posedge core_clk);
    #(core_period * 0.3);
    if (lkp_valid !== 1'b1 || u_scoreboard.serial != first) begin
      fail("the lookup offered in the first cycle after the reset was not left waiting");
    end
    start_traffic(100);
    wait_recovery();
    #600;
    drain_results(4000.0);
    if (!u_scoreboard.returned_result(first)) begin
      fail("the lookup offered in the first cycle after the reset did not return its result");
    end
    if (!tx) begin
      held_lane_reset();
      lane_reset_after_marker();
      silent_lane();
      held_error_results();
    end

    // The sign-off bench runs reset_rx only, so the stopped TX clock is repeated there.
    stop_tx_clock();
    check_counters();
  endtask

  // The TX clock stops, the TX buffer fills and an escalation finds the request pipeline stalled.
  // That cause has no counter of its own, so every other cause is shown absent: one link down, no
  // lane error, tag error, time-out or buffer overflow.
  task automatic stop_tx_clock();
    int link_downs;
    int link_errors;
    int tag_errors;
    int timeouts;
    int value;
    read_register(LINK_DOWNS, link_downs);
    read_register(LINK_ERRORS, link_errors);
    read_register(TAG_ERRORS, tag_errors);
    read_register(TIMEOUTS, timeouts);
    for (int n = 0; n < 16; n++) begin
      config_write(LANE_STATUS + 16'(n), 32'h0);
    end
    start_traffic(100);
    #600;
    @(posedge core_clk);
    u_scoreboard.disruption_begin(drain_ns);
    tx_stop_until = $realtime + 300.0;
    wait_recovery();
    #400;
    drain_results(4000.0);
    expect_register(LINK_DOWNS, '1, link_downs + 1, "stopped TX clock: LINK_DOWNS");
    expect_register(LINK_ERRORS, '1, link_errors, "stopped TX clock: LINK_ERRORS");
    expect_register(TAG_ERRORS, '1, tag_errors, "stopped TX clock: TAG_ERRORS");
    expect_register(TIMEOUTS, '1, timeouts, "stopped TX clock: TIMEOUTS");
    for (int n = 0; n < 16; n++) begin
      read_register(LANE_STATUS + 16'(n), value);
      if (value[8]) begin
        fail($sformatf("stopped TX clock: lane %0d shows an overflow", n));
      end
    end
  endtask

  // Lane 9's clock stops for 88 core cycles. Its buffer runs dry within about ten, so no beat is read
  // for more than 64 cycles, while the other lanes stay below 64 blocks. The lane then stays about 48
  // blocks behind the others to the end of the run. Lane 12's clock then stops for 40 cycles while
  // the lanes hunt again, so a hunting lane finds its buffer empty. No lane may report an overflow or
  // a high-water mark above its 64 entries afterwards.
  task automatic silent_lane();
    int value;
    start_traffic(100);
    #600;
    @(posedge core_clk);
    u_scoreboard.disruption_begin(drain_ns);
    u_far_end.lane_silent[9] = 1'b1;
    repeat (88) @(posedge core_clk);
    u_far_end.lane_silent[9] = 1'b0;
    repeat (40) @(posedge core_clk);
    u_far_end.lane_silent[12] = 1'b1;
    repeat (40) @(posedge core_clk);
    u_far_end.lane_silent[12] = 1'b0;
    wait_recovery();
    #400;
    drain_results(4000.0);
    for (int n = 0; n < 16; n++) begin
      read_register(LANE_STATUS + 16'(n), value);
      if (value[8] || value[6:0] > 64) begin
        fail($sformatf("lane %0d status %h after lane 12 stopped while hunting", n, value));
      end
    end
  endtask

  // The result port takes nothing from before a lane reset until the link is back and new lookups
  // are in their passes. The error results of the old lookups are then retired between the passes
  // of the new ones, and every result is checked by the scoreboard.
  task automatic held_error_results();
    start_traffic(100);
    #600;
    ready_percent = 0;
    #200;
    @(posedge core_clk);
    #(core_period * 0.45);
    u_scoreboard.disruption_begin(drain_ns);
    rx_rst_n[0] = 1'b0;
    #(beat_period * 8);
    rx_rst_n[0] = 1'b1;
    wait_recovery();
    #300;
    ready_percent = 100;
    #600;
    drain_results(4000.0);
  endtask

  // Lane 0 is held in reset for a marker interval and more. Every other lane parks on a marker, fills
  // its buffer behind it and overflows, so each reports a high-water mark of 64 and an overflow.
  task automatic held_lane_reset();
    int value;
    start_traffic(100);
    #600;
    @(posedge core_clk);
    #(core_period * 0.45);
    u_scoreboard.disruption_begin(drain_ns);
    rx_rst_n[0] = 1'b0;
    #((MARKER_SPACING + 200) * beat_period);
    rx_rst_n[0] = 1'b1;
    wait_recovery();
    #400;
    drain_results(4000.0);
    for (int n = 1; n < 16; n++) begin
      read_register(LANE_STATUS + 16'(n), value);
      if (value[8:0] != 9'h140) begin
        fail($sformatf("lane %0d status %h after lane 0 was held in reset, expected overflow and 64", n, value));
      end
    end
  endtask

  // Lane 14 is reset twice. The first reset ends 67.5 blocks, about one buffer length, before a
  // marker, and the link aligns on that marker. The second begins 20 blocks after the marker, which
  // then still sits in the buffer next to the entries read first after the pointer-pair clear. The
  // lane must hunt for the next marker with the others, and no lane may fill its buffer meanwhile.
  task automatic lane_reset_after_marker();
    int marker;
    start_traffic(100);
    for (int n = 0; n < 16; n++) begin
      config_write(LANE_STATUS + 16'(n), 32'h0);
    end
    marker = u_far_end.next_marker(u_far_end.beat_now() + 100);
    while ($realtime < u_far_end.beat_time(marker) - (67.5 + 8.0) * beat_period) begin
      @(posedge core_clk);
    end
    #(core_period * 0.45);
    u_scoreboard.disruption_begin(drain_ns);
    rx_rst_n[14] = 1'b0;
    #(beat_period * 8);
    rx_rst_n[14] = 1'b1;
    while ($realtime < u_far_end.beat_time(marker + 20)) begin
      @(posedge core_clk);
    end
    #(core_period * 0.45);
    rx_rst_n[14] = 1'b0;
    #(beat_period * 8);
    rx_rst_n[14] = 1'b1;
    wait_recovery();
    #400;
    drain_results(4000.0);
    check_lane_status("lane 14 was reset just after a marker");
  endtask

  // No lane may show an overflow, or a high-water mark above the lane skew spread and a few blocks.
  task automatic check_lane_status(string after);
    int value;
    int spread;
    spread = 0;
    for (int n = 0; n < 16; n++) begin
      if (u_far_end.lane_skew[n] > spread) begin
        spread = u_far_end.lane_skew[n];
      end
    end
    for (int n = 0; n < 16; n++) begin
      read_register(LANE_STATUS + 16'(n), value);
      if (value[8] || value[6:0] > spread + 8) begin
        fail($sformatf("lane %0d status %h after %s, lane skew spread %0d", n, value, after, spread));
      end
    end
  endtask

  task automatic wait_recovery();
    real limit;
    limit = $realtime + 3.0 * drain_ns + 4000.0;
    while (!u_scoreboard.recovered() && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (!u_scoreboard.recovered()) begin
      fail("lookups were not accepted again after the disruption");
      finish_run();
    end
  endtask

  // FAR-END FAULTS
  task automatic bad_tag();
    start_traffic(100);
    #1000;
    u_far_end.corrupt_next = 1'b1;
    wait (!u_far_end.corrupt_next);
    u_scoreboard.disruption_begin(drain_ns);
    wait_recovery();
    #600;
    drain_results(4000.0);
  endtask

  // One single-pass lookup is alone in flight. The far end loses its last request, or sends its last
  // bucket with the header's valid bit clear, and then only markers, idles and empty slots. The
  // response time-out restarts at the header of the bucket before, so the lookup must end with
  // res_error between timeout and timeout + TIMEOUT_MARGIN core cycles after that bucket leaves the
  // far end. The margin covers the lane skew, the RX path and the result path. The same key is then
  // looked up again once the link is back.
  task automatic lost_response(bit bucket, int timeout);
    string  name;
    key_t   key;
    int     link_downs;
    int     timeouts;
    int     base;
    int     sent;
    int     first;
    int     lost;
    longint left_cycle;
    longint cycles;
    real    limit;

    name = bucket ? "lost bucket" : "lost request";
    if (tables < 2) begin
      fail($sformatf("%s: written for TABLES of 2 or more, the design has %0d", name, tables));
      return;
    end
    u_source.offering = 1'b0;
    drain_results(4000.0);
    read_register(LINK_DOWNS, link_downs);
    read_register(TIMEOUTS, timeouts);
    key = u_source.pool_key(12);
    base = u_far_end.requests_received;
    sent = u_far_end.buckets_sent;
    lost = u_far_end.requests_lost + u_far_end.buckets_voided;
    if (bucket) begin
      u_far_end.void_table = tables - 1;
    end else begin
      u_far_end.lose_table = tables - 1;
    end
    first = u_scoreboard.serial;
    u_source.queue_lookup(key, 6'd1);
    wait_requests(base + tables, name);
    u_scoreboard.disruption_begin(drain_ns);

    limit = $realtime + 2000.0;
    while (u_far_end.buckets_sent < sent + tables - 1 && $realtime < limit) begin
      @(posedge core_clk);
    end
    left_cycle = core_cycles;
    while (!u_scoreboard.ended_by_error(first) && !u_scoreboard.returned_result(first) &&
           core_cycles - left_cycle <= longint'(timeout + TIMEOUT_MARGIN)) begin
      @(posedge core_clk);
    end
    cycles = core_cycles - left_cycle;
    lost = u_far_end.requests_lost + u_far_end.buckets_voided - lost;
    if (u_far_end.buckets_sent != sent + tables - 1 || lost != 1) begin
      fail($sformatf("%s: the far end sent %0d of %0d buckets and lost %0d", name, u_far_end.buckets_sent - sent,
                     tables, lost));
    end
    if (!u_scoreboard.ended_by_error(first)) begin
      fail($sformatf("%s: the lookup did not end with res_error within %0d core cycles", name,
                     timeout + TIMEOUT_MARGIN));
      finish_run();
      return;
    end
    $display("%s: res_error %0d core cycles after the last bucket left the far end, time-out %0d", name, cycles,
             timeout);
    if (cycles < timeout) begin
      fail($sformatf("%s: res_error after %0d core cycles, before the time-out of %0d", name, cycles, timeout));
    end

    first = u_scoreboard.serial;
    u_source.queue_lookup(key, 6'd1);
    wait_recovery();
    drain_results(2000.0);
    if (!u_scoreboard.returned_result(first)) begin
      fail($sformatf("%s: the lookup after recovery did not return its result", name));
    end
    expect_register(LINK_DOWNS, '1, link_downs + 1, $sformatf("%s: LINK_DOWNS", name));
    expect_register(TIMEOUTS, '1, timeouts + 1, $sformatf("%s: TIMEOUTS", name));
  endtask

  // A wrong tag, then a lost request at the reset value of the time-out, then a lost bucket at a
  // programmed one.
  task automatic test_far_end_faults();
    bad_tag();
    lost_response(1'b0, TIMEOUT_RESET);
    config_write(RESPONSE_TIMEOUT, 32'd1000);
    lost_response(1'b1, 1000);
    config_write(RESPONSE_TIMEOUT, TIMEOUT_RESET);
    check_counters();
  endtask

  task automatic test_reset_ring();
    bit [31:0] data;
    bit [1:0]  kind;
    bit        ok;
    bit [2:0]  spare [64];
    bit [2:0]  previous_value;
    descriptor_t kept;
    descriptor_t written;
    start_traffic(60);

    // the time-out field takes bits 15 to 0 of a write
    config_write(RESPONSE_TIMEOUT, 32'hFFFF9C40);
    expect_register(RESPONSE_TIMEOUT, '1, 32'h9C40, "RESPONSE_TIMEOUT written with FFFF9C40");

    // ring traffic to spare profiles
    for (int f = 40; f < 52; f++) begin
      spare[f] = 3'(f * 3);
      config_write(PROFILE + 16'(f), 32'(spare[f]));
    end
    for (int f = 40; f < 44; f++) begin
      expect_register(PROFILE + 16'(f), '1, 32'(spare[f]), "spare profile");
    end

    // reset while a write is in progress
    previous_value = spare[48];
    spare[48] = 3'd5;
    note_write(PROFILE + 16'd48, 32'd5);
    fork
      begin
        u_ring.transact(2'd1, PROFILE + 16'd48, 32'd5, kind, data, ok);
      end
      begin
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD * 0.3);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        #(RING_PERIOD * 0.4);
        ring_rst_n = 1'b1;
      end
    join
    u_scoreboard.event_done();
    if (ok) begin
      fail("a response survived the ring reset");
    end

    // first access after the reset, then every register
    u_ring.read_first_after_reset(PROFILE + 16'd40, data);
    if (data != 32'(spare[40])) fail($sformatf("PROFILE 40 after ring reset reads %h", data));
    for (int f = 41; f < 52; f++) begin
      u_ring.read(PROFILE + 16'(f), data);
      if (f == 48 && data == 32'(previous_value)) begin
        spare[48] = previous_value;
      end else if (data != 32'(spare[f])) begin
        fail($sformatf("PROFILE %0d after ring reset reads %h, expected %h", f, data, spare[f]));
      end
    end
    expect_register(CONTROL, '1, 1, "CONTROL after ring reset");
    expect_register(CREDIT, '1, CREDIT_LIMIT, "CREDIT_LIMIT after ring reset");
    expect_register(RESPONSE_TIMEOUT, '1, 32'h9C40, "RESPONSE_TIMEOUT after ring reset");
    for (int t = 0; t < tables; t++) begin
      expect_register(TABLE_BASE + 16'(t), '1, 32'h10000 * (t + 1), "TABLE_BASE after ring reset");
      expect_register(TABLE_SIZE + 16'(t), '1, 32'(table_size_code(t)), "TABLE_SIZE after ring reset");
    end
    for (int f = 1; f < 6; f++) begin
      expect_register(PROFILE + 16'(f), '1, 32'(profile_code[f]), "PROFILE after ring reset");
    end
    kept = descriptor_now(9);
    for (int w = 0; w < 8; w++) begin
      expect_register(DESCRIPTOR + 16'(8 * 9 + w), '1, kept[32*w +: 32], "descriptor after ring reset");
    end

    u_ring.protocol_cases(PROFILE + 16'd41);
    if (tables < 3) begin
      u_ring.transact(2'd0, TABLE_BASE + 16'(tables), 32'h0, kind, data, ok);
      if (!ok || kind != 2'd3 || data != 32'd2) begin
        fail($sformatf("TABLE_BASE of an absent table: ok %0d kind %0d data %0d", ok, kind, data));
      end
    end
    #500;
    drain_results(4000.0);
    check_counters();

    // counters clear
    config_write(CONTROL, 32'h3);
    u_scoreboard.counters_cleared();
    expect_register(CONTROL, '1, 1, "CONTROL after CLEAR");
    expect_register(LOOKUPS, '1, 0, "LOOKUPS after CLEAR");
    expect_register(RESULTS, '1, 0, "RESULTS after CLEAR");
    expect_register(BUCKETS, '1, 0, "BUCKETS after CLEAR");
    expect_register(ALIGNS, '1, 0, "ALIGNS after CLEAR");

    // every profile register holds all three bits, and a register read may fall between the words of
    // a descriptor half
    for (int f = 0; f < 64; f++) begin
      config_write(PROFILE + 16'(f), 32'(4 + f % 4));
    end
    for (int f = 0; f < 64; f++) begin
      expect_register(PROFILE + 16'(f), '1, 32'(4 + f % 4), "PROFILE with STOP_ON_HIT");
    end
    written = make_descriptor(63, 3, 1);
    for (int w = 0; w < 3; w++) begin
      config_write(DESCRIPTOR + 16'(8 * 255 + w), written[32*w +: 32]);
    end
    expect_register(CREDIT, '1, CREDIT_LIMIT, "CREDIT_LIMIT read between descriptor words");
    config_write(DESCRIPTOR + 16'(8 * 255 + 3), written[96 +: 32]);
    for (int w = 0; w < 4; w++) begin
      expect_register(DESCRIPTOR + 16'(8 * 255 + w), '1, written[32*w +: 32], "descriptor half written around a read");
    end
  endtask

  task automatic test_backpressure();
    int  value;
    real limit;
    ready_percent = 0;
    start_traffic(100);
    limit = $realtime + 8000.0;
    while (u_scoreboard.inflight < 256 && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (u_scoreboard.inflight != 256) begin
      fail($sformatf("only %0d lookups in flight with results held", u_scoreboard.inflight));
    end
    #1500;
    read_register(STATUS, value);
    if (value[24:16] != 9'd256) begin
      fail($sformatf("STATUS shows %0d lookups in flight, expected 256", value[24:16]));
    end
    ready_percent = 100;
    #600;
    drain_results(4000.0);
    check_counters();
  endtask

  task automatic test_passes();
    ready_percent = 85;
    start_traffic(100);
    #2500;
    drain_results(4000.0);
    check_counters();
    $display("passes taken: 1 %0d, 2 %0d, 3 %0d, 4 %0d; early stops %0d, later-pass hits %0d",
             u_scoreboard.passes_seen[1], u_scoreboard.passes_seen[2], u_scoreboard.passes_seen[3],
             u_scoreboard.passes_seen[4], u_scoreboard.early_stops, u_scoreboard.later_pass_hits);
    if (u_scoreboard.full_escalations < 20 || u_scoreboard.early_stops < 10 || u_scoreboard.later_pass_hits < 10 ||
        u_scoreboard.hits * 8 < u_scoreboard.results || u_scoreboard.misses * 8 < u_scoreboard.results) begin
      fail("traffic did not cover escalation, stop-on-hit, later-pass hits, hits and misses");
    end
  endtask

  // Descriptors go in from the last pass down, so that a lookup that has seen a new descriptor finds
  // the later passes already new.
  task automatic test_profile_write();
    descriptor_t d [4];
    for (int version = 1; version <= 2; version++) begin
      for (int p = 0; p < 4; p++) begin
        d[p] = make_descriptor(4, p, version);
      end
      program_pool(4, 4, d);
    end
    ready_percent = 90;
    start_traffic(100);
    #800;
    for (int version = 1; version <= 2; version++) begin
      for (int p = 3; p >= 0; p--) begin
        write_descriptor(4, p, make_descriptor(4, p, version));
      end
      config_write(PROFILE + 16'd4, (version == 1) ? 32'h3 : 32'h7);
      #300;
    end
    #500;
    drain_results(4000.0);
    check_counters();
    $display("lookups judged against more than one configuration: %0d", u_scoreboard.verdict_choices);
    if (u_scoreboard.verdict_choices == 0) begin
      fail("no lookup overlapped the profile writes");
    end
  endtask

  // MODEL CASES
  // Each case replays a counterexample of the protocol models at the ports, at any TABLES. Keys come
  // from their own seed, and entries placed for them sit in the buckets their passes read.
  bit [63:0] case_seed = 64'hCA5E0001;

  function automatic key_t case_key();
    case_seed = step(case_seed);
    return key_from(mix64(case_seed));
  endfunction

  function automatic bit [31:0] pass_address(key_t key, int f, int p, int t);
    return bucket_address(key, descriptor_now(4 * f + p), t, table_base[t], table_size[t]);
  endfunction

  function automatic key_t first_pass_miss(int f);
    key_t     key;
    outcome_t outcome;
    do begin
      key = case_key();
      outcome = pass_outcome(key, descriptor_now(4 * f), '0);
    end while (outcome.hit);
    return key;
  endfunction

  function automatic bit [19:0] case_tag(int context_slot, int t, int p);
    return {8'(context_slot), 2'(t), 2'b00, 6'd0, 2'(p)};
  endfunction

  // Departure index of the bucket with this context, table and pass, from index from on.
  function automatic int departure_of(int from, int context_slot, int t, int p);
    for (int i = from; i < u_far_end.departures.size(); i++) begin
      if ((u_far_end.departures[i].tag & 20'hFFC03) == case_tag(context_slot, t, p)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_requests(int count, string name);
    real limit;
    limit = $realtime + 2000.0;
    while (u_far_end.requests_received < count && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (u_far_end.requests_received < count) begin
      fail($sformatf("%s: the far end got %0d requests, expected %0d", name, u_far_end.requests_received, count));
      finish_run();
    end
  endtask

  // M4: the far end holds a pass across a core reset and returns it at the end of the drain, and the
  // new lookups, offered before lkp_ready rises, reuse the old contexts and epoch.
  task automatic case_core_reset_drain();
    key_t     old_key [2];
    key_t     new_key [2];
    outcome_t right;
    outcome_t wrong;
    int       base;
    int       first;
    int       old_sent;
    int       marker;
    int       drain_end;
    int       start_beat;
    int       old_beats;
    int       value;
    real      limit;
    real      up_time;

    for (int i = 0; i < 2; i++) begin
      old_key[i] = case_key();
      new_key[i] = case_key();
      place_entry(pass_address(new_key[i], 1, 0, 0), 2, make_entry(new_key[i], '1, 24'hD40000 + 24'(i), 16'd9, 1'b1));
      right = pass_outcome(new_key[i], descriptor_now(4), '0);
      wrong = '0;
      for (int t = 0; t < tables; t++) begin
        wrong = merge(wrong, bucket_best(new_key[i], bucket_at(pass_address(old_key[i], 1, 0, t))));
      end
      if (right == wrong) begin
        fail("M4: the old buckets would give a new lookup its right result");
      end
    end

    // The far end holds the old requests for up to a marker interval, longer than the response
    // time-out at its reset value, so the time-out is set to its largest value until the core reset.
    config_write(RESPONSE_TIMEOUT, 32'hFFFF);
    u_far_end.hold_until = 1.0e12;
    base = u_far_end.requests_received;
    u_source.queue_lookup(old_key[0], 6'd1);
    u_source.queue_lookup(old_key[1], 6'd1);
    wait_requests(base + 2 * tables, "M4");

    // reset inside a marker interval, so that the marker the link aligns on is known
    while (u_far_end.marker_position(u_far_end.beat_now()) < 100 ||
           u_far_end.marker_position(u_far_end.beat_now()) > 1400) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b0;
    u_far_end.set_credit_limit(64);
    repeat (40) @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    marker = u_far_end.next_marker(u_far_end.beat_now());

    // the old buckets end six beats before 2,050 + 2 x 64 beats after that marker
    old_beats = 3 * ((2 * tables + 1) / 2);
    drain_end = marker + MARKER_SPACING + 2 * 64;
    start_beat = drain_end - 6 - old_beats;
    u_far_end.hold_until = u_far_end.beat_time(start_beat) - beat_period / 2.0;
    old_sent = u_far_end.buckets_sent;
    configure_registers(64);
    enable();
    first = u_scoreboard.serial;
    u_source.queue_lookup(new_key[0], 6'd1);
    u_source.queue_lookup(new_key[1], 6'd1);

    limit = $realtime + 12000.0;
    while (u_scoreboard.serial == first && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (u_scoreboard.serial == first) begin
      fail("M4: lkp_ready did not rise after the core reset");
      finish_run();
    end
    up_time = u_scoreboard.accept_time(first);
    $display("M4: link up %0.1f beats after the end of the drain as sent", (up_time - u_far_end.beat_time(drain_end)) / beat_period);
    if (u_far_end.buckets_sent - old_sent != 2 * tables) begin
      fail($sformatf("M4: %0d of the %0d held buckets sent when lkp_ready rose", u_far_end.buckets_sent - old_sent,
                     2 * tables));
    end
    if (up_time < u_far_end.beat_time(start_beat + old_beats)) begin
      fail("M4: lkp_ready rose before the held buckets had arrived");
    end
    if (up_time > u_far_end.beat_time(drain_end + 20)) begin
      fail($sformatf("M4: lkp_ready rose %0.1f beats after 2,050 + 2 x CREDIT_LIMIT beats",
                     (up_time - u_far_end.beat_time(drain_end)) / beat_period));
    end
    drain_results(2000.0);
    for (int i = 0; i < 2; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("M4: new lookup %0d ended without its result", i));
      end
    end
    expect_register(STALE_DROPS, '1, 2 * tables, "M4: STALE_DROPS");
  endtask

  // M1: a bucket with the previous epoch while tags are expected takes the link down, and the far end
  // sends nothing after it.
  task automatic case_stale_epoch();
    key_t keys [5];
    int   tag_errors;
    int   stale_drops;
    int   link_downs;
    int   base;
    int   first;
    real  limit;

    read_register(TAG_ERRORS, tag_errors);
    read_register(STALE_DROPS, stale_drops);
    read_register(LINK_DOWNS, link_downs);
    for (int i = 0; i < 5; i++) begin
      keys[i] = u_source.pool_key(i * 13 % POOL_KEYS);
    end
    u_far_end.hold_until = 1.0e12;
    u_far_end.stale_context = (u_scoreboard.accepted + 2) % 256;
    u_far_end.stale_table = tables - 1;
    u_far_end.stale_dropped = -1;
    base = u_far_end.requests_received;
    first = u_scoreboard.serial;
    for (int i = 0; i < 5; i++) begin
      u_source.queue_lookup(keys[i], 6'd1);
    end
    wait_requests(base + 5 * tables, "M1");
    u_scoreboard.disruption_begin((MARKER_SPACING + 2 * 64) * beat_period);
    u_far_end.hold_until = 0.0;
    limit = $realtime + 2000.0;
    while (u_far_end.stale_dropped < 0 && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (u_far_end.stale_dropped != 2 * tables) begin
      fail($sformatf("M1: %0d requests behind the changed bucket, expected %0d", u_far_end.stale_dropped, 2 * tables));
    end
    drain_results(2000.0);
    for (int i = 2; i < 5; i++) begin
      if (!u_scoreboard.ended_by_error(first + i)) begin
        fail($sformatf("M1: lookup %0d, in flight at the tag error, did not end with res_error", i));
      end
    end
    expect_register(TAG_ERRORS, '1, tag_errors + 1, "M1: TAG_ERRORS");
    expect_register(STALE_DROPS, '1, stale_drops, "M1: STALE_DROPS");
    expect_register(LINK_DOWNS, '1, link_downs + 1, "M1: LINK_DOWNS");

    // the same lookups after recovery
    wait_link_up(12000.0);
    first = u_scoreboard.serial;
    for (int i = 0; i < 5; i++) begin
      u_source.queue_lookup(keys[i], 6'd1);
    end
    drain_results(2000.0);
    for (int i = 0; i < 5; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("M1: lookup %0d after recovery did not return its result", i));
      end
    end
  endtask

  // M2: with CREDIT_LIMIT one short of two passes (3 at TABLES = 2) the second pass waits for a bucket
  // of the first.
  task automatic case_credit_three();
    int base;
    int sent;
    int first;

    config_write(CREDIT, 2 * tables - 1);
    expect_register(CREDIT, '1, 2 * tables - 1, "M2: CREDIT_LIMIT");
    u_far_end.set_credit_limit(2 * tables - 1);
    base = u_far_end.requests_received;
    sent = u_far_end.departures.size();
    first = u_scoreboard.serial;
    u_source.queue_lookup(u_source.pool_key(20), 6'd1);
    u_source.queue_lookup(u_source.pool_key(33), 6'd1);
    wait_requests(base + 2 * tables, "M2");
    drain_results(2000.0);
    if (u_far_end.departures.size() <= sent ||
        u_far_end.arrivals[base + tables].time_ns < u_far_end.departures[sent].time_ns) begin
      fail("M2: the second pass reached the far end before any bucket of the first had left it");
    end
    for (int i = 0; i < 2; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("M2: lookup %0d did not return its result", i));
      end
    end
  endtask

  // M3: a write of 1 to CREDIT_LIMIT is clamped to TABLES, and lookups still complete, one of them
  // escalating.
  task automatic case_credit_one();
    bit [1:0]  kind;
    bit [31:0] data;
    bit        ok;
    key_t      key;
    int        first;

    u_ring.transact(2'd1, CREDIT, 32'd1, kind, data, ok);
    if (!ok || kind != 2'd2 || data != 32'd1) begin
      fail($sformatf("M3: write of 1 to CREDIT_LIMIT answered ok %0d kind %0d data %0d", ok, kind, data));
    end
    expect_register(CREDIT, '1, tables, "M3: CREDIT_LIMIT written with 1");
    u_far_end.set_credit_limit(tables);
    key = first_pass_miss(2);
    first = u_scoreboard.serial;
    u_source.queue_lookup(key, 6'd2);
    u_source.queue_lookup(u_source.pool_key(41), 6'd1);
    drain_results(2000.0);
    for (int i = 0; i < 2; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("M3: lookup %0d did not return its result", i));
      end
    end
    u_far_end.set_credit_limit(CREDIT_LIMIT);
    config_write(CREDIT, CREDIT_LIMIT);
  endtask

  // P1: lookup 0's last first-pass bucket in slot A and lookup 1's first header in slot B of one beat.
  task automatic case_shared_beat();
    key_t      first_key;
    key_t      second_key;
    bit [31:0] right [MAX_TABLES];
    int        context_slot;
    int        base;
    int        sent;
    int        first;
    int        last_bucket;
    int        next_bucket;
    int        found;

    first_key = first_pass_miss(2);
    second_key = u_source.pool_key(9);
    for (int t = 0; t < tables; t++) begin
      right[t] = pass_address(first_key, 2, 1, t);
      if (right[t] == pass_address(second_key, 2, 1, t) || right[t] == pass_address(second_key, 4, 1, t) ||
          right[t] == pass_address(first_key, 4, 1, t)) begin
        fail("P1: another key or descriptor gives lookup 0's second-pass address");
      end
    end

    u_far_end.hold_until = 1.0e12;
    context_slot = u_scoreboard.accepted % 256;
    base = u_far_end.requests_received;
    sent = u_far_end.departures.size();
    first = u_scoreboard.serial;
    u_source.queue_lookup(first_key, 6'd2);
    u_source.queue_lookup(second_key, 6'd4);
    wait_requests(base + 2 * tables, "P1");
    u_far_end.pad_at = u_far_end.buckets_sent;
    u_far_end.pad_count = (tables - 1) % 2;
    u_far_end.hold_until = 0.0;
    drain_results(2000.0);

    last_bucket = departure_of(sent, context_slot, tables - 1, 0);
    next_bucket = departure_of(sent, (context_slot + 1) % 256, 0, 0);
    if (last_bucket < 0 || next_bucket < 0 || u_far_end.departures[last_bucket].slot_b ||
        !u_far_end.departures[next_bucket].slot_b ||
        u_far_end.departures[last_bucket].group != u_far_end.departures[next_bucket].group) begin
      fail("P1: the far end did not place the two buckets in one beat");
    end
    found = 0;
    for (int i = base; i < u_far_end.arrivals.size(); i++) begin
      if ((u_far_end.arrivals[i].tag & 20'hFF003) == case_tag(context_slot, 0, 1)) begin
        found++;
        if (u_far_end.arrivals[i].address != right[u_far_end.arrivals[i].tag[11:10]]) begin
          fail($sformatf("P1: lookup 0's second pass asked table %0d for %h, expected %h",
                         u_far_end.arrivals[i].tag[11:10], u_far_end.arrivals[i].address,
                         right[u_far_end.arrivals[i].tag[11:10]]));
        end
      end
    end
    if (found != tables) begin
      fail($sformatf("P1: %0d second-pass requests of lookup 0, expected %0d", found, tables));
    end
    for (int i = 0; i < 2; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("P1: lookup %0d did not return its result", i));
      end
    end
  endtask

  // P2: lookup 0 escalates, and lookup 1's first header follows its last bucket after gap empty
  // slots, which brings the header read as close to the escalation write as the link allows. Lookup
  // 0's result is its first-pass hit only if the second pass merged with it.
  task automatic case_escalation_write(int gap);
    key_t     first_key;
    outcome_t right;
    outcome_t wrong;
    int       context_slot;
    int       base;
    int       sent;
    int       first;
    int       last_bucket;
    int       next_bucket;
    int       last_index;
    int       next_index;

    first_key = case_key();
    place_entry(pass_address(first_key, 6, 0, 0), 1, make_entry(first_key, '1, 24'hE20000 + 24'(gap), 16'd9, 1'b1));
    right = pass_outcome(first_key, descriptor_now(4 * 6 + 1), pass_outcome(first_key, descriptor_now(4 * 6), '0));
    wrong = pass_outcome(first_key, descriptor_now(4 * 6 + 1), '0);
    if (right == wrong) begin
      fail("P2: lookup 0's second pass alone gives its right result");
    end

    u_far_end.hold_until = 1.0e12;
    context_slot = u_scoreboard.accepted % 256;
    base = u_far_end.requests_received;
    sent = u_far_end.departures.size();
    first = u_scoreboard.serial;
    u_source.queue_lookup(first_key, 6'd6);
    u_source.queue_lookup(u_source.pool_key(17 + gap), 6'd4);
    wait_requests(base + 2 * tables, "P2");

    // Release the far end only once lookup 1's request is due there too. Otherwise a slot with no
    // bucket ready goes out before the padding and lengthens the gap.
    #(FAR_END_LATENCY + 2.0);
    u_far_end.pad_at = u_far_end.buckets_sent + tables;
    u_far_end.pad_count = gap;
    u_far_end.hold_until = 0.0;
    drain_results(2000.0);

    last_bucket = departure_of(sent, context_slot, tables - 1, 0);
    next_bucket = departure_of(sent, (context_slot + 1) % 256, 0, 0);
    last_index = tables - 1;
    next_index = tables + gap;
    if (last_bucket < 0 || next_bucket < 0 || u_far_end.departures[last_bucket].slot_b != (last_index % 2 == 1) ||
        u_far_end.departures[next_bucket].slot_b != (next_index % 2 == 1) ||
        u_far_end.departures[next_bucket].group - u_far_end.departures[last_bucket].group !=
          next_index / 2 - last_index / 2) begin
      fail($sformatf("P2: the far end did not place lookup 1's first bucket %0d slots after lookup 0's last", gap));
    end
    for (int i = 0; i < 2; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("P2 with %0d empty slots: lookup %0d did not return its result", gap, i));
      end
    end
  endtask

  task automatic test_model_cases();
    int gaps [5] = '{0, 0, 0, 1, 2};
    case_core_reset_drain();
    read_baselines();
    case_stale_epoch();
    case_credit_three();
    case_credit_one();
    case_shared_beat();
    foreach (gaps[i]) begin
      case_escalation_write(gaps[i]);
    end
    for (int round = 0; round < 3; round++) begin
      case_pass_register(round);
    end
    check_counters();
  endtask

  // RESULTS AT THE PORTS
  // Runs that judge a result against a rule of their own take it from here, not from the model.
  typedef struct {
    bit [15:0] tag;
    bit        hit;
    bit        error;
    bit [23:0] result;
    bit [15:0] rank;
  } port_result_t;

  port_result_t port_results [$];

  always @(posedge core_clk) begin
    if (core_rst_n && res_valid === 1'b1 && res_ready_dut) begin
      port_results.push_back('{tag: res_tag, hit: res_hit, error: res_error, result: res_result,
                               rank: res_priority});
    end
  end

  // P3: lookup 0 hits in its first pass and misses in its second. Its last second-pass bucket comes in
  // slot A and lookup 1's first bucket in slot B of the same group, so lookup 1's header reloads the
  // pass register one beat before lookup 0's merge. Lookup 0 keeps its first-pass hit only if that
  // merge took its own running best.
  task automatic case_pass_register(int round);
    key_t     first_key;
    outcome_t right;
    outcome_t wrong;
    int       context_slot;
    int       base;
    int       sent;
    int       first;
    int       last_bucket;
    int       next_bucket;

    do begin
      first_key = case_key();
    end while (pass_address(first_key, 6, 0, 0) == pass_address(first_key, 6, 1, 0));
    place_entry(pass_address(first_key, 6, 0, 0), 1, make_entry(first_key, '1, 24'hF30000 + 24'(round), 16'd5, 1'b1));
    right = pass_outcome(first_key, descriptor_now(4 * 6 + 1), pass_outcome(first_key, descriptor_now(4 * 6), '0));
    wrong = pass_outcome(first_key, descriptor_now(4 * 6 + 1), '0);
    if (right == wrong || !right.hit) begin
      fail("P3: lookup 0's second pass alone gives its right result");
    end

    u_far_end.hold_until = 1.0e12;
    context_slot = u_scoreboard.accepted % 256;
    base = u_far_end.requests_received;
    sent = u_far_end.departures.size();
    first = u_scoreboard.serial;
    u_source.queue_lookup(first_key, 6'd6);
    wait_requests(base + tables, "P3");
    u_far_end.hold_until = 0.0;
    while (u_far_end.buckets_sent < sent + tables) begin
      @(posedge core_clk);
    end
    u_far_end.hold_until = 1.0e12;
    wait_requests(base + 2 * tables, "P3");
    u_source.queue_lookup(u_source.pool_key(25 + round), 6'd1);
    wait_requests(base + 3 * tables, "P3");
    #(FAR_END_LATENCY + 2.0);
    port_results.delete();
    u_far_end.pad_at = u_far_end.buckets_sent;
    u_far_end.pad_count = (tables - 1) % 2;
    u_far_end.hold_until = 0.0;
    drain_results(2000.0);

    last_bucket = departure_of(sent, context_slot, tables - 1, 1);
    next_bucket = departure_of(sent, (context_slot + 1) % 256, 0, 0);
    if (last_bucket < 0 || next_bucket < 0 || u_far_end.departures[last_bucket].slot_b ||
        !u_far_end.departures[next_bucket].slot_b ||
        u_far_end.departures[last_bucket].group != u_far_end.departures[next_bucket].group) begin
      fail("P3: the far end did not place the two buckets in one group");
    end
    if (port_results.size() != 2) begin
      fail($sformatf("P3: %0d results at the port, expected 2", port_results.size()));
    end else if (port_results[0].error || port_results[0].hit != right.hit ||
                 port_results[0].result != right.result || port_results[0].rank != right.rank) begin
      fail($sformatf("P3: lookup 0 returned hit %0d result %h priority %0d, its first-pass hit is %h priority %0d",
                     port_results[0].hit, port_results[0].result, port_results[0].rank, right.result, right.rank));
    end
    for (int i = 0; i < 2; i++) begin
      if (!u_scoreboard.returned_result(first + i)) begin
        fail($sformatf("P3: lookup %0d did not return its result", i));
      end
    end
  endtask

  // RING PARITY
  // Node accesses answered since power-up, counted at the ring output. A busy refusal never reaches
  // the core and is left out.
  int node_answers = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_frame[51:48] == 4'd0 &&
        (ring_out_frame[53:52] == 2'd2 || (ring_out_frame[53:52] == 2'd3 && ring_out_frame[31:0] == 32'd2))) begin
      node_answers++;
    end
  end

  // One read of ID is added where needed, so that the write that follows leaves the count odd or even.
  function automatic string parity_name(bit odd);
    if (odd) begin
      return "odd";
    end
    return "even";
  endfunction

  task automatic last_write_at_parity(bit odd, bit [15:0] address, bit [31:0] data);
    bit [31:0] id;
    if (((node_answers + 1) % 2 == 1) != odd) begin
      u_ring.read(ID, id);
    end
    config_write(address, data);
    @(posedge ring_clk);
    if ((node_answers % 2 == 1) != odd) begin
      fail($sformatf("ring parity: %0d accesses answered, wanted an %s count", node_answers, parity_name(odd)));
    end
    $display("ring parity: reset after %0d node accesses", node_answers);
  endtask

  // A ring reset alone with the ring idle. The last access before it is a CLEAR, which a repeated or
  // phantom write would show as counters back at 0. The first frame after the reset reads LOOKUPS.
  task automatic ring_parity_ring(bit odd);
    bit [31:0] data;
    last_write_at_parity(odd, CONTROL, 32'h3);
    u_scoreboard.counters_cleared();
    for (int i = 0; i < 3 + odd; i++) begin
      u_source.queue_lookup(u_source.pool_key(i * 7 + odd), 6'(u_source.profiles[i % 3]));
    end
    drain_results(2000.0);

    @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(RING_PERIOD * 0.4);
    ring_rst_n = 1'b1;
    u_ring.read_first_after_reset(LOOKUPS, data);
    if (data != 32'(u_scoreboard.accepted_since_clear)) begin
      fail($sformatf("ring reset after an %s count: LOOKUPS reads %0d, %0d accepted since the CLEAR",
                     parity_name(odd), data, u_scoreboard.accepted_since_clear));
    end
    expect_register(RESULTS, '1, u_scoreboard.results_since_clear, "RESULTS after ring reset");
    expect_register(CONTROL, '1, 1, "CONTROL after ring reset");
    check_kept_registers("ring reset");
    u_ring.check_quiet();
  endtask

  // A core reset alone with the ring idle. The last access before it is a write that the reset
  // undoes, so a repeated write would show. The first frame after the reset is offered so that the
  // node samples it at the first ring edge after core_rst_n rises, lead ns after the release.
  task automatic ring_parity_core(bit odd, real lead);
    bit [1:0]  kind;
    bit [31:0] data;
    bit        ok;
    if (odd) begin
      last_write_at_parity(odd, PROFILE + 16'd50, 32'h5);
    end else begin
      last_write_at_parity(odd, CREDIT, 32'd100);
    end
    u_far_end.set_credit_limit(odd ? 64 : 100);

    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    @(posedge ring_clk);
    #(u_ring.DRIVE_DELAY);
    fork
      begin
        if (odd) begin
          u_ring.transact_now(2'd0, PROFILE + 16'd50, 32'h0, kind, data, ok);
        end else begin
          note_write(PROFILE + 16'd51, 32'h6);
          u_ring.transact_now(2'd1, PROFILE + 16'd51, 32'h6, kind, data, ok);
          u_scoreboard.event_done();
        end
      end
      begin
        #(RING_PERIOD - u_ring.DRIVE_DELAY - lead);
        core_rst_n = 1'b1;
      end
    join
    u_far_end.set_credit_limit(64);
    if (!ok || kind != 2'd2 || data != (odd ? 32'h0 : 32'h6)) begin
      fail($sformatf("first ring access after a core reset (%s count): ok %0d kind %0d data %h", parity_name(odd),
                     ok, kind, data));
    end

    expect_register(PROFILE + 16'd50, '1, 0, "PROFILE 50 after core reset");
    expect_register(PROFILE + 16'd51, '1, odd ? 0 : 6, "PROFILE 51 after core reset");
    expect_register(CREDIT, '1, 64, "CREDIT_LIMIT after core reset");
    expect_register(CONTROL, '1, 0, "CONTROL after core reset");
    for (int t = 0; t < tables; t++) begin
      expect_register(TABLE_BASE + 16'(t), '1, 0, "TABLE_BASE after core reset");
      expect_register(TABLE_SIZE + 16'(t), '1, 0, "TABLE_SIZE after core reset");
    end
    for (int f = 1; f < 5; f++) begin
      expect_register(PROFILE + 16'(f), '1, 0, "PROFILE after core reset");
    end
    check_descriptors("core reset");
    u_ring.check_quiet();
  endtask

  task automatic check_kept_registers(string after);
    expect_register(CREDIT, '1, CREDIT_LIMIT, {"CREDIT_LIMIT after ", after});
    for (int t = 0; t < tables; t++) begin
      expect_register(TABLE_BASE + 16'(t), '1, 32'h10000 * (t + 1), {"TABLE_BASE after ", after});
      expect_register(TABLE_SIZE + 16'(t), '1, 32'(table_size_code(t)), {"TABLE_SIZE after ", after});
    end
    for (int f = 1; f < 5; f++) begin
      expect_register(PROFILE + 16'(f), '1, 32'(profile_code[f]), {"PROFILE after ", after});
    end
    check_descriptors(after);
  endtask

  task automatic check_descriptors(string after);
    descriptor_t kept;
    for (int a = 4; a < 6; a++) begin
      kept = descriptor_now(a);
      for (int w = 0; w < 8; w++) begin
        expect_register(DESCRIPTOR + 16'(8 * a + w), '1, (w < 5 + tables) ? kept[32*w +: 32] : 32'h0,
                        {"descriptor after ", after});
      end
    end
  endtask

  // Ring reset and core reset, each after an odd and an even number of node accesses, then
  // lookups again.
  task automatic test_ring_parity();
    ring_parity_ring(1'b1);
    ring_parity_ring(1'b0);
    ring_parity_core(1'b1, 0.5);
    ring_parity_core(1'b0, 6.0);

    configure_registers();
    enable();
    wait_link_up(12000.0);
    read_baselines();
    start_traffic(100);
    #600;
    drain_results(4000.0);
    check_counters();
  endtask

  // PRIORITY TIES
  // Each case places its entries in the buckets that one lookup reads, after clearing every entry
  // of those buckets, and names the entry that the tie rule makes the result: the highest priority,
  // and among equals the earliest pass, then table, then entry.
  typedef struct {
    int        pass;
    int        table_index;
    int        entry;
    bit [15:0] rank;
    bit        valid;
    bit        matching;
  } placement_t;

  bit [63:0] tie_seed = 64'h71E50001;

  task automatic tie_case(string name, int f, int passes, placement_t placements [$], int winner);
    key_t       key;
    key_t       value;
    key_t       care;
    bit         distinct;
    bit [23:0]  result;
    bit [23:0]  wanted;
    verdict_t   verdict;
    int         first;

    do begin
      tie_seed = step(tie_seed);
      key = key_from(mix64(tie_seed));
      distinct = 1'b1;
      for (int p = 1; p < passes; p++) begin
        for (int q = 0; q < p; q++) begin
          for (int t = 0; t < tables; t++) begin
            if (pass_address(key, f, p, t) == pass_address(key, f, q, t)) begin
              distinct = 1'b0;
            end
          end
        end
      end
    end while (!distinct);

    for (int p = 0; p < passes; p++) begin
      for (int t = 0; t < tables; t++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          place_entry(pass_address(key, f, p, t), e, '0);
        end
      end
    end

    // matching entries differ from the key in bits the mask leaves out, the others in a compared bit
    care = ~key_t'(16'hF000);
    foreach (placements[i]) begin
      result = 24'hC00000 + 24'(tie_seed[7:0]) * 24'h100 + 24'(i);
      value = placements[i].matching ? key ^ key_t'((i + 1) << 12) : key ^ key_t'(1 << (20 + i));
      place_entry(pass_address(key, f, placements[i].pass, placements[i].table_index), placements[i].entry,
                  make_entry(value, care, result, placements[i].rank, placements[i].valid));
      if (i == winner) begin
        wanted = result;
      end
    end

    verdict = lookup_now(key, 6'(f));
    if (verdict.outcome != outcome_t'{hit: 1'b1, result: wanted, rank: placements[winner].rank}) begin
      fail($sformatf("%s: the reference model gives result %h priority %0d, the rule %h priority %0d", name,
                     verdict.outcome.result, verdict.outcome.rank, wanted, placements[winner].rank));
    end

    port_results.delete();
    first = u_scoreboard.serial;
    u_source.queue_lookup(key, 6'(f));
    drain_results(2000.0);
    if (port_results.size() != 1) begin
      fail($sformatf("%s: %0d results at the port, expected 1", name, port_results.size()));
    end else if (port_results[0].error || !port_results[0].hit || port_results[0].result != wanted ||
                 port_results[0].rank != placements[winner].rank) begin
      fail($sformatf("%s: res_hit %0d res_error %0d res_result %h res_priority %0d, the rule gives %h priority %0d",
                     name, port_results[0].hit, port_results[0].error, port_results[0].result,
                     port_results[0].rank, wanted, placements[winner].rank));
    end else begin
      $display("%s: result %h priority %0d as the rule gives", name, port_results[0].result, port_results[0].rank);
    end
    if (!u_scoreboard.returned_result(first)) begin
      fail($sformatf("%s: no result", name));
    end
  endtask

  task automatic test_priority_ties();
    placement_t list [$];
    int         last;
    last = tables - 1;

    // two passes and four passes, no stop-on-hit
    config_write(PROFILE + 16'd6, 32'h1);
    config_write(PROFILE + 16'd7, 32'h3);
    for (int p = 0; p < 4; p++) begin
      write_descriptor(6, p, make_descriptor(6, p, 0));
      write_descriptor(7, p, make_descriptor(7, p, 0));
    end
    #100;

    // (a) two entries of one bucket: entry 0 is invalid and entry 2 does not match, both higher
    list = '{'{0, 0, 0, 16'd9, 1'b0, 1'b1}, '{0, 0, 1, 16'd7, 1'b1, 1'b1}, '{0, 0, 2, 16'd8, 1'b1, 1'b0},
             '{0, 0, 3, 16'd7, 1'b1, 1'b1}};
    tie_case("tie of entries 1 and 3", 1, 1, list, 1);
    list = '{'{0, last, 3, 16'd0, 1'b1, 1'b1}, '{0, last, 2, 16'd0, 1'b1, 1'b1}};
    tie_case("tie of entries 2 and 3 at priority 0", 1, 1, list, 1);
    list = '{'{0, 0, 3, 16'hFFFF, 1'b1, 1'b1}, '{0, 0, 1, 16'hFFFF, 1'b1, 1'b1}, '{0, 0, 2, 16'hFFFF, 1'b1, 1'b1},
             '{0, 0, 0, 16'hFFFF, 1'b1, 1'b1}};
    tie_case("tie of four entries at priority 0xFFFF", 1, 1, list, 3);

    // (b) two tables of one pass: the earlier table wins with the higher entry number
    if (tables > 1) begin
      list = '{'{0, 0, 3, 16'd300, 1'b1, 1'b1}, '{0, last, 0, 16'd300, 1'b1, 1'b1}};
      tie_case("tie of tables 0 and last", 1, 1, list, 0);
      list = '{'{0, 0, 1, 16'd0, 1'b1, 1'b1}, '{0, last, 0, 16'd0, 1'b1, 1'b1}};
      tie_case("tie of tables 0 and last at priority 0", 1, 1, list, 0);
      list = '{'{0, 0, 0, 16'd299, 1'b1, 1'b1}};
      for (int t = 1; t < tables; t++) begin
        list.push_back('{0, t, 3 - t, 16'd300, 1'b1, 1'b1});
      end
      tie_case("table 0 lower, later tables tied", 1, 1, list, 1);
    end

    // (c) two passes: the earlier pass wins, and a strictly higher later pass replaces
    list = '{'{0, last, 3, 16'd40, 1'b1, 1'b1}, '{1, 0, 0, 16'd40, 1'b1, 1'b1}};
    tie_case("tie of passes 0 and 1", 6, 2, list, 0);
    list = '{'{0, 0, 2, 16'd0, 1'b1, 1'b1}, '{1, 0, 0, 16'd0, 1'b1, 1'b1}};
    tie_case("tie of passes 0 and 1 at priority 0", 6, 2, list, 0);
    list = '{'{0, 0, 0, 16'd40, 1'b1, 1'b1}, '{1, last, 3, 16'd41, 1'b1, 1'b1}};
    tie_case("pass 1 one higher than pass 0", 6, 2, list, 1);
    list = '{'{1, last, 3, 16'd12, 1'b1, 1'b1}, '{2, 0, 0, 16'd11, 1'b1, 1'b1}, '{3, 0, 0, 16'd12, 1'b1, 1'b1},
             '{2, last, 1, 16'd12, 1'b0, 1'b1}};
    tie_case("tie of passes 1 and 3 over a lower pass 2", 7, 4, list, 0);

    check_counters();
  endtask

  // MAIN
  initial begin : main
    bit [1:0]  reply_kind;
    bit [31:0] reply_data;
    bit        reply_ok;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int f = 0; f < 64; f++) begin
      profile_used[f] = 1'b0;
      profile_code[f] = 3'd0;
    end
    wait (u_model_check.done);
    reset_shadow();

    // profiles of 1, 2 and 4 passes, stop-on-hit on 2 and 4, and in the passes run 3 and 4 passes without
    use_profile(1, 3'b000);
    use_profile(2, 3'b101);
    use_profile(4, 3'b111);
    u_source.profiles = '{6'd1, 6'd2, 6'd4};
    if (test == "passes") begin
      use_profile(3, 3'b010);
      use_profile(5, 3'b011);
      u_source.profiles = '{6'd2, 6'd3, 6'd4, 6'd5, 6'd4, 6'd5};
      u_source.pool_percent = 55;
    end
    if (test == "profile_write") begin
      u_source.profiles = '{6'd4, 6'd4, 6'd4, 6'd1, 6'd2};
    end
    if (test == "model_cases") begin
      use_profile(6, 3'b001);
    end

    // far end: skew up to 32 blocks in the skew runs, a few blocks elsewhere
    for (int n = 0; n < 16; n++) begin
      if (test == "skew") begin
        u_far_end.set_skew(n, (n * 13) % 33);
      end else begin
        u_far_end.set_skew(n, (n * 5) % 7);
      end
    end
    if (test == "skew") begin
      u_far_end.set_skew(9, 32);
      u_far_end.set_skew(3, 0);
    end
    u_far_end.start(ppm, FAR_END_LATENCY, 180.0);
    beat_period = u_far_end.beat_period;
    drain_ns = (MARKER_SPACING + 2 * CREDIT_LIMIT) * beat_period;
    clean_link = !(test == "reset_rx" || test == "reset_tx" || test == "far_end_faults" || test == "model_cases");
    $display("test %s, far end at %0d ppm, core period %0.4f ns", test, ppm, core_period);
    clocks_running = 1'b1;

    // resets held for at least eight cycles of the ring clock, released one domain at a time
    #100;
    ring_rst_n = 1'b1;
    #3.1;
    tx_rst_n = 1'b1;
    #2.3;
    rx_rst_n = '1;
    #1.7;
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    read_id();

    // the clamp of CREDIT_LIMIT, whose write response may carry either value
    if (test == "reset_ring") begin
      u_ring.transact(2'd1, CREDIT, 32'd0, reply_kind, reply_data, reply_ok);
      expect_register(CREDIT, '1, tables, "CREDIT_LIMIT written with 0");
      u_ring.transact(2'd1, CREDIT, 32'd200, reply_kind, reply_data, reply_ok);
      expect_register(CREDIT, '1, 128, "CREDIT_LIMIT written with 200");
    end
    configure_registers();
    configure_descriptors();
    enable();
    $display("configured at %t", $realtime);
    wait_link_up(16000.0);
    $display("link up at %t", $realtime);
    read_baselines();

    case (test)
      "workload":       test_workload();
      "skew":           test_skew();
      "reset_core":     test_reset_core();
      "reset_rx":       test_reset_lane(1'b0);
      "reset_tx":       test_reset_lane(1'b1);
      "reset_ring":     test_reset_ring();
      "backpressure":   test_backpressure();
      "passes":         test_passes();
      "profile_write":  test_profile_write();
      "far_end_faults": test_far_end_faults();
      "model_cases":    test_model_cases();
      "ring_parity":    test_ring_parity();
      "priority_ties":  test_priority_ties();
      default:          fail($sformatf("unknown test %s", test));
    endcase
    u_scoreboard.final_checks();
    u_ring.check_quiet();
    finish_run();
  end

endmodule
