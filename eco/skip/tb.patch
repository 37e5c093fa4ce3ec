diff -ruN a/tb/dardanelle_gbt_tb.sv b/tb/dardanelle_gbt_tb.sv
--- a/tb/dardanelle_gbt_tb.sv	2026-12-22 15:29:39.112412911 +0000
+++ b/tb/dardanelle_gbt_tb.sv	2026-12-22 20:17:34.637338661 +0000
@@ -9,9 +9,15 @@
   localparam logic [7:0] ADDR_COUNT = 8'h02;
   localparam logic [7:0] ADDR_LAMBDA = 8'h03;
   localparam logic [7:0] ADDR_MIN_HESSIAN = 8'h04;
+  localparam logic [7:0] ADDR_CHILD_SKIP = 8'h05;
+  localparam logic [7:0] ADDR_SIBLING_SKIP = 8'h06;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
   localparam logic [7:0] ADDR_RESULTS = 8'h10;
   localparam logic [5:0] STATION = 6'd1;
+  localparam logic [7:0] REVISION = 8'd2;
+
+  // the patched copy of the sources, laid out by make skip-src
+  localparam string CASES = "build/skip/src/tests/cases";
 
   localparam int KIND_READ = 0;
   localparam int KIND_WRITE = 1;
@@ -137,6 +143,8 @@
   logic [31:0] node_lambda[MAX_NODES];
   logic [31:0] node_min_hessian[MAX_NODES];
   int node_parent[MAX_NODES];
+  logic [31:0] node_child_skip[MAX_NODES];
+  logic [31:0] node_sibling_skip[MAX_NODES];
   logic [31:0] node_result[MAX_NODES][9];
   int node_rec_first[MAX_NODES];
   int node_beat_first[MAX_NODES];
@@ -162,6 +170,8 @@
       node_lambda[i] = '0;
       node_min_hessian[i] = '0;
       node_parent[i] = -1;
+      node_child_skip[i] = '0;
+      node_sibling_skip[i] = '0;
       for (int j = 0; j < 9; j++)
         node_result[i][j] = '0;
       node_rec_first[i] = 0;
@@ -196,17 +206,18 @@
     logic [127:0] word;
     logic [31:0] lambda;
     logic [31:0] min_hessian;
+    logic [31:0] child_skip;
+    logic [31:0] sibling_skip;
     bit side;
     bit root;
     int parent;
     int user;
     int last;
 
-    path = $sformatf("tests/cases/%s_lanes%0d.txt", name, lanes);
+    path = $sformatf("%s/%s_lanes%0d.txt", CASES, name, lanes);
     fd = $fopen(path, "r");
     if (fd == 0)
-      fail($sformatf("no case file %s for LANES = %0d (run model/make_cases.py --lanes %0d)",
-                     path, lanes, lanes));
+      fail($sformatf("no case file %s for LANES = %0d (run make skip-src)", path, lanes));
     code = $fgets(line, fd);
     forever begin
       code = $fscanf(fd, "%s", token);
@@ -267,6 +278,12 @@
         if (code != 3)
           fail($sformatf("%s: node %0d is cut short", path, index));
         nodes++;
+      end else if (token == "skip") begin
+        code = $fscanf(fd, "%d %h %h", index, child_skip, sibling_skip);
+        if (code != 3 || index != nodes - 1)
+          fail($sformatf("%s: masks of node %0d out of order", path, index));
+        node_child_skip[index] = child_skip;
+        node_sibling_skip[index] = sibling_skip;
       end else begin
         fail($sformatf("%s: unknown line '%s'", path, token));
       end
@@ -640,6 +657,8 @@
       8'h02: return "COUNT";
       8'h03: return "LAMBDA";
       8'h04: return "MIN_HESSIAN";
+      8'h05: return "CHILD_SKIP";
+      8'h06: return "SIBLING_SKIP";
       8'h08: return "STATUS";
       8'h10: return "CHILD_SPLIT";
       8'h11: return "CHILD_GAIN";
@@ -859,7 +878,7 @@
     ring_noise_pct = 30;
 
     ring_read(ADDR_ID, id);
-    if (id[31:16] != 16'h4742 || id[15:8] != 8'd1 || id[7:0] < 6 || id[7:0] > 8)
+    if (id[31:16] != 16'h4742 || id[15:8] != REVISION || id[7:0] < 6 || id[7:0] > 8)
       fail($sformatf("ID reads %h", id));
     lanes = int'(id[7:0]);
     $display("ID %h: LANES = %0d", id, lanes);
@@ -1202,7 +1221,7 @@
 
     // addresses outside the map
     foreach (tags[i]) tags[i] = 0;
-    tags[0] = ring_push(KIND_READ, 8'h05, 32'd0);
+    tags[0] = ring_push(KIND_READ, 8'h07, 32'd0);
     tags[1] = ring_push(KIND_READ, 8'h09, 32'd0);
     tags[2] = ring_push(KIND_READ, 8'h18, 32'd0);
     tags[3] = ring_push(KIND_WRITE, 8'hff, 32'h1234);
@@ -1268,7 +1287,7 @@
     expect_response(tags[8], KIND_ACCEPTED, node_count[0], "COUNT while busy");
     expect_response(tags[9], KIND_ACCEPTED, node_lambda[0], "LAMBDA while busy");
     expect_response(tags[10], KIND_ACCEPTED, node_min_hessian[0], "MIN_HESSIAN while busy");
-    expect_response(tags[11], KIND_ACCEPTED, {16'h4742, 8'd1, 8'(lanes)}, "ID while busy");
+    expect_response(tags[11], KIND_ACCEPTED, {16'h4742, REVISION, 8'(lanes)}, "ID while busy");
     finish_node(0);
     read_expect(ADDR_CONTROL, control_word(0, 1'b0));
 
@@ -1445,6 +1464,146 @@
     run_node(1);
   endtask
 
+  // feature skip
+
+  function automatic logic [31:0] skip_value(input logic [31:0] written);
+    return written & ((32'd1 << lanes) - 32'd1);
+  endfunction
+
+  task automatic write_masks(input logic [31:0] child, input logic [31:0] sibling);
+    ring_write(ADDR_CHILD_SKIP, child, 1'b1);
+    ring_write(ADDR_SIBLING_SKIP, sibling, 1'b1);
+  endtask
+
+  task automatic read_masks(input logic [31:0] child, input logic [31:0] sibling);
+    read_expect(ADDR_CHILD_SKIP, skip_value(child));
+    read_expect(ADDR_SIBLING_SKIP, skip_value(sibling));
+  endtask
+
+  // record stalls and scan length
+  task automatic check_schedule(input int n);
+    longint scan;
+    longint limit;
+    scan = node_last_beat[n] - node_last_record[n];
+    limit = longint'((node_root[n] ? 1 : 2) * lanes * 128 + SCAN_LATENCY);
+    if (node_stalls[n] != 0)
+      fail($sformatf("node %0d: %0d record stalls", n, node_stalls[n]));
+    if (scan > limit)
+      fail($sformatf("node %0d: scan took %0d cycles, limit %0d", n, scan, limit));
+  endtask
+
+  task automatic run_masked(input int n);
+    if (!node_root[n])
+      send_parent(node_parent[n]);
+    write_masks(node_child_skip[n], node_sibling_skip[n]);
+    read_masks(node_child_skip[n], node_sibling_skip[n]);
+    run_node(n);
+    check_schedule(n);
+  endtask
+
+  task automatic test_skip_masks();
+    int tags[8];
+    logic [31:0] every;
+    logic [31:0] odd;
+    logic [31:0] even;
+    rec_gap_pct = 0;
+    hout_ready_pct = 100;
+    every = skip_value(32'hffffffff);
+    odd = 32'haa & every;
+    even = 32'h55 & every;
+
+    // both clear after the ring reset of bring-up, each bit held apart, unused bits dropped
+    read_masks(32'd0, 32'd0);
+    ring_write(ADDR_CHILD_SKIP, 32'hffffffff, 1'b1);
+    read_masks(32'hffffffff, 32'd0);
+    ring_write(ADDR_SIBLING_SKIP, ~every, 1'b1);
+    read_masks(32'hffffffff, 32'd0);
+    write_masks(odd, even);
+    read_masks(odd, even);
+    write_masks(~odd, ~even);
+    read_masks(even, odd);
+
+    // k0, child 0x2A and sibling 0x15 at six lanes, with mask writes refused in the ring
+    // cycles after the start and again while the records stream
+    send_parent(node_parent[0]);
+    write_masks(node_child_skip[0], node_sibling_skip[0]);
+    configure(0);
+    offer_records(0);
+    ring_settle();
+    tags[0] = ring_push(KIND_WRITE, ADDR_CONTROL, control_word(0, 1'b1), 0);
+    tags[1] = ring_push(KIND_WRITE, ADDR_CHILD_SKIP, node_sibling_skip[0]);
+    tags[2] = ring_push(KIND_WRITE, ADDR_SIBLING_SKIP, node_child_skip[0]);
+    tags[3] = ring_push(KIND_READ, ADDR_CHILD_SKIP, 32'd0);
+    tags[4] = ring_push(KIND_READ, ADDR_SIBLING_SKIP, 32'd0);
+    expect_response(tags[0], KIND_ACCEPTED, control_word(0, 1'b1), "start of node 0");
+    expect_response(tags[1], KIND_REFUSED, 32'd0, "CHILD_SKIP write in the ring cycle after a start");
+    expect_response(tags[2], KIND_REFUSED, 32'd0, "SIBLING_SKIP write two ring cycles after a start");
+    expect_response(tags[3], KIND_ACCEPTED, skip_value(node_child_skip[0]), "CHILD_SKIP after a refused write");
+    expect_response(tags[4], KIND_ACCEPTED, skip_value(node_sibling_skip[0]), "SIBLING_SKIP after a refused write");
+    wait_records(0, 300);
+    ring_write(ADDR_CHILD_SKIP, 32'd0, 1'b0);
+    ring_write(ADDR_SIBLING_SKIP, 32'd0, 1'b0);
+    read_masks(node_child_skip[0], node_sibling_skip[0]);
+    finish_node(0);
+    check_schedule(0);
+
+    // k1 and k2 with every feature skipped on one side and one left on the other, k3 with
+    // the lowest feature of a tie skipped, k4 and k5 roots with SIBLING_SKIP set, k6 with the
+    // masks of k0
+    for (int n = 1; n <= 6; n++)
+      run_masked(n);
+
+    // a ring reset while idle clears both masks, and k7 runs without writing them
+    write_masks(32'hffffffff, 32'hffffffff);
+    ring_settle();
+    ring_rst_level = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    #1.0;
+    ring_rst_level = 1'b1;
+    for (int i = 0; i < 2; i++)
+      tags[i] = ring_push(KIND_READ, ADDR_CHILD_SKIP, 32'd0);
+    tags[2] = ring_push(KIND_READ, ADDR_CHILD_SKIP, 32'd0);
+    tags[3] = ring_push(KIND_READ, ADDR_SIBLING_SKIP, 32'd0);
+    for (int i = 0; i < 2; i++)
+      expect_dropped(tags[i], $sformatf("word %0d after the ring reset", i));
+    expect_response(tags[2], KIND_ACCEPTED, 32'd0, "CHILD_SKIP in the first ring cycle after a ring reset");
+    expect_response(tags[3], KIND_ACCEPTED, 32'd0, "SIBLING_SKIP after a ring reset");
+    read_expect(ADDR_STATUS, STATUS_READY);
+    send_parent(node_parent[7]);
+    run_node(7);
+    check_schedule(7);
+
+    // k8 abandoned by a core reset in mid-stream. The station keeps its masks through the
+    // reset, and those of k9 are written right after it.
+    write_masks(node_child_skip[8], node_sibling_skip[8]);
+    configure(8);
+    offer_records(8);
+    start_node(8);
+    wait_records(8, 1000);
+    if (node_accepted[8] >= node_count[8])
+      fail("k8 ended before the core reset");
+    core_reset_pulse(5);
+    core_release();
+    tags[0] = ring_push(KIND_READ, ADDR_CHILD_SKIP, 32'd0);
+    tags[1] = ring_push(KIND_READ, ADDR_SIBLING_SKIP, 32'd0);
+    tags[2] = ring_push(KIND_WRITE, ADDR_CHILD_SKIP, node_child_skip[9]);
+    tags[3] = ring_push(KIND_WRITE, ADDR_SIBLING_SKIP, node_sibling_skip[9]);
+    expect_response(tags[0], KIND_ACCEPTED, skip_value(node_child_skip[8]), "CHILD_SKIP in the first ring cycle after a core reset");
+    expect_response(tags[1], KIND_ACCEPTED, skip_value(node_sibling_skip[8]), "SIBLING_SKIP after a core reset");
+    expect_response(tags[2], KIND_ACCEPTED, node_child_skip[9], "CHILD_SKIP write after a core reset");
+    expect_response(tags[3], KIND_ACCEPTED, node_sibling_skip[9], "SIBLING_SKIP write after a core reset");
+    read_masks(node_child_skip[9], node_sibling_skip[9]);
+    expect_core_reset = 1'b1;
+    wait_ready();
+    ring_write(ADDR_STATUS, STATUS_CORE_RESET, 1'b1);
+    expect_core_reset = 1'b0;
+    read_expect(ADDR_STATUS, STATUS_READY);
+    flush_records();
+    send_parent(node_parent[9]);
+    run_node(9);
+    check_schedule(9);
+  endtask
+
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test))
@@ -1462,6 +1621,7 @@
       "prefetch": test_prefetch();
       "root_mixed": test_root_mixed();
       "result_reset": test_result_reset();
+      "skip_masks": test_skip_masks();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (hout_queue.size() != 0 || rec_queue.size() != 0 || hin_parent.size() != 0)
