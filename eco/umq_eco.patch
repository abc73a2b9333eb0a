# ============================================================================
# umq_eco.patch : traffic-class match rule, the ECO revision
# ============================================================================
--- a/rtl/umq_bank.sv
+++ b/rtl/umq_bank.sv
@@ -68,6 +68,7 @@
   logic                 scan_command;
   logic [KEY_W-1:4]     scan_key;
   logic [KEY_W-1:4]     scan_mask;
+  logic [3:0]           scan_class;
   logic                 scan_key_clock;
   logic                 removal_valid;
   logic [ENTRY_W-1:0]   removal_entry;
@@ -178,7 +179,7 @@
     removal_cs_index_b  <= remove_cs_index_b;
   end
 
-  // Post key and mask are held for the whole scan; the class bits wait for the ECO
+  // Post key, class and mask are held for the whole scan
   assign test_enable = scan_en | test_mode;
 
   umq_clock_gate u_scan_key_gate (
@@ -189,8 +190,9 @@
   );
 
   always_ff @(posedge scan_key_clock) begin
-    scan_key  <= post_key[KEY_W-1:4];
-    scan_mask <= post_mask[KEY_W-1:4];
+    scan_key   <= post_key[KEY_W-1:4];
+    scan_class <= post_key[3:0];
+    scan_mask  <= post_mask[KEY_W-1:4];
   end
 
   // Chains are stitched after synthesis
@@ -306,6 +308,7 @@
     .reset               (reset),
     .scan_command        (scan_command),
     .scan_key            (scan_key),
+    .scan_class          (scan_class),
     .scan_mask           (scan_mask),
     .scan_ending         (scan_ending),
     .record_row          (record_row),
--- a/rtl/umq_scan.sv
+++ b/rtl/umq_scan.sv
@@ -11,6 +11,7 @@
   // Scan command
   input  logic                        scan_command,
   input  logic [KEY_W-1:4]            scan_key,
+  input  logic [3:0]                  scan_class,
   input  logic [KEY_W-1:4]            scan_mask,
   input  logic                        scan_ending,
 
@@ -120,6 +121,8 @@
   logic [SLOTS-1:0]     compare_mask;
   logic                 compare_enable;
   logic [SLOTS-1:0][KEY_W-1:4] lane_keys;
+  logic                 class_any;
+  logic [SLOTS-1:0]     lane_class;
   logic [SLOTS-1:0]     lane_match;
   logic [SLOTS-1:0]     match_pick;
   logic [SLOT_W-1:0]    match_slot;
@@ -245,10 +248,13 @@
   assign stage_load   = fetch_valid;
   assign stage_select = fetch_staging;
 
-  // Compare lanes; the class bits take no part
+  // Compare lanes; a post of class zero takes any class
+  assign class_any = scan_class == 4'd0;
+
   for (genvar s = 0; s < SLOTS; s++) begin : g_lane
     assign lane_keys[s]  = row_keys[s][KEY_W-1:4];
-    assign lane_match[s] = compare_mask[s] & ~|((lane_keys[s] ^ scan_key) & ~scan_mask);
+    assign lane_class[s] = class_any | (row_keys[s][3:0] == scan_class);
+    assign lane_match[s] = compare_mask[s] & lane_class[s] & ~|((lane_keys[s] ^ scan_key) & ~scan_mask);
   end
 
   // First match, its slot and its key
--- a/designs/umq.json
+++ b/designs/umq.json
@@ -37,9 +37,9 @@
     "data": ["tests/cases"],
     "seconds": 120,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=order", "+test=window", "+test=resets", "+test=ahb",
-                 "+test=backpressure", "+test=capacity", "+test=rebuild", "+test=flagged_burst", "+test=cases",
-                 "+test=rows"]
+    "plusargs": ["+test=workload +eco", "+test=order +eco", "+test=window +eco", "+test=resets +eco", "+test=ahb +eco",
+                 "+test=backpressure +eco", "+test=capacity +eco", "+test=rebuild +eco", "+test=flagged_burst +eco",
+                 "+test=cases +eco", "+test=rows +eco", "+test=class +eco"]
   },
   "spec": "doc/specification.rst",
   "model": "model/umq_ref_pkg.sv",
--- a/designs/umq_bank.json
+++ b/designs/umq_bank.json
@@ -40,9 +40,9 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "instance": "dut.u_bank0",
-    "plusargs": ["+test=workload", "+test=order", "+test=window", "+test=resets", "+test=ahb",
-                 "+test=backpressure", "+test=capacity", "+test=rebuild", "+test=flagged_burst", "+test=cases",
-                 "+test=rows"]
+    "plusargs": ["+test=workload +eco", "+test=order +eco", "+test=window +eco", "+test=resets +eco", "+test=ahb +eco",
+                 "+test=backpressure +eco", "+test=capacity +eco", "+test=rebuild +eco", "+test=flagged_burst +eco",
+                 "+test=cases +eco", "+test=rows +eco", "+test=class +eco"]
   },
   "spec": "doc/specification.rst",
   "model": "model/umq_ref_pkg.sv",
