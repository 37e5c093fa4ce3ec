diff -ru a/rtl/dardanelle_gbt.sv b/rtl/dardanelle_gbt.sv
--- a/rtl/dardanelle_gbt.sv
+++ b/rtl/dardanelle_gbt.sv
@@ -87,6 +87,8 @@
   logic [31:0] station_min_hessian;
   logic        station_build_side;
   logic        station_root;
+  logic [LANES-1:0] station_child_skip;
+  logic [LANES-1:0] station_sibling_skip;
   logic        ring_valid;
 
   logic        child_found;
@@ -123,6 +125,8 @@
     .min_hessian     (station_min_hessian),
     .build_side      (station_build_side),
     .root            (station_root),
+    .child_skip      (station_child_skip),
+    .sibling_skip    (station_sibling_skip),
     .child_found     (child_found),
     .child_feature   (child_feature),
     .child_bin       (child_bin),
@@ -147,6 +151,8 @@
   logic [31:0] min_hessian;
   logic        build_side;
   logic        root;
+  logic [LANES-1:0] child_skip;
+  logic [LANES-1:0] sibling_skip;
   logic        node_start;
   logic        clear_write;
   logic [6:0]  clear_bin;
@@ -157,7 +163,9 @@
   logic        parent_error_pending;
   logic        parent_error_clear;
 
-  gbt_sequencer sequencer (
+  gbt_sequencer #(
+    .LANES(LANES)
+  ) sequencer (
     .clk                 (clk),
     .reset               (reset),
     .request             (request),
@@ -169,11 +177,15 @@
     .station_min_hessian (station_min_hessian),
     .station_build_side  (station_build_side),
     .station_root        (station_root),
+    .station_child_skip  (station_child_skip),
+    .station_sibling_skip(station_sibling_skip),
     .node_count          (node_count),
     .lambda              (lambda),
     .min_hessian         (min_hessian),
     .build_side          (build_side),
     .root                (root),
+    .child_skip          (child_skip),
+    .sibling_skip        (sibling_skip),
     .node_start          (node_start),
     .clear_write         (clear_write),
     .clear_bin           (clear_bin),
@@ -327,6 +339,8 @@
     .root            (root),
     .lambda          (lambda),
     .min_hessian     (min_hessian),
+    .child_skip      (child_skip),
+    .sibling_skip    (sibling_skip),
     .child_gradient  (child_gradient),
     .child_hessian   (child_hessian),
     .sibling_gradient(sibling_gradient),
diff -ru a/rtl/gbt_ring.sv b/rtl/gbt_ring.sv
--- a/rtl/gbt_ring.sv
+++ b/rtl/gbt_ring.sv
@@ -1,4 +1,5 @@
 // Ring station on ring_clk: register map, node start request and result copy.
+// Revision 2: CHILD_SKIP and SIBLING_SKIP, one bit per feature, for the split search.
 // Every ring word leaves one cycle after it arrives, a request to this station replaced by
 // its response. The request, acknowledge, core busy and core ready levels cross through
 // two-flop synchronizers, and the configuration and results are sampled as data held
@@ -26,6 +27,8 @@
   output logic [31:0] min_hessian,
   output logic        build_side,
   output logic        root,
+  output logic [LANES-1:0] child_skip,
+  output logic [LANES-1:0] sibling_skip,
 
   // results, held by the core from its acknowledge until the next node starts
   input  logic        child_found,
@@ -52,6 +55,8 @@
   localparam logic [7:0] COUNT_ADDRESS = 8'h02;
   localparam logic [7:0] LAMBDA_ADDRESS = 8'h03;
   localparam logic [7:0] MIN_HESSIAN_ADDRESS = 8'h04;
+  localparam logic [7:0] CHILD_SKIP_ADDRESS = 8'h05;
+  localparam logic [7:0] SIBLING_SKIP_ADDRESS = 8'h06;
   localparam logic [7:0] STATUS_ADDRESS = 8'h08;
   localparam logic [7:0] CHILD_SPLIT_ADDRESS = 8'h10;
   localparam logic [7:0] CHILD_GAIN_ADDRESS = 8'h11;
@@ -62,7 +67,7 @@
   localparam logic [7:0] SIBLING_G_ADDRESS = 8'h16;
   localparam logic [7:0] SIBLING_H_ADDRESS = 8'h17;
 
-  localparam logic [31:0] ID_VALUE = {16'h4742, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4742, 8'd2, 8'(LANES)};
 
   // synchronized core levels: plain flops, so a ring reset leaves them running
   logic acknowledge_sync;
@@ -148,6 +153,14 @@
         read_value = min_hessian;
         write_allowed = ~busy;
       end
+      CHILD_SKIP_ADDRESS: begin
+        read_value = 32'(child_skip);
+        write_allowed = ~busy;
+      end
+      SIBLING_SKIP_ADDRESS: begin
+        read_value = 32'(sibling_skip);
+        write_allowed = ~busy;
+      end
       STATUS_ADDRESS: begin
         read_value = status_value;
         write_allowed = 1'b1;
@@ -222,6 +235,8 @@
       min_hessian <= 32'd0;
       build_side <= 1'b0;
       root <= 1'b0;
+      child_skip <= '0;
+      sibling_skip <= '0;
     end else if (write_accepted) begin
       if (in_address == CONTROL_ADDRESS) begin
         build_side <= in_data[1];
@@ -236,6 +251,12 @@
       if (in_address == MIN_HESSIAN_ADDRESS) begin
         min_hessian <= in_data;
       end
+      if (in_address == CHILD_SKIP_ADDRESS) begin
+        child_skip <= in_data[LANES-1:0];
+      end
+      if (in_address == SIBLING_SKIP_ADDRESS) begin
+        sibling_skip <= in_data[LANES-1:0];
+      end
     end
   end
 
diff -ru a/rtl/gbt_scanner.sv b/rtl/gbt_scanner.sv
--- a/rtl/gbt_scanner.sv
+++ b/rtl/gbt_scanner.sv
@@ -15,6 +15,8 @@
   input  logic                root,
   input  logic [31:0]         lambda,
   input  logic [31:0]         min_hessian,
+  input  logic [LANES-1:0]    child_skip,
+  input  logic [LANES-1:0]    sibling_skip,
   input  logic [31:0]         child_gradient,
   input  logic [31:0]         child_hessian,
   input  logic [31:0]         sibling_gradient,
@@ -296,7 +298,8 @@
     left_hessian <= left_hessian_next;
   end
 
-  // right sums from the side's totals, and exclusion by minimum child Hessian
+  // right sums from the side's totals, and exclusion by minimum child Hessian or by a
+  // skipped feature
   logic [31:0]          total_gradient;
   logic [31:0]          total_hessian;
   logic [31:0]          right_gradient_next;
@@ -312,6 +315,15 @@
   logic [31:0]          gain_right_gradient;
   logic [31:0]          gain_right_hessian;
 
+  // features left out of each side's search (CHILD_SKIP, SIBLING_SKIP)
+  logic [7:0] child_skip_wide;
+  logic [7:0] sibling_skip_wide;
+  logic       left_skipped;
+
+  assign child_skip_wide = 8'(child_skip);
+  assign sibling_skip_wide = 8'(sibling_skip);
+  assign left_skipped = left_side ? sibling_skip_wide[left_feature] : child_skip_wide[left_feature];
+
   assign total_gradient = left_side ? sibling_gradient : child_gradient;
   assign total_hessian = left_side ? sibling_hessian : child_hessian;
   assign right_gradient_next = total_gradient - left_gradient;
@@ -337,7 +349,8 @@
   end
 
   always_ff @(posedge scan_clk) begin
-    gain_in_tag <= {left_final, (left_hessian < min_hessian) | right_below, left_side, left_feature, left_bin};
+    gain_in_tag <= {left_final, (left_hessian < min_hessian) | right_below | left_skipped, left_side,
+                    left_feature, left_bin};
     gain_left_gradient <= left_gradient;
     gain_left_hessian <= left_hessian;
     gain_right_gradient <= right_gradient_next;
diff -ru a/rtl/gbt_sequencer.sv b/rtl/gbt_sequencer.sv
--- a/rtl/gbt_sequencer.sv
+++ b/rtl/gbt_sequencer.sv
@@ -2,7 +2,9 @@
 // A start is taken as a level from the synchronized request, and the configuration held by
 // the ring station is sampled on that edge alone. If the request has fallen by the end of
 // the scan (ring reset), the results are dropped and no acknowledge is raised.
-module gbt_sequencer (
+module gbt_sequencer #(
+  parameter int LANES = 8
+) (
   input  logic        clk,
   input  logic        reset,
 
@@ -18,6 +20,8 @@
   input  logic [31:0] station_min_hessian,
   input  logic        station_build_side,
   input  logic        station_root,
+  input  logic [LANES-1:0] station_child_skip,
+  input  logic [LANES-1:0] station_sibling_skip,
 
   // sampled configuration
   output logic [16:0] node_count,
@@ -25,6 +29,8 @@
   output logic [31:0] min_hessian,
   output logic        build_side,
   output logic        root,
+  output logic [LANES-1:0] child_skip,
+  output logic [LANES-1:0] sibling_skip,
   output logic        node_start,
 
   // lane clear
@@ -81,6 +87,8 @@
       min_hessian <= station_min_hessian;
       build_side <= station_build_side;
       root <= station_root;
+      child_skip <= station_child_skip;
+      sibling_skip <= station_sibling_skip;
     end
   end
 
