diff -ruN a/model/atcam_model.sv b/model/atcam_model.sv
--- a/model/atcam_model.sv	2026-12-24 15:27:52.193576762 +0000
+++ b/model/atcam_model.sv	2026-12-24 15:27:52.211644230 +0000
@@ -21,6 +21,20 @@
     bit [2:0]  passes;                // passes the lookup took
   } verdict_t;
 
+  // REGISTER VALUES
+  localparam bit [15:0] ID_FAMILY = 16'h0A7C;
+  localparam bit [7:0]  PART_CODE = 8'h44;
+  localparam bit [15:0] RESPONSE_TIMEOUT_RESET = 16'd2048;
+  localparam bit [15:0] RESPONSE_TIMEOUT_FLOOR = 16'd512;
+
+  function automatic bit [31:0] id_value(int table_count);
+    return {ID_FAMILY, PART_CODE, 8'(table_count)};
+  endfunction
+
+  function automatic bit [15:0] timeout_stored(bit [31:0] data);
+    return (data[15:0] < RESPONSE_TIMEOUT_FLOOR) ? RESPONSE_TIMEOUT_FLOOR : data[15:0];
+  endfunction
+
   // CONFIGURATION SHADOW
   // Every register and descriptor write is one configuration event, counted when the bench sends it.
   // Each history keeps the value an event left, so a lookup that overlaps writes can be judged against
@@ -36,6 +50,7 @@
   } profile_change_t;
 
   int                 tables = 2;
+  bit [15:0]          response_timeout = RESPONSE_TIMEOUT_RESET;
   bit [31:0]          table_base [MAX_TABLES];
   bit [4:0]           table_size [MAX_TABLES];
   descriptor_change_t descriptor_history [256][$];
@@ -200,6 +215,7 @@
 
   // A core reset clears registers and the staging register, and keeps the descriptor memory.
   function automatic void core_reset();
+    response_timeout = RESPONSE_TIMEOUT_RESET;
     for (int t = 0; t < MAX_TABLES; t++) begin
       table_base[t] = '0;
       table_size[t] = '0;
@@ -241,6 +257,8 @@
         end
         descriptor_history[a].push_back('{event_index: events_sent, value: value});
       end
+    end else if (address == 16'h0004) begin
+      response_timeout = timeout_stored(data);
     end else if (address >= 16'h0040 && address < 16'h0080) begin
       profile_history[address - 16'h0040].push_back('{event_index: events_sent, value: data[2:0]});
     end else if (address >= 16'h0030 && address < 16'h0030 + tables) begin
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-24 15:27:52.192396523 +0000
+++ b/rtl/config_regs.sv	2026-12-24 15:27:52.212041143 +0000
@@ -48,7 +48,7 @@
   output logic [15:0]            lane_status_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0A7C_4500 | 32'(TABLES);
+  localparam logic [31:0] ID_VALUE = 32'h0A7C_4400 | 32'(TABLES);
 
   // COUNTER INDICES
   localparam int LINK_DOWNS  = 0;
@@ -244,6 +244,11 @@
     end
   end
 
+  // A time-out below 512 is stored as 512. The floor is a power of two, so only bits 15 to 9 are compared.
+  logic [15:0] timeout_floored;
+
+  assign timeout_floored = (reg_wdata[15:9] == 7'd0) ? 16'd512 : reg_wdata[15:0];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       enable_q           <= 1'b0;
@@ -258,7 +263,7 @@
         credit_limit_q <= credit_clamped;
       end
       if (write_ok & hit_timeout_q) begin
-        response_timeout_q <= reg_wdata[15:0];
+        response_timeout_q <= timeout_floored;
       end
     end
   end
diff -ruN a/tb/oloron_atcam_tb.sv b/tb/oloron_atcam_tb.sv
--- a/tb/oloron_atcam_tb.sv	2026-12-24 15:27:52.192614912 +0000
+++ b/tb/oloron_atcam_tb.sv	2026-12-24 15:35:20.051845504 +0000
@@ -333,6 +333,12 @@
     end
   endfunction
 
+  // The register and time-out checks of S45 1.2 report each failure as an $error too.
+  function automatic void check_error(string message);
+    fail(message);
+    $error("%s", message);
+  endfunction
+
   function automatic int total_errors();
     return bench_errors + u_far_end.errors + u_decoder.errors + u_ring.errors + u_scoreboard.errors +
            u_model_check.errors + loopback_errors;
@@ -553,13 +559,13 @@
       end
     end
     expect_register(TAG_ERRORS, '1, (test == "far_end_faults" || test == "model_cases") ? 1 : 0, "TAG_ERRORS");
-    expect_register(TIMEOUTS, '1, (test == "far_end_faults") ? 2 : 0, "TIMEOUTS");
+    expect_register(TIMEOUTS, '1, (test == "far_end_faults") ? 3 : (test == "s452_timeout") ? 1 : 0, "TIMEOUTS");
   endtask
 
   task automatic read_id();
     bit [31:0] id;
     u_ring.read(ID, id);
-    if (id[31:8] != 24'h0A7C45 || id[7:0] < 1 || id[7:0] > 3) begin
+    if (id[31:16] != ID_FAMILY || id[7:0] < 1 || id[7:0] > 3) begin
       fail($sformatf("ID reads %h", id));
       finish_run();
     end
@@ -1014,15 +1020,15 @@
                      tables, lost));
     end
     if (!u_scoreboard.ended_by_error(first)) begin
-      fail($sformatf("%s: the lookup did not end with res_error within %0d core cycles", name,
-                     timeout + TIMEOUT_MARGIN));
+      check_error($sformatf("%s: the lookup did not end with res_error within %0d core cycles", name,
+                            timeout + TIMEOUT_MARGIN));
       finish_run();
       return;
     end
     $display("%s: res_error %0d core cycles after the last bucket left the far end, time-out %0d", name, cycles,
              timeout);
     if (cycles < timeout) begin
-      fail($sformatf("%s: res_error after %0d core cycles, before the time-out of %0d", name, cycles, timeout));
+      check_error($sformatf("%s: res_error after %0d core cycles, before the time-out of %0d", name, cycles, timeout));
     end
 
     first = u_scoreboard.serial;
@@ -1036,17 +1042,144 @@
     expect_register(TIMEOUTS, '1, timeouts + 1, $sformatf("%s: TIMEOUTS", name));
   endtask
 
-  // A wrong tag, then a lost request at the reset value of the time-out, then a lost bucket at a
-  // programmed one.
+  // A wrong tag, then a lost request at the reset value of the time-out, then lost buckets at a
+  // programmed one and at the floor.
   task automatic test_far_end_faults();
     bad_tag();
     lost_response(1'b0, TIMEOUT_RESET);
     config_write(RESPONSE_TIMEOUT, 32'd1000);
     lost_response(1'b1, 1000);
+    floor_lost_bucket();
     config_write(RESPONSE_TIMEOUT, TIMEOUT_RESET);
     check_counters();
   endtask
 
+  // RESPONSE TIME-OUT FLOOR
+  // Every write response must carry the data as sent, and the register the model's stored value.
+  task automatic timeout_write(bit [31:0] data, bit [15:0] stored);
+    bit [1:0]  kind;
+    bit [31:0] reply;
+    bit        ok;
+    note_write(RESPONSE_TIMEOUT, data);
+    u_ring.transact(2'd1, RESPONSE_TIMEOUT, data, kind, reply, ok);
+    u_scoreboard.event_done();
+    if (!ok || kind != 2'd2 || reply != data) begin
+      check_error($sformatf("RESPONSE_TIMEOUT write of %h answered: ok %0d kind %0d data %h", data, ok, kind, reply));
+    end
+    if (response_timeout != stored) begin
+      check_error($sformatf("model stores %h for a RESPONSE_TIMEOUT write of %h, expected %h", response_timeout, data,
+                            stored));
+    end
+    expect_timeout($sformatf("RESPONSE_TIMEOUT written with %h", data));
+  endtask
+
+  task automatic expect_timeout(string name);
+    bit [31:0] data;
+    u_ring.read(RESPONSE_TIMEOUT, data);
+    if (data != 32'(response_timeout)) begin
+      check_error($sformatf("%s reads %h, expected %h", name, data, response_timeout));
+    end
+  endtask
+
+  task automatic expect_id(string name);
+    bit [31:0] data;
+    u_ring.read(ID, data);
+    if (data != id_value(tables)) begin
+      check_error($sformatf("%s reads %h, expected %h", name, data, id_value(tables)));
+    end
+  endtask
+
+  // Run after the traffic of a run has drained. The ring reset comes with the register away from its
+  // reset value, so that a ring reset that cleared it would show.
+  task automatic timeout_floor_checks();
+    bit [31:0] written [7] = '{32'h0, 32'h1, 32'd511, 32'd512, 32'd513, 32'hFFFF, 32'hFFFF0000};
+    bit [15:0] stored [7] = '{16'd512, 16'd512, 16'd512, 16'd512, 16'd513, 16'hFFFF, 16'd512};
+    bit [1:0]  kind;
+    bit [31:0] reply;
+    bit        ok;
+
+    expect_timeout("RESPONSE_TIMEOUT before the floor writes");
+    for (int i = 0; i < 7; i++) begin
+      timeout_write(written[i], stored[i]);
+    end
+    expect_id("ID");
+
+    // a clamped CREDIT_LIMIT write is answered with the data as sent
+    note_write(CREDIT, 32'd0);
+    u_ring.transact(2'd1, CREDIT, 32'd0, kind, reply, ok);
+    u_scoreboard.event_done();
+    if (!ok || kind != 2'd2 || reply != 32'd0) begin
+      check_error($sformatf("CREDIT_LIMIT write of 0 answered: ok %0d kind %0d data %h", ok, kind, reply));
+    end
+    u_ring.read(CREDIT, reply);
+    if (reply != 32'(tables)) begin
+      check_error($sformatf("CREDIT_LIMIT written with 0 reads %0d", reply));
+    end
+    config_write(CREDIT, CREDIT_LIMIT);
+
+    // ring reset, which keeps the value last stored
+    timeout_write(32'd1000, 16'd1000);
+    repeat (2) @(posedge ring_clk);
+    #(RING_PERIOD * 0.3);
+    ring_rst_n = 1'b0;
+    repeat (6) @(posedge ring_clk);
+    #(RING_PERIOD * 0.4);
+    ring_rst_n = 1'b1;
+    u_ring.read_first_after_reset(RESPONSE_TIMEOUT, reply);
+    if (response_timeout != 16'd1000 || reply != 32'd1000) begin
+      check_error($sformatf("RESPONSE_TIMEOUT after ring reset reads %h, model %h, expected %h", reply,
+                            response_timeout, 16'd1000));
+    end
+    timeout_write(32'h1, 16'd512);
+    expect_timeout("RESPONSE_TIMEOUT floor after ring reset");
+
+    // core reset with the link up, which restores the reset value
+    @(posedge core_clk);
+    #(core_period * 0.5);
+    core_rst_n = 1'b0;
+    u_far_end.set_credit_limit(64);
+    repeat (8) @(posedge core_clk);
+    #(core_period * 0.5);
+    core_rst_n = 1'b1;
+    repeat (3) @(posedge core_clk);
+    if (response_timeout != RESPONSE_TIMEOUT_RESET) begin
+      check_error($sformatf("model holds %h after the core reset", response_timeout));
+    end
+    expect_timeout("RESPONSE_TIMEOUT after core reset");
+    timeout_write(32'h1, 16'd512);
+    expect_id("ID after both resets");
+
+    // full traffic with the time-out at its floor takes the link down nowhere
+    configure_registers();
+    enable();
+    wait_link_up(12000.0);
+    read_baselines();
+    start_traffic(100);
+    #1500;
+    drain_results(4000.0);
+    check_counters();
+    expect_timeout("RESPONSE_TIMEOUT after traffic");
+  endtask
+
+  // A lost bucket with the time-out written as 1, which is stored as the floor. The register is not
+  // read back here, so that a wrong floor shows in the window of res_error.
+  task automatic floor_lost_bucket();
+    config_write(RESPONSE_TIMEOUT, 32'd1);
+    if (response_timeout != RESPONSE_TIMEOUT_FLOOR) begin
+      check_error($sformatf("model stores %h for a RESPONSE_TIMEOUT write of 1", response_timeout));
+    end
+    lost_response(1'b1, int'(response_timeout));
+  endtask
+
+  task automatic test_s452_register();
+    timeout_floor_checks();
+  endtask
+
+  task automatic test_s452_timeout();
+    floor_lost_bucket();
+    check_counters();
+  endtask
+
   task automatic test_reset_ring();
     bit [31:0] data;
     bit [1:0]  kind;
@@ -1222,6 +1355,7 @@
     if (u_scoreboard.verdict_choices == 0) begin
       fail("no lookup overlapped the profile writes");
     end
+    timeout_floor_checks();
   endtask
 
   // MODEL CASES
@@ -2058,7 +2192,8 @@
     u_far_end.start(ppm, FAR_END_LATENCY, 180.0);
     beat_period = u_far_end.beat_period;
     drain_ns = (MARKER_SPACING + 2 * CREDIT_LIMIT) * beat_period;
-    clean_link = !(test == "reset_rx" || test == "reset_tx" || test == "far_end_faults" || test == "model_cases");
+    clean_link = !(test == "reset_rx" || test == "reset_tx" || test == "far_end_faults" || test == "model_cases" ||
+                   test == "s452_timeout");
     $display("test %s, far end at %0d ppm, core period %0.4f ns", test, ppm, core_period);
     clocks_running = 1'b1;
 
@@ -2104,8 +2239,11 @@
       "model_cases":    test_model_cases();
       "ring_parity":    test_ring_parity();
       "priority_ties":  test_priority_ties();
+      "s452_register":  test_s452_register();
+      "s452_timeout":   test_s452_timeout();
       default:          fail($sformatf("unknown test %s", test));
     endcase
+    expect_id("ID at the end of the run");
     u_scoreboard.final_checks();
     u_ring.check_quiet();
     finish_run();
