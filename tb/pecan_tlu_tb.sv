// Pecan-TLU top-level testbench
`timescale 1ns/1ps

module pecan_tlu_tb;

  import tlu_reference_pkg::*;
  import tlu_tb_pkg::*;

  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RING_PHASE = 1.237;
  localparam realtime PIN_SKEW = 0.010;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 400000;
  localparam int STOP_MARGIN_CYCLES = 30;

  localparam int REGISTER_VERSION = 0;
  localparam int REGISTER_CONTROL = 1;
  localparam int REGISTER_META_LO = 2;
  localparam int REGISTER_META_HI = 3;
  localparam int REGISTER_COLOR_LO = 4;
  localparam int REGISTER_COLOR_HI = 5;
  localparam int REGISTER_TILE_COUNT = 6;
  localparam int REGISTER_STATUS = 7;
  localparam int REGISTER_READ_LIMIT = 8;
  localparam int REGISTER_DEBUG = 9;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic axi_aresetn;
  logic test_mode;
  realtime core_period;
  realtime core_high;
  string test_name;
  int walk_number;
  int tiles_reported;
  logic [31:0] run_seed;

  // Design ports
  logic         axi_arvalid;
  logic         axi_arready;
  logic [6:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [6:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   read_ready;
  logic [3:0]   read_req_valid;
  logic [3:0]   read_req_buffer;
  logic [5:0]   read_req_quad [4];
  logic [3:0]   read_req_pair;
  logic [3:0]   read_release_valid;
  logic [3:0]   read_release_buffer;
  logic [3:0]   read_data_valid;
  logic [255:0] read_port_data [4];
  logic [1:0]   read_full [4];
  logic [3:0]   read_older;
  logic [288:0] wb_in;
  logic [288:0] wb_out;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  // Scan chains are stitched after placement, so the bench leaves their outputs alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  pecan_tlu dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .axi_aresetn         (axi_aresetn),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .read0_ready         (read_ready[0]),
    .read0_req_valid     (read_req_valid[0]),
    .read0_req_buffer    (read_req_buffer[0]),
    .read0_req_quad      (read_req_quad[0]),
    .read0_req_pair      (read_req_pair[0]),
    .read0_release_valid (read_release_valid[0]),
    .read0_release_buffer(read_release_buffer[0]),
    .read0_data_valid    (read_data_valid[0]),
    .read0_data          (read_port_data[0]),
    .read0_full          (read_full[0]),
    .read0_older         (read_older[0]),
    .read1_ready         (read_ready[1]),
    .read1_req_valid     (read_req_valid[1]),
    .read1_req_buffer    (read_req_buffer[1]),
    .read1_req_quad      (read_req_quad[1]),
    .read1_req_pair      (read_req_pair[1]),
    .read1_release_valid (read_release_valid[1]),
    .read1_release_buffer(read_release_buffer[1]),
    .read1_data_valid    (read_data_valid[1]),
    .read1_data          (read_port_data[1]),
    .read1_full          (read_full[1]),
    .read1_older         (read_older[1]),
    .read2_ready         (read_ready[2]),
    .read2_req_valid     (read_req_valid[2]),
    .read2_req_buffer    (read_req_buffer[2]),
    .read2_req_quad      (read_req_quad[2]),
    .read2_req_pair      (read_req_pair[2]),
    .read2_release_valid (read_release_valid[2]),
    .read2_release_buffer(read_release_buffer[2]),
    .read2_data_valid    (read_data_valid[2]),
    .read2_data          (read_port_data[2]),
    .read2_full          (read_full[2]),
    .read2_older         (read_older[2]),
    .read3_ready         (read_ready[3]),
    .read3_req_valid     (read_req_valid[3]),
    .read3_req_buffer    (read_req_buffer[3]),
    .read3_req_quad      (read_req_quad[3]),
    .read3_req_pair      (read_req_pair[3]),
    .read3_release_valid (read_release_valid[3]),
    .read3_release_buffer(read_release_buffer[3]),
    .read3_data_valid    (read_data_valid[3]),
    .read3_data          (read_port_data[3]),
    .read3_full          (read_full[3]),
    .read3_older         (read_older[3]),
    .wb_in               (wb_in),
    .wb_out              (wb_out),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .scan_in             (9'd0),
    .scan_out            (scan_out)
  );

  // Bench models
  tlu_tb_l2 u_l2 (
    .clk     (core_clk),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_shader
    tlu_tb_shader #(
      .PORT (port),
      .SEED (32'h0bad_5eed + 32'h1111 * port)
    ) u_shader (
      .clk            (core_clk),
      .ready          (read_ready[port]),
      .req_valid      (read_req_valid[port]),
      .req_buffer     (read_req_buffer[port]),
      .req_quad       (read_req_quad[port]),
      .req_pair       (read_req_pair[port]),
      .release_valid  (read_release_valid[port]),
      .release_buffer (read_release_buffer[port]),
      .data_valid     (read_data_valid[port]),
      .data           (read_port_data[port]),
      .full           (read_full[port]),
      .older          (read_older[port])
    );
  end

  tlu_tb_writeback u_writeback (
    .clk     (core_clk),
    .bus_in  (wb_in),
    .bus_out (wb_out)
  );

  tlu_tb_ring u_ring (
    .clk       (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // Set the bench state and generate the core clock from the run's period
  initial begin
    realtime plusarg_period;
    initialize();
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    test_mode = 1'b0;
    core_period = 0.943;
    test_name = "workload";
    walk_number = 0;
    tiles_reported = 0;
    run_seed = 32'h2468_ace1;
    if ($value$plusargs("period_ns=%f", plusarg_period)) begin
      core_period = plusarg_period;
    end
    core_high = realtime'(int'(core_period * 500.0)) / 1000.0;
    /* verilator lint_off ZERODLY */
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // Generate the ring clock, out of phase with the core clock
  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Count edges and reset samples
  always begin
    @(posedge core_clk);
    core_cycle++;
    if (core_rst_n) begin
      core_reset_high_edges++;
      core_reset_low_edges = 0;
    end else begin
      core_reset_low_edges++;
      core_reset_high_edges = 0;
    end
  end

  always begin
    @(posedge ring_clk);
    ring_cycle++;
    if (ring_rst_n) begin
      ring_reset_high_edges++;
      ring_reset_low_edges = 0;
    end else begin
      ring_reset_low_edges++;
      ring_reset_high_edges = 0;
    end
  end

  // Check read-port readiness against the core reset
  always begin
    @(posedge core_clk);
    @(negedge core_clk);
    for (int port = 0; port < PORTS; port++) begin
      if (core_reset_low_edges >= 3 && read_ready[port]) begin
        fail($sformatf("port %0d: ready high %0d cycles into a core reset", port, core_reset_low_edges));
      end
      if (core_reset_low_edges == 0 && core_reset_high_edges <= 2 && read_ready[port]) begin
        fail($sformatf("port %0d: ready high %0d cycles after the core reset pin rose", port,
                       core_reset_high_edges));
      end
      if (core_reset_low_edges == 0 && core_reset_high_edges >= 3 && !read_ready[port]) begin
        fail($sformatf("port %0d: ready low %0d cycles after the core reset pin rose", port,
                       core_reset_high_edges));
      end
    end
  end

  // Report progress and stop a stuck run
  always begin
    int checked;
    @(posedge core_clk);
    @(negedge core_clk);
    checked = min_consumed();
    if (checked > tiles_reported) begin
      $display("[%0t] tiles checked at every port: %0d of %0d (cycle %0d, %0d reads in flight)", $realtime,
               checked, tile_stream.size(), core_cycle, l2_in_flight);
    end
    tiles_reported = checked;
    if (!finished && core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
      stop_run("watchdog");
    end
    if (!finished && core_cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run limit reached");
      stop_run("watchdog");
    end
  end

  // Ring access
  task automatic ring_push(input logic valid, input logic [31:0] word, input bit dropped, input longint send_cycle);
    ring_item_t item;
    item.valid = valid;
    item.word = word;
    item.dropped = dropped;
    item.send_cycle = 64'(send_cycle);
    ring_send_queue.push_back(item);
  endtask

  task automatic ring_result(output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;
    while (ring_results.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail("ring: no response to a request");
        return;
      end
    end
    data = ring_results.pop_front();
    note_progress();
  endtask

  function automatic logic [31:0] ring_header(input logic [1:0] kind, input int hop, input int index);
    if (hop < 0 || hop > 63 || index < 0 || index > 255) begin
      fail($sformatf("bench: ring header with hop %0d and index %0d", hop, index));
    end
    return {kind, hop[5:0], 16'd0, index[7:0]};
  endfunction

  task automatic ring_write(input int index, input logic [31:0] data);
    logic [31:0] echo;
    ring_push(1'b1, ring_header(2'b01, 0, index), 0, 0);
    ring_push(1'b1, data, 0, 0);
    ring_result(echo);
    if (echo !== data) begin
      fail($sformatf("ring: write of register %0d echoed %h, sent %h", index, echo, data));
    end
  endtask

  task automatic ring_read(input int index, output logic [31:0] data);
    ring_push(1'b1, ring_header(2'b10, 0, index), 0, 0);
    ring_push(1'b1, 32'hdead_beef, 0, 0);
    ring_result(data);
  endtask

  // Read a register whose value the ring checker compares
  task automatic ring_read_checked(input int index);
    logic [31:0] value;
    ring_read(index, value);
    if (^value === 1'bx) begin
      fail($sformatf("ring: register %0d read unknown", index));
    end
  endtask

  task automatic ring_drain();
    while (ring_send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Status register
  task automatic check_status(input string label, input int busy, input int pending, input int pointer_error,
                              input int axi_error, input int dropped, input int stray, input int tiles);
    logic [31:0] status;
    repeat (12) @(posedge ring_clk);
    ring_read(REGISTER_STATUS, status);
    $display("[%0t] status %s: %h (busy %0d, pending %0d, pointer error %0d, AXI error %0d, start dropped %0d, stray %0d, tiles %0d)",
             $realtime, label, status, status[0], status[1], status[2], status[3], status[4], status[5],
             status[31:16]);
    if (busy >= 0 && status[0] != 1'(busy)) begin
      fail($sformatf("status %s: busy %0d, expected %0d", label, status[0], busy));
    end
    if (pending >= 0 && status[1] != 1'(pending)) begin
      fail($sformatf("status %s: start pending %0d, expected %0d", label, status[1], pending));
    end
    if (pointer_error >= 0 && status[2] != 1'(pointer_error)) begin
      fail($sformatf("status %s: pointer error %0d, expected %0d", label, status[2], pointer_error));
    end
    if (axi_error >= 0 && status[3] != 1'(axi_error)) begin
      fail($sformatf("status %s: AXI error %0d, expected %0d", label, status[3], axi_error));
    end
    if (dropped >= 0 && status[4] != 1'(dropped)) begin
      fail($sformatf("status %s: start dropped %0d, expected %0d", label, status[4], dropped));
    end
    if (stray >= 0 && status[5] != 1'(stray)) begin
      fail($sformatf("status %s: stray beat %0d, expected %0d", label, status[5], stray));
    end
    if (tiles >= 0 && int'(status[31:16]) != tiles) begin
      fail($sformatf("status %s: %0d tiles completed, expected %0d", label, status[31:16], tiles));
    end
  endtask

  // Surfaces and walks
  function automatic surface_t make_surface(input int index, input fragment_mix_t mix, input int tiles,
                                            input int invalid_rate);
    surface_t surface;
    if (tiles < 0 || tiles > 65535 || invalid_rate < 0 || invalid_rate > 255) begin
      fail($sformatf("bench: surface of %0d tiles with invalid rate %0d", tiles, invalid_rate));
    end
    surface.meta_base = {8'(16 + 3 * index), 32'(32'h0040_0000 * (index + 1) + 32'h0000_0800 * index)};
    surface.color_base = {8'(128 + 5 * index), 32'(32'h0100_0000 * (index + 1) + 32'h0000_4000 * (3 * index))};
    surface.tile_count = 16'(tiles);
    surface.seed = mix32(run_seed + 32'(index));
    surface.mix = mix;
    surface.invalid_rate = 8'(invalid_rate);
    surfaces.push_back(surface);
    return surface;
  endfunction

  task automatic configure(input logic [39:0] meta_base, input logic [39:0] color_base, input logic [15:0] tiles);
    ring_write(REGISTER_META_LO, meta_base[31:0]);
    ring_write(REGISTER_META_HI, {24'd0, meta_base[39:32]});
    ring_write(REGISTER_COLOR_LO, color_base[31:0]);
    ring_write(REGISTER_COLOR_HI, {24'd0, color_base[39:32]});
    ring_write(REGISTER_TILE_COUNT, {16'd0, tiles});
  endtask

  function automatic void expect_walk(input surface_t surface);
    tile_entry_t entry;
    int index;
    walk_number++;
    index = surface_index_of(surface);
    walk_read_limit[index] = ring_read_limit;
    walk_reset_epoch[index] = reset_epoch;
    walk_isolate[index] = ring_isolate;
    for (int tile = 0; tile < int'(surface.tile_count); tile++) begin
      entry.surface = surface;
      entry.tile = 16'(tile);
      entry.walk = 8'(walk_number);
      tile_stream.push_back(entry);
    end
  endfunction

  task automatic start_walk(input surface_t surface);
    configure(surface.meta_base, surface.color_base, surface.tile_count);
    ring_write(REGISTER_CONTROL, 32'd1);
    expect_walk(surface);
    $display("[%0t] walk %0d started: %0d tiles, metadata at %h, colors at %h, read limit %0d, ISOLATE %0d",
             $realtime, walk_number, surface.tile_count, surface.meta_base, surface.color_base, ring_read_limit,
             ring_isolate);
  endtask

  task automatic set_isolate(input int isolate);
    ring_write(REGISTER_DEBUG, 32'(isolate));
    $display("[%0t] DEBUG written with %0d", $realtime, isolate);
  endtask

  function automatic int overlaps_of(input surface_t surface);
    int index;
    index = surface_index_of(surface);
    return l2_overlaps.exists(index) ? l2_overlaps[index] : 0;
  endfunction

  // Check that an isolated walk kept its tiles apart on the L2, or that a walk at ISOLATE 0 overlapped them
  function automatic void check_isolated(input string label, input surface_t surface, input bit isolated);
    int overlaps;
    overlaps = overlaps_of(surface);
    $display("[%0t] %s: %0d reads presented while a read of another tile was outstanding, ISOLATE %0d", $realtime,
             label, overlaps, isolated);
    if (isolated && overlaps != 0) begin
      fail($sformatf("%s: %0d reads presented while a read of another tile was outstanding, at ISOLATE 1", label,
                     overlaps));
    end
    if (!isolated && overlaps == 0) begin
      fail($sformatf("%s: no read presented while a read of another tile was outstanding, at ISOLATE 0", label));
    end
  endfunction

  // Tiles of a walk that had started, counted from tile 0
  function automatic int tiles_started(input int surface_index);
    int started;
    started = 0;
    while (l2_started_tiles.exists(65536 * surface_index + started)) begin
      started++;
    end
    return started;
  endfunction

  task automatic set_read_limit(input int limit);
    ring_write(REGISTER_READ_LIMIT, 32'(limit));
    $display("[%0t] READ_LIMIT written with %0d", $realtime, limit);
  endtask

  task automatic wait_presented(input surface_t surface);
    int index;
    index = surface_index_of(surface);
    while (!l2_first_presented.exists(index)) begin
      @(posedge core_clk);
    end
  endtask

  // Most reads outstanding just after a read of the walk was presented
  function automatic int outstanding_peak(input surface_t surface);
    int index;
    index = surface_index_of(surface);
    if (!l2_outstanding_peak.exists(index)) begin
      return 0;
    end
    return l2_outstanding_peak[index];
  endfunction

  // Check that a limited walk reached its limit, or that a walk at no limit went past a given count
  function automatic void check_limit_reached(input string label, input surface_t surface, input int limit,
                                              input int beyond);
    int peak;
    peak = outstanding_peak(surface);
    $display("[%0t] %s: at most %0d reads outstanding, read limit %0d", $realtime, label, peak, limit);
    if (limit != 0 && peak != limit) begin
      fail($sformatf("%s: at most %0d reads outstanding, though the read limit is %0d", label, peak, limit));
    end
    if (limit == 0 && peak <= beyond) begin
      fail($sformatf("%s: at most %0d reads outstanding with no read limit, expected more than %0d", label, peak,
                     beyond));
    end
  endfunction

  task automatic wait_consumed(input string label);
    while (min_consumed() < tile_stream.size()) begin
      @(posedge core_clk);
    end
    $display("[%0t] %s: all %0d tiles checked at every port", $realtime, label, tile_stream.size());
  endtask

  task automatic wait_checked(input int tiles, input int in_flight);
    while (min_consumed() < tiles || l2_in_flight < in_flight) begin
      @(posedge core_clk);
    end
  endtask

  // Mean cycles per tile between the first and the last completed tile
  function automatic real tile_rate(input int first, input int last);
    longint first_done;
    longint last_done;
    first_done = 0;
    last_done = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (full_rise_cycle[port].size() <= last) begin
        fail($sformatf("port %0d: only %0d tiles filled", port, full_rise_cycle[port].size()));
        return 0.0;
      end
      if (full_rise_cycle[port][first] > first_done) begin
        first_done = full_rise_cycle[port][first];
      end
      if (full_rise_cycle[port][last] > last_done) begin
        last_done = full_rise_cycle[port][last];
      end
    end
    return real'(last_done - first_done) / real'(last - first);
  endfunction

  // Core reset, released just before or just after a clock edge
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    restart_stream();
    $display("[%0t] core reset asserted with %0d reads in flight, arvalid %0d", $realtime, l2_in_flight,
             axi_arvalid);
  endtask

  task automatic core_reset_release(input bit late);
    if (late) begin
      @(posedge core_clk);
      #(PIN_SKEW);
    end else begin
      @(negedge core_clk);
      /* verilator lint_off ZERODLY */
      #(core_high - PIN_SKEW);
      /* verilator lint_on ZERODLY */
    end
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    l2_metadata_arrival.delete();
    $display("[%0t] core reset released just %s a clock edge", $realtime, late ? "after" : "before");
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.41);
    ring_rst_n = 1'b0;
    $display("[%0t] ring reset asserted", $realtime);
  endtask

  // Release the ring reset, then send a word in the last cycle that is dropped and one in the first that counts
  task automatic ring_reset_release(input bit late, input int index, input logic [31:0] data);
    logic [31:0] echo;
    ring_reset_release_request(late, 2'b01, index, data, echo);
    if (echo !== data) begin
      fail($sformatf("ring: first write after the ring reset echoed %h, sent %h", echo, data));
    end
  endtask

  // Release the ring reset with a request of either kind in the first cycle that counts
  task automatic ring_reset_release_request(input bit late, input logic [1:0] kind, input int index,
                                            input logic [31:0] data, output logic [31:0] result);
    longint first_edge;
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
    if (late) begin
      #(RING_PERIOD / 2.0 + PIN_SKEW);
      first_edge = ring_cycle + 1;
    end else begin
      #(RING_PERIOD / 2.0 - PIN_SKEW);
      first_edge = ring_cycle + 1;
    end
    ring_rst_n = 1'b1;
    ring_push(1'b1, {2'b00, 30'h15a5_0c3c}, 1, first_edge);
    ring_push(1'b1, ring_header(kind, 0, index), 0, first_edge + 1);
    ring_push(1'b1, data, 0, first_edge + 2);
    $display("[%0t] ring reset released just %s a clock edge, words sent in ring cycles %0d and %0d", $realtime,
             late ? "after" : "before", first_edge, first_edge + 1);
    ring_drain();
    ring_result(result);
  endtask

  // In test mode the ring reset follows its pin past the synchronizer, as in a scan capture cycle (here
  // with scan_en at 0). A pin low over a single ring edge then clears the registers at that edge, where
  // the synchronizer alone would pass it two edges later. No word is sent for four ring cycles after
  // the pulse, so the reads that follow expect cleared registers either way.
  task automatic ring_reset_pulse_in_test_mode();
    ring_drain();
    @(negedge ring_clk);
    test_mode = 1'b1;
    for (int index = 2; index < 10; index++) begin
      if (index != REGISTER_STATUS) begin
        ring_write(index, 32'hc3c3_3c3c ^ 32'(index));
        ring_read_checked(index);
      end
    end
    ring_drain();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.41);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #(RING_PERIOD * 0.41);
    ring_rst_n = 1'b1;
    $display("[%0t] ring reset pin low over one ring edge in test mode", $realtime);
    repeat (4) @(posedge ring_clk);
    for (int index = 2; index < 10; index++) begin
      ring_read_checked(index);
    end
    ring_drain();
    @(negedge ring_clk);
    test_mode = 1'b0;
  endtask

  // Stop a walk's tiles at those that had started when the ring reset reached the core
  task automatic freeze_after_ring_reset(input int surface_index, input int walk);
    int started;
    int key;
    tile_entry_t kept[$];
    repeat (STOP_MARGIN_CYCLES) @(posedge core_clk);
    started = 0;
    for (int tile = 0; tile < 65536; tile++) begin
      key = 65536 * surface_index + tile;
      if (!l2_started_tiles.exists(key)) begin
        break;
      end
      started = tile + 1;
    end
    l2_frozen_surface = surface_index;
    foreach (tile_stream[i]) begin
      if (int'(tile_stream[i].walk) != walk || int'(tile_stream[i].tile) < started) begin
        kept.push_back(tile_stream[i]);
      end
    end
    tile_stream = kept;
    $display("[%0t] walk %0d stops after its %0d started tiles", $realtime, walk, started);
  endtask

  function automatic int surface_index_of(input surface_t surface);
    foreach (surfaces[i]) begin
      if (surfaces[i] == surface) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Bring both domains out of power-up reset. Every reset is held for six ring cycles, so that the
  // synchronized assertion has reached each domain from any power-up state before the first release.
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (6) @(posedge ring_clk);
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    axi_aresetn = 1'b1;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge core_clk);
    l2_power_up = 0;
    $display("[%0t] out of power-up reset", $realtime);
  endtask

  // Sustained tiles of one and two fragments
  task automatic test_workload();
    surface_t surface;
    int expected_requests;
    int requests;
    real rate;
    l2_metadata_burst = 1;
    surface = make_surface(0, FRAGMENTS_WORKLOAD, 40, 0);
    start_walk(surface);
    wait_consumed("workload");
    check_status("after the workload", 0, 0, 0, 0, 0, 0, 40);
    expected_requests = 0;
    for (int tile = 0; tile < 40; tile++) begin
      expected_requests += METADATA_LINES + tile_color_beats(surface, tile);
    end
    if (l2_requests != expected_requests) begin
      fail($sformatf("workload: %0d L2 reads, expected %0d", l2_requests, expected_requests));
    end
    rate = tile_rate(0, 39);
    $display("FIGURE tile_cycles %0.1f", rate);
    if (rate > 160.0) begin
      fail($sformatf("workload: %0.1f cycles per tile, above 160", rate));
    end
    check_limit_reached("workload", surface, 0, 16);
    check_isolated("workload", surface, 0);

    // Mark the end of the unlimited tiles, so that an activity window can stop there
    $display("FIGURE workload_unlimited_end_ns %0d", longint'($realtime));

    // Sustained tiles again at a read limit of 16
    set_read_limit(16);
    requests = l2_requests;
    surface = make_surface(37, FRAGMENTS_WORKLOAD, 10, 0);
    start_walk(surface);
    wait_consumed("workload at a read limit of 16");
    check_status("after the workload at a read limit of 16", 0, 0, 0, 0, 0, 0, 10);
    expected_requests = 0;
    for (int tile = 0; tile < 10; tile++) begin
      expected_requests += METADATA_LINES + tile_color_beats(surface, tile);
    end
    if (l2_requests - requests != expected_requests) begin
      fail($sformatf("workload at a read limit of 16: %0d L2 reads, expected %0d", l2_requests - requests,
                     expected_requests));
    end
    check_limit_reached("workload at a read limit of 16", surface, 16, 0);
    rate = tile_rate(40, 49);
    $display("FIGURE tile_cycles_limit_16 %0.1f", rate);

    // Sustained tiles one at a time, after the power window
    set_read_limit(0);
    set_isolate(1);
    requests = l2_requests;
    surface = make_surface(54, FRAGMENTS_WORKLOAD, 8, 0);
    start_walk(surface);
    wait_consumed("workload at ISOLATE 1");
    check_status("after the workload at ISOLATE 1", 0, 0, 0, 0, 0, 0, 8);
    expected_requests = 0;
    for (int tile = 0; tile < 8; tile++) begin
      expected_requests += METADATA_LINES + tile_color_beats(surface, tile);
    end
    if (l2_requests - requests != expected_requests) begin
      fail($sformatf("workload at ISOLATE 1: %0d L2 reads, expected %0d", l2_requests - requests,
                     expected_requests));
    end
    check_isolated("workload at ISOLATE 1", surface, 1);
    rate = tile_rate(50, 57);
    $display("FIGURE tile_cycles_isolate %0.1f", rate);
  endtask

  // Random tiles of one to four fragments with invalid pointers
  task automatic test_random();
    surface_t surface;
    int record_bins[12][4][4];
    int invalid_record_bins[12][4];
    int planes_seen[5];
    logic [3:0] position;
    int missing;
    l2_latency_min = 16;
    l2_latency_max = 96;
    l2_arready_stall = 20;
    shader_shuffle = 1;
    shader_gap_rate = 20;
    shader_start_delay = 30;
    shader_release_delay = 40;
    record_bins = '{default: '{default: '{default: 0}}};
    invalid_record_bins = '{default: '{default: 0}};
    planes_seen = '{default: 0};

    surface = make_surface(1, FRAGMENTS_ANY, 8, 24);
    start_walk(surface);
    for (int tile = 0; tile < 8; tile++) begin
      for (int block = 0; block < TILE_BLOCKS; block++) begin
        planes_seen[block_planes(surface, tile, block)]++;
        for (int pixel = 0; pixel < BLOCK_PIXELS; pixel++) begin
          position = 4'(4 * (block % 3) + pixel / 4);
          record_bins[position][pixel % 4][fragment_count(surface, tile, block, pixel) - 1]++;
          for (int sample = 0; sample < 4; sample++) begin
            if (pointer_invalid(surface, tile, block, pixel, sample)) begin
              invalid_record_bins[position][pixel % 4]++;
            end
          end
        end
      end
    end
    missing = 0;
    for (int r = 0; r < 12; r++) begin
      for (int p = 0; p < 4; p++) begin
        missing += (invalid_record_bins[r][p] == 0) ? 1 : 0;
        for (int c = 0; c < 4; c++) begin
          missing += (record_bins[r][p][c] == 0) ? 1 : 0;
        end
      end
    end
    $display("[%0t] random tiles: blocks of 1 to 4 planes %0d %0d %0d %0d, %0d empty record record_bins", $realtime,
             planes_seen[1], planes_seen[2], planes_seen[3], planes_seen[4], missing);
    if (missing != 0 || planes_seen[4] == 0) begin
      fail("random: the tiles miss a record position, fragment count or invalid pointer");
    end
    wait_consumed("random walk with invalid pointers");
    check_status("after invalid pointers", 0, 0, 1, 0, 0, 0, 8);

    surface = make_surface(2, FRAGMENTS_ANY, 6, 0);
    start_walk(surface);
    wait_consumed("random walk without invalid pointers");
    check_status("after valid pointers", 0, 0, 0, 0, 0, 0, 6);
  endtask

  // Reordered, stalled and error L2 returns, stray beats, metadata of two tiles interleaved
  task automatic test_l2_stress();
    surface_t surface;
    l2_latency_min = 4;
    l2_latency_max = 160;
    l2_random_pick = 1;
    l2_arready_stall = 35;
    l2_error_rate = 40;
    l2_stray_requests = 4;
    surface = make_surface(3, FRAGMENTS_TWO, 6, 0);
    l2_hold_walk = surface_index_of(surface);
    start_walk(surface);
    wait_consumed("stressed L2 walk");
    $display("[%0t] %0d error responses, %0d stray beats, %0d metadata beats of tile 0 after tile 1's", $realtime,
             l2_error_beats, l2_stray_beats, l2_interleaved);
    if (l2_error_beats == 0 || l2_stray_beats == 0) begin
      fail("l2 stress: no error response or stray beat was given");
    end
    if (l2_interleaved == 0) begin
      fail("l2 stress: the metadata returns of the first two tiles never interleaved");
    end
    check_status("after error responses", 0, 0, 0, 1, 0, 1, 6);

    l2_error_rate = 0;
    l2_stray_requests = 0;
    l2_interleaved = 0;
    surface = make_surface(4, FRAGMENTS_ANY, 3, 0);
    l2_hold_walk = surface_index_of(surface);
    start_walk(surface);
    wait_consumed("clean walk");
    check_status("after a clean walk", 0, 0, 0, 0, 0, 0, 3);
    test_limit_strays();
  endtask

  // Stray beats between walks and in a limited walk, then another limited walk
  task automatic test_limit_strays();
    surface_t surface;
    int strays;
    int waited;
    l2_latency_min = 4;
    l2_latency_max = 40;
    l2_hold_walk = -1;

    // Give stray beats while nothing is outstanding
    strays = l2_stray_beats;
    l2_stray_requests = 4;
    waited = 0;
    while (l2_stray_requests > 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (4) @(posedge core_clk);
    $display("[%0t] %0d stray beats between walks, %0d reads outstanding", $realtime, l2_stray_beats - strays,
             l2_outstanding);
    if (l2_stray_beats - strays != 4) begin
      fail($sformatf("limit strays: %0d stray beats between walks, expected 4", l2_stray_beats - strays));
    end
    check_status("after stray beats between walks", 0, 0, 0, 0, 0, 1, 3);

    // Give stray beats in a walk at a read limit of 2
    set_read_limit(2);
    strays = l2_stray_beats;
    l2_stray_requests = 6;
    surface = make_surface(48, FRAGMENTS_ONE, 2, 0);
    start_walk(surface);
    wait_consumed("walk at a read limit of 2 with stray beats");
    $display("[%0t] %0d stray beats in the walk at a read limit of 2", $realtime, l2_stray_beats - strays);
    if (l2_stray_beats == strays) begin
      fail("limit strays: no stray beat in the limited walk");
    end
    check_status("after the limited walk with stray beats", 0, 0, 0, 0, 0, 1, 2);
    check_limit_reached("walk at a read limit of 2 with stray beats", surface, 2, 0);

    // Run another limited walk
    l2_stray_requests = 0;
    set_read_limit(1);
    surface = make_surface(49, FRAGMENTS_ONE, 1, 0);
    start_walk(surface);
    wait_consumed("walk at a read limit of 1 after stray beats");
    check_status("after the walk at a read limit of 1 that followed stray beats", 0, 0, 0, 0, 0, 0, 1);
    check_limit_reached("walk at a read limit of 1 after stray beats", surface, 1, 0);
    test_isolate_strays();
  endtask

  // Give stray beats while nothing is outstanding and wait until they are all out
  task automatic give_strays(input string label, input int count, input int tiles);
    int strays;
    int waited;
    strays = l2_stray_beats;
    l2_stray_requests = count;
    waited = 0;
    while (l2_stray_requests > 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (4) @(posedge core_clk);
    $display("[%0t] %0d stray beats %s, %0d reads outstanding", $realtime, l2_stray_beats - strays, label,
             l2_outstanding);
    if (l2_stray_beats - strays != count) begin
      fail($sformatf("isolate strays: %0d stray beats %s, expected %0d", l2_stray_beats - strays, label, count));
    end
    check_status($sformatf("after stray beats %s", label), 0, 0, 0, 0, 0, 1, tiles);
  endtask

  // Stray beats between isolated walks and in them
  task automatic test_isolate_strays();
    surface_t surface;
    int strays;
    set_read_limit(0);
    set_isolate(1);
    give_strays("before an isolated walk", 4, 1);

    // Run an isolated walk that takes stray beats
    strays = l2_stray_beats;
    l2_stray_requests = 8;
    surface = make_surface(55, FRAGMENTS_TWO, 3, 0);
    start_walk(surface);
    wait_consumed("isolated walk with stray beats");
    $display("[%0t] %0d stray beats in the isolated walk", $realtime, l2_stray_beats - strays);
    if (l2_stray_beats == strays) begin
      fail("isolate strays: no stray beat in the isolated walk");
    end
    check_status("after the isolated walk with stray beats", 0, 0, 0, 0, 0, 1, 3);
    check_isolated("isolated walk with stray beats", surface, 1);

    // Run another after stray beats between the two
    l2_stray_requests = 0;
    give_strays("between isolated walks", 4, 3);
    surface = make_surface(56, FRAGMENTS_ONE, 2, 0);
    start_walk(surface);
    wait_consumed("isolated walk after stray beats");
    check_status("after the isolated walk that followed stray beats", 0, 0, 0, 0, 0, 0, 2);
    check_isolated("isolated walk after stray beats", surface, 1);
  endtask

  // Slow shader with late releases over two odd walks back to back
  task automatic test_shader_order();
    surface_t first;
    surface_t second;
    surface_t third;
    l2_latency_min = 32;
    l2_latency_max = 64;
    shader_shuffle = 1;
    shader_gap_rate = 30;
    shader_start_delay = 500;
    shader_release_delay = 300;
    shader_bogus_release = 1;
    first = make_surface(5, FRAGMENTS_TWO, 3, 0);
    second = make_surface(6, FRAGMENTS_ANY, 5, 0);
    third = make_surface(7, FRAGMENTS_ONE, 1, 0);
    start_walk(first);
    start_walk(second);
    wait_consumed("two odd walks");
    check_status("after two odd walks", 0, 0, 0, 0, 0, 0, 5);
    start_walk(third);
    wait_consumed("third walk");
    check_status("after the third walk", 0, 0, 0, 0, 0, 0, 1);
    $display("[%0t] %0d releases and %0d choices with both buffers full, %0d releases of buffers that were not full",
             $realtime, shader_both_full_releases, shader_both_full_selections, shader_bogus_releases);
    if (shader_both_full_releases == 0 || shader_both_full_selections == 0 || shader_bogus_releases == 0) begin
      fail("shader order: no release with both buffers full, or none of a buffer that was not full");
    end
  endtask

  // Reads of loading buffers in every free cycle
  task automatic test_snoop();
    surface_t surface;
    real rate;
    shader_snoop = 1;
    shader_eager = 1;
    shader_release_storm = 1;
    surface = make_surface(8, FRAGMENTS_WORKLOAD, 16, 0);
    start_walk(surface);
    wait_consumed("snooped walk");
    check_status("after the snooped walk", 0, 0, 0, 0, 0, 0, 16);
    rate = tile_rate(2, 15);
    $display("[%0t] snoop: %0d reads of buffers that were not full, %0.1f cycles per tile", $realtime,
             shader_snoop_reads, rate);
    if (rate > 160.0) begin
      fail($sformatf("snoop: %0.1f cycles per tile, above 160", rate));
    end
    $display("[%0t] snoop: %0d tiles read from their last words on from the cycle they showed full", $realtime,
             shader_eager_tiles);
    $display("[%0t] snoop: %0d releases of filling buffers, %0d of them in the cycle before the buffer showed full",
             $realtime, shader_storm_releases, shader_storm_before_full);
    if (shader_eager_tiles != 4 * 16 || shader_storm_before_full < 4 * 14) begin
      fail("snoop: too few tiles read at once or released in the cycle before they showed full");
    end
  endtask

  // Core reset alone in mid-traffic, twice
  task automatic test_core_reset();
    surface_t surface;
    int waited;
    int in_flight;
    l2_latency_min = 40;
    l2_latency_max = 56;

    // Hold a request with arready low as the reset starts
    surface = make_surface(9, FRAGMENTS_TWO, 24, 0);
    start_walk(surface);
    wait_checked(2, 30);

    // Let the held request go and try again while returns have drained the reads in flight below 30
    for (int attempt = 0; attempt < 8; attempt++) begin
      l2_arready_force_low = 1;
      waited = 0;
      while (!(axi_arvalid && !axi_arready) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (2) @(posedge core_clk);
      if (l2_in_flight >= 30 || attempt == 7) begin
        break;
      end
      l2_arready_force_low = 0;
      wait_checked(2, 36);
    end
    in_flight = l2_in_flight;
    core_reset_assert();
    if (in_flight < 30 || !axi_arvalid) begin
      fail($sformatf("core reset: %0d reads in flight and arvalid %0d at the reset", in_flight, axi_arvalid));
    end
    repeat (12) @(posedge core_clk);
    l2_arready_force_low = 0;

    // Start the next walk while the core is in reset
    surface = make_surface(10, FRAGMENTS_ANY, 6, 0);
    start_walk(surface);
    core_reset_release(0);
    wait_consumed("walk after the first core reset");
    check_status("after the first core reset", 0, 0, 0, 0, 0, 0, 6);
    ring_read_checked(REGISTER_TILE_COUNT);

    // Reset again and start in the first cycles after it
    surface = make_surface(11, FRAGMENTS_TWO, 24, 0);
    start_walk(surface);
    wait_checked(3, 30);
    core_reset_assert();
    surface = make_surface(12, FRAGMENTS_TWO, 6, 0);
    configure(surface.meta_base, surface.color_base, surface.tile_count);
    repeat (4) @(posedge core_clk);
    core_reset_release(1);
    ring_write(REGISTER_CONTROL, 32'd1);
    expect_walk(surface);
    wait_consumed("walk after the second core reset");
    check_status("after the second core reset", 0, 0, 0, 0, 0, 0, 6);
    waited = 0;
    while (l2_in_flight > 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (l2_in_flight != 0) begin
      fail($sformatf("core reset: %0d reads never returned", l2_in_flight));
    end

    // Hold metadata ID 64 on AR through a reset, then take it once and return its old beat first
    surface = make_surface(28, FRAGMENTS_TWO, 24, 0);
    l2_hold_id = 64;
    l2_hold_skip = 1;
    l2_hold_cycles_seen = 0;
    start_walk(surface);
    waited = 0;
    while (l2_hold_cycles_seen < 20 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(axi_arvalid && axi_arid == 7'd64)) begin
      fail($sformatf("core reset: ID 64 not held on AR (arvalid %0d, arid %0d)", axi_arvalid, axi_arid));
    end
    in_flight = l2_in_flight;
    core_reset_assert();
    surface = make_surface(29, FRAGMENTS_TWO, 6, 0);
    start_walk(surface);
    core_reset_release(0);
    repeat (60) @(posedge core_clk);
    if (!(axi_arvalid && axi_arid == 7'd64)) begin
      fail("core reset: the request of ID 64 did not stay on AR through the reset");
    end
    l2_hold_accept = 1;
    waited = 0;
    while (!l2_hold_returned && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!l2_hold_returned) begin
      fail("core reset: the old beat of ID 64 never returned");
    end
    $display("[%0t] core reset: ID 64 held %0d cycles with %0d reads in flight at the reset", $realtime,
             l2_hold_cycles_seen, in_flight);
    wait_consumed("walk after the reset with ID 64 held");
    check_status("after the reset with ID 64 held", 0, 0, 0, 0, 0, 0, 6);

    // Lower the limit across a core reset, with the AR register stalled and then free at the reset edge
    core_reset_to_limit(0, 45);
    core_reset_to_limit(1, 47);

    // Reset an isolated walk with many reads outstanding, and start an isolated walk that must wait for them
    core_reset_to_isolate(0, 66);
    core_reset_to_isolate(1, 68);
    $display("[%0t] %0d write-back beats checked", $realtime, writeback_beats);
  endtask

  // Core reset in mid-walk with a request waiting behind a stalled AR register, then a start at a read limit
  // of 1 that must wait for the old reads. The L2 holds the old reads for 300 to 400 cycles, so that many
  // are still outstanding when the status shows the limited walk loaded.
  task automatic core_reset_to_limit(input bit free_at_edge, input int index);
    surface_t running;
    surface_t limited;
    string label;
    int stalled;
    int waited;
    int presented;
    int outstanding;
    label = free_at_edge ? "core reset with the AR register free at the reset edge"
                         : "core reset with the AR register stalled at the reset edge";
    l2_latency_min = 300;
    l2_latency_max = 400;
    set_read_limit(0);
    running = make_surface(index, FRAGMENTS_TWO, 24, 0);
    start_walk(running);
    wait_checked(tile_stream.size() - 24, 30);
    set_read_limit(1);

    // Stall AR for long enough that the next request waits behind it
    l2_arready_force_low = 1;
    stalled = 0;
    waited = 0;
    while (stalled < 4 && waited < 400) begin
      @(posedge core_clk);
      stalled = (axi_arvalid && !axi_arready) ? stalled + 1 : 0;
      waited++;
    end
    if (stalled < 4) begin
      fail($sformatf("%s: AR never stalled", label));
    end
    presented = l2_reset_presentations;
    outstanding = l2_outstanding;
    core_reset_assert();
    if (outstanding < 30 || !axi_arvalid) begin
      fail($sformatf("%s: %0d reads outstanding and arvalid %0d at the reset", label, outstanding, axi_arvalid));
    end

    // Free AR from the third edge, at which the reset clears the core, or hold it stalled past the reset
    if (free_at_edge) begin
      repeat (2) @(posedge core_clk);
      l2_arready_force_low = 0;
    end else begin
      repeat (12) @(posedge core_clk);
      if (!axi_arvalid) begin
        fail($sformatf("%s: the waiting request left AR while arready was low", label));
      end
      l2_arready_force_low = 0;
    end

    // Start during the reset at a read limit of 1
    limited = make_surface(index + 1, FRAGMENTS_ONE, 1, 0);
    start_walk(limited);
    repeat (8) @(posedge core_clk);

    // Report the case that the reset edge met
    if (l2_reset_edge_free != free_at_edge) begin
      fail($sformatf("%s: the AR register was %s at edge %0d, where the reset cleared the core", label,
                     l2_reset_edge_free ? "free" : "stalled", l2_reset_edge));
    end else if (!free_at_edge && l2_reset_presentations == presented) begin
      $display("[%0t] %s: AR register stalled at edge %0d, no request presented in the reset", $realtime, label,
               l2_reset_edge);
    end else if (!free_at_edge) begin
      fail($sformatf("%s: %0d requests presented in the reset, expected none", label,
                     l2_reset_presentations - presented));
    end else if (l2_reset_presentations - presented == 1 && l2_reset_edge_id >= 0) begin
      $display("[%0t] %s: AR register free at edge %0d, buffered request of ID %0d presented once", $realtime,
               label, l2_reset_edge, l2_reset_edge_id);
    end else begin
      fail($sformatf("%s: %0d requests presented in the reset, expected the buffered one at edge %0d", label,
                     l2_reset_presentations - presented, l2_reset_edge));
    end

    core_reset_release(0);
    l2_latency_min = 16;
    l2_latency_max = 32;
    check_status($sformatf("after the %s", label), 1, 0, 0, 0, 0, 0, 0);
    outstanding = l2_outstanding;
    $display("[%0t] %s: walk at a read limit of 1 loaded with %0d reads outstanding", $realtime, label,
             outstanding);
    if (outstanding < 2) begin
      fail($sformatf("%s: only %0d reads outstanding once the walk at a read limit of 1 had loaded", label,
                     outstanding));
    end
    wait_presented(limited);
    $display("[%0t] %s: first read of the limited walk presented in cycle %0d, the last old read returned in cycle %0d",
             $realtime, label, l2_first_presented[surface_index_of(limited)], l2_drained_cycle);
    wait_consumed($sformatf("walk at a read limit of 1 after the %s", label));
    check_status($sformatf("after the walk that followed the %s", label), 0, 0, 0, 0, 0, 0, 1);
    check_limit_reached($sformatf("walk after the %s", label), limited, 1, 0);
  endtask

  // Core reset in an isolated walk with a request waiting behind a stalled AR register, then a start at
  // ISOLATE 1 whose first read must wait until every read from before the reset has returned. The L2 holds
  // the old reads for 300 to 400 cycles.
  task automatic core_reset_to_isolate(input bit free_at_edge, input int index);
    surface_t running;
    surface_t isolated;
    string label;
    int stalled;
    int waited;
    int outstanding;
    longint drained;
    longint first;
    label = free_at_edge ? "isolated core reset with the AR register free at the reset edge"
                         : "isolated core reset with the AR register stalled at the reset edge";
    l2_latency_min = 300;
    l2_latency_max = 400;
    set_read_limit(0);
    set_isolate(1);
    running = make_surface(index, FRAGMENTS_TWO, 6, 0);
    start_walk(running);
    wait_checked(tile_stream.size() - 6, 30);

    // Stall AR for long enough that the next request waits behind it
    l2_arready_force_low = 1;
    stalled = 0;
    waited = 0;
    while (stalled < 4 && waited < 400) begin
      @(posedge core_clk);
      stalled = (axi_arvalid && !axi_arready) ? stalled + 1 : 0;
      waited++;
    end
    if (stalled < 4) begin
      fail($sformatf("%s: AR never stalled", label));
    end
    outstanding = l2_outstanding;
    drained = l2_drained_cycle;
    core_reset_assert();
    if (outstanding < 20 || !axi_arvalid) begin
      fail($sformatf("%s: %0d reads outstanding and arvalid %0d at the reset", label, outstanding, axi_arvalid));
    end
    if (free_at_edge) begin
      repeat (2) @(posedge core_clk);
    end else begin
      repeat (12) @(posedge core_clk);
    end
    l2_arready_force_low = 0;

    // Start during the reset at ISOLATE 1
    isolated = make_surface(index + 1, FRAGMENTS_TWO, 2, 0);
    start_walk(isolated);
    repeat (8) @(posedge core_clk);
    core_reset_release(0);
    ring_read_checked(REGISTER_DEBUG);
    l2_latency_min = 16;
    l2_latency_max = 32;
    check_status($sformatf("after the %s", label), 1, 0, 0, 0, 0, 0, 0);
    outstanding = l2_outstanding;
    $display("[%0t] %s: isolated walk loaded with %0d reads outstanding", $realtime, label, outstanding);
    if (outstanding < 2) begin
      fail($sformatf("%s: only %0d reads outstanding once the isolated walk had loaded", label, outstanding));
    end

    // Compare the first read of the new walk with the return of the last old read
    wait_presented(isolated);
    first = l2_first_presented[surface_index_of(isolated)];
    $display("[%0t] %s: first read of the isolated walk presented in cycle %0d, the last old read returned in cycle %0d",
             $realtime, label, first, l2_drained_cycle);
    if (l2_drained_cycle == drained || first <= l2_drained_cycle) begin
      fail($sformatf("%s: first read of the isolated walk presented in cycle %0d before the old reads had returned",
                     label, first));
    end
    wait_consumed($sformatf("isolated walk after the %s", label));
    check_status($sformatf("after the walk that followed the %s", label), 0, 0, 0, 0, 0, 0, 2);
    check_isolated($sformatf("isolated walk after the %s", label), isolated, 1);
  endtask

  // Tiles of four fragments, late metadata lines and tiles that wait for a slow shader
  task automatic test_four_fragments();
    surface_t surface;
    int expected_requests;
    int requests;
    real rate;

    // Four fragments in every pixel, 256 color reads against 64 slots
    l2_latency_min = 32;
    l2_latency_max = 48;
    requests = l2_requests;
    surface = make_surface(30, FRAGMENTS_FOUR, 4, 0);
    start_walk(surface);
    wait_consumed("walk of four-fragment tiles");
    check_status("after four-fragment tiles", 0, 0, 0, 0, 0, 0, 4);
    expected_requests = 4 * (METADATA_LINES + 4 * TILE_BLOCKS);
    if (l2_requests - requests != expected_requests) begin
      fail($sformatf("four fragments: %0d L2 reads, expected %0d", l2_requests - requests, expected_requests));
    end
    rate = tile_rate(0, 3);
    $display("[%0t] four fragments: %0.1f cycles per tile", $realtime, rate);
    if (rate < 278.0) begin
      fail($sformatf("four fragments: %0.1f cycles per tile, below the 278 that R allows", rate));
    end

    // Metadata line 5 late in every tile, with plane counts that differ between tiles
    l2_slow_line = 5;
    l2_slow_extra = 150;
    l2_late_colors = 0;
    surface = make_surface(31, FRAGMENTS_ANY, 6, 0);
    start_walk(surface);
    wait_consumed("walk with metadata line 5 late");
    check_status("after late metadata lines", 0, 0, 0, 0, 0, 0, 6);
    $display("[%0t] late metadata: %0d color reads issued within eight cycles of their metadata line", $realtime,
             l2_late_colors);
    l2_slow_line = -1;

    // Slow shader, so that four-plane tiles wait at the partitions for a release
    shader_start_delay = 200;
    shader_release_delay = 400;
    surface = make_surface(32, FRAGMENTS_FOUR, 4, 0);
    start_walk(surface);
    wait_consumed("four-fragment walk with a slow shader");
    check_status("after four-fragment tiles with a slow shader", 0, 0, 0, 0, 0, 0, 4);

    // Sustained tiles again, with every return at 32 to 48 cycles
    shader_start_delay = 0;
    shader_release_delay = 0;
    surface = make_surface(34, FRAGMENTS_WORKLOAD, 24, 0);
    start_walk(surface);
    wait_consumed("sustained walk");
    check_status("after the sustained walk", 0, 0, 0, 0, 0, 0, 24);
    rate = tile_rate(16, 37);
    $display("[%0t] sustained: %0.1f cycles per tile", $realtime, rate);
    if (rate > 160.0) begin
      fail($sformatf("sustained: %0.1f cycles per tile, above 160", rate));
    end

    // Isolated four-fragment tiles with a slow shader. From the third tile on, a tile's colors wait for reorder
    // slots that only a release frees, while none of its reads is outstanding.
    shader_start_delay = 200;
    shader_release_delay = 400;
    set_isolate(1);
    surface = make_surface(70, FRAGMENTS_FOUR, 5, 0);
    start_walk(surface);
    wait_consumed("isolated four-fragment walk with a slow shader");
    check_status("after isolated four-fragment tiles with a slow shader", 0, 0, 0, 0, 0, 0, 5);
    check_isolated("isolated four-fragment walk with a slow shader", surface, 1);

    // Isolated tiles with fast returns
    shader_start_delay = 0;
    shader_release_delay = 0;
    l2_latency_min = 2;
    l2_latency_max = 6;
    surface = make_surface(71, FRAGMENTS_TWO, 4, 0);
    start_walk(surface);
    wait_consumed("isolated walk with fast returns");
    check_status("after the isolated walk with fast returns", 0, 0, 0, 0, 0, 0, 4);
    check_isolated("isolated walk with fast returns", surface, 1);
  endtask

  // Sustained tiles in which every block has two planes, with the workload's metadata returns and then without
  task automatic test_two_planes();
    surface_t surface;
    real rate;
    l2_metadata_burst = 1;
    surface = make_surface(35, FRAGMENTS_TWO, 20, 0);
    start_walk(surface);
    wait_consumed("two-plane walk with bunched metadata");
    check_status("after the first two-plane walk", 0, 0, 0, 0, 0, 0, 20);
    rate = tile_rate(0, 19);
    $display("[%0t] two planes, metadata bunched: %0.1f cycles per tile", $realtime, rate);
    if (rate > 160.0) begin
      fail($sformatf("two planes: %0.1f cycles per tile with bunched metadata, above 160", rate));
    end

    l2_metadata_burst = 0;
    surface = make_surface(36, FRAGMENTS_TWO, 20, 0);
    start_walk(surface);
    wait_consumed("two-plane walk");
    check_status("after the second two-plane walk", 0, 0, 0, 0, 0, 0, 20);
    rate = tile_rate(20, 39);
    $display("[%0t] two planes: %0.1f cycles per tile", $realtime, rate);
    if (rate > 160.0) begin
      fail($sformatf("two planes: %0.1f cycles per tile, above 160", rate));
    end

    // High read limits, with returns slow enough that the loader reaches them. Between them the two
    // limits set every bit of the field but bits 0 to 2, which the smaller limits of other runs set.
    l2_latency_min = 150;
    l2_latency_max = 200;
    set_read_limit(72);
    surface = make_surface(52, FRAGMENTS_TWO, 2, 0);
    start_walk(surface);
    wait_consumed("two-plane walk at a read limit of 72");
    check_status("after the walk at a read limit of 72", 0, 0, 0, 0, 0, 0, 2);
    check_limit_reached("two-plane walk at a read limit of 72", surface, 72, 0);

    set_read_limit(48);
    surface = make_surface(53, FRAGMENTS_TWO, 2, 0);
    start_walk(surface);
    wait_consumed("two-plane walk at a read limit of 48");
    check_status("after the walk at a read limit of 48", 0, 0, 0, 0, 0, 0, 2);
    check_limit_reached("two-plane walk at a read limit of 48", surface, 48, 0);

    // Isolated walks at read limits of 16 and 1
    set_isolate(1);
    set_read_limit(16);
    surface = make_surface(57, FRAGMENTS_TWO, 2, 0);
    start_walk(surface);
    wait_consumed("isolated walk at a read limit of 16");
    check_status("after the isolated walk at a read limit of 16", 0, 0, 0, 0, 0, 0, 2);
    check_limit_reached("isolated walk at a read limit of 16", surface, 16, 0);
    check_isolated("isolated walk at a read limit of 16", surface, 1);

    l2_latency_min = 8;
    l2_latency_max = 24;
    set_read_limit(1);
    surface = make_surface(58, FRAGMENTS_ONE, 2, 0);
    start_walk(surface);
    wait_consumed("isolated walk at a read limit of 1");
    check_status("after the isolated walk at a read limit of 1", 0, 0, 0, 0, 0, 0, 2);
    check_limit_reached("isolated walk at a read limit of 1", surface, 1, 0);
    check_isolated("isolated walk at a read limit of 1", surface, 1);
  endtask

  // Ring reset alone in mid-traffic, with both synchronizer outcomes
  task automatic test_ring_reset();
    surface_t running;
    surface_t next;
    running = make_surface(13, FRAGMENTS_TWO, 20, 0);
    start_walk(running);
    wait_checked(3, 0);
    ring_reset_assert();
    freeze_after_ring_reset(surface_index_of(running), walk_number);
    repeat (8) @(posedge ring_clk);
    next = make_surface(14, FRAGMENTS_ANY, 6, 0);
    ring_reset_release(0, REGISTER_META_LO, next.meta_base[31:0]);
    ring_read_checked(REGISTER_TILE_COUNT);
    ring_read_checked(REGISTER_DEBUG);
    start_walk(next);
    wait_consumed("walk after the first ring reset");
    check_status("after the first ring reset", 0, 0, 0, 0, 0, 0, 6);

    running = make_surface(15, FRAGMENTS_WORKLOAD, 20, 0);
    start_walk(running);
    wait_checked(6, 0);
    ring_reset_assert();
    freeze_after_ring_reset(surface_index_of(running), walk_number);
    repeat (8) @(posedge ring_clk);
    next = make_surface(16, FRAGMENTS_TWO, 4, 0);
    ring_reset_release(1, REGISTER_COLOR_LO, next.color_base[31:0]);
    ring_read_checked(REGISTER_DEBUG);
    start_walk(next);
    wait_consumed("walk after the second ring reset");
    check_status("after the second ring reset", 0, 0, 0, 0, 0, 0, 4);

    // Keep a walk's read limit through a ring reset, and take the next walk at the cleared READ_LIMIT
    set_read_limit(4);
    running = make_surface(50, FRAGMENTS_ONE, 8, 0);
    start_walk(running);
    wait_checked(tile_stream.size() - 7, 0);
    ring_reset_assert();
    freeze_after_ring_reset(surface_index_of(running), walk_number);
    repeat (8) @(posedge ring_clk);
    next = make_surface(51, FRAGMENTS_TWO, 2, 0);
    ring_reset_release(0, REGISTER_COLOR_HI, {24'd0, next.color_base[39:32]});
    ring_read_checked(REGISTER_READ_LIMIT);
    ring_read_checked(REGISTER_DEBUG);
    start_walk(next);
    wait_consumed("walk after the ring reset in a walk at a read limit of 4");
    check_status("after the ring reset in a limited walk", 0, 0, 0, 0, 0, 0, 2);
    check_limit_reached("walk at a read limit of 4 through a ring reset", running, 4, 0);
    check_limit_reached("walk after the ring reset cleared READ_LIMIT", next, 0, 4);
    ring_reset_isolated(0, 63, 2);
    ring_reset_isolated(1, 65, 1);
  endtask

  // Ring reset in an isolated walk while the L2 parks every beat of one tile, so that the next tile waits.
  // The parked beats go out long after the reset, or two cycles after its pin falls, so that the waiting
  // tile is ready just as the reset reaches the core.
  task automatic ring_reset_isolated(input bit early_release, input int index, input int parked_tile);
    surface_t running;
    surface_t next;
    string label;
    int surface_index;
    int started;
    int waited;
    label = early_release ? "ring reset as the parked tile returns" : "ring reset while a tile waits";
    l2_latency_min = 32;
    l2_latency_max = 48;
    set_read_limit(0);
    set_isolate(1);
    running = make_surface(index, FRAGMENTS_TWO, 8, 0);
    surface_index = surface_index_of(running);
    l2_park_surface = surface_index;
    l2_park_tile = parked_tile;
    l2_park_release = 0;
    start_walk(running);

    // Hold the parked tile's metadata until the next tile has waited for a while
    waited = 0;
    while (l2_parked < METADATA_LINES && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);
    started = tiles_started(surface_index);
    $display("[%0t] %s: %0d beats of tile %0d parked, %0d tiles started", $realtime, label, l2_parked, parked_tile,
             started);
    if (l2_parked != METADATA_LINES || started != parked_tile + 1) begin
      fail($sformatf("%s: %0d beats of tile %0d parked and %0d tiles started, expected %0d and %0d", label,
                     l2_parked, parked_tile, started, METADATA_LINES, parked_tile + 1));
    end

    // Reset the ring, and give the parked beats back early or late
    ring_reset_assert();
    if (early_release) begin
      repeat (2) @(posedge core_clk);
      l2_park_release = 1;
    end
    freeze_after_ring_reset(surface_index, walk_number);
    started = tiles_started(surface_index);
    if (started != parked_tile + 1 + int'(early_release) && started != parked_tile + 1) begin
      fail($sformatf("%s: %0d tiles started at the stop", label, started));
    end
    repeat (8) @(posedge ring_clk);
    ring_reset_release(0, REGISTER_DEBUG, 32'h0000_0001);
    ring_read_checked(REGISTER_DEBUG);
    repeat (100) @(posedge core_clk);
    l2_park_release = 1;

    // Start an isolated walk, which waits for the stopped walk's started tiles
    next = make_surface(index + 1, FRAGMENTS_ONE, 3, 0);
    start_walk(next);
    wait_consumed($sformatf("walk after the %s", label));
    check_status($sformatf("after the walk that followed the %s", label), 0, 0, 0, 0, 0, 0, 3);
    $display("[%0t] %s: %0d tiles of the stopped walk started", $realtime, label, tiles_started(surface_index));
    if (tiles_started(surface_index) != started) begin
      fail($sformatf("%s: %0d tiles started, %0d at the stop", label, tiles_started(surface_index), started));
    end
    check_isolated($sformatf("walk stopped by the %s", label), running, 1);
    check_isolated($sformatf("walk after the %s", label), next, 1);
    l2_park_surface = -1;
    l2_park_release = 0;
  endtask

  // Ring registers, forwarding and the words around a ring reset
  task automatic test_ring_registers();
    logic [31:0] echo;
    surface_t surface;
    surface_t single;
    int requests;
    ring_read_checked(REGISTER_VERSION);
    for (int index = 0; index < 8; index++) begin
      ring_read_checked(index);
    end
    ring_read_checked(8);
    ring_read_checked(REGISTER_DEBUG);
    ring_read_checked(10);
    ring_read_checked(255);
    ring_read(REGISTER_VERSION, echo);
    $display("[%0t] VERSION reads %h", $realtime, echo);
    if (echo !== 32'h0001_0002) begin
      fail($sformatf("ring: VERSION read %h, expected 00010002", echo));
    end
    for (int index = 2; index < 7; index++) begin
      ring_write(index, 32'hffff_ffff);
      ring_read_checked(index);
      ring_write(index, 32'h5a5a_a5a5 ^ 32'(index));
      ring_read_checked(index);
    end

    // Read limit, whose bits 31 to 7 read 0
    ring_write(REGISTER_READ_LIMIT, 32'hffff_ffff);
    ring_read(REGISTER_READ_LIMIT, echo);
    if (echo !== 32'h0000_007f) begin
      fail($sformatf("ring: READ_LIMIT read %h after a write of all ones", echo));
    end
    ring_write(REGISTER_READ_LIMIT, 32'h5a5a_a5a5 ^ 32'(REGISTER_READ_LIMIT));
    ring_read_checked(REGISTER_READ_LIMIT);

    // DEBUG, whose bits 31 to 1 read 0
    ring_write(REGISTER_DEBUG, 32'hffff_ffff);
    ring_read(REGISTER_DEBUG, echo);
    $display("[%0t] DEBUG reads %h after a write of all ones", $realtime, echo);
    if (echo !== 32'h0000_0001) begin
      fail($sformatf("ring: DEBUG read %h after a write of all ones", echo));
    end
    ring_write(REGISTER_DEBUG, 32'hffff_fffe);
    ring_read(REGISTER_DEBUG, echo);
    if (echo !== 32'h0000_0000) begin
      fail($sformatf("ring: DEBUG read %h after a write of ffff_fffe", echo));
    end
    ring_write(REGISTER_DEBUG, 32'h0000_0001);
    ring_read_checked(REGISTER_DEBUG);
    ring_write(REGISTER_VERSION, 32'h1234_5678);
    ring_write(REGISTER_STATUS, 32'hffff_ffff);
    ring_write(10, 32'h1111_2222);
    ring_write(200, 32'h3333_4444);
    ring_write(REGISTER_CONTROL, 32'h0000_0002);
    ring_read_checked(REGISTER_VERSION);
    ring_read_checked(REGISTER_CONTROL);
    ring_read_checked(10);
    ring_read_checked(200);
    check_status("after a write of CONTROL without bit 0", 0, 0, 0, 0, 0, 0, 0);

    // Forward requests for other nodes, responses and idle markers
    ring_push(1'b1, {2'b01, 6'd1, 16'd0, 8'd2}, 0, 0);
    ring_push(1'b1, 32'hcafe_0000, 0, 0);
    ring_push(1'b1, {2'b10, 6'd63, 16'd0, 8'd6}, 0, 0);
    ring_push(1'b1, 32'h0bad_f00d, 0, 0);
    ring_push(1'b1, {2'b11, 6'd0, 16'd0, 8'd3}, 0, 0);
    ring_push(1'b1, 32'h7777_8888, 0, 0);
    ring_push(1'b1, {2'b00, 30'h2aaa_5555}, 0, 0);
    ring_push(1'b1, {2'b01, 6'd5, 16'd0, 8'd4}, 0, 0);
    ring_push(1'b0, 32'h0, 0, 0);
    ring_push(1'b0, 32'h0, 0, 0);
    ring_push(1'b1, 32'hfeed_beef, 0, 0);
    ring_push(1'b1, {2'b01, 6'd0, 16'd0, 8'd6}, 0, 0);
    ring_push(1'b0, 32'h0, 0, 0);
    ring_push(1'b1, 32'h0000_0021, 0, 0);
    ring_drain();
    ring_result(echo);
    if (echo !== 32'h0000_0021) begin
      fail($sformatf("ring: write after a gap echoed %h", echo));
    end
    for (int index = 2; index < 7; index++) begin
      ring_read_checked(index);
    end

    // Words at the last dropped and first accepted cycles after each outcome
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    ring_reset_release(0, REGISTER_TILE_COUNT, 32'h0000_0003);
    ring_read(REGISTER_DEBUG, echo);
    $display("[%0t] DEBUG reads %h after the ring reset", $realtime, echo);
    if (echo !== 32'h0000_0000) begin
      fail($sformatf("ring: DEBUG read %h after a ring reset", echo));
    end
    for (int index = 2; index < 10; index++) begin
      ring_read_checked(index);
    end
    ring_write(REGISTER_READ_LIMIT, 32'h0000_0055);
    ring_write(REGISTER_DEBUG, 32'h0000_0001);
    ring_reset_assert();
    repeat (6) @(posedge ring_clk);
    ring_reset_release(1, REGISTER_META_HI, 32'h0000_00a5);
    for (int index = 2; index < 10; index++) begin
      ring_read_checked(index);
    end

    // Read DEBUG in the first ring cycle that counts after each outcome
    for (int late = 0; late < 2; late++) begin
      ring_write(REGISTER_DEBUG, 32'h0000_0001);
      ring_reset_assert();
      repeat (6) @(posedge ring_clk);
      ring_reset_release_request(1'(late), 2'b10, REGISTER_DEBUG, 32'hdead_beef, echo);
      $display("[%0t] DEBUG reads %h in the first ring cycle after the reset", $realtime, echo);
      if (echo !== 32'h0000_0000) begin
        fail($sformatf("ring: DEBUG read %h in the first ring cycle after a ring reset", echo));
      end
    end

    // A ring reset pulse of one edge in test mode
    ring_reset_pulse_in_test_mode();

    // Start with no tiles, which loads and does nothing
    surface = make_surface(17, FRAGMENTS_ONE, 0, 0);
    requests = l2_requests;
    start_walk(surface);
    repeat (200) @(posedge core_clk);
    check_status("after a start of no tiles", 0, 0, 0, 0, 0, 0, 0);
    if (l2_requests != requests) begin
      fail("ring registers: a start of no tiles read from the L2");
    end

    // Run a short walk after it all
    surface = make_surface(18, FRAGMENTS_TWO, 2, 0);
    start_walk(surface);
    wait_consumed("walk after the ring register test");
    check_status("after the ring register test", 0, 0, 0, 0, 0, 0, 2);

    // Run one more at a read limit of 3, and a walk of one tile at ISOLATE 1 that waits for it
    set_read_limit(3);
    surface = make_surface(38, FRAGMENTS_ONE, 1, 0);
    start_walk(surface);
    set_read_limit(0);
    set_isolate(1);
    single = make_surface(62, FRAGMENTS_TWO, 1, 0);
    start_walk(single);
    wait_consumed("walk at a read limit of 3 and a walk of one tile at ISOLATE 1");
    check_status("after the walk of one tile at ISOLATE 1", 0, 0, 0, 0, 0, 0, 1);
    check_limit_reached("walk at a read limit of 3", surface, 3, 0);
    check_limit_reached("walk of one tile at ISOLATE 1", single, 0, 4);
    check_isolated("walk of one tile at ISOLATE 1", single, 1);
  endtask

  // Core and ring resets that overlap with reads in flight
  task automatic test_reset_overlap();
    surface_t surface;
    l2_latency_min = 40;
    l2_latency_max = 56;

    // Ring falls, core falls, ring rises, core rises
    surface = make_surface(19, FRAGMENTS_TWO, 24, 0);
    start_walk(surface);
    wait_checked(2, 30);
    ring_reset_assert();
    repeat (10) @(posedge core_clk);
    if (l2_in_flight < 30) begin
      fail($sformatf("reset overlap: %0d reads in flight at the core reset", l2_in_flight));
    end
    core_reset_assert();
    repeat (8) @(posedge ring_clk);
    ring_reset_release(0, REGISTER_TILE_COUNT, 32'd0);
    repeat (20) @(posedge core_clk);
    core_reset_release(1);
    surface = make_surface(20, FRAGMENTS_ANY, 6, 0);
    start_walk(surface);
    wait_consumed("walk after the first overlapping resets");
    check_status("after the first overlapping resets", 0, 0, 0, 0, 0, 0, 6);

    // Core falls, ring falls, core rises, ring rises
    surface = make_surface(21, FRAGMENTS_TWO, 24, 0);
    start_walk(surface);
    wait_checked(2, 30);
    core_reset_assert();
    repeat (3) @(posedge core_clk);
    ring_reset_assert();
    repeat (30) @(posedge core_clk);
    core_reset_release(0);
    repeat (4) @(posedge ring_clk);
    ring_reset_release(1, REGISTER_TILE_COUNT, 32'd0);
    surface = make_surface(22, FRAGMENTS_TWO, 6, 0);
    start_walk(surface);
    wait_consumed("walk after the second overlapping resets");
    check_status("after the second overlapping resets", 0, 0, 0, 0, 0, 0, 6);
  endtask

  // Start commands during a running walk
  task automatic test_start_pending();
    surface_t first;
    surface_t second;
    surface_t empty;
    surface_t last;
    int requests;
    first = make_surface(23, FRAGMENTS_TWO, 8, 0);
    second = make_surface(24, FRAGMENTS_ANY, 4, 0);
    start_walk(first);
    wait_checked(1, 0);
    start_walk(second);
    check_status("with a start pending", 1, 1, 0, 0, 0, 0, -1);
    configure(40'h7f_1234_5800, 40'h7e_5678_c000, 16'd3);
    ring_write(REGISTER_CONTROL, 32'd1);
    check_status("after a second start while one is pending", 1, 1, 0, 0, 1, 0, -1);
    wait_consumed("walk and the pending walk");
    check_status("after the pending walk", 0, 0, 0, 0, 1, 0, 4);

    // Load a walk of no tiles, which clears the dropped start
    empty = make_surface(26, FRAGMENTS_ONE, 0, 0);
    requests = l2_requests;
    start_walk(empty);
    repeat (100) @(posedge core_clk);
    check_status("after a start of no tiles", 0, 0, 0, 0, 0, 0, 0);
    if (l2_requests != requests) begin
      fail("start pending: a start of no tiles read from the L2");
    end

    // Rewrite the registers straight after a start
    last = make_surface(27, FRAGMENTS_TWO, 3, 0);
    start_walk(last);
    configure(40'h7f_1234_5800, 40'h7e_5678_c000, 16'd3);
    wait_consumed("walk with registers rewritten after its start");
    check_status("after the last walk", 0, 0, 0, 0, 0, 0, 3);
    test_limit_writes();
  endtask

  // READ_LIMIT written in mid-walk, while a start is pending and between walks
  task automatic test_limit_writes();
    surface_t first;
    surface_t second;
    surface_t third;
    surface_t fourth;
    surface_t fifth;
    int tiles;
    longint written;
    l2_latency_min = 8;
    l2_latency_max = 24;
    tiles = tile_stream.size();

    // Raise the limit in mid-walk, which must wait for the next start
    set_read_limit(2);
    first = make_surface(40, FRAGMENTS_ONE, 2, 0);
    start_walk(first);
    wait_checked(tiles + 1, 0);
    set_read_limit(16);
    written = core_cycle;

    // Start a walk that waits with a limit of 16, then lower the register while it waits and while it runs
    second = make_surface(41, FRAGMENTS_WORKLOAD, 4, 0);
    start_walk(second);
    set_read_limit(1);
    check_status("with a walk at a read limit of 16 pending", 1, 1, 0, 0, 0, 0, -1);
    wait_presented(second);
    wait_checked(tiles + 3, 0);
    set_read_limit(5);
    l2_window_surface = surface_index_of(second);
    l2_window_peak = 0;
    wait_consumed("walks with READ_LIMIT written in mid-walk and while a start waits");
    check_status("after the walks with READ_LIMIT rewritten", 0, 0, 0, 0, 0, 0, 4);
    check_limit_reached("walk with the limit raised in mid-walk", first, 2, 0);
    if (l2_last_presented[surface_index_of(first)] <= written) begin
      fail("limit writes: the walk at a read limit of 2 presented no read after the limit was raised");
    end
    check_limit_reached("walk with the limit lowered while it waited", second, 16, 0);
    $display("[%0t] at most %0d reads outstanding after READ_LIMIT was lowered to 5 in mid-walk", $realtime,
             l2_window_peak);
    if (l2_window_peak != 16) begin
      fail($sformatf("limit writes: at most %0d reads outstanding after the limit was lowered in mid-walk, expected 16",
                     l2_window_peak));
    end
    l2_window_surface = -1;

    // Walks at the limits written between them
    third = make_surface(42, FRAGMENTS_ONE, 1, 0);
    start_walk(third);
    wait_consumed("walk at the limit written in the walk before");
    check_status("after the walk at a read limit of 5", 0, 0, 0, 0, 0, 0, 1);
    check_limit_reached("walk at the limit written in the walk before", third, 5, 0);

    set_read_limit(1);
    fourth = make_surface(43, FRAGMENTS_ONE, 1, 0);
    start_walk(fourth);
    wait_consumed("walk at a read limit of 1");
    check_status("after the walk at a read limit of 1", 0, 0, 0, 0, 0, 0, 1);
    check_limit_reached("walk at a read limit of 1", fourth, 1, 0);

    l2_latency_min = 32;
    l2_latency_max = 48;
    set_read_limit(0);
    fifth = make_surface(44, FRAGMENTS_TWO, 2, 0);
    start_walk(fifth);
    wait_consumed("walk with the limit written back to 0");
    check_status("after the walk with the limit written back to 0", 0, 0, 0, 0, 0, 0, 2);
    check_limit_reached("walk with the limit written back to 0", fifth, 0, 16);
    test_isolate_writes();
  endtask

  // DEBUG written in mid-walk and while a start is pending
  task automatic test_isolate_writes();
    surface_t first;
    surface_t second;
    surface_t third;
    int tiles;
    longint written;
    tiles = tile_stream.size();

    // Set ISOLATE in mid-walk, which must wait for the next start
    first = make_surface(59, FRAGMENTS_TWO, 4, 0);
    start_walk(first);
    wait_checked(tiles + 1, 0);
    set_isolate(1);
    written = core_cycle;

    // Start an isolated walk that waits, then clear ISOLATE while it waits
    second = make_surface(60, FRAGMENTS_TWO, 3, 0);
    start_walk(second);
    set_isolate(0);
    check_status("with an isolated walk pending", 1, 1, 0, 0, 0, 0, -1);
    wait_consumed("walks with DEBUG written in mid-walk and while a start waits");
    check_status("after the walks with DEBUG rewritten", 0, 0, 0, 0, 0, 0, 3);
    check_isolated("walk with ISOLATE set in mid-walk", first, 0);
    if (!l2_last_overlap.exists(surface_index_of(first)) || l2_last_overlap[surface_index_of(first)] <= written) begin
      fail("isolate writes: the walk at ISOLATE 0 kept no tiles overlapped after ISOLATE was set");
    end
    check_isolated("walk with ISOLATE cleared while it waited", second, 1);

    // Run the next walk at the cleared ISOLATE
    third = make_surface(61, FRAGMENTS_TWO, 3, 0);
    start_walk(third);
    wait_consumed("walk at the ISOLATE written while the walk before waited");
    check_status("after the walk at ISOLATE 0", 0, 0, 0, 0, 0, 0, 3);
    check_isolated("walk at the ISOLATE written while the walk before waited", third, 0);
  endtask

  // Run the selected test
  initial begin
    logic [31:0] plusarg_seed;
    #(0.001);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", plusarg_seed)) begin
      run_seed = plusarg_seed;
    end
    $display("[%0t] test %s, core clock %0.3f ns, ring clock %0.1f ns", $realtime, test_name, core_period,
             RING_PERIOD);
    power_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "l2_stress": test_l2_stress();
      "shader_order": test_shader_order();
      "snoop": test_snoop();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_registers": test_ring_registers();
      "reset_overlap": test_reset_overlap();
      "start_pending": test_start_pending();
      "four_fragments": test_four_fragments();
      "two_planes": test_two_planes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1;
    repeat (20) @(posedge core_clk);
    $display("[%0t] test %s done: %0d errors, %0d L2 reads, %0d write-back beats, %0d ring words", $realtime,
             test_name, errors, l2_requests, writeback_beats, ring_words_out);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      stop_run($sformatf("%0d errors", errors));
    end
  end

endmodule
