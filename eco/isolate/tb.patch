Release 1.3 isolated tiles (DEBUG.ISOLATE): testbench change, applied by make to a copy of tb/ after the RTL change

diff -ruN a/tb/pecan_tlu_tb.sv b/tb/pecan_tlu_tb.sv
--- a/tb/pecan_tlu_tb.sv
+++ b/tb/pecan_tlu_tb.sv
@@ -22,6 +22,7 @@
   localparam int REGISTER_TILE_COUNT = 6;
   localparam int REGISTER_STATUS = 7;
   localparam int REGISTER_READ_LIMIT = 8;
+  localparam int REGISTER_DEBUG = 9;
 
   // Clocks and resets
   logic core_clk;
@@ -420,6 +421,7 @@
     index = surface_index_of(surface);
     walk_read_limit[index] = ring_read_limit;
     walk_reset_epoch[index] = reset_epoch;
+    walk_isolate[index] = ring_isolate;
     for (int tile = 0; tile < int'(surface.tile_count); tile++) begin
       entry.surface = surface;
       entry.tile = 16'(tile);
@@ -432,10 +434,47 @@
     configure(surface.meta_base, surface.color_base, surface.tile_count);
     ring_write(REGISTER_CONTROL, 32'd1);
     expect_walk(surface);
-    $display("[%0t] walk %0d started: %0d tiles, metadata at %h, colors at %h, read limit %0d", $realtime,
-             walk_number, surface.tile_count, surface.meta_base, surface.color_base, ring_read_limit);
+    $display("[%0t] walk %0d started: %0d tiles, metadata at %h, colors at %h, read limit %0d, ISOLATE %0d",
+             $realtime, walk_number, surface.tile_count, surface.meta_base, surface.color_base, ring_read_limit,
+             ring_isolate);
   endtask
 
+  task automatic set_isolate(input int isolate);
+    ring_write(REGISTER_DEBUG, 32'(isolate));
+    $display("[%0t] DEBUG written with %0d", $realtime, isolate);
+  endtask
+
+  function automatic int overlaps_of(input surface_t surface);
+    int index;
+    index = surface_index_of(surface);
+    return l2_overlaps.exists(index) ? l2_overlaps[index] : 0;
+  endfunction
+
+  // Check that an isolated walk kept its tiles apart on the L2, or that a walk at ISOLATE 0 overlapped them
+  function automatic void check_isolated(input string label, input surface_t surface, input bit isolated);
+    int overlaps;
+    overlaps = overlaps_of(surface);
+    $display("[%0t] %s: %0d reads presented while a read of another tile was outstanding, ISOLATE %0d", $realtime,
+             label, overlaps, isolated);
+    if (isolated && overlaps != 0) begin
+      fail($sformatf("%s: %0d reads presented while a read of another tile was outstanding, at ISOLATE 1", label,
+                     overlaps));
+    end
+    if (!isolated && overlaps == 0) begin
+      fail($sformatf("%s: no read presented while a read of another tile was outstanding, at ISOLATE 0", label));
+    end
+  endfunction
+
+  // Tiles of a walk that had started, counted from tile 0
+  function automatic int tiles_started(input int surface_index);
+    int started;
+    started = 0;
+    while (l2_started_tiles.exists(65536 * surface_index + started)) begin
+      started++;
+    end
+    return started;
+  endfunction
+
   task automatic set_read_limit(input int limit);
     ring_write(REGISTER_READ_LIMIT, 32'(limit));
     $display("[%0t] READ_LIMIT written with %0d", $realtime, limit);
@@ -543,8 +582,17 @@
 
   // Release the ring reset, then send a word in the last cycle that is dropped and one in the first that counts
   task automatic ring_reset_release(input bit late, input int index, input logic [31:0] data);
-    longint first_edge;
     logic [31:0] echo;
+    ring_reset_release_request(late, 2'b01, index, data, echo);
+    if (echo !== data) begin
+      fail($sformatf("ring: first write after the ring reset echoed %h, sent %h", echo, data));
+    end
+  endtask
+
+  // Release the ring reset with a request of either kind in the first cycle that counts
+  task automatic ring_reset_release_request(input bit late, input logic [1:0] kind, input int index,
+                                            input logic [31:0] data, output logic [31:0] result);
+    longint first_edge;
     @(posedge ring_clk);
     #(RING_PERIOD / 2.0);
     if (late) begin
@@ -556,15 +604,12 @@
     end
     ring_rst_n = 1'b1;
     ring_push(1'b1, {2'b00, 30'h15a5_0c3c}, 1, first_edge);
-    ring_push(1'b1, ring_header(2'b01, 0, index), 0, first_edge + 1);
+    ring_push(1'b1, ring_header(kind, 0, index), 0, first_edge + 1);
     ring_push(1'b1, data, 0, first_edge + 2);
     $display("[%0t] ring reset released just %s a clock edge, words sent in ring cycles %0d and %0d", $realtime,
              late ? "after" : "before", first_edge, first_edge + 1);
     ring_drain();
-    ring_result(echo);
-    if (echo !== data) begin
-      fail($sformatf("ring: first write after the ring reset echoed %h, sent %h", echo, data));
-    end
+    ring_result(result);
   endtask
 
   // In test mode the ring reset follows its pin past the synchronizer, as in a scan capture cycle (here
@@ -575,7 +620,7 @@
     ring_drain();
     @(negedge ring_clk);
     test_mode = 1'b1;
-    for (int index = 2; index < 9; index++) begin
+    for (int index = 2; index < 10; index++) begin
       if (index != REGISTER_STATUS) begin
         ring_write(index, 32'hc3c3_3c3c ^ 32'(index));
         ring_read_checked(index);
@@ -590,7 +635,7 @@
     ring_rst_n = 1'b1;
     $display("[%0t] ring reset pin low over one ring edge in test mode", $realtime);
     repeat (4) @(posedge ring_clk);
-    for (int index = 2; index < 9; index++) begin
+    for (int index = 2; index < 10; index++) begin
       ring_read_checked(index);
     end
     ring_drain();
@@ -676,6 +721,7 @@
       fail($sformatf("workload: %0.1f cycles per tile, above 160", rate));
     end
     check_limit_reached("workload", surface, 0, 16);
+    check_isolated("workload", surface, 0);
 
     // Mark the end of the unlimited tiles, so that an activity window can stop there
     $display("FIGURE workload_unlimited_end_ns %0d", longint'($realtime));
@@ -698,6 +744,26 @@
     check_limit_reached("workload at a read limit of 16", surface, 16, 0);
     rate = tile_rate(40, 49);
     $display("FIGURE tile_cycles_limit_16 %0.1f", rate);
+
+    // Sustained tiles one at a time, after the power window
+    set_read_limit(0);
+    set_isolate(1);
+    requests = l2_requests;
+    surface = make_surface(54, FRAGMENTS_WORKLOAD, 8, 0);
+    start_walk(surface);
+    wait_consumed("workload at ISOLATE 1");
+    check_status("after the workload at ISOLATE 1", 0, 0, 0, 0, 0, 0, 8);
+    expected_requests = 0;
+    for (int tile = 0; tile < 8; tile++) begin
+      expected_requests += METADATA_LINES + tile_color_beats(surface, tile);
+    end
+    if (l2_requests - requests != expected_requests) begin
+      fail($sformatf("workload at ISOLATE 1: %0d L2 reads, expected %0d", l2_requests - requests,
+                     expected_requests));
+    end
+    check_isolated("workload at ISOLATE 1", surface, 1);
+    rate = tile_rate(50, 57);
+    $display("FIGURE tile_cycles_isolate %0.1f", rate);
   endtask
 
   // Random tiles of one to four fragments with invalid pointers
@@ -839,6 +905,58 @@
     wait_consumed("walk at a read limit of 1 after stray beats");
     check_status("after the walk at a read limit of 1 that followed stray beats", 0, 0, 0, 0, 0, 0, 1);
     check_limit_reached("walk at a read limit of 1 after stray beats", surface, 1, 0);
+    test_isolate_strays();
+  endtask
+
+  // Give stray beats while nothing is outstanding and wait until they are all out
+  task automatic give_strays(input string label, input int count, input int tiles);
+    int strays;
+    int waited;
+    strays = l2_stray_beats;
+    l2_stray_requests = count;
+    waited = 0;
+    while (l2_stray_requests > 0 && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    repeat (4) @(posedge core_clk);
+    $display("[%0t] %0d stray beats %s, %0d reads outstanding", $realtime, l2_stray_beats - strays, label,
+             l2_outstanding);
+    if (l2_stray_beats - strays != count) begin
+      fail($sformatf("isolate strays: %0d stray beats %s, expected %0d", l2_stray_beats - strays, label, count));
+    end
+    check_status($sformatf("after stray beats %s", label), 0, 0, 0, 0, 0, 1, tiles);
+  endtask
+
+  // Stray beats between isolated walks and in them
+  task automatic test_isolate_strays();
+    surface_t surface;
+    int strays;
+    set_read_limit(0);
+    set_isolate(1);
+    give_strays("before an isolated walk", 4, 1);
+
+    // Run an isolated walk that takes stray beats
+    strays = l2_stray_beats;
+    l2_stray_requests = 8;
+    surface = make_surface(55, FRAGMENTS_TWO, 3, 0);
+    start_walk(surface);
+    wait_consumed("isolated walk with stray beats");
+    $display("[%0t] %0d stray beats in the isolated walk", $realtime, l2_stray_beats - strays);
+    if (l2_stray_beats == strays) begin
+      fail("isolate strays: no stray beat in the isolated walk");
+    end
+    check_status("after the isolated walk with stray beats", 0, 0, 0, 0, 0, 1, 3);
+    check_isolated("isolated walk with stray beats", surface, 1);
+
+    // Run another after stray beats between the two
+    l2_stray_requests = 0;
+    give_strays("between isolated walks", 4, 3);
+    surface = make_surface(56, FRAGMENTS_ONE, 2, 0);
+    start_walk(surface);
+    wait_consumed("isolated walk after stray beats");
+    check_status("after the isolated walk that followed stray beats", 0, 0, 0, 0, 0, 0, 2);
+    check_isolated("isolated walk after stray beats", surface, 1);
   endtask
 
   // Slow shader with late releases over two odd walks back to back
@@ -1002,6 +1120,10 @@
     // Lower the limit across a core reset, with the AR register stalled and then free at the reset edge
     core_reset_to_limit(0, 45);
     core_reset_to_limit(1, 47);
+
+    // Reset an isolated walk with many reads outstanding, and start an isolated walk that must wait for them
+    core_reset_to_isolate(0, 66);
+    core_reset_to_isolate(1, 68);
     $display("[%0t] %0d write-back beats checked", $realtime, writeback_beats);
   endtask
 
@@ -1099,6 +1221,82 @@
     check_limit_reached($sformatf("walk after the %s", label), limited, 1, 0);
   endtask
 
+  // Core reset in an isolated walk with a request waiting behind a stalled AR register, then a start at
+  // ISOLATE 1 whose first read must wait until every read from before the reset has returned. The L2 holds
+  // the old reads for 300 to 400 cycles.
+  task automatic core_reset_to_isolate(input bit free_at_edge, input int index);
+    surface_t running;
+    surface_t isolated;
+    string label;
+    int stalled;
+    int waited;
+    int outstanding;
+    longint drained;
+    longint first;
+    label = free_at_edge ? "isolated core reset with the AR register free at the reset edge"
+                         : "isolated core reset with the AR register stalled at the reset edge";
+    l2_latency_min = 300;
+    l2_latency_max = 400;
+    set_read_limit(0);
+    set_isolate(1);
+    running = make_surface(index, FRAGMENTS_TWO, 6, 0);
+    start_walk(running);
+    wait_checked(tile_stream.size() - 6, 30);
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
+    outstanding = l2_outstanding;
+    drained = l2_drained_cycle;
+    core_reset_assert();
+    if (outstanding < 20 || !axi_arvalid) begin
+      fail($sformatf("%s: %0d reads outstanding and arvalid %0d at the reset", label, outstanding, axi_arvalid));
+    end
+    if (free_at_edge) begin
+      repeat (2) @(posedge core_clk);
+    end else begin
+      repeat (12) @(posedge core_clk);
+    end
+    l2_arready_force_low = 0;
+
+    // Start during the reset at ISOLATE 1
+    isolated = make_surface(index + 1, FRAGMENTS_TWO, 2, 0);
+    start_walk(isolated);
+    repeat (8) @(posedge core_clk);
+    core_reset_release(0);
+    ring_read_checked(REGISTER_DEBUG);
+    l2_latency_min = 16;
+    l2_latency_max = 32;
+    check_status($sformatf("after the %s", label), 1, 0, 0, 0, 0, 0, 0);
+    outstanding = l2_outstanding;
+    $display("[%0t] %s: isolated walk loaded with %0d reads outstanding", $realtime, label, outstanding);
+    if (outstanding < 2) begin
+      fail($sformatf("%s: only %0d reads outstanding once the isolated walk had loaded", label, outstanding));
+    end
+
+    // Compare the first read of the new walk with the return of the last old read
+    wait_presented(isolated);
+    first = l2_first_presented[surface_index_of(isolated)];
+    $display("[%0t] %s: first read of the isolated walk presented in cycle %0d, the last old read returned in cycle %0d",
+             $realtime, label, first, l2_drained_cycle);
+    if (l2_drained_cycle == drained || first <= l2_drained_cycle) begin
+      fail($sformatf("%s: first read of the isolated walk presented in cycle %0d before the old reads had returned",
+                     label, first));
+    end
+    wait_consumed($sformatf("isolated walk after the %s", label));
+    check_status($sformatf("after the walk that followed the %s", label), 0, 0, 0, 0, 0, 0, 2);
+    check_isolated($sformatf("isolated walk after the %s", label), isolated, 1);
+  endtask
+
   // Tiles of four fragments, late metadata lines and tiles that wait for a slow shader
   task automatic test_four_fragments();
     surface_t surface;
@@ -1156,6 +1354,28 @@
     if (rate > 160.0) begin
       fail($sformatf("sustained: %0.1f cycles per tile, above 160", rate));
     end
+
+    // Isolated four-fragment tiles with a slow shader. From the third tile on, a tile's colors wait for reorder
+    // slots that only a release frees, while none of its reads is outstanding.
+    shader_start_delay = 200;
+    shader_release_delay = 400;
+    set_isolate(1);
+    surface = make_surface(70, FRAGMENTS_FOUR, 5, 0);
+    start_walk(surface);
+    wait_consumed("isolated four-fragment walk with a slow shader");
+    check_status("after isolated four-fragment tiles with a slow shader", 0, 0, 0, 0, 0, 0, 5);
+    check_isolated("isolated four-fragment walk with a slow shader", surface, 1);
+
+    // Isolated tiles with fast returns
+    shader_start_delay = 0;
+    shader_release_delay = 0;
+    l2_latency_min = 2;
+    l2_latency_max = 6;
+    surface = make_surface(71, FRAGMENTS_TWO, 4, 0);
+    start_walk(surface);
+    wait_consumed("isolated walk with fast returns");
+    check_status("after the isolated walk with fast returns", 0, 0, 0, 0, 0, 0, 4);
+    check_isolated("isolated walk with fast returns", surface, 1);
   endtask
 
   // Sustained tiles in which every block has two planes, with the workload's metadata returns and then without
@@ -1201,6 +1421,26 @@
     wait_consumed("two-plane walk at a read limit of 48");
     check_status("after the walk at a read limit of 48", 0, 0, 0, 0, 0, 0, 2);
     check_limit_reached("two-plane walk at a read limit of 48", surface, 48, 0);
+
+    // Isolated walks at read limits of 16 and 1
+    set_isolate(1);
+    set_read_limit(16);
+    surface = make_surface(57, FRAGMENTS_TWO, 2, 0);
+    start_walk(surface);
+    wait_consumed("isolated walk at a read limit of 16");
+    check_status("after the isolated walk at a read limit of 16", 0, 0, 0, 0, 0, 0, 2);
+    check_limit_reached("isolated walk at a read limit of 16", surface, 16, 0);
+    check_isolated("isolated walk at a read limit of 16", surface, 1);
+
+    l2_latency_min = 8;
+    l2_latency_max = 24;
+    set_read_limit(1);
+    surface = make_surface(58, FRAGMENTS_ONE, 2, 0);
+    start_walk(surface);
+    wait_consumed("isolated walk at a read limit of 1");
+    check_status("after the isolated walk at a read limit of 1", 0, 0, 0, 0, 0, 0, 2);
+    check_limit_reached("isolated walk at a read limit of 1", surface, 1, 0);
+    check_isolated("isolated walk at a read limit of 1", surface, 1);
   endtask
 
   // Ring reset alone in mid-traffic, with both synchronizer outcomes
@@ -1216,6 +1456,7 @@
     next = make_surface(14, FRAGMENTS_ANY, 6, 0);
     ring_reset_release(0, REGISTER_META_LO, next.meta_base[31:0]);
     ring_read_checked(REGISTER_TILE_COUNT);
+    ring_read_checked(REGISTER_DEBUG);
     start_walk(next);
     wait_consumed("walk after the first ring reset");
     check_status("after the first ring reset", 0, 0, 0, 0, 0, 0, 6);
@@ -1228,6 +1469,7 @@
     repeat (8) @(posedge ring_clk);
     next = make_surface(16, FRAGMENTS_TWO, 4, 0);
     ring_reset_release(1, REGISTER_COLOR_LO, next.color_base[31:0]);
+    ring_read_checked(REGISTER_DEBUG);
     start_walk(next);
     wait_consumed("walk after the second ring reset");
     check_status("after the second ring reset", 0, 0, 0, 0, 0, 0, 4);
@@ -1243,24 +1485,104 @@
     next = make_surface(51, FRAGMENTS_TWO, 2, 0);
     ring_reset_release(0, REGISTER_COLOR_HI, {24'd0, next.color_base[39:32]});
     ring_read_checked(REGISTER_READ_LIMIT);
+    ring_read_checked(REGISTER_DEBUG);
     start_walk(next);
     wait_consumed("walk after the ring reset in a walk at a read limit of 4");
     check_status("after the ring reset in a limited walk", 0, 0, 0, 0, 0, 0, 2);
     check_limit_reached("walk at a read limit of 4 through a ring reset", running, 4, 0);
     check_limit_reached("walk after the ring reset cleared READ_LIMIT", next, 0, 4);
+    ring_reset_isolated(0, 63, 2);
+    ring_reset_isolated(1, 65, 1);
+  endtask
+
+  // Ring reset in an isolated walk while the L2 parks every beat of one tile, so that the next tile waits.
+  // The parked beats go out long after the reset, or two cycles after its pin falls, so that the waiting
+  // tile is ready just as the reset reaches the core.
+  task automatic ring_reset_isolated(input bit early_release, input int index, input int parked_tile);
+    surface_t running;
+    surface_t next;
+    string label;
+    int surface_index;
+    int started;
+    int waited;
+    label = early_release ? "ring reset as the parked tile returns" : "ring reset while a tile waits";
+    l2_latency_min = 32;
+    l2_latency_max = 48;
+    set_read_limit(0);
+    set_isolate(1);
+    running = make_surface(index, FRAGMENTS_TWO, 8, 0);
+    surface_index = surface_index_of(running);
+    l2_park_surface = surface_index;
+    l2_park_tile = parked_tile;
+    l2_park_release = 0;
+    start_walk(running);
+
+    // Hold the parked tile's metadata until the next tile has waited for a while
+    waited = 0;
+    while (l2_parked < METADATA_LINES && waited < 8000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    repeat (200) @(posedge core_clk);
+    started = tiles_started(surface_index);
+    $display("[%0t] %s: %0d beats of tile %0d parked, %0d tiles started", $realtime, label, l2_parked, parked_tile,
+             started);
+    if (l2_parked != METADATA_LINES || started != parked_tile + 1) begin
+      fail($sformatf("%s: %0d beats of tile %0d parked and %0d tiles started, expected %0d and %0d", label,
+                     l2_parked, parked_tile, started, METADATA_LINES, parked_tile + 1));
+    end
+
+    // Reset the ring, and give the parked beats back early or late
+    ring_reset_assert();
+    if (early_release) begin
+      repeat (2) @(posedge core_clk);
+      l2_park_release = 1;
+    end
+    freeze_after_ring_reset(surface_index, walk_number);
+    started = tiles_started(surface_index);
+    if (started != parked_tile + 1 + int'(early_release) && started != parked_tile + 1) begin
+      fail($sformatf("%s: %0d tiles started at the stop", label, started));
+    end
+    repeat (8) @(posedge ring_clk);
+    ring_reset_release(0, REGISTER_DEBUG, 32'h0000_0001);
+    ring_read_checked(REGISTER_DEBUG);
+    repeat (100) @(posedge core_clk);
+    l2_park_release = 1;
+
+    // Start an isolated walk, which waits for the stopped walk's started tiles
+    next = make_surface(index + 1, FRAGMENTS_ONE, 3, 0);
+    start_walk(next);
+    wait_consumed($sformatf("walk after the %s", label));
+    check_status($sformatf("after the walk that followed the %s", label), 0, 0, 0, 0, 0, 0, 3);
+    $display("[%0t] %s: %0d tiles of the stopped walk started", $realtime, label, tiles_started(surface_index));
+    if (tiles_started(surface_index) != started) begin
+      fail($sformatf("%s: %0d tiles started, %0d at the stop", label, tiles_started(surface_index), started));
+    end
+    check_isolated($sformatf("walk stopped by the %s", label), running, 1);
+    check_isolated($sformatf("walk after the %s", label), next, 1);
+    l2_park_surface = -1;
+    l2_park_release = 0;
   endtask
 
   // Ring registers, forwarding and the words around a ring reset
   task automatic test_ring_registers();
     logic [31:0] echo;
     surface_t surface;
+    surface_t single;
     int requests;
     ring_read_checked(REGISTER_VERSION);
     for (int index = 0; index < 8; index++) begin
       ring_read_checked(index);
     end
     ring_read_checked(8);
+    ring_read_checked(REGISTER_DEBUG);
+    ring_read_checked(10);
     ring_read_checked(255);
+    ring_read(REGISTER_VERSION, echo);
+    $display("[%0t] VERSION reads %h", $realtime, echo);
+    if (echo !== 32'h0001_0002) begin
+      fail($sformatf("ring: VERSION read %h, expected 00010002", echo));
+    end
     for (int index = 2; index < 7; index++) begin
       ring_write(index, 32'hffff_ffff);
       ring_read_checked(index);
@@ -1276,14 +1598,29 @@
     end
     ring_write(REGISTER_READ_LIMIT, 32'h5a5a_a5a5 ^ 32'(REGISTER_READ_LIMIT));
     ring_read_checked(REGISTER_READ_LIMIT);
+
+    // DEBUG, whose bits 31 to 1 read 0
+    ring_write(REGISTER_DEBUG, 32'hffff_ffff);
+    ring_read(REGISTER_DEBUG, echo);
+    $display("[%0t] DEBUG reads %h after a write of all ones", $realtime, echo);
+    if (echo !== 32'h0000_0001) begin
+      fail($sformatf("ring: DEBUG read %h after a write of all ones", echo));
+    end
+    ring_write(REGISTER_DEBUG, 32'hffff_fffe);
+    ring_read(REGISTER_DEBUG, echo);
+    if (echo !== 32'h0000_0000) begin
+      fail($sformatf("ring: DEBUG read %h after a write of ffff_fffe", echo));
+    end
+    ring_write(REGISTER_DEBUG, 32'h0000_0001);
+    ring_read_checked(REGISTER_DEBUG);
     ring_write(REGISTER_VERSION, 32'h1234_5678);
     ring_write(REGISTER_STATUS, 32'hffff_ffff);
-    ring_write(9, 32'h1111_2222);
+    ring_write(10, 32'h1111_2222);
     ring_write(200, 32'h3333_4444);
     ring_write(REGISTER_CONTROL, 32'h0000_0002);
     ring_read_checked(REGISTER_VERSION);
     ring_read_checked(REGISTER_CONTROL);
-    ring_read_checked(9);
+    ring_read_checked(10);
     ring_read_checked(200);
     check_status("after a write of CONTROL without bit 0", 0, 0, 0, 0, 0, 0, 0);
 
@@ -1315,17 +1652,35 @@
     ring_reset_assert();
     repeat (6) @(posedge ring_clk);
     ring_reset_release(0, REGISTER_TILE_COUNT, 32'h0000_0003);
-    for (int index = 2; index < 9; index++) begin
+    ring_read(REGISTER_DEBUG, echo);
+    $display("[%0t] DEBUG reads %h after the ring reset", $realtime, echo);
+    if (echo !== 32'h0000_0000) begin
+      fail($sformatf("ring: DEBUG read %h after a ring reset", echo));
+    end
+    for (int index = 2; index < 10; index++) begin
       ring_read_checked(index);
     end
     ring_write(REGISTER_READ_LIMIT, 32'h0000_0055);
+    ring_write(REGISTER_DEBUG, 32'h0000_0001);
     ring_reset_assert();
     repeat (6) @(posedge ring_clk);
     ring_reset_release(1, REGISTER_META_HI, 32'h0000_00a5);
-    for (int index = 2; index < 9; index++) begin
+    for (int index = 2; index < 10; index++) begin
       ring_read_checked(index);
     end
 
+    // Read DEBUG in the first ring cycle that counts after each outcome
+    for (int late = 0; late < 2; late++) begin
+      ring_write(REGISTER_DEBUG, 32'h0000_0001);
+      ring_reset_assert();
+      repeat (6) @(posedge ring_clk);
+      ring_reset_release_request(1'(late), 2'b10, REGISTER_DEBUG, 32'hdead_beef, echo);
+      $display("[%0t] DEBUG reads %h in the first ring cycle after the reset", $realtime, echo);
+      if (echo !== 32'h0000_0000) begin
+        fail($sformatf("ring: DEBUG read %h in the first ring cycle after a ring reset", echo));
+      end
+    end
+
     // A ring reset pulse of one edge in test mode
     ring_reset_pulse_in_test_mode();
 
@@ -1345,13 +1700,19 @@
     wait_consumed("walk after the ring register test");
     check_status("after the ring register test", 0, 0, 0, 0, 0, 0, 2);
 
-    // Run one more at a read limit of 3
+    // Run one more at a read limit of 3, and a walk of one tile at ISOLATE 1 that waits for it
     set_read_limit(3);
     surface = make_surface(38, FRAGMENTS_ONE, 1, 0);
     start_walk(surface);
-    wait_consumed("walk at a read limit of 3");
-    check_status("after the walk at a read limit of 3", 0, 0, 0, 0, 0, 0, 1);
+    set_read_limit(0);
+    set_isolate(1);
+    single = make_surface(62, FRAGMENTS_TWO, 1, 0);
+    start_walk(single);
+    wait_consumed("walk at a read limit of 3 and a walk of one tile at ISOLATE 1");
+    check_status("after the walk of one tile at ISOLATE 1", 0, 0, 0, 0, 0, 0, 1);
     check_limit_reached("walk at a read limit of 3", surface, 3, 0);
+    check_limit_reached("walk of one tile at ISOLATE 1", single, 0, 4);
+    check_isolated("walk of one tile at ISOLATE 1", single, 1);
   endtask
 
   // Core and ring resets that overlap with reads in flight
@@ -1502,6 +1863,44 @@
     wait_consumed("walk with the limit written back to 0");
     check_status("after the walk with the limit written back to 0", 0, 0, 0, 0, 0, 0, 2);
     check_limit_reached("walk with the limit written back to 0", fifth, 0, 16);
+    test_isolate_writes();
+  endtask
+
+  // DEBUG written in mid-walk and while a start is pending
+  task automatic test_isolate_writes();
+    surface_t first;
+    surface_t second;
+    surface_t third;
+    int tiles;
+    longint written;
+    tiles = tile_stream.size();
+
+    // Set ISOLATE in mid-walk, which must wait for the next start
+    first = make_surface(59, FRAGMENTS_TWO, 4, 0);
+    start_walk(first);
+    wait_checked(tiles + 1, 0);
+    set_isolate(1);
+    written = core_cycle;
+
+    // Start an isolated walk that waits, then clear ISOLATE while it waits
+    second = make_surface(60, FRAGMENTS_TWO, 3, 0);
+    start_walk(second);
+    set_isolate(0);
+    check_status("with an isolated walk pending", 1, 1, 0, 0, 0, 0, -1);
+    wait_consumed("walks with DEBUG written in mid-walk and while a start waits");
+    check_status("after the walks with DEBUG rewritten", 0, 0, 0, 0, 0, 0, 3);
+    check_isolated("walk with ISOLATE set in mid-walk", first, 0);
+    if (!l2_last_overlap.exists(surface_index_of(first)) || l2_last_overlap[surface_index_of(first)] <= written) begin
+      fail("isolate writes: the walk at ISOLATE 0 kept no tiles overlapped after ISOLATE was set");
+    end
+    check_isolated("walk with ISOLATE cleared while it waited", second, 1);
+
+    // Run the next walk at the cleared ISOLATE
+    third = make_surface(61, FRAGMENTS_TWO, 3, 0);
+    start_walk(third);
+    wait_consumed("walk at the ISOLATE written while the walk before waited");
+    check_status("after the walk at ISOLATE 0", 0, 0, 0, 0, 0, 0, 3);
+    check_isolated("walk at the ISOLATE written while the walk before waited", third, 0);
   endtask
 
   // Run the selected test
diff -ruN a/tb/tlu_tb_l2.sv b/tb/tlu_tb_l2.sv
--- a/tb/tlu_tb_l2.sv
+++ b/tb/tlu_tb_l2.sv
@@ -29,9 +29,15 @@
     logic        held;
     logic        stale;
     logic        first;
+    logic        parked;
     logic [1:0]  response;
   } beat_t;
 
+  typedef struct {
+    int surface_index;
+    int tile;
+  } read_owner_t;
+
   beat_t pending[$];
   beat_t current;
   bit presenting;
@@ -48,6 +54,8 @@
   bit hold_armed;
   bit second_tile_returned;
   int tile_half[int];
+  read_owner_t read_owners[int];
+  int latest_tile[int];
 
   // Draw from the model's own random sequence
   function automatic int draw(input int low, input int high);
@@ -93,7 +101,7 @@
       end
     end
     for (int i = 0; i < pending.size(); i++) begin
-      if (!pending[i].held && pending[i].due <= 64'(core_cycle)) begin
+      if (!pending[i].held && !pending[i].parked && pending[i].due <= 64'(core_cycle)) begin
         candidates.push_back(i);
         if (pending[i].line.kind == LINE_METADATA) begin
           metadata_candidates.push_back(i);
@@ -205,6 +213,7 @@
     beat.held = 1'b0;
     beat.stale = longint'(request_first_cycle) < core_release_cycle;
     beat.first = 1'b0;
+    beat.parked = 1'b0;
     if (l2_hold_id >= 0 && int'(id) == l2_hold_id) begin
       if (l2_hold_skip > 0) begin
         l2_hold_skip--;
@@ -225,6 +234,10 @@
         hold_start = core_cycle;
       end
     end
+    if (surface_index == l2_park_surface && int'(found.tile) == l2_park_tile && !l2_park_release) begin
+      beat.parked = 1'b1;
+      l2_parked++;
+    end
     if (draw(0, 1023) < l2_error_rate) begin
       beat.response = draw(0, 1) == 0 ? 2'b10 : 2'b11;
     end else begin
@@ -263,6 +276,7 @@
     if (!find_line(address, surface_index, found)) begin
       surface_index = -1;
     end
+    check_isolation(id, surface_index, found);
     limit = read_limit_of(surface_index);
     if (limit != 0 && l2_outstanding >= limit) begin
       fail($sformatf("l2: read of ID %0d presented with %0d reads outstanding, at a read limit of %0d",
@@ -284,6 +298,55 @@
     end
   endfunction
 
+  // Check a new presentation against the reads of other tiles that are still outstanding, and record its tile
+  function automatic void check_isolation(input logic [6:0] id, input int surface_index, input line_ref_t found);
+    int tile;
+    bit overlapped;
+    string conflict;
+    tile = surface_index < 0 ? -1 : int'(found.tile);
+    overlapped = 0;
+    conflict = "";
+    foreach (read_owners[other]) begin
+      if (read_owners[other].surface_index != surface_index || read_owners[other].tile != tile) begin
+        overlapped = 1;
+        if (conflict != "") begin
+          continue;
+        end
+        if (read_owners[other].surface_index != surface_index) begin
+          conflict = $sformatf("ID %0d of another walk or from before a core reset", other);
+        end else if (read_owners[other].tile < tile) begin
+          conflict = $sformatf("ID %0d of earlier tile %0d", other, read_owners[other].tile);
+        end else begin
+          conflict = $sformatf("ID %0d of later tile %0d", other, read_owners[other].tile);
+        end
+      end
+    end
+    if (surface_index >= 0 && overlapped) begin
+      if (!l2_overlaps.exists(surface_index)) begin
+        l2_overlaps[surface_index] = 0;
+      end
+      l2_overlaps[surface_index]++;
+      l2_last_overlap[surface_index] = core_cycle + 1;
+    end
+    if (isolate_of(surface_index) && conflict != "") begin
+      fail($sformatf("l2: read of tile %0d (ID %0d) presented at ISOLATE 1 while %s is outstanding", tile, id,
+                     conflict));
+    end
+
+    // An isolated walk starts a tile only after the last beat of the tile before, so its tiles never interleave
+    // on AR, even at a read limit of 1, where no two reads are ever outstanding together
+    if (surface_index >= 0) begin
+      if (isolate_of(surface_index) && latest_tile.exists(surface_index) && tile < latest_tile[surface_index]) begin
+        fail($sformatf("l2: read of tile %0d (ID %0d) presented at ISOLATE 1 after a read of tile %0d", tile, id,
+                       latest_tile[surface_index]));
+      end
+      if (!latest_tile.exists(surface_index) || tile > latest_tile[surface_index]) begin
+        latest_tile[surface_index] = tile;
+      end
+    end
+    read_owners[int'(id)] = '{surface_index: surface_index, tile: tile};
+  endfunction
+
   // Build a beat for an ID that is not in flight
   function automatic beat_t stray_beat();
     beat_t beat;
@@ -382,6 +445,18 @@
       end
     end
 
+    // Release parked beats back to back
+    if (l2_park_release && l2_parked > 0) begin
+      for (int i = 0; i < pending.size(); i++) begin
+        if (pending[i].parked) begin
+          pending[i].parked = 1'b0;
+          pending[i].due = 64'(core_cycle);
+        end
+      end
+      $display("[%0t] l2: %0d parked beats of tile %0d released", $realtime, l2_parked, l2_park_tile);
+      l2_parked = 0;
+    end
+
     // Present a beat
     if (!presenting) begin
       if (l2_stray_requests > 0 && rready && core_reset_high_edges >= 3 && draw(0, 63) == 0) begin
@@ -417,6 +492,7 @@
         l2_stray_beats++;
       end else begin
         in_flight[current.id] = 0;
+        read_owners.delete(int'(current.id));
         l2_in_flight--;
         l2_outstanding--;
         if (l2_outstanding < 0) begin
diff -ruN a/tb/tlu_tb_pkg.sv b/tb/tlu_tb_pkg.sv
--- a/tb/tlu_tb_pkg.sv
+++ b/tb/tlu_tb_pkg.sv
@@ -56,6 +56,9 @@
   int l2_hold_id;
   int l2_hold_skip;
   bit l2_hold_accept;
+  int l2_park_surface;
+  int l2_park_tile;
+  bit l2_park_release;
 
   // L2 model records
   int l2_in_flight;
@@ -68,6 +71,7 @@
   int l2_late_colors;
   int l2_hold_cycles_seen;
   bit l2_hold_returned;
+  int l2_parked;
 
   // Read limit of each walk, by surface, and the reads outstanding at the AR and R ports
   int ring_read_limit;
@@ -81,6 +85,12 @@
   int l2_window_peak;
   longint l2_drained_cycle;
 
+  // ISOLATE of each walk, by surface, and the presentations that met a read of another tile outstanding
+  int ring_isolate;
+  int walk_isolate[int];
+  int l2_overlaps[int];
+  longint l2_last_overlap[int];
+
   // Edge at which the last core reset cleared the core, the AR register there and the request it took
   int l2_reset_presentations;
   int l2_reset_edge;
@@ -152,6 +162,10 @@
     l2_hold_id = -1;
     l2_hold_skip = 0;
     l2_hold_accept = 0;
+    l2_park_surface = -1;
+    l2_park_tile = -1;
+    l2_park_release = 0;
+    l2_parked = 0;
     l2_late_colors = 0;
     l2_hold_cycles_seen = 0;
     l2_hold_returned = 0;
@@ -160,6 +174,7 @@
     l2_window_surface = -1;
     l2_window_peak = 0;
     l2_drained_cycle = 0;
+    ring_isolate = 0;
     l2_reset_presentations = 0;
     l2_reset_edge = 0;
     l2_reset_edge_free = 0;
@@ -193,6 +208,9 @@
     l2_metadata_arrival.delete();
     walk_read_limit.delete();
     walk_reset_epoch.delete();
+    walk_isolate.delete();
+    l2_overlaps.delete();
+    l2_last_overlap.delete();
     l2_outstanding_peak.delete();
     l2_first_presented.delete();
     l2_last_presented.delete();
@@ -276,6 +294,12 @@
     return 0;
   endfunction
 
+  // ISOLATE of the walk that a read belongs to. Unlike the read limit it holds for every read of the walk,
+  // also one presented in a core reset, since the isolation rule is stated at the ports.
+  function automatic bit isolate_of(input int surface_index);
+    return surface_index >= 0 && walk_isolate.exists(surface_index) && walk_isolate[surface_index] != 0;
+  endfunction
+
   // Key of one metadata line of one tile of one surface
   function automatic longint metadata_key(input int surface_index, input int tile, input int line);
     return 64'(surface_index) * 64'd2097152 + 64'(tile) * 64'd32 + 64'(line);
diff -ruN a/tb/tlu_tb_ring.sv b/tb/tlu_tb_ring.sv
--- a/tb/tlu_tb_ring.sv
+++ b/tb/tlu_tb_ring.sv
@@ -15,9 +15,10 @@
   localparam logic [1:0] KIND_WRITE = 2'b01;
   localparam logic [1:0] KIND_READ = 2'b10;
   localparam logic [1:0] KIND_RESPONSE = 2'b11;
-  localparam logic [31:0] VERSION = 32'h0001_0001;
+  localparam logic [31:0] VERSION = 32'h0001_0002;
   localparam int READ_LIMIT_INDEX = 8;
-  localparam int REGISTERS = 9;
+  localparam int DEBUG_INDEX = 9;
+  localparam int REGISTERS = 10;
   localparam int STATUS_INDEX = 7;
 
   typedef struct packed {
@@ -52,6 +53,7 @@
       5: return 32'h0000_00ff;
       6: return 32'h0000_ffff;
       8: return 32'h0000_007f;
+      9: return 32'h0000_0001;
       default: return 32'h0000_0000;
     endcase
   endfunction
@@ -98,6 +100,9 @@
       if (index == READ_LIMIT_INDEX) begin
         ring_read_limit = int'(registers[READ_LIMIT_INDEX]);
       end
+      if (index == DEBUG_INDEX) begin
+        ring_isolate = int'(registers[DEBUG_INDEX]);
+      end
     end else if (header_kind != KIND_READ) begin
       fail("ring: bench sent a data word after an idle marker");
     end else if (index == STATUS_INDEX) begin
@@ -123,6 +128,7 @@
       expected.delete();
       registers = '{default: '0};
       ring_read_limit = 0;
+      ring_isolate = 0;
       data_next = 0;
       if (ring_reset_low_edges >= 3 && out_valid) begin
         fail("ring: word sent on ring_out while the ring domain is in reset");
