Release 1.1 read limit: testbench change, applied by make to a copy of tb/

diff -ruN a/tb/pecan_tlu_tb.sv b/tb/pecan_tlu_tb.sv
--- a/tb/pecan_tlu_tb.sv
+++ b/tb/pecan_tlu_tb.sv
@@ -21,6 +21,7 @@
   localparam int REGISTER_COLOR_HI = 5;
   localparam int REGISTER_TILE_COUNT = 6;
   localparam int REGISTER_STATUS = 7;
+  localparam int REGISTER_READ_LIMIT = 8;
 
   // Clocks and resets
   logic core_clk;
@@ -414,7 +415,11 @@
 
   function automatic void expect_walk(input surface_t surface);
     tile_entry_t entry;
+    int index;
     walk_number++;
+    index = surface_index_of(surface);
+    walk_read_limit[index] = ring_read_limit;
+    walk_reset_epoch[index] = reset_epoch;
     for (int tile = 0; tile < int'(surface.tile_count); tile++) begin
       entry.surface = surface;
       entry.tile = 16'(tile);
@@ -427,10 +432,48 @@
     configure(surface.meta_base, surface.color_base, surface.tile_count);
     ring_write(REGISTER_CONTROL, 32'd1);
     expect_walk(surface);
-    $display("[%0t] walk %0d started: %0d tiles, metadata at %h, colors at %h", $realtime, walk_number,
-             surface.tile_count, surface.meta_base, surface.color_base);
+    $display("[%0t] walk %0d started: %0d tiles, metadata at %h, colors at %h, read limit %0d", $realtime,
+             walk_number, surface.tile_count, surface.meta_base, surface.color_base, ring_read_limit);
   endtask
 
+  task automatic set_read_limit(input int limit);
+    ring_write(REGISTER_READ_LIMIT, 32'(limit));
+    $display("[%0t] READ_LIMIT written with %0d", $realtime, limit);
+  endtask
+
+  task automatic wait_presented(input surface_t surface);
+    int index;
+    index = surface_index_of(surface);
+    while (!l2_first_presented.exists(index)) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  // Most reads outstanding just after a read of the walk was presented
+  function automatic int outstanding_peak(input surface_t surface);
+    int index;
+    index = surface_index_of(surface);
+    if (!l2_outstanding_peak.exists(index)) begin
+      return 0;
+    end
+    return l2_outstanding_peak[index];
+  endfunction
+
+  // Check that a limited walk reached its limit, or that a walk at no limit went past a given count
+  function automatic void check_limit_reached(input string label, input surface_t surface, input int limit,
+                                              input int beyond);
+    int peak;
+    peak = outstanding_peak(surface);
+    $display("[%0t] %s: at most %0d reads outstanding, read limit %0d", $realtime, label, peak, limit);
+    if (limit != 0 && peak != limit) begin
+      fail($sformatf("%s: at most %0d reads outstanding, though the read limit is %0d", label, peak, limit));
+    end
+    if (limit == 0 && peak <= beyond) begin
+      fail($sformatf("%s: at most %0d reads outstanding with no read limit, expected more than %0d", label, peak,
+                     beyond));
+    end
+  endfunction
+
   task automatic wait_consumed(input string label);
     while (min_consumed() < tile_stream.size()) begin
       @(posedge core_clk);
@@ -532,9 +575,11 @@
     ring_drain();
     @(negedge ring_clk);
     test_mode = 1'b1;
-    for (int index = 2; index < 7; index++) begin
-      ring_write(index, 32'hc3c3_3c3c ^ 32'(index));
-      ring_read_checked(index);
+    for (int index = 2; index < 9; index++) begin
+      if (index != REGISTER_STATUS) begin
+        ring_write(index, 32'hc3c3_3c3c ^ 32'(index));
+        ring_read_checked(index);
+      end
     end
     ring_drain();
     @(posedge ring_clk);
@@ -545,7 +590,7 @@
     ring_rst_n = 1'b1;
     $display("[%0t] ring reset pin low over one ring edge in test mode", $realtime);
     repeat (4) @(posedge ring_clk);
-    for (int index = 2; index < 8; index++) begin
+    for (int index = 2; index < 9; index++) begin
       ring_read_checked(index);
     end
     ring_drain();
@@ -611,6 +656,7 @@
   task automatic test_workload();
     surface_t surface;
     int expected_requests;
+    int requests;
     real rate;
     l2_metadata_burst = 1;
     surface = make_surface(0, FRAGMENTS_WORKLOAD, 40, 0);
@@ -629,6 +675,29 @@
     if (rate > 160.0) begin
       fail($sformatf("workload: %0.1f cycles per tile, above 160", rate));
     end
+    check_limit_reached("workload", surface, 0, 16);
+
+    // Mark the end of the unlimited tiles, so that an activity window can stop there
+    $display("FIGURE workload_unlimited_end_ns %0d", longint'($realtime));
+
+    // Sustained tiles again at a read limit of 16
+    set_read_limit(16);
+    requests = l2_requests;
+    surface = make_surface(37, FRAGMENTS_WORKLOAD, 10, 0);
+    start_walk(surface);
+    wait_consumed("workload at a read limit of 16");
+    check_status("after the workload at a read limit of 16", 0, 0, 0, 0, 0, 0, 10);
+    expected_requests = 0;
+    for (int tile = 0; tile < 10; tile++) begin
+      expected_requests += METADATA_LINES + tile_color_beats(surface, tile);
+    end
+    if (l2_requests - requests != expected_requests) begin
+      fail($sformatf("workload at a read limit of 16: %0d L2 reads, expected %0d", l2_requests - requests,
+                     expected_requests));
+    end
+    check_limit_reached("workload at a read limit of 16", surface, 16, 0);
+    rate = tile_rate(40, 49);
+    $display("FIGURE tile_cycles_limit_16 %0.1f", rate);
   endtask
 
   // Random tiles of one to four fragments with invalid pointers
@@ -720,6 +789,56 @@
     start_walk(surface);
     wait_consumed("clean walk");
     check_status("after a clean walk", 0, 0, 0, 0, 0, 0, 3);
+    test_limit_strays();
+  endtask
+
+  // Stray beats between walks and in a limited walk, then another limited walk
+  task automatic test_limit_strays();
+    surface_t surface;
+    int strays;
+    int waited;
+    l2_latency_min = 4;
+    l2_latency_max = 40;
+    l2_hold_walk = -1;
+
+    // Give stray beats while nothing is outstanding
+    strays = l2_stray_beats;
+    l2_stray_requests = 4;
+    waited = 0;
+    while (l2_stray_requests > 0 && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    repeat (4) @(posedge core_clk);
+    $display("[%0t] %0d stray beats between walks, %0d reads outstanding", $realtime, l2_stray_beats - strays,
+             l2_outstanding);
+    if (l2_stray_beats - strays != 4) begin
+      fail($sformatf("limit strays: %0d stray beats between walks, expected 4", l2_stray_beats - strays));
+    end
+    check_status("after stray beats between walks", 0, 0, 0, 0, 0, 1, 3);
+
+    // Give stray beats in a walk at a read limit of 2
+    set_read_limit(2);
+    strays = l2_stray_beats;
+    l2_stray_requests = 6;
+    surface = make_surface(48, FRAGMENTS_ONE, 2, 0);
+    start_walk(surface);
+    wait_consumed("walk at a read limit of 2 with stray beats");
+    $display("[%0t] %0d stray beats in the walk at a read limit of 2", $realtime, l2_stray_beats - strays);
+    if (l2_stray_beats == strays) begin
+      fail("limit strays: no stray beat in the limited walk");
+    end
+    check_status("after the limited walk with stray beats", 0, 0, 0, 0, 0, 1, 2);
+    check_limit_reached("walk at a read limit of 2 with stray beats", surface, 2, 0);
+
+    // Run another limited walk
+    l2_stray_requests = 0;
+    set_read_limit(1);
+    surface = make_surface(49, FRAGMENTS_ONE, 1, 0);
+    start_walk(surface);
+    wait_consumed("walk at a read limit of 1 after stray beats");
+    check_status("after the walk at a read limit of 1 that followed stray beats", 0, 0, 0, 0, 0, 0, 1);
+    check_limit_reached("walk at a read limit of 1 after stray beats", surface, 1, 0);
   endtask
 
   // Slow shader with late releases over two odd walks back to back
@@ -879,9 +998,107 @@
              l2_hold_cycles_seen, in_flight);
     wait_consumed("walk after the reset with ID 64 held");
     check_status("after the reset with ID 64 held", 0, 0, 0, 0, 0, 0, 6);
+
+    // Lower the limit across a core reset, with the AR register stalled and then free at the reset edge
+    core_reset_to_limit(0, 45);
+    core_reset_to_limit(1, 47);
     $display("[%0t] %0d write-back beats checked", $realtime, writeback_beats);
   endtask
 
+  // Core reset in mid-walk with a request waiting behind a stalled AR register, then a start at a read limit
+  // of 1 that must wait for the old reads. The L2 holds the old reads for 300 to 400 cycles, so that many
+  // are still outstanding when the status shows the limited walk loaded.
+  task automatic core_reset_to_limit(input bit free_at_edge, input int index);
+    surface_t running;
+    surface_t limited;
+    string label;
+    int stalled;
+    int waited;
+    int presented;
+    int outstanding;
+    label = free_at_edge ? "core reset with the AR register free at the reset edge"
+                         : "core reset with the AR register stalled at the reset edge";
+    l2_latency_min = 300;
+    l2_latency_max = 400;
+    set_read_limit(0);
+    running = make_surface(index, FRAGMENTS_TWO, 24, 0);
+    start_walk(running);
+    wait_checked(tile_stream.size() - 24, 30);
+    set_read_limit(1);
+
+    // Stall AR for long enough that the next request waits behind it
+    l2_arready_force_low = 1;
+    stalled = 0;
+    waited = 0;
+    while (stalled < 4 && waited < 400) begin
+      @(posedge core_clk);
+      stalled = (axi_arvalid && !axi_arready) ? stalled + 1 : 0;
+      waited++;
+    end
+    if (stalled < 4) begin
+      fail($sformatf("%s: AR never stalled", label));
+    end
+    presented = l2_reset_presentations;
+    outstanding = l2_outstanding;
+    core_reset_assert();
+    if (outstanding < 30 || !axi_arvalid) begin
+      fail($sformatf("%s: %0d reads outstanding and arvalid %0d at the reset", label, outstanding, axi_arvalid));
+    end
+
+    // Free AR from the third edge, at which the reset clears the core, or hold it stalled past the reset
+    if (free_at_edge) begin
+      repeat (2) @(posedge core_clk);
+      l2_arready_force_low = 0;
+    end else begin
+      repeat (12) @(posedge core_clk);
+      if (!axi_arvalid) begin
+        fail($sformatf("%s: the waiting request left AR while arready was low", label));
+      end
+      l2_arready_force_low = 0;
+    end
+
+    // Start during the reset at a read limit of 1
+    limited = make_surface(index + 1, FRAGMENTS_ONE, 1, 0);
+    start_walk(limited);
+    repeat (8) @(posedge core_clk);
+
+    // Report the case that the reset edge met
+    if (l2_reset_edge_free != free_at_edge) begin
+      fail($sformatf("%s: the AR register was %s at edge %0d, where the reset cleared the core", label,
+                     l2_reset_edge_free ? "free" : "stalled", l2_reset_edge));
+    end else if (!free_at_edge && l2_reset_presentations == presented) begin
+      $display("[%0t] %s: AR register stalled at edge %0d, no request presented in the reset", $realtime, label,
+               l2_reset_edge);
+    end else if (!free_at_edge) begin
+      fail($sformatf("%s: %0d requests presented in the reset, expected none", label,
+                     l2_reset_presentations - presented));
+    end else if (l2_reset_presentations - presented == 1 && l2_reset_edge_id >= 0) begin
+      $display("[%0t] %s: AR register free at edge %0d, buffered request of ID %0d presented once", $realtime,
+               label, l2_reset_edge, l2_reset_edge_id);
+    end else begin
+      fail($sformatf("%s: %0d requests presented in the reset, expected the buffered one at edge %0d", label,
+                     l2_reset_presentations - presented, l2_reset_edge));
+    end
+
+    core_reset_release(0);
+    l2_latency_min = 16;
+    l2_latency_max = 32;
+    check_status($sformatf("after the %s", label), 1, 0, 0, 0, 0, 0, 0);
+    outstanding = l2_outstanding;
+    $display("[%0t] %s: walk at a read limit of 1 loaded with %0d reads outstanding", $realtime, label,
+             outstanding);
+    if (outstanding < 2) begin
+      fail($sformatf("%s: only %0d reads outstanding once the walk at a read limit of 1 had loaded", label,
+                     outstanding));
+    end
+    wait_presented(limited);
+    $display("[%0t] %s: first read of the limited walk presented in cycle %0d, the last old read returned in cycle %0d",
+             $realtime, label, l2_first_presented[surface_index_of(limited)], l2_drained_cycle);
+    wait_consumed($sformatf("walk at a read limit of 1 after the %s", label));
+    check_status($sformatf("after the walk that followed the %s", label), 0, 0, 0, 0, 0, 0, 1);
+    check_limit_reached($sformatf("walk after the %s", label), limited, 1, 0);
+  endtask
+
   // Tiles of four fragments, late metadata lines and tiles that wait for a slow shader
   task automatic test_four_fragments();
     surface_t surface;
@@ -966,6 +1183,24 @@
     if (rate > 160.0) begin
       fail($sformatf("two planes: %0.1f cycles per tile, above 160", rate));
     end
+
+    // High read limits, with returns slow enough that the loader reaches them. Between them the two
+    // limits set every bit of the field but bits 0 to 2, which the smaller limits of other runs set.
+    l2_latency_min = 150;
+    l2_latency_max = 200;
+    set_read_limit(72);
+    surface = make_surface(52, FRAGMENTS_TWO, 2, 0);
+    start_walk(surface);
+    wait_consumed("two-plane walk at a read limit of 72");
+    check_status("after the walk at a read limit of 72", 0, 0, 0, 0, 0, 0, 2);
+    check_limit_reached("two-plane walk at a read limit of 72", surface, 72, 0);
+
+    set_read_limit(48);
+    surface = make_surface(53, FRAGMENTS_TWO, 2, 0);
+    start_walk(surface);
+    wait_consumed("two-plane walk at a read limit of 48");
+    check_status("after the walk at a read limit of 48", 0, 0, 0, 0, 0, 0, 2);
+    check_limit_reached("two-plane walk at a read limit of 48", surface, 48, 0);
   endtask
 
   // Ring reset alone in mid-traffic, with both synchronizer outcomes
@@ -996,6 +1231,23 @@
     start_walk(next);
     wait_consumed("walk after the second ring reset");
     check_status("after the second ring reset", 0, 0, 0, 0, 0, 0, 4);
+
+    // Keep a walk's read limit through a ring reset, and take the next walk at the cleared READ_LIMIT
+    set_read_limit(4);
+    running = make_surface(50, FRAGMENTS_ONE, 8, 0);
+    start_walk(running);
+    wait_checked(tile_stream.size() - 7, 0);
+    ring_reset_assert();
+    freeze_after_ring_reset(surface_index_of(running), walk_number);
+    repeat (8) @(posedge ring_clk);
+    next = make_surface(51, FRAGMENTS_TWO, 2, 0);
+    ring_reset_release(0, REGISTER_COLOR_HI, {24'd0, next.color_base[39:32]});
+    ring_read_checked(REGISTER_READ_LIMIT);
+    start_walk(next);
+    wait_consumed("walk after the ring reset in a walk at a read limit of 4");
+    check_status("after the ring reset in a limited walk", 0, 0, 0, 0, 0, 0, 2);
+    check_limit_reached("walk at a read limit of 4 through a ring reset", running, 4, 0);
+    check_limit_reached("walk after the ring reset cleared READ_LIMIT", next, 0, 4);
   endtask
 
   // Ring registers, forwarding and the words around a ring reset
@@ -1015,6 +1267,15 @@
       ring_write(index, 32'h5a5a_a5a5 ^ 32'(index));
       ring_read_checked(index);
     end
+
+    // Read limit, whose bits 31 to 7 read 0
+    ring_write(REGISTER_READ_LIMIT, 32'hffff_ffff);
+    ring_read(REGISTER_READ_LIMIT, echo);
+    if (echo !== 32'h0000_007f) begin
+      fail($sformatf("ring: READ_LIMIT read %h after a write of all ones", echo));
+    end
+    ring_write(REGISTER_READ_LIMIT, 32'h5a5a_a5a5 ^ 32'(REGISTER_READ_LIMIT));
+    ring_read_checked(REGISTER_READ_LIMIT);
     ring_write(REGISTER_VERSION, 32'h1234_5678);
     ring_write(REGISTER_STATUS, 32'hffff_ffff);
     ring_write(9, 32'h1111_2222);
@@ -1054,13 +1315,14 @@
     ring_reset_assert();
     repeat (6) @(posedge ring_clk);
     ring_reset_release(0, REGISTER_TILE_COUNT, 32'h0000_0003);
-    for (int index = 2; index < 8; index++) begin
+    for (int index = 2; index < 9; index++) begin
       ring_read_checked(index);
     end
+    ring_write(REGISTER_READ_LIMIT, 32'h0000_0055);
     ring_reset_assert();
     repeat (6) @(posedge ring_clk);
     ring_reset_release(1, REGISTER_META_HI, 32'h0000_00a5);
-    for (int index = 2; index < 8; index++) begin
+    for (int index = 2; index < 9; index++) begin
       ring_read_checked(index);
     end
 
@@ -1082,6 +1344,14 @@
     start_walk(surface);
     wait_consumed("walk after the ring register test");
     check_status("after the ring register test", 0, 0, 0, 0, 0, 0, 2);
+
+    // Run one more at a read limit of 3
+    set_read_limit(3);
+    surface = make_surface(38, FRAGMENTS_ONE, 1, 0);
+    start_walk(surface);
+    wait_consumed("walk at a read limit of 3");
+    check_status("after the walk at a read limit of 3", 0, 0, 0, 0, 0, 0, 1);
+    check_limit_reached("walk at a read limit of 3", surface, 3, 0);
   endtask
 
   // Core and ring resets that overlap with reads in flight
@@ -1161,6 +1431,77 @@
     configure(40'h7f_1234_5800, 40'h7e_5678_c000, 16'd3);
     wait_consumed("walk with registers rewritten after its start");
     check_status("after the last walk", 0, 0, 0, 0, 0, 0, 3);
+    test_limit_writes();
+  endtask
+
+  // READ_LIMIT written in mid-walk, while a start is pending and between walks
+  task automatic test_limit_writes();
+    surface_t first;
+    surface_t second;
+    surface_t third;
+    surface_t fourth;
+    surface_t fifth;
+    int tiles;
+    longint written;
+    l2_latency_min = 8;
+    l2_latency_max = 24;
+    tiles = tile_stream.size();
+
+    // Raise the limit in mid-walk, which must wait for the next start
+    set_read_limit(2);
+    first = make_surface(40, FRAGMENTS_ONE, 2, 0);
+    start_walk(first);
+    wait_checked(tiles + 1, 0);
+    set_read_limit(16);
+    written = core_cycle;
+
+    // Start a walk that waits with a limit of 16, then lower the register while it waits and while it runs
+    second = make_surface(41, FRAGMENTS_WORKLOAD, 4, 0);
+    start_walk(second);
+    set_read_limit(1);
+    check_status("with a walk at a read limit of 16 pending", 1, 1, 0, 0, 0, 0, -1);
+    wait_presented(second);
+    wait_checked(tiles + 3, 0);
+    set_read_limit(5);
+    l2_window_surface = surface_index_of(second);
+    l2_window_peak = 0;
+    wait_consumed("walks with READ_LIMIT written in mid-walk and while a start waits");
+    check_status("after the walks with READ_LIMIT rewritten", 0, 0, 0, 0, 0, 0, 4);
+    check_limit_reached("walk with the limit raised in mid-walk", first, 2, 0);
+    if (l2_last_presented[surface_index_of(first)] <= written) begin
+      fail("limit writes: the walk at a read limit of 2 presented no read after the limit was raised");
+    end
+    check_limit_reached("walk with the limit lowered while it waited", second, 16, 0);
+    $display("[%0t] at most %0d reads outstanding after READ_LIMIT was lowered to 5 in mid-walk", $realtime,
+             l2_window_peak);
+    if (l2_window_peak != 16) begin
+      fail($sformatf("limit writes: at most %0d reads outstanding after the limit was lowered in mid-walk, expected 16",
+                     l2_window_peak));
+    end
+    l2_window_surface = -1;
+
+    // Walks at the limits written between them
+    third = make_surface(42, FRAGMENTS_ONE, 1, 0);
+    start_walk(third);
+    wait_consumed("walk at the limit written in the walk before");
+    check_status("after the walk at a read limit of 5", 0, 0, 0, 0, 0, 0, 1);
+    check_limit_reached("walk at the limit written in the walk before", third, 5, 0);
+
+    set_read_limit(1);
+    fourth = make_surface(43, FRAGMENTS_ONE, 1, 0);
+    start_walk(fourth);
+    wait_consumed("walk at a read limit of 1");
+    check_status("after the walk at a read limit of 1", 0, 0, 0, 0, 0, 0, 1);
+    check_limit_reached("walk at a read limit of 1", fourth, 1, 0);
+
+    l2_latency_min = 32;
+    l2_latency_max = 48;
+    set_read_limit(0);
+    fifth = make_surface(44, FRAGMENTS_TWO, 2, 0);
+    start_walk(fifth);
+    wait_consumed("walk with the limit written back to 0");
+    check_status("after the walk with the limit written back to 0", 0, 0, 0, 0, 0, 0, 2);
+    check_limit_reached("walk with the limit written back to 0", fifth, 0, 16);
   endtask
 
   // Run the selected test
diff -ruN a/tb/tlu_tb_l2.sv b/tb/tlu_tb_l2.sv
--- a/tb/tlu_tb_l2.sv
+++ b/tb/tlu_tb_l2.sv
@@ -255,6 +255,35 @@
     end
   endfunction
 
+  // Count a new presentation on AR against the limit of the walk that it reads for
+  function automatic void count_presentation(input logic [6:0] id, input logic [39:0] address);
+    int surface_index;
+    line_ref_t found;
+    int limit;
+    if (!find_line(address, surface_index, found)) begin
+      surface_index = -1;
+    end
+    limit = read_limit_of(surface_index);
+    if (limit != 0 && l2_outstanding >= limit) begin
+      fail($sformatf("l2: read of ID %0d presented with %0d reads outstanding, at a read limit of %0d",
+                     id, l2_outstanding, limit));
+    end
+    l2_outstanding++;
+    if (surface_index >= 0) begin
+      if (!l2_first_presented.exists(surface_index)) begin
+        l2_first_presented[surface_index] = core_cycle + 1;
+        l2_outstanding_peak[surface_index] = 0;
+      end
+      l2_last_presented[surface_index] = core_cycle + 1;
+      if (l2_outstanding > l2_outstanding_peak[surface_index]) begin
+        l2_outstanding_peak[surface_index] = l2_outstanding;
+      end
+      if (surface_index == l2_window_surface && l2_outstanding > l2_window_peak) begin
+        l2_window_peak = l2_outstanding;
+      end
+    end
+  endfunction
+
   // Build a beat for an ID that is not in flight
   function automatic beat_t stray_beat();
     beat_t beat;
@@ -277,6 +306,8 @@
   task automatic serve_cycle();
     int chosen;
     bit ready_now;
+    bit in_reset;
+    bit edge_request;
 
     // Keep the bus idle until power-up reset has acted on the outputs
     if (l2_power_up) begin
@@ -295,6 +326,16 @@
       fail("l2: axi_rready low while the core domain is out of reset");
     end
 
+    // Find the edge at which a core reset clears the core, where axi_rready falls, and whether the AR
+    // register was free at it
+    if (core_reset_low_edges == 0) begin
+      l2_reset_edge = 0;
+    end else if (l2_reset_edge == 0 && !rready) begin
+      l2_reset_edge = core_reset_low_edges;
+      l2_reset_edge_free = !(previous_arvalid && !previous_arready);
+      l2_reset_edge_id = -1;
+    end
+
     // Check that a waiting request holds still
     if (previous_arvalid && !previous_arready) begin
       if (!arvalid) begin
@@ -303,12 +344,28 @@
         fail($sformatf("l2: AR request changed before arready (ID %0d to %0d)", previous_arid, arid));
       end
     end
+
+    // Check new requests against the core reset. The buffered request may enter an AR register that is
+    // free at the edge at which the reset clears the core, once, and is counted like any other read.
     if (arvalid && !(previous_arvalid && !previous_arready)) begin
       request_first_cycle = int'(core_cycle);
-      if (core_reset_low_edges >= 3 || (core_reset_low_edges == 0 && core_reset_high_edges < 3)) begin
+      in_reset = core_reset_low_edges >= 3 || (core_reset_low_edges == 0 && core_reset_high_edges < 3);
+      edge_request = (l2_reset_edge == 3 || l2_reset_edge == 4) && core_reset_low_edges == l2_reset_edge
+                     && l2_reset_edge_free && l2_reset_edge_id < 0;
+      if (in_reset) begin
+        l2_reset_presentations++;
+      end
+      if (edge_request) begin
+        l2_reset_edge_id = int'(arid);
+      end else if (in_reset) begin
         fail($sformatf("l2: new AR request (ID %0d) while the core domain is in reset", arid));
       end
       check_color_order(araddr);
+      count_presentation(arid, araddr);
+      if (edge_request) begin
+        $display("[%0t] l2: buffered request of ID %0d presented at edge %0d of a core reset, %0d reads outstanding",
+                 $realtime, arid, l2_reset_edge, l2_outstanding);
+      end
     end
 
     // Release held metadata beats
@@ -361,6 +418,12 @@
       end else begin
         in_flight[current.id] = 0;
         l2_in_flight--;
+        l2_outstanding--;
+        if (l2_outstanding < 0) begin
+          fail($sformatf("bench: beat of ID %0d returned with no read outstanding", current.id));
+        end else if (l2_outstanding == 0) begin
+          l2_drained_cycle = core_cycle + 1;
+        end
         if (current.first) begin
           l2_hold_returned = 1;
         end
diff -ruN a/tb/tlu_tb_pkg.sv b/tb/tlu_tb_pkg.sv
--- a/tb/tlu_tb_pkg.sv
+++ b/tb/tlu_tb_pkg.sv
@@ -69,6 +69,24 @@
   int l2_hold_cycles_seen;
   bit l2_hold_returned;
 
+  // Read limit of each walk, by surface, and the reads outstanding at the AR and R ports
+  int ring_read_limit;
+  int walk_read_limit[int];
+  int walk_reset_epoch[int];
+  int l2_outstanding;
+  int l2_outstanding_peak[int];
+  longint l2_first_presented[int];
+  longint l2_last_presented[int];
+  int l2_window_surface;
+  int l2_window_peak;
+  longint l2_drained_cycle;
+
+  // Edge at which the last core reset cleared the core, the AR register there and the request it took
+  int l2_reset_presentations;
+  int l2_reset_edge;
+  bit l2_reset_edge_free;
+  int l2_reset_edge_id;
+
   // Shader model settings
   bit shader_shuffle;
   int shader_gap_rate;
@@ -137,6 +155,15 @@
     l2_late_colors = 0;
     l2_hold_cycles_seen = 0;
     l2_hold_returned = 0;
+    ring_read_limit = 0;
+    l2_outstanding = 0;
+    l2_window_surface = -1;
+    l2_window_peak = 0;
+    l2_drained_cycle = 0;
+    l2_reset_presentations = 0;
+    l2_reset_edge = 0;
+    l2_reset_edge_free = 0;
+    l2_reset_edge_id = -1;
     l2_in_flight = 0;
     l2_requests = 0;
     l2_error_beats = 0;
@@ -164,6 +191,11 @@
     tile_stream.delete();
     l2_started_tiles.delete();
     l2_metadata_arrival.delete();
+    walk_read_limit.delete();
+    walk_reset_epoch.delete();
+    l2_outstanding_peak.delete();
+    l2_first_presented.delete();
+    l2_last_presented.delete();
     ring_send_queue.delete();
     ring_results.delete();
     for (int port = 0; port < PORTS; port++) begin
@@ -227,6 +259,23 @@
     reset_epoch++;
   endfunction
 
+  // Limit in effect for a read of a surface. A core reset clears the core's copy at edge 3 or 4, so from
+  // the third edge on a walk started before the reset is taken at no limit.
+  function automatic int read_limit_of(input int surface_index);
+    int epoch;
+    if (surface_index < 0 || !walk_read_limit.exists(surface_index)) begin
+      return 0;
+    end
+    epoch = walk_reset_epoch[surface_index];
+    if (epoch == reset_epoch && core_reset_low_edges < 3) begin
+      return walk_read_limit[surface_index];
+    end
+    if (epoch == reset_epoch - 1 && core_reset_low_edges > 0 && core_reset_low_edges < 3) begin
+      return walk_read_limit[surface_index];
+    end
+    return 0;
+  endfunction
+
   // Key of one metadata line of one tile of one surface
   function automatic longint metadata_key(input int surface_index, input int tile, input int line);
     return 64'(surface_index) * 64'd2097152 + 64'(tile) * 64'd32 + 64'(line);
diff -ruN a/tb/tlu_tb_ring.sv b/tb/tlu_tb_ring.sv
--- a/tb/tlu_tb_ring.sv
+++ b/tb/tlu_tb_ring.sv
@@ -15,7 +15,9 @@
   localparam logic [1:0] KIND_WRITE = 2'b01;
   localparam logic [1:0] KIND_READ = 2'b10;
   localparam logic [1:0] KIND_RESPONSE = 2'b11;
-  localparam logic [31:0] VERSION = 32'h0001_0000;
+  localparam logic [31:0] VERSION = 32'h0001_0001;
+  localparam int READ_LIMIT_INDEX = 8;
+  localparam int REGISTERS = 9;
   localparam int STATUS_INDEX = 7;
 
   typedef struct packed {
@@ -26,7 +28,7 @@
   } expected_t;
 
   expected_t expected[$];
-  logic [31:0] registers[8];
+  logic [31:0] registers[REGISTERS];
   bit data_next;
   logic [1:0] header_kind;
   logic [5:0] header_hop;
@@ -49,6 +51,7 @@
       4: return 32'hffff_c000;
       5: return 32'h0000_00ff;
       6: return 32'h0000_ffff;
+      8: return 32'h0000_007f;
       default: return 32'h0000_0000;
     endcase
   endfunction
@@ -89,16 +92,19 @@
       expect_word(word, 1, 0);
     end else if (header_kind == KIND_WRITE) begin
       expect_word(word, 1, 1);
-      if (index < 8) begin
+      if (index < REGISTERS) begin
         registers[index] = word & register_mask(index);
       end
+      if (index == READ_LIMIT_INDEX) begin
+        ring_read_limit = int'(registers[READ_LIMIT_INDEX]);
+      end
     end else if (header_kind != KIND_READ) begin
       fail("ring: bench sent a data word after an idle marker");
     end else if (index == STATUS_INDEX) begin
       expect_word('0, 0, 1);
     end else if (index == 0) begin
       expect_word(VERSION, 1, 1);
-    end else if (index < 8) begin
+    end else if (index < REGISTERS) begin
       expect_word(registers[index], 1, 1);
     end else begin
       expect_word('0, 1, 1);
@@ -116,6 +122,7 @@
     if (ring_reset_low_edges > 0) begin
       expected.delete();
       registers = '{default: '0};
+      ring_read_limit = 0;
       data_next = 0;
       if (ring_reset_low_edges >= 3 && out_valid) begin
         fail("ring: word sent on ring_out while the ring domain is in reset");
