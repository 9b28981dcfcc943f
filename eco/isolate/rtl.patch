Release 1.3 isolated tiles (DEBUG.ISOLATE): the RTL change, applied by make to a copy of rtl/

diff -ruN a/rtl/pecan_tlu.sv b/rtl/pecan_tlu.sv
--- a/rtl/pecan_tlu.sv
+++ b/rtl/pecan_tlu.sv
@@ -100,6 +100,7 @@
   logic [25:0] start_color_base;
   logic [15:0] start_tile_count;
   logic [6:0]  start_read_limit;
+  logic        start_isolate;
   logic        ring_in_reset;
   logic        busy;
   logic [15:0] tiles_done;
@@ -117,6 +118,7 @@
   logic [25:0] color_base;
   logic [15:0] tile_count;
   logic [6:0]  read_limit;
+  logic        debug_isolate;
   logic        status_busy;
   logic        status_start_pending;
   logic        status_pointer_error;
@@ -202,6 +204,7 @@
     .color_base           (color_base),
     .tile_count           (tile_count),
     .read_limit           (read_limit),
+    .debug_isolate        (debug_isolate),
     .status_busy          (status_busy),
     .status_start_pending (status_start_pending),
     .status_pointer_error (status_pointer_error),
@@ -220,6 +223,7 @@
     .ring_color_base      (color_base),
     .ring_tile_count      (tile_count),
     .ring_read_limit      (read_limit),
+    .ring_isolate         (debug_isolate),
     .status_start_pending (status_start_pending),
     .status_start_dropped (status_start_dropped),
     .status_busy          (status_busy),
@@ -235,6 +239,7 @@
     .start_color_base     (start_color_base),
     .start_tile_count     (start_tile_count),
     .start_read_limit     (start_read_limit),
+    .start_isolate        (start_isolate),
     .ring_in_reset        (ring_in_reset),
     .busy                 (busy),
     .pointer_error        (pointer_error),
@@ -254,6 +259,7 @@
     .start_color_base (start_color_base),
     .start_tile_count (start_tile_count),
     .start_read_limit (start_read_limit),
+    .start_isolate    (start_isolate),
     .ring_in_reset    (ring_in_reset),
     .busy             (busy),
     .tiles_done       (tiles_done),
diff -ruN a/rtl/tlu_axi_read_master.sv b/rtl/tlu_axi_read_master.sv
--- a/rtl/tlu_axi_read_master.sv
+++ b/rtl/tlu_axi_read_master.sv
@@ -7,6 +7,7 @@
 
   input  logic [6:0]   read_limit,
   output logic         issue_allowed,
+  output logic         reads_idle,
   input  logic         issue_valid,
   output logic         issue_ready,
   input  logic [6:0]   issue_id,
@@ -287,6 +288,9 @@
 
   assign issue_allowed = ~limit_reached_q;
 
+  // Flag requests_ahead at 0: no read outstanding and none in the AR stage
+  assign reads_idle = (outstanding_q == 7'd0) & ~handshake_valid_q & ~ar_valid_q & ~skid_valid_q;
+
 `ifndef SYNTHESIS
   // Check the count against the ID table, and the limit at each new presentation
   logic sim_reset_seen = 1'b0;
diff -ruN a/rtl/tlu_config_crossing.sv b/rtl/tlu_config_crossing.sv
--- a/rtl/tlu_config_crossing.sv
+++ b/rtl/tlu_config_crossing.sv
@@ -8,6 +8,7 @@
   input  logic [25:0] ring_color_base,
   input  logic [15:0] ring_tile_count,
   input  logic [6:0]  ring_read_limit,
+  input  logic        ring_isolate,
   output logic        status_start_pending,
   output logic        status_start_dropped,
   output logic        status_busy,
@@ -25,6 +26,7 @@
   output logic [25:0] start_color_base,
   output logic [15:0] start_tile_count,
   output logic [6:0]  start_read_limit,
+  output logic        start_isolate,
   output logic        ring_in_reset,
   input  logic        busy,
   input  logic        pointer_error,
@@ -41,6 +43,7 @@
   logic [25:0] pending_color_base;
   logic [15:0] pending_tile_count;
   logic [6:0]  pending_read_limit;
+  logic        pending_isolate;
   logic        ring_reset_level;
   logic        status_request_synced;
   logic        status_acknowledge;
@@ -88,6 +91,7 @@
       pending_color_base <= ring_color_base;
       pending_tile_count <= ring_tile_count;
       pending_read_limit <= ring_read_limit;
+      pending_isolate    <= ring_isolate;
     end
   end
 
@@ -132,11 +136,13 @@
       start_color_base <= '0;
       start_tile_count <= '0;
       start_read_limit <= '0;
+      start_isolate    <= 1'b0;
     end else if (load) begin
       start_meta_base  <= pending_meta_base;
       start_color_base <= pending_color_base;
       start_tile_count <= pending_tile_count;
       start_read_limit <= pending_read_limit;
+      start_isolate    <= pending_isolate;
     end
   end
 
diff -ruN a/rtl/tlu_fetch_scheduler.sv b/rtl/tlu_fetch_scheduler.sv
--- a/rtl/tlu_fetch_scheduler.sv
+++ b/rtl/tlu_fetch_scheduler.sv
@@ -5,6 +5,7 @@
 
   input  logic         tile_valid,
   output logic         tile_ready,
+  output logic         colors_idle,
   input  logic [28:0]  tile_meta_address,
   input  logic [25:0]  tile_color_address,
 
@@ -124,6 +125,9 @@
     end
   end
 
+  // Flag no color request left to issue in either half
+  assign colors_idle = color_todo_q == 2'b00;
+
   always_ff @(posedge clk) begin
     if (tile_fire) begin
       color_base_q[meta_half_q] <= tile_color_address;
diff -ruN a/rtl/tlu_loader_core.sv b/rtl/tlu_loader_core.sv
--- a/rtl/tlu_loader_core.sv
+++ b/rtl/tlu_loader_core.sv
@@ -10,6 +10,7 @@
   input  logic [25:0]       start_color_base,
   input  logic [15:0]       start_tile_count,
   input  logic [6:0]        start_read_limit,
+  input  logic              start_isolate,
   input  logic              ring_in_reset,
   output logic              busy,
   output logic [15:0]       tiles_done,
@@ -53,6 +54,8 @@
   logic [6:0]   issue_id;
   logic [39:0]  issue_address;
   logic         issue_allowed;
+  logic         reads_idle;
+  logic         colors_idle;
   logic         limited_issue_valid;
   logic         limited_issue_ready;
   logic [5:0]   color_query;
@@ -103,6 +106,9 @@
     .start_color_base    (start_color_base),
     .start_tile_count    (start_tile_count),
     .ring_in_reset       (ring_in_reset),
+    .isolate             (start_isolate),
+    .reads_idle          (reads_idle),
+    .colors_idle         (colors_idle),
     .tile_valid          (tile_valid),
     .tile_ready          (tile_ready),
     .tile_meta_address   (tile_meta_address),
@@ -123,6 +129,7 @@
     .rst_n              (rst_n),
     .tile_valid         (tile_valid),
     .tile_ready         (tile_ready),
+    .colors_idle        (colors_idle),
     .tile_meta_address  (tile_meta_address),
     .tile_color_address (tile_color_address),
     .line_written       (line_written),
@@ -159,6 +166,7 @@
     .scan_en         (scan_en),
     .read_limit      (start_read_limit),
     .issue_allowed   (issue_allowed),
+    .reads_idle      (reads_idle),
     .issue_valid     (limited_issue_valid),
     .issue_ready     (issue_ready),
     .issue_id        (issue_id),
diff -ruN a/rtl/tlu_ring_registers.sv b/rtl/tlu_ring_registers.sv
--- a/rtl/tlu_ring_registers.sv
+++ b/rtl/tlu_ring_registers.sv
@@ -15,6 +15,7 @@
   output logic [25:0] color_base,
   output logic [15:0] tile_count,
   output logic [6:0]  read_limit,
+  output logic        debug_isolate,
 
   // Status fields
   input  logic        status_busy,
@@ -35,7 +36,8 @@
   localparam logic [7:0]  INDEX_TILE_COUNT    = 8'd6;
   localparam logic [7:0]  INDEX_STATUS        = 8'd7;
   localparam logic [7:0]  INDEX_READ_LIMIT    = 8'd8;
-  localparam logic [31:0] VERSION             = 32'h0001_0001;
+  localparam logic [7:0]  INDEX_DEBUG         = 8'd9;
+  localparam logic [31:0] VERSION             = 32'h0001_0002;
 
   logic [20:0] meta_base_low;
   logic [7:0]  meta_base_high;
@@ -51,6 +53,7 @@
       color_base_high <= '0;
       tile_count      <= '0;
       read_limit      <= '0;
+      debug_isolate   <= 1'b0;
     end else if (write) begin
       if (index == INDEX_META_BASE_LO) begin
         meta_base_low <= write_data[31:11];
@@ -70,6 +73,9 @@
       if (index == INDEX_READ_LIMIT) begin
         read_limit <= write_data[6:0];
       end
+      if (index == INDEX_DEBUG) begin
+        debug_isolate <= write_data[0];
+      end
     end
   end
 
@@ -90,6 +96,7 @@
       INDEX_TILE_COUNT:    read_data = {16'd0, tile_count};
       INDEX_STATUS:        read_data = {status_tiles_done, 10'd0, status_stray_beat, status_start_dropped, status_axi_error, status_pointer_error, status_start_pending, status_busy};
       INDEX_READ_LIMIT:    read_data = {25'd0, read_limit};
+      INDEX_DEBUG:         read_data = {31'd0, debug_isolate};
       default:             read_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/tlu_tile_control.sv b/rtl/tlu_tile_control.sv
--- a/rtl/tlu_tile_control.sv
+++ b/rtl/tlu_tile_control.sv
@@ -8,6 +8,9 @@
   input  logic [25:0] start_color_base,
   input  logic [15:0] start_tile_count,
   input  logic        ring_in_reset,
+  input  logic        isolate,
+  input  logic        reads_idle,
+  input  logic        colors_idle,
 
   output logic        tile_valid,
   input  logic        tile_ready,
@@ -36,11 +39,12 @@
   logic        pointer_error_q;
   logic        axi_error_q;
   logic        stray_beat_q;
+  logic        isolate_hold_q;
   logic        tile_fire;
   logic        walk_end;
 
   // Offer the next tile until the count is reached or a ring reset has stopped the walk
-  assign tile_valid = walk_active_q & (tiles_started_q != tile_count_q) & ~ring_in_reset & ~walk_stopping_q;
+  assign tile_valid = walk_active_q & (tiles_started_q != tile_count_q) & ~ring_in_reset & ~walk_stopping_q & ~isolate_hold_q;
   assign tile_fire = tile_valid & tile_ready;
   assign tile_meta_address = meta_address_q;
   assign tile_color_address = color_address_q;
@@ -83,6 +87,14 @@
     end
   end
 
+  // Hold the offer of an isolated walk while an earlier read is left to issue or to return. The flag is a
+  // cycle old, which is safe: a tile taken in cycle t holds tile_ready low in t+1, and color_todo_q holds the
+  // next offer from t+2 until that tile's last request has issued. start_isolate takes the walk's value by
+  // the cycle of the start pulse, a cycle before the first offer.
+  always_ff @(posedge clk) begin
+    isolate_hold_q <= isolate & ~(reads_idle & colors_idle);
+  end
+
   // Step the tile addresses
   always_ff @(posedge clk) begin
     if (!rst_n) begin
