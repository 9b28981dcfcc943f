// Loader core datapath
module tlu_loader_core (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,
  input  logic              axi_reset_pin_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [28:0]       start_meta_base,
  input  logic [25:0]       start_color_base,
  input  logic [15:0]       start_tile_count,
  input  logic [6:0]        start_read_limit,
  input  logic              start_isolate,
  input  logic              ring_in_reset,
  output logic              busy,
  output logic [15:0]       tiles_done,
  output logic              pointer_error,
  output logic              axi_error,
  output logic              stray_beat,

  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [6:0]        axi_arid,
  output logic [39:0]       axi_araddr,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [6:0]        axi_rid,
  input  logic [511:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,

  output logic [3:0]        fill_valid,
  input  logic [3:0]        fill_ready,
  output logic [3:0]        fill_buffer,
  output logic [3:0][3:0]   fill_block,
  output logic [3:0][2:0]   fill_pair,
  output logic [3:0]        fill_last,
  output logic [3:0][3:0]   fill_count,
  output logic [3:0][15:0]  fill_pointer,
  output logic [3:0][255:0] fill_color
);

  logic         tile_valid;
  logic         tile_ready;
  logic         tile_drop;
  logic [28:0]  tile_meta_address;
  logic [25:0]  tile_color_address;
  logic         tile_done;
  logic         pointer_error_event;
  logic         axi_error_event;
  logic         stray_event;

  logic         issue_valid;
  logic         issue_ready;
  logic [6:0]   issue_id;
  logic [39:0]  issue_address;
  logic         issue_allowed;
  logic         reads_idle;
  logic         colors_idle;
  logic         limited_issue_valid;
  logic         limited_issue_ready;
  logic [5:0]   color_query;
  logic         color_busy;
  logic [5:0]   color_query_next;
  logic         color_busy_next;
  logic [5:0]   meta_query;
  logic         meta_busy;

  logic         beat_arriving;
  logic         beat_valid;
  logic [6:0]   beat_id;
  logic [511:0] beat_data;
  logic         meta_reserve;

  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [1:0]   alloc_plane;
  logic [6:0]   tail;
  logic [63:0]  arrived;
  logic         free_valid;
  logic [63:0]  free_mask;

  logic         slice_write_enable;
  logic [5:0]   slice_write_address;
  logic [511:0] write_data;
  logic [7:0]   slice_read_enable;
  logic [47:0]  slice_read_address;
  logic [511:0] slice_read_data;

  logic         line_written;
  logic         line_half;
  logic [4:0]   line_index;
  logic [5:0]   line_planes;
  logic [43:0]  line_valid;
  logic         meta_read_request;
  logic [5:0]   meta_read_address;
  logic         meta_read_grant;
  logic [511:0] meta_read_data;

  logic         records_read;
  logic         records_half;

  tlu_tile_control u_tile_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .start_meta_base     (start_meta_base),
    .start_color_base    (start_color_base),
    .start_tile_count    (start_tile_count),
    .ring_in_reset       (ring_in_reset),
    .isolate             (start_isolate),
    .reads_idle          (reads_idle),
    .colors_idle         (colors_idle),
    .tile_valid          (tile_valid),
    .tile_ready          (tile_ready),
    .tile_drop           (tile_drop),
    .tile_meta_address   (tile_meta_address),
    .tile_color_address  (tile_color_address),
    .tile_done           (tile_done),
    .pointer_error_event (pointer_error_event),
    .axi_error_event     (axi_error_event),
    .stray_event         (stray_event),
    .busy                (busy),
    .tiles_done          (tiles_done),
    .pointer_error       (pointer_error),
    .axi_error           (axi_error),
    .stray_beat          (stray_beat)
  );

  tlu_fetch_scheduler u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .ring_in_reset      (ring_in_reset),
    .tile_drop          (tile_drop),
    .colors_idle        (colors_idle),
    .tile_meta_address  (tile_meta_address),
    .tile_color_address (tile_color_address),
    .line_written       (line_written),
    .line_half          (line_half),
    .line_index         (line_index),
    .line_planes        (line_planes),
    .line_valid         (line_valid),
    .records_read       (records_read),
    .records_half       (records_half),
    .tail               (tail),
    .color_query        (color_query),
    .color_busy         (color_busy),
    .color_query_next   (color_query_next),
    .color_busy_next    (color_busy_next),
    .meta_query         (meta_query),
    .meta_busy          (meta_busy),
    .issue_valid        (issue_valid),
    .issue_ready        (limited_issue_ready),
    .issue_id           (issue_id),
    .issue_address      (issue_address),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_plane        (alloc_plane)
  );

  // Hold requests back while the read limit is reached
  assign limited_issue_valid = issue_valid & issue_allowed;
  assign limited_issue_ready = issue_ready & issue_allowed;

  tlu_axi_read_master u_axi_master (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .axi_reset_pin_n (axi_reset_pin_n),
    .scan_en         (scan_en),
    .read_limit      (start_read_limit),
    .issue_allowed   (issue_allowed),
    .reads_idle      (reads_idle),
    .issue_valid     (limited_issue_valid),
    .issue_ready     (issue_ready),
    .issue_id        (issue_id),
    .issue_address   (issue_address),
    .color_query     (color_query),
    .color_busy      (color_busy),
    .color_query_next (color_query_next),
    .color_busy_next (color_busy_next),
    .meta_query      (meta_query),
    .meta_busy       (meta_busy),
    .beat_arriving   (beat_arriving),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_data       (beat_data),
    .meta_reserve    (meta_reserve),
    .axi_error_event (axi_error_event),
    .stray_event     (stray_event),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  tlu_beat_steer u_beat_steer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .beat_arriving       (beat_arriving),
    .beat_valid          (beat_valid),
    .beat_id             (beat_id),
    .beat_data           (beat_data),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_plane         (alloc_plane),
    .slice_write_enable  (slice_write_enable),
    .slice_write_address (slice_write_address),
    .write_data          (write_data)
  );

  tlu_metadata_buffer u_metadata_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_reserve (meta_reserve),
    .write_valid   (beat_valid & beat_id[6]),
    .write_address (beat_id[5:0]),
    .beat_data     (beat_data),
    .write_data    (write_data),
    .read_request  (meta_read_request),
    .read_address  (meta_read_address),
    .read_grant    (meta_read_grant),
    .read_data     (meta_read_data),
    .line_valid    (line_written),
    .line_half     (line_half),
    .line_index    (line_index),
    .line_planes   (line_planes)
  );

  tlu_reorder_buffer u_reorder_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (slice_write_enable),
    .write_address   (slice_write_address),
    .write_data      (write_data),
    .read_enable     (slice_read_enable),
    .read_address    (slice_read_address),
    .read_data       (slice_read_data),
    .arrive_valid    (beat_valid & ~beat_id[6]),
    .arrive_slot     (beat_id[5:0]),
    .free_valid      (free_valid),
    .free_mask       (free_mask),
    .arrived         (arrived)
  );

  tlu_distributor u_distributor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .line_valid          (line_valid),
    .meta_read_request   (meta_read_request),
    .meta_read_address   (meta_read_address),
    .meta_read_grant     (meta_read_grant),
    .meta_read_data      (meta_read_data),
    .arrived             (arrived),
    .tail                (tail),
    .free_valid          (free_valid),
    .free_mask           (free_mask),
    .slice_read_enable   (slice_read_enable),
    .slice_read_address  (slice_read_address),
    .slice_read_data     (slice_read_data),
    .records_read        (records_read),
    .records_half        (records_half),
    .tile_done           (tile_done),
    .pointer_error_event (pointer_error_event),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_buffer         (fill_buffer),
    .fill_block          (fill_block),
    .fill_pair           (fill_pair),
    .fill_last           (fill_last),
    .fill_count          (fill_count),
    .fill_pointer        (fill_pointer),
    .fill_color          (fill_color)
  );

endmodule
