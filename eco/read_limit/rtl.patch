Release 1.1 read limit: the RTL change, applied by make to a copy of rtl/

diff -ruN a/rtl/pecan_tlu.sv b/rtl/pecan_tlu.sv
--- a/rtl/pecan_tlu.sv
+++ b/rtl/pecan_tlu.sv
@@ -99,6 +99,7 @@
   logic [28:0] start_meta_base;
   logic [25:0] start_color_base;
   logic [15:0] start_tile_count;
+  logic [6:0]  start_read_limit;
   logic        ring_in_reset;
   logic        busy;
   logic [15:0] tiles_done;
@@ -115,6 +116,7 @@
   logic [28:0] meta_base;
   logic [25:0] color_base;
   logic [15:0] tile_count;
+  logic [6:0]  read_limit;
   logic        status_busy;
   logic        status_start_pending;
   logic        status_pointer_error;
@@ -199,6 +201,7 @@
     .meta_base            (meta_base),
     .color_base           (color_base),
     .tile_count           (tile_count),
+    .read_limit           (read_limit),
     .status_busy          (status_busy),
     .status_start_pending (status_start_pending),
     .status_pointer_error (status_pointer_error),
@@ -216,6 +219,7 @@
     .ring_meta_base       (meta_base),
     .ring_color_base      (color_base),
     .ring_tile_count      (tile_count),
+    .ring_read_limit      (read_limit),
     .status_start_pending (status_start_pending),
     .status_start_dropped (status_start_dropped),
     .status_busy          (status_busy),
@@ -230,6 +234,7 @@
     .start_meta_base      (start_meta_base),
     .start_color_base     (start_color_base),
     .start_tile_count     (start_tile_count),
+    .start_read_limit     (start_read_limit),
     .ring_in_reset        (ring_in_reset),
     .busy                 (busy),
     .pointer_error        (pointer_error),
@@ -248,6 +253,7 @@
     .start_meta_base  (start_meta_base),
     .start_color_base (start_color_base),
     .start_tile_count (start_tile_count),
+    .start_read_limit (start_read_limit),
     .ring_in_reset    (ring_in_reset),
     .busy             (busy),
     .tiles_done       (tiles_done),
diff -ruN a/rtl/tlu_axi_read_master.sv b/rtl/tlu_axi_read_master.sv
--- a/rtl/tlu_axi_read_master.sv
+++ b/rtl/tlu_axi_read_master.sv
@@ -5,6 +5,8 @@
   input  logic         axi_rst_n,
   input  logic         scan_en,
 
+  input  logic [6:0]   read_limit,
+  output logic         issue_allowed,
   input  logic         issue_valid,
   output logic         issue_ready,
   input  logic [6:0]   issue_id,
@@ -64,6 +66,12 @@
   logic [6:0]   color_id;
   logic [6:0]   color_next_id;
   logic [6:0]   meta_id;
+  logic [6:0]   outstanding_q;
+  logic         retire_q;
+  logic [7:0]   requests_ahead;
+  logic         reached_without_issue;
+  logic         reached_with_issue;
+  logic         limit_reached_q;
 
   // Hold a new request in the skid while the output register is stalled
   assign issue_ready = ~skid_valid_q & rst_n;
@@ -253,6 +261,54 @@
                    | (ar_valid_q & (ar_id_q == meta_id))
                    | (skid_valid_q & (skid_id_q == meta_id));
 
+  // Count the reads in the ID table: up with the registered handshake, down a cycle after a beat
+  // whose ID is in flight, so that a stray beat ends no read. The late decrement keeps the table
+  // look-up off the count's adder and only ever overstates the count.
+  always_ff @(posedge clk) begin
+    if (!axi_rst_n) begin
+      retire_q <= 1'b0;
+      outstanding_q <= '0;
+    end else begin
+      retire_q <= rvalid_q & hit_in_flight;
+      outstanding_q <= outstanding_q + 7'(handshake_valid_q) - 7'(retire_q);
+    end
+  end
+
+  // Stop issuing once the reads that are counted, waiting in the AR stage or issued now reach the
+  // limit. The stage is counted from its own flops, so nothing needs counting at a core reset, and
+  // the issue of this cycle, which is late, only selects between two compares.
+  assign requests_ahead = 8'(outstanding_q) + 8'(handshake_valid_q) + 8'(ar_valid_q) + 8'(skid_valid_q);
+  assign reached_without_issue = requests_ahead >= 8'(read_limit);
+  assign reached_with_issue = requests_ahead + 8'd1 >= 8'(read_limit);
+
+  always_ff @(posedge clk) begin
+    limit_reached_q <= (read_limit != 7'd0) & (issue_fire ? reached_with_issue : reached_without_issue);
+  end
+
+  assign issue_allowed = ~limit_reached_q;
+
+`ifndef SYNTHESIS
+  // Check the count against the ID table, and the limit at each new presentation
+  logic sim_reset_seen = 1'b0;
+  logic ar_waiting_q;
+
+  always_ff @(posedge clk) begin
+    if (!axi_rst_n) begin
+      sim_reset_seen <= 1'b1;
+    end
+    ar_waiting_q <= ar_valid_q & ~axi_arready;
+  end
+
+  always_ff @(posedge clk) begin
+    if (sim_reset_seen && axi_rst_n) begin
+      a_outstanding_count: assert (outstanding_q == 7'($countones(in_flight_q)) + 7'(retire_q));
+    end
+    if (sim_reset_seen && axi_rst_n && ar_valid_q && !ar_waiting_q && read_limit != 7'd0) begin
+      a_read_limit: assert (8'(outstanding_q) + 8'(handshake_valid_q) < 8'(read_limit));
+    end
+  end
+`endif
+
   logic unused_rlast;
   assign unused_rlast = axi_rlast;
 
diff -ruN a/rtl/tlu_config_crossing.sv b/rtl/tlu_config_crossing.sv
--- a/rtl/tlu_config_crossing.sv
+++ b/rtl/tlu_config_crossing.sv
@@ -7,6 +7,7 @@
   input  logic [28:0] ring_meta_base,
   input  logic [25:0] ring_color_base,
   input  logic [15:0] ring_tile_count,
+  input  logic [6:0]  ring_read_limit,
   output logic        status_start_pending,
   output logic        status_start_dropped,
   output logic        status_busy,
@@ -23,6 +24,7 @@
   output logic [28:0] start_meta_base,
   output logic [25:0] start_color_base,
   output logic [15:0] start_tile_count,
+  output logic [6:0]  start_read_limit,
   output logic        ring_in_reset,
   input  logic        busy,
   input  logic        pointer_error,
@@ -38,6 +40,7 @@
   logic [28:0] pending_meta_base;
   logic [25:0] pending_color_base;
   logic [15:0] pending_tile_count;
+  logic [6:0]  pending_read_limit;
   logic        ring_reset_level;
   logic        status_request_synced;
   logic        status_acknowledge;
@@ -84,6 +87,7 @@
       pending_meta_base  <= ring_meta_base;
       pending_color_base <= ring_color_base;
       pending_tile_count <= ring_tile_count;
+      pending_read_limit <= ring_read_limit;
     end
   end
 
@@ -127,10 +131,12 @@
       start_meta_base  <= '0;
       start_color_base <= '0;
       start_tile_count <= '0;
+      start_read_limit <= '0;
     end else if (load) begin
       start_meta_base  <= pending_meta_base;
       start_color_base <= pending_color_base;
       start_tile_count <= pending_tile_count;
+      start_read_limit <= pending_read_limit;
     end
   end
 
diff -ruN a/rtl/tlu_loader_core.sv b/rtl/tlu_loader_core.sv
--- a/rtl/tlu_loader_core.sv
+++ b/rtl/tlu_loader_core.sv
@@ -9,6 +9,7 @@
   input  logic [28:0]       start_meta_base,
   input  logic [25:0]       start_color_base,
   input  logic [15:0]       start_tile_count,
+  input  logic [6:0]        start_read_limit,
   input  logic              ring_in_reset,
   output logic              busy,
   output logic [15:0]       tiles_done,
@@ -51,6 +52,9 @@
   logic         issue_ready;
   logic [6:0]   issue_id;
   logic [39:0]  issue_address;
+  logic         issue_allowed;
+  logic         limited_issue_valid;
+  logic         limited_issue_ready;
   logic [5:0]   color_query;
   logic         color_busy;
   logic [5:0]   color_query_next;
@@ -136,7 +140,7 @@
     .meta_query         (meta_query),
     .meta_busy          (meta_busy),
     .issue_valid        (issue_valid),
-    .issue_ready        (issue_ready),
+    .issue_ready        (limited_issue_ready),
     .issue_id           (issue_id),
     .issue_address      (issue_address),
     .alloc_valid        (alloc_valid),
@@ -144,12 +148,18 @@
     .alloc_plane        (alloc_plane)
   );
 
+  // Hold requests back while the read limit is reached
+  assign limited_issue_valid = issue_valid & issue_allowed;
+  assign limited_issue_ready = issue_ready & issue_allowed;
+
   tlu_axi_read_master u_axi_master (
     .clk             (clk),
     .rst_n           (rst_n),
     .axi_rst_n       (axi_rst_n),
     .scan_en         (scan_en),
-    .issue_valid     (issue_valid),
+    .read_limit      (start_read_limit),
+    .issue_allowed   (issue_allowed),
+    .issue_valid     (limited_issue_valid),
     .issue_ready     (issue_ready),
     .issue_id        (issue_id),
     .issue_address   (issue_address),
diff -ruN a/rtl/tlu_ring_registers.sv b/rtl/tlu_ring_registers.sv
--- a/rtl/tlu_ring_registers.sv
+++ b/rtl/tlu_ring_registers.sv
@@ -14,6 +14,7 @@
   output logic [28:0] meta_base,
   output logic [25:0] color_base,
   output logic [15:0] tile_count,
+  output logic [6:0]  read_limit,
 
   // Status fields
   input  logic        status_busy,
@@ -33,7 +34,8 @@
   localparam logic [7:0]  INDEX_COLOR_BASE_HI = 8'd5;
   localparam logic [7:0]  INDEX_TILE_COUNT    = 8'd6;
   localparam logic [7:0]  INDEX_STATUS        = 8'd7;
-  localparam logic [31:0] VERSION             = 32'h0001_0000;
+  localparam logic [7:0]  INDEX_READ_LIMIT    = 8'd8;
+  localparam logic [31:0] VERSION             = 32'h0001_0001;
 
   logic [20:0] meta_base_low;
   logic [7:0]  meta_base_high;
@@ -48,6 +50,7 @@
       color_base_low  <= '0;
       color_base_high <= '0;
       tile_count      <= '0;
+      read_limit      <= '0;
     end else if (write) begin
       if (index == INDEX_META_BASE_LO) begin
         meta_base_low <= write_data[31:11];
@@ -64,6 +67,9 @@
       if (index == INDEX_TILE_COUNT) begin
         tile_count <= write_data[15:0];
       end
+      if (index == INDEX_READ_LIMIT) begin
+        read_limit <= write_data[6:0];
+      end
     end
   end
 
@@ -83,6 +89,7 @@
       INDEX_COLOR_BASE_HI: read_data = {24'd0, color_base_high};
       INDEX_TILE_COUNT:    read_data = {16'd0, tile_count};
       INDEX_STATUS:        read_data = {status_tiles_done, 10'd0, status_stray_beat, status_start_dropped, status_axi_error, status_pointer_error, status_start_pending, status_busy};
+      INDEX_READ_LIMIT:    read_data = {25'd0, read_limit};
       default:             read_data = 32'd0;
     endcase
   end
