// Pecan-TLU top level
module pecan_tlu (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         axi_aresetn,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [6:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [6:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // South read port 0
  output logic         read0_ready,
  input  logic         read0_req_valid,
  input  logic         read0_req_buffer,
  input  logic [5:0]   read0_req_quad,
  input  logic         read0_req_pair,
  input  logic         read0_release_valid,
  input  logic         read0_release_buffer,
  output logic         read0_data_valid,
  output logic [255:0] read0_data,
  output logic [1:0]   read0_full,
  output logic         read0_older,

  // South read port 1
  output logic         read1_ready,
  input  logic         read1_req_valid,
  input  logic         read1_req_buffer,
  input  logic [5:0]   read1_req_quad,
  input  logic         read1_req_pair,
  input  logic         read1_release_valid,
  input  logic         read1_release_buffer,
  output logic         read1_data_valid,
  output logic [255:0] read1_data,
  output logic [1:0]   read1_full,
  output logic         read1_older,

  // South read port 2
  output logic         read2_ready,
  input  logic         read2_req_valid,
  input  logic         read2_req_buffer,
  input  logic [5:0]   read2_req_quad,
  input  logic         read2_req_pair,
  input  logic         read2_release_valid,
  input  logic         read2_release_buffer,
  output logic         read2_data_valid,
  output logic [255:0] read2_data,
  output logic [1:0]   read2_full,
  output logic         read2_older,

  // South read port 3
  output logic         read3_ready,
  input  logic         read3_req_valid,
  input  logic         read3_req_buffer,
  input  logic [5:0]   read3_req_quad,
  input  logic         read3_req_pair,
  input  logic         read3_release_valid,
  input  logic         read3_release_buffer,
  output logic         read3_data_valid,
  output logic [255:0] read3_data,
  output logic [1:0]   read3_full,
  output logic         read3_older,

  // Write-back bus
  input  logic [288:0] wb_in,
  output logic [288:0] wb_out,

  // Control ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic axi_reset_registered;
  logic axi_reset_n;

  // Configuration and status
  logic        start;
  logic [28:0] start_meta_base;
  logic [25:0] start_color_base;
  logic [15:0] start_tile_count;
  logic [6:0]  start_read_limit;
  logic        start_isolate;
  logic        ring_in_reset;
  logic        busy;
  logic [15:0] tiles_done;
  logic        pointer_error;
  logic        axi_error;
  logic        stray_beat;

  // Ring registers
  logic        register_write;
  logic [7:0]  register_index;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        start_command;
  logic [28:0] meta_base;
  logic [25:0] color_base;
  logic [15:0] tile_count;
  logic [6:0]  read_limit;
  logic        debug_isolate;
  logic        status_busy;
  logic        status_start_pending;
  logic        status_pointer_error;
  logic        status_axi_error;
  logic        status_start_dropped;
  logic        status_stray_beat;
  logic [15:0] status_tiles_done;

  // Fill ports
  logic [3:0]        fill_valid;
  logic [3:0]        fill_ready;
  logic [3:0]        fill_buffer;
  logic [3:0][3:0]   fill_block;
  logic [3:0][2:0]   fill_pair;
  logic [3:0]        fill_last;
  logic [3:0][3:0]   fill_count;
  logic [3:0][15:0]  fill_pointer;
  logic [3:0][255:0] fill_color;

  // Read ports between stations and quadrants
  logic [3:0]        quadrant_ready_unused;
  logic [3:0]        quadrant_req_valid;
  logic [3:0]        quadrant_req_buffer;
  logic [3:0][5:0]   quadrant_req_quad;
  logic [3:0]        quadrant_req_pair;
  logic [3:0]        quadrant_release_valid;
  logic [3:0]        quadrant_release_buffer;
  logic [3:0]        quadrant_data_valid;
  logic [3:0][255:0] quadrant_data;
  logic [3:0][1:0]   quadrant_full;
  logic [3:0]        quadrant_older;

  // Scan and write-back links
  logic [4:0][7:0] scan_chain;
  logic            ring_scan_in_unused;
  logic [288:0]    writeback_middle;

  // Synchronize the core and ring resets
  tlu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_pin_n (core_rst_n),
    .reset_n     (core_reset_n)
  );

  tlu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .test_mode   (test_mode),
    .reset_pin_n (ring_rst_n),
    .reset_n     (ring_reset_n)
  );

  // Register the L2 interface reset, bypassed in test mode like the other resets
  always_ff @(posedge core_clk) begin
    axi_reset_registered <= axi_aresetn;
  end

  assign axi_reset_n = test_mode ? axi_aresetn : axi_reset_registered;

  // Ring node and registers
  tlu_ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  tlu_ring_registers u_ring_registers (
    .clk                  (ring_clk),
    .rst_n                (ring_reset_n),
    .write                (register_write),
    .index                (register_index),
    .write_data           (register_write_data),
    .read_data            (register_read_data),
    .start_command        (start_command),
    .meta_base            (meta_base),
    .color_base           (color_base),
    .tile_count           (tile_count),
    .read_limit           (read_limit),
    .debug_isolate        (debug_isolate),
    .status_busy          (status_busy),
    .status_start_pending (status_start_pending),
    .status_pointer_error (status_pointer_error),
    .status_axi_error     (status_axi_error),
    .status_start_dropped (status_start_dropped),
    .status_stray_beat    (status_stray_beat),
    .status_tiles_done    (status_tiles_done)
  );

  // Configuration and status crossing
  tlu_config_crossing u_config_crossing (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_reset_n),
    .start_command        (start_command),
    .ring_meta_base       (meta_base),
    .ring_color_base      (color_base),
    .ring_tile_count      (tile_count),
    .ring_read_limit      (read_limit),
    .ring_isolate         (debug_isolate),
    .status_start_pending (status_start_pending),
    .status_start_dropped (status_start_dropped),
    .status_busy          (status_busy),
    .status_pointer_error (status_pointer_error),
    .status_axi_error     (status_axi_error),
    .status_stray_beat    (status_stray_beat),
    .status_tiles_done    (status_tiles_done),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .handshake_rst_n      (axi_reset_n),
    .start                (start),
    .start_meta_base      (start_meta_base),
    .start_color_base     (start_color_base),
    .start_tile_count     (start_tile_count),
    .start_read_limit     (start_read_limit),
    .start_isolate        (start_isolate),
    .ring_in_reset        (ring_in_reset),
    .busy                 (busy),
    .pointer_error        (pointer_error),
    .axi_error            (axi_error),
    .stray_beat           (stray_beat),
    .tiles_done           (tiles_done)
  );

  // Loader datapath
  tlu_loader_core u_loader_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .axi_rst_n        (axi_reset_n),
    .axi_reset_pin_n  (axi_aresetn),
    .scan_en          (scan_en),
    .start            (start),
    .start_meta_base  (start_meta_base),
    .start_color_base (start_color_base),
    .start_tile_count (start_tile_count),
    .start_read_limit (start_read_limit),
    .start_isolate    (start_isolate),
    .ring_in_reset    (ring_in_reset),
    .busy             (busy),
    .tiles_done       (tiles_done),
    .pointer_error    (pointer_error),
    .axi_error        (axi_error),
    .stray_beat       (stray_beat),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_buffer      (fill_buffer),
    .fill_block       (fill_block),
    .fill_pair        (fill_pair),
    .fill_last        (fill_last),
    .fill_count       (fill_count),
    .fill_pointer     (fill_pointer),
    .fill_color       (fill_color)
  );

  // Quadrant partitions. The partitions' read_ready is left unused, because it
  // rises at the same edge as the station's own ready from the same reset.

  tlu_quadrant u_quadrant0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[0]),
    .scan_out            (scan_chain[1]),
    .fill_valid          (fill_valid[0]),
    .fill_ready          (fill_ready[0]),
    .fill_buffer         (fill_buffer[0]),
    .fill_block          (fill_block[0]),
    .fill_pair           (fill_pair[0]),
    .fill_last           (fill_last[0]),
    .fill_count          (fill_count[0]),
    .fill_pointer        (fill_pointer[0]),
    .fill_color          (fill_color[0]),
    .read_ready          (quadrant_ready_unused[0]),
    .read_req_valid      (quadrant_req_valid[0]),
    .read_req_buffer     (quadrant_req_buffer[0]),
    .read_req_quad       (quadrant_req_quad[0]),
    .read_req_pair       (quadrant_req_pair[0]),
    .read_release_valid  (quadrant_release_valid[0]),
    .read_release_buffer (quadrant_release_buffer[0]),
    .read_data_valid     (quadrant_data_valid[0]),
    .read_data           (quadrant_data[0]),
    .read_full           (quadrant_full[0]),
    .read_older          (quadrant_older[0])
  );

  tlu_quadrant u_quadrant1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[3]),
    .scan_out            (scan_chain[4]),
    .fill_valid          (fill_valid[1]),
    .fill_ready          (fill_ready[1]),
    .fill_buffer         (fill_buffer[1]),
    .fill_block          (fill_block[1]),
    .fill_pair           (fill_pair[1]),
    .fill_last           (fill_last[1]),
    .fill_count          (fill_count[1]),
    .fill_pointer        (fill_pointer[1]),
    .fill_color          (fill_color[1]),
    .read_ready          (quadrant_ready_unused[1]),
    .read_req_valid      (quadrant_req_valid[1]),
    .read_req_buffer     (quadrant_req_buffer[1]),
    .read_req_quad       (quadrant_req_quad[1]),
    .read_req_pair       (quadrant_req_pair[1]),
    .read_release_valid  (quadrant_release_valid[1]),
    .read_release_buffer (quadrant_release_buffer[1]),
    .read_data_valid     (quadrant_data_valid[1]),
    .read_data           (quadrant_data[1]),
    .read_full           (quadrant_full[1]),
    .read_older          (quadrant_older[1])
  );

  tlu_quadrant u_quadrant2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[1]),
    .scan_out            (scan_chain[2]),
    .fill_valid          (fill_valid[2]),
    .fill_ready          (fill_ready[2]),
    .fill_buffer         (fill_buffer[2]),
    .fill_block          (fill_block[2]),
    .fill_pair           (fill_pair[2]),
    .fill_last           (fill_last[2]),
    .fill_count          (fill_count[2]),
    .fill_pointer        (fill_pointer[2]),
    .fill_color          (fill_color[2]),
    .read_ready          (quadrant_ready_unused[2]),
    .read_req_valid      (quadrant_req_valid[2]),
    .read_req_buffer     (quadrant_req_buffer[2]),
    .read_req_quad       (quadrant_req_quad[2]),
    .read_req_pair       (quadrant_req_pair[2]),
    .read_release_valid  (quadrant_release_valid[2]),
    .read_release_buffer (quadrant_release_buffer[2]),
    .read_data_valid     (quadrant_data_valid[2]),
    .read_data           (quadrant_data[2]),
    .read_full           (quadrant_full[2]),
    .read_older          (quadrant_older[2])
  );

  tlu_quadrant u_quadrant3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_chain[2]),
    .scan_out            (scan_chain[3]),
    .fill_valid          (fill_valid[3]),
    .fill_ready          (fill_ready[3]),
    .fill_buffer         (fill_buffer[3]),
    .fill_block          (fill_block[3]),
    .fill_pair           (fill_pair[3]),
    .fill_last           (fill_last[3]),
    .fill_count          (fill_count[3]),
    .fill_pointer        (fill_pointer[3]),
    .fill_color          (fill_color[3]),
    .read_ready          (quadrant_ready_unused[3]),
    .read_req_valid      (quadrant_req_valid[3]),
    .read_req_buffer     (quadrant_req_buffer[3]),
    .read_req_quad       (quadrant_req_quad[3]),
    .read_req_pair       (quadrant_req_pair[3]),
    .read_release_valid  (quadrant_release_valid[3]),
    .read_release_buffer (quadrant_release_buffer[3]),
    .read_data_valid     (quadrant_data_valid[3]),
    .read_data           (quadrant_data[3]),
    .read_full           (quadrant_full[3]),
    .read_older          (quadrant_older[3])
  );

`ifndef SYNTHESIS
  // Check that a quadrant's two buffers never become full in the same cycle
  // Each quadrant takes whole tiles of 128 pairs in turn, and a buffer's queues are empty within 14 cycles of
  // its last pair, so the partition's case of both at once cannot arise here. The check waits for the first
  // edge in reset, like the other assertions.
  logic            sim_reset_seen = 1'b0;
  logic [3:0][1:0] sim_quadrant_full_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sim_reset_seen <= 1'b1;
    end
    sim_quadrant_full_q <= quadrant_full;
    if (sim_reset_seen && core_reset_n) begin
      for (int q = 0; q < 4; q++) begin
        a_full_one_at_a_time: assert (!(sim_quadrant_full_q[q] == 2'b00 && quadrant_full[q] == 2'b11));
      end
    end
  end
`endif

  // South read stations

  tlu_read_station u_read_station0 (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .shader_ready            (read0_ready),
    .shader_req_valid        (read0_req_valid),
    .shader_req_buffer       (read0_req_buffer),
    .shader_req_quad         (read0_req_quad),
    .shader_req_pair         (read0_req_pair),
    .shader_release_valid    (read0_release_valid),
    .shader_release_buffer   (read0_release_buffer),
    .shader_data_valid       (read0_data_valid),
    .shader_data             (read0_data),
    .shader_full             (read0_full),
    .shader_older            (read0_older),
    .quadrant_req_valid      (quadrant_req_valid[0]),
    .quadrant_req_buffer     (quadrant_req_buffer[0]),
    .quadrant_req_quad       (quadrant_req_quad[0]),
    .quadrant_req_pair       (quadrant_req_pair[0]),
    .quadrant_release_valid  (quadrant_release_valid[0]),
    .quadrant_release_buffer (quadrant_release_buffer[0]),
    .quadrant_data_valid     (quadrant_data_valid[0]),
    .quadrant_data           (quadrant_data[0]),
    .quadrant_full           (quadrant_full[0]),
    .quadrant_older          (quadrant_older[0])
  );

  tlu_read_station u_read_station1 (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .shader_ready            (read1_ready),
    .shader_req_valid        (read1_req_valid),
    .shader_req_buffer       (read1_req_buffer),
    .shader_req_quad         (read1_req_quad),
    .shader_req_pair         (read1_req_pair),
    .shader_release_valid    (read1_release_valid),
    .shader_release_buffer   (read1_release_buffer),
    .shader_data_valid       (read1_data_valid),
    .shader_data             (read1_data),
    .shader_full             (read1_full),
    .shader_older            (read1_older),
    .quadrant_req_valid      (quadrant_req_valid[1]),
    .quadrant_req_buffer     (quadrant_req_buffer[1]),
    .quadrant_req_quad       (quadrant_req_quad[1]),
    .quadrant_req_pair       (quadrant_req_pair[1]),
    .quadrant_release_valid  (quadrant_release_valid[1]),
    .quadrant_release_buffer (quadrant_release_buffer[1]),
    .quadrant_data_valid     (quadrant_data_valid[1]),
    .quadrant_data           (quadrant_data[1]),
    .quadrant_full           (quadrant_full[1]),
    .quadrant_older          (quadrant_older[1])
  );

  tlu_read_station u_read_station2 (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .shader_ready            (read2_ready),
    .shader_req_valid        (read2_req_valid),
    .shader_req_buffer       (read2_req_buffer),
    .shader_req_quad         (read2_req_quad),
    .shader_req_pair         (read2_req_pair),
    .shader_release_valid    (read2_release_valid),
    .shader_release_buffer   (read2_release_buffer),
    .shader_data_valid       (read2_data_valid),
    .shader_data             (read2_data),
    .shader_full             (read2_full),
    .shader_older            (read2_older),
    .quadrant_req_valid      (quadrant_req_valid[2]),
    .quadrant_req_buffer     (quadrant_req_buffer[2]),
    .quadrant_req_quad       (quadrant_req_quad[2]),
    .quadrant_req_pair       (quadrant_req_pair[2]),
    .quadrant_release_valid  (quadrant_release_valid[2]),
    .quadrant_release_buffer (quadrant_release_buffer[2]),
    .quadrant_data_valid     (quadrant_data_valid[2]),
    .quadrant_data           (quadrant_data[2]),
    .quadrant_full           (quadrant_full[2]),
    .quadrant_older          (quadrant_older[2])
  );

  tlu_read_station u_read_station3 (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .shader_ready            (read3_ready),
    .shader_req_valid        (read3_req_valid),
    .shader_req_buffer       (read3_req_buffer),
    .shader_req_quad         (read3_req_quad),
    .shader_req_pair         (read3_req_pair),
    .shader_release_valid    (read3_release_valid),
    .shader_release_buffer   (read3_release_buffer),
    .shader_data_valid       (read3_data_valid),
    .shader_data             (read3_data),
    .shader_full             (read3_full),
    .shader_older            (read3_older),
    .quadrant_req_valid      (quadrant_req_valid[3]),
    .quadrant_req_buffer     (quadrant_req_buffer[3]),
    .quadrant_req_quad       (quadrant_req_quad[3]),
    .quadrant_req_pair       (quadrant_req_pair[3]),
    .quadrant_release_valid  (quadrant_release_valid[3]),
    .quadrant_release_buffer (quadrant_release_buffer[3]),
    .quadrant_data_valid     (quadrant_data_valid[3]),
    .quadrant_data           (quadrant_data[3]),
    .quadrant_full           (quadrant_full[3]),
    .quadrant_older          (quadrant_older[3])
  );

  // Write-back stations by the west and east edges
  tlu_writeback_station u_writeback_west (
    .clk     (core_clk),
    .bus_in  (wb_in),
    .bus_out (writeback_middle)
  );

  tlu_writeback_station u_writeback_east (
    .clk     (core_clk),
    .bus_in  (writeback_middle),
    .bus_out (wb_out)
  );

  // Chain the core scan through the four quadrants. The ring chain and the top's
  // own flops are stitched after placement. The chains end in the north-east
  // quadrant, whose scan pins face the north strip, so the way back to the
  // scan_out pins at the west corner stays out of the channel.
  assign scan_chain[0]       = scan_in[7:0];
  assign scan_out[7:0]       = scan_chain[4];
  assign scan_out[8]         = 1'b0;
  assign ring_scan_in_unused = scan_in[8];

endmodule
