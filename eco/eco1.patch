diff -ru a/model/atcam_model.sv b/model/atcam_model.sv
--- a/model/atcam_model.sv	2026-12-23 07:07:47.259136993 +0000
+++ b/model/atcam_model.sv	2026-12-23 07:58:51.458752282 +0000
@@ -71,6 +71,10 @@
     return (v << n) | (v >> (32 - n));
   endfunction
 
+  // Fold rotations of words 0 to 4, one row a table.
+  localparam int FOLD_ROTATION [3][5] = '{'{0, 7, 13, 19, 25}, '{18, 8, 27, 15, 30}, '{6, 0, 26, 18, 13}};
+  localparam bit [31:0] SEED_OFFSET [3] = '{32'h00000000, 32'h6A09E667, 32'hBB67AE85};
+
   function automatic bit [31:0] bucket_address(key_t key, descriptor_t descriptor, int t,
                                                bit [31:0] base, bit [4:0] size_code);
     key_t      masked;
@@ -83,9 +87,12 @@
     for (int i = 0; i < 5; i++) begin
       w[i] = masked[32*i +: 32];
     end
-    x = w[0] ^ rotl(w[1], 7) ^ rotl(w[2], 13) ^ rotl(w[3], 19) ^ rotl(w[4], 25) ^ descriptor[160 + 32*t +: 32];
-    y = x ^ rotl(x, 9) ^ (rotl(x, 3) & rotl(x, 22));
-    h = y ^ rotl(y, 16);
+    x = descriptor[160 + 32*t +: 32] ^ SEED_OFFSET[t];
+    for (int i = 0; i < 5; i++) begin
+      x = x ^ rotl(w[i], FOLD_ROTATION[t][i]);
+    end
+    y = x ^ (~rotl(x, 5) & rotl(x, 11));
+    h = y ^ rotl(y, 2) ^ rotl(y, 8) ^ rotl(y, 12) ^ rotl(y, 18) ^ rotl(y, 24) ^ rotl(y, 26);
     span = (32'd1 << size_code) - 32'd1;
     return base + (h & span);
   endfunction
diff -ru a/rtl/hash_issue.sv b/rtl/hash_issue.sv
--- a/rtl/hash_issue.sv	2026-12-23 07:07:47.255457474 +0000
+++ b/rtl/hash_issue.sv	2026-12-23 07:08:51.466082206 +0000
@@ -41,21 +41,14 @@
   output logic [1:0]           push_pass
 );
 
-  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
-    rotl = (value << amount) | (value >> (32 - amount));
-  endfunction
-
-  // KEY MASK AND FOLD
+  // KEY MASK
   // The fold of the next pass is taken in the cycle after its descriptor prefetch and kept in each
   // table's pipeline, so an escalation starts with the hash itself.
   logic [159:0] source_key;
   logic [159:0] masked_key;
-  logic [31:0]  folded_key;
 
   assign source_key = prefetch_capture ? context_key : admit_key;
   assign masked_key = source_key & desc_rd_data[159:0];
-  assign folded_key = masked_key[31:0] ^ rotl(masked_key[63:32], 7) ^ rotl(masked_key[95:64], 13)
-                    ^ rotl(masked_key[127:96], 19) ^ rotl(masked_key[159:128], 25);
 
   // PIPELINE CONTROL
   logic       first_valid;
@@ -178,11 +171,13 @@
   logic [31:0] address [TABLES];
 
   for (genvar t = 0; t < TABLES; t++) begin : g_table
-    hash_pipe u_pipe (
+    hash_pipe #(
+      .TABLE (t)
+    ) u_pipe (
       .clk             (clk),
       .core_reset      (core_reset),
       .scan_en         (scan_en),
-      .folded_key      (folded_key),
+      .masked_key      (masked_key),
       .seed            (desc_rd_data[160 + 32*t +: 32]),
       .capture_next    (prefetch_capture),
       .load_first      (load_first),
diff -ru a/rtl/hash_pipe.sv b/rtl/hash_pipe.sv
--- a/rtl/hash_pipe.sv	2026-12-23 07:07:47.255561880 +0000
+++ b/rtl/hash_pipe.sv	2026-12-23 07:58:51.458247816 +0000
@@ -1,9 +1,11 @@
 // Hash and bucket address of one candidate table.
-module hash_pipe (
+module hash_pipe #(
+  parameter int TABLE = 0
+) (
   input  logic        clk,
   input  logic        core_reset,
   input  logic        scan_en,
-  input  logic [31:0] folded_key,
+  input  logic [159:0] masked_key,
   input  logic [31:0] seed,
   input  logic        capture_next,
   input  logic        load_first,
@@ -15,6 +17,7 @@
   output logic [31:0] address
 );
 
+  logic [31:0] folded;
   logic [31:0] mixed;
   logic [31:0] next_mixed;
   logic [31:0] first_mixed;
@@ -33,7 +36,22 @@
   endfunction
 
   // SEEDED FOLD
-  assign mixed = folded_key ^ seed;
+  // Each table folds the key with rotations of its own, so that keys which share a fold in one
+  // table do not share it in the others.
+  localparam int ROTATION [3][5] = '{'{0, 7, 13, 19, 25}, '{18, 8, 27, 15, 30}, '{6, 0, 26, 18, 13}};
+
+  // A seed of all zeros or all ones in every table would leave the tables rotations of one
+  // another, so tables 1 and 2 add a constant without rotational symmetry.
+  localparam logic [31:0] SEED_OFFSET [3] = '{32'h00000000, 32'h6A09E667, 32'hBB67AE85};
+
+  always_comb begin
+    folded = '0;
+    for (int w = 0; w < 5; w++) begin
+      folded = folded ^ rotl(masked_key[32*w +: 32], ROTATION[TABLE][w]);
+    end
+  end
+
+  assign mixed = folded ^ seed ^ SEED_OFFSET[TABLE];
 
   // CLOCK GATES
   clock_gate u_next_gate (
@@ -75,8 +93,11 @@
   end
 
   // STAGE 2
-  assign spread = first_mixed ^ rotl(first_mixed, 9) ^ (rotl(first_mixed, 3) & rotl(first_mixed, 22));
-  assign hash = spread ^ rotl(spread, 16);
+  // The seed is already in first_mixed, so the AND terms make the hash depend on it non-linearly.
+  // The seven-term spread leaves no pair of keys one bit apart in one bucket at 64 buckets or more.
+  assign spread = first_mixed ^ (~rotl(first_mixed, 5) & rotl(first_mixed, 11));
+  assign hash = spread ^ rotl(spread, 2) ^ rotl(spread, 8) ^ rotl(spread, 12) ^ rotl(spread, 18)
+              ^ rotl(spread, 24) ^ rotl(spread, 26);
 
   always_comb begin
     for (int i = 0; i < 32; i++) begin
diff -ru a/tb/model_check.sv b/tb/model_check.sv
--- a/tb/model_check.sv	2026-12-23 07:07:47.258347743 +0000
+++ b/tb/model_check.sv	2026-12-23 07:58:55.882205502 +0000
@@ -33,11 +33,12 @@
     key_t key;
     key = words(32'hFFFFFFFF, 32'h0, 32'h12345678, 32'h80000000, 32'h00000001);
     expect_equal("hash of word 0 = 1", bucket_address(words(0, 0, 0, 0, 1), descriptor('1, 0, 0), 0, 32'h100, 5'd4),
-                 32'h101);
-    expect_equal("hash with seed", bucket_address(key, descriptor('1, 32'hDEADBEEF, 0), 0, 32'h100, 5'd4), 32'h101);
+                 32'h10D);
+    expect_equal("hash with seed", bucket_address(key, descriptor('1, 32'hDEADBEEF, 0), 0, 32'h100, 5'd4), 32'h109);
     expect_equal("hash with mask and wrap", bucket_address(key, descriptor({{128{1'b1}}, 32'h0}, 32'hDEADBEEF, 0),
-                                                           0, 32'hFFFFFFF0, 5'd31), 32'h3BE0BBD0);
-    expect_equal("hash of table 1", bucket_address(key, descriptor('1, 32'h5, 32'h0), 1, 32'h20000, 5'd6), 32'h2001F);
+                                                           0, 32'hFFFFFFF0, 5'd31), 32'h43D846B4);
+    expect_equal("hash of table 1", bucket_address(key, descriptor('1, 32'h5, 32'h0), 1, 32'h20000, 5'd6), 32'h20012);
+    expect_equal("hash of table 2", bucket_address(key, descriptor('1, 32'h5, 32'h0), 2, 32'h30000, 5'd9), 32'h30152);
     expect_equal("size code 0", bucket_address(key, descriptor('1, 32'h5, 32'h0), 1, 32'h20000, 5'd0), 32'h20000);
   endfunction
 
@@ -97,7 +98,7 @@
     table_size[0] = 5'd3;
     key = words(32'h1, 32'h2, 32'h3, 32'h4, 32'h5);
     for (int p = 0; p < 3; p++) begin
-      d[p] = descriptor('1, 32'h100 * p + 32'h9, 0);
+      d[p] = descriptor('1, 32'h9 + p, 0);
       descriptor_history[{6'd9, 2'(p)}].push_back('{event_index: 0, value: d[p]});
     end
     profile_history[9].push_back('{event_index: 0, value: 3'b110});
diff -ru a/tb/oloron_atcam_tb.sv b/tb/oloron_atcam_tb.sv
--- a/tb/oloron_atcam_tb.sv	2026-12-23 07:07:47.258607390 +0000
+++ b/tb/oloron_atcam_tb.sv	2026-12-23 08:03:35.836385598 +0000
@@ -700,7 +700,13 @@
   // A core reset of four core cycles, the shortest allowed, ends before the lanes can answer the pair
   // clear. Afterwards every lane's buffer holds no more than the lane skew needs, so no lane kept blocks
   // from before the reset.
+  // The reset is placed between markers. One that ends as a marker passes lets the lanes that restart
+  // first park on it while the others wait for the next, and the parked lanes then overflow, as the
+  // hunt intends, before the link aligns.
   task automatic short_core_reset();
+    while (u_far_end.marker_position(u_far_end.beat_now()) < 600 || u_far_end.marker_position(u_far_end.beat_now()) > 1400) begin
+      @(posedge core_clk);
+    end
     @(posedge core_clk);
     #(core_period * 0.5);
     core_rst_n = 1'b0;
