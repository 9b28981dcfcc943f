// Pecan-TLU walk testbench
`timescale 1ns/1ps

module pecan_tlu_walks_tb;

  import tlu_reference_pkg::*;
  import tlu_tb_pkg::*;
  import tlu_walks_pkg::*;

  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RING_PHASE = 1.237;
  localparam realtime PIN_SKEW = 0.010;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam longint RUN_LIMIT_CYCLES = 200000;
  localparam int WINDOW_CYCLES = 30;
  localparam int SLOT_WAIT_CYCLES = 12;
  localparam int STATUS_AGE_RING_CYCLES = 8;
  localparam int STATUS_FIRST_SNAPSHOT_EDGE = 12;
  localparam int QUIET_CYCLES = 2000;
  localparam int RELOAD_POSITIONS = 30;
  localparam int HOLD_CYCLES = 1000000;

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
  realtime core_period;
  realtime core_high;
  realtime core_edge_time;
  string test_name;
  int walk_count;
  logic [31:0] run_seed;
  logic [31:0] random_state;
  int slot_wait_walk;
  int slot_wait_run;
  int slot_wait_longest;
  int slot_waits;

  // L2 reset samples and the arvalid check
  int axi_reset_low_edges;
  int axi_reset_high_edges;
  bit arvalid_check;
  int arvalid_low_edge;

  // Loader state as the pins show it, for the age of the STATUS snapshot
  typedef struct {
    realtime moment;
    int busy_low;
    int busy_high;
    int count_low;
    int count_high;
  } loader_state_t;

  loader_state_t state_history[$];
  bit status_watch;
  int status_walk;
  int status_previous_count;
  realtime ring_rise_time;
  realtime status_zero_until;
  realtime status_read_times[$];
  realtime start_word_times[$];
  bit ring_monitor_data_next;
  logic [31:0] ring_monitor_header;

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
    .test_mode           (1'b0),
    .scan_in             (9'd0),
    .scan_out            (scan_out)
  );

  // Bench models
  tlu_walks_l2 u_l2 (
    .clk     (core_clk),
    .rst_n   (axi_aresetn),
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
      .SEED (32'h5a1e_77ed + 32'h0101 * port)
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

  // Generate the core clock
  initial begin
    realtime plusarg_period;
    initialize();
    clear_records();
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    core_period = 0.943;
    core_edge_time = 0.0;
    test_name = "start_dropped";
    walk_count = 0;
    slot_wait_walk = -1;
    axi_reset_low_edges = 0;
    axi_reset_high_edges = 0;
    arvalid_check = 0;
    arvalid_low_edge = 0;
    status_watch = 0;
    status_walk = -1;
    status_previous_count = 0;
    ring_rise_time = 0.0;
    status_zero_until = 0.0;
    ring_monitor_data_next = 0;
    ring_monitor_header = '0;
    run_seed = 32'h1;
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

  // Generate the ring clock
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
    core_edge_time = $realtime;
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

  // Stop a stuck run
  always begin
    @(posedge core_clk);
    @(negedge core_clk);
    if (!finished && core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
      stop_run("watchdog");
    end
    if (!finished && core_cycle > RUN_LIMIT_CYCLES) begin
      fail("watchdog: run limit reached");
      stop_run("watchdog");
    end
  end

  // Time the waits of an isolated walk's latest tile that has every metadata line and at least 64 colors presented,
  // colors left and no read outstanding. After 64 of its colors every reorder slot of the tiles before it has been
  // freed, so the next tile is held only until these colors have been presented and returned.
  always begin
    int walk;
    int tile;
    bit waiting;
    @(posedge core_clk);
    waiting = 0;
    walk = slot_wait_walk;
    if (walk >= 0) begin
      tile = tiles_started(walk) - 1;
      if (tile >= 0 && tile + 1 < walks[walk].tiles && tile_metadata_of(walk, tile) == METADATA_LINES) begin
        waiting = reads_outstanding == 0
                  && tile_reads_of(walk, tile) >= METADATA_LINES + 64
                  && tile_reads_of(walk, tile)
                     < METADATA_LINES + tile_color_beats(surfaces[walks[walk].surface_index], tile);
      end
    end
    if (waiting) begin
      slot_wait_run++;
      if (slot_wait_run > slot_wait_longest) begin
        slot_wait_longest = slot_wait_run;
      end
    end else begin
      if (slot_wait_run >= SLOT_WAIT_CYCLES) begin
        slot_waits++;
      end
      slot_wait_run = 0;
    end
  end

  // Check that arvalid is low from the first edge that samples axi_aresetn low, and rises no earlier than the edge
  // after the first that samples it high
  always begin
    @(posedge core_clk);
    if (axi_aresetn) begin
      axi_reset_high_edges++;
      axi_reset_low_edges = 0;
    end else begin
      axi_reset_low_edges++;
      axi_reset_high_edges = 0;
    end
    @(negedge core_clk);
    if (arvalid_check && axi_reset_low_edges > 0) begin
      if (axi_arvalid !== 1'b0) begin
        fail($sformatf("axi_arvalid %b (ID %0d) after edge %0d of the L2 reset, which samples axi_aresetn low",
                       axi_arvalid, axi_arid, axi_reset_low_edges));
      end else if (arvalid_low_edge == 0) begin
        arvalid_low_edge = axi_reset_low_edges;
      end
    end
    if (arvalid_check && axi_reset_high_edges == 1 && axi_arvalid !== 1'b0) begin
      fail($sformatf("axi_arvalid %b (ID %0d) after the first edge that samples axi_aresetn high", axi_arvalid,
                     axi_arid));
    end
  end

  // Time the data word of each STATUS read and each start command at the ring input
  always begin
    @(posedge ring_clk);
    if (!ring_rst_n) begin
      ring_monitor_data_next = 0;
    end else if (ring_in_valid) begin
      if (!ring_monitor_data_next) begin
        ring_monitor_header = ring_in_data;
        ring_monitor_data_next = ring_in_data[31:30] != 2'b00;
      end else begin
        ring_monitor_data_next = 0;
        if (ring_monitor_header[31:30] == 2'b10 && ring_monitor_header[29:24] == '0
            && int'(ring_monitor_header[7:0]) == REGISTER_STATUS) begin
          status_read_times.push_back($realtime);
        end
        if (ring_monitor_header[31:30] == 2'b01 && ring_monitor_header[29:24] == '0
            && int'(ring_monitor_header[7:0]) == REGISTER_CONTROL && ring_in_data[0]) begin
          start_word_times.push_back($realtime);
        end
      end
    end
  end

  // Record the bounds of busy and the completed-tile count at each core edge
  always begin
    @(posedge core_clk);
    @(negedge core_clk);
    if (status_watch) begin
      record_loader_state();
    end
  end

  function automatic int draw(input int low, input int high);
    random_state = next_state(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // Ring access
  task automatic ring_send(input logic [31:0] word);
    ring_item_t item;
    item.valid = 1'b1;
    item.word = word;
    item.dropped = 1'b0;
    item.send_cycle = '0;
    ring_send_queue.push_back(item);
  endtask

  task automatic ring_take(output logic [31:0] data);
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

  task automatic ring_write(input int index, input logic [31:0] data);
    logic [31:0] echo;
    ring_send({2'b01, 6'd0, 16'd0, 8'(index)});
    ring_send(data);
    ring_take(echo);
    if (echo !== data) begin
      fail($sformatf("ring: write of register %0d echoed %h, sent %h", index, echo, data));
    end
  endtask

  // The ring model compares every read with its copy of the registers
  task automatic ring_read(input int index, output logic [31:0] data);
    ring_send({2'b10, 6'd0, 16'd0, 8'(index)});
    ring_send(32'h600d_cafe);
    ring_take(data);
  endtask

  task automatic ring_quiet();
    while (ring_send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Read STATUS once the snapshot is fresh and compare the fields given (-1 for any value)
  task automatic check_status(input string label, input int busy, input int pending, input int dropped,
                              input int tiles);
    logic [31:0] status;
    repeat (12) @(posedge ring_clk);
    ring_read(REGISTER_STATUS, status);
    $display("[%0t] status %s: %h (busy %0d, start pending %0d, start dropped %0d, tiles completed %0d)", $realtime,
             label, status, status[0], status[1], status[4], status[31:16]);
    if (busy >= 0 && status[0] != 1'(busy)) begin
      fail($sformatf("status %s: busy %0d, expected %0d", label, status[0], busy));
    end
    if (pending >= 0 && status[1] != 1'(pending)) begin
      fail($sformatf("status %s: start pending %0d, expected %0d", label, status[1], pending));
    end
    if (dropped >= 0 && status[4] != 1'(dropped)) begin
      fail($sformatf("status %s: start dropped %0d, expected %0d", label, status[4], dropped));
    end
    if (tiles >= 0 && int'(status[31:16]) != tiles) begin
      fail($sformatf("status %s: %0d tiles completed, expected %0d", label, status[31:16], tiles));
    end
    if (status[3:2] != 2'b00 || status[5] != 1'b0 || status[15:6] != '0) begin
      fail($sformatf("status %s: error or unused bits set in %h", label, status));
    end
  endtask

  // Surfaces and walks
  function automatic surface_t build_surface(input int index, input fragment_mix_t mix, input int tiles);
    surface_t surface;
    surface.meta_base = {8'(40 + 7 * index), 32'(32'h0020_0000 * (index + 1) + 32'h0000_0800 * (5 * index))};
    surface.color_base = {8'(160 + 3 * index), 32'(32'h0400_0000 * (index + 1) + 32'h0000_4000 * (9 * index))};
    surface.tile_count = 16'(tiles);
    surface.seed = mix32(run_seed ^ (32'h9e37_79b9 * 32'(index + 1)));
    surface.mix = mix;
    surface.invalid_rate = 8'd0;
    return surface;
  endfunction

  function automatic surface_t make_surface(input int index, input fragment_mix_t mix, input int tiles);
    surface_t surface;
    surface = build_surface(index, mix, tiles);
    surfaces.push_back(surface);
    return surface;
  endfunction

  function automatic int walk_color_beats(input surface_t surface);
    int beats;
    beats = 0;
    for (int tile = 0; tile < int'(surface.tile_count); tile++) begin
      beats += tile_color_beats(surface, tile);
    end
    return beats;
  endfunction

  function automatic int surface_index_of(input surface_t surface);
    foreach (surfaces[i]) begin
      if (surfaces[i] == surface) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic write_surface(input surface_t surface);
    ring_write(REGISTER_META_LO, surface.meta_base[31:0]);
    ring_write(REGISTER_META_HI, {24'd0, surface.meta_base[39:32]});
    ring_write(REGISTER_COLOR_LO, surface.color_base[31:0]);
    ring_write(REGISTER_COLOR_HI, {24'd0, surface.color_base[39:32]});
    ring_write(REGISTER_TILE_COUNT, {16'd0, surface.tile_count});
  endtask

  task automatic write_configuration(input surface_t surface, input int isolate, input int limit);
    write_surface(surface);
    ring_write(REGISTER_READ_LIMIT, 32'(limit));
    ring_write(REGISTER_DEBUG, 32'(isolate));
  endtask

  // Record a walk that a start command has put into the pending set, with the tiles that the ports must show
  function automatic int expect_walk(input surface_t surface, input int isolate, input int limit);
    walk_t walk;
    tile_entry_t entry;
    walk_count++;
    walk.surface_index = surface_index_of(surface);
    walk.number = walk_count;
    walk.epoch = reset_epoch;
    walk.isolate = isolate;
    walk.limit = limit;
    walk.tiles = int'(surface.tile_count);
    walks.push_back(walk);
    for (int tile = 0; tile < walk.tiles; tile++) begin
      entry.surface = surface;
      entry.tile = 16'(tile);
      entry.walk = 8'(walk_count);
      tile_stream.push_back(entry);
    end
    return walks.size() - 1;
  endfunction

  task automatic start_walk(input surface_t surface, input int isolate, input int limit, output int walk);
    write_configuration(surface, isolate, limit);
    ring_write(REGISTER_CONTROL, 32'd1);
    walk = expect_walk(surface, isolate, limit);
    track_status(walk);
    $display("[%0t] walk %0d started: %0d tiles, metadata at %h, colors at %h, read limit %0d, ISOLATE %0d",
             $realtime, walk_count, surface.tile_count, surface.meta_base, surface.color_base, limit, isolate);
  endtask

  // Drop the tiles of a walk from the first one that the ports will never show
  function automatic void stop_stream(input int walk, input int started);
    tile_entry_t kept[$];
    foreach (tile_stream[i]) begin
      if (int'(tile_stream[i].walk) != walks[walk].number || int'(tile_stream[i].tile) < started) begin
        kept.push_back(tile_stream[i]);
      end
    end
    tile_stream = kept;
  endfunction

  task automatic wait_consumed(input string label);
    while (min_consumed() < tile_stream.size()) begin
      @(posedge core_clk);
    end
    $display("[%0t] %s: all %0d tiles checked at every port", $realtime, label, tile_stream.size());
  endtask

  task automatic wait_presented(input int walk, input int tile);
    while (!tile_first_presented.exists(tile_key(walk, tile))) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_reads_returned();
    while (reads_outstanding > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Resets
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
    arvalid_check = 1;
    $display("[%0t] out of power-up reset", $realtime);
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    restart_stream();
    $display("[%0t] core reset asserted with %0d reads outstanding", $realtime, reads_outstanding);
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    /* verilator lint_off ZERODLY */
    #(core_high - PIN_SKEW);
    /* verilator lint_on ZERODLY */
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    $display("[%0t] core reset released", $realtime);
  endtask

  task automatic axi_reset_assert();
    @(negedge core_clk);
    #(0.1);
    axi_aresetn = 1'b0;
    arvalid_low_edge = 0;
    $display("[%0t] axi_aresetn asserted with the L2's reset, %0d reads outstanding", $realtime, reads_outstanding);
  endtask

  task automatic axi_reset_release();
    @(negedge core_clk);
    #(0.1);
    axi_aresetn = 1'b1;
    $display("[%0t] axi_aresetn released", $realtime);
  endtask

  // Time of the first ring_clk rising edge at or after a given time
  function automatic realtime ring_edge_after(input realtime moment);
    realtime first;
    first = RING_PHASE + RING_PERIOD / 2.0;
    return first + RING_PERIOD * $ceil((moment - first) / RING_PERIOD);
  endfunction

  // Place the fall of the ring reset pin a given time after a ring edge, in the cycle after a core edge no
  // earlier than the one given and clear of both of its core edges. Call it just after a core edge.
  function automatic void plan_ring_reset(input longint earliest, input realtime after_ring_edge,
                                          output longint pin_edge, output realtime pin_time);
    realtime cycle_start;
    pin_edge = earliest;
    while (1) begin
      cycle_start = core_edge_time + real'(pin_edge - core_cycle) * core_period;
      pin_time = ring_edge_after(cycle_start + 0.05 - after_ring_edge) + after_ring_edge;
      if (pin_time < cycle_start + core_period - 0.05) begin
        break;
      end
      pin_edge++;
    end
  endfunction

  // Pull the ring reset pin low at the planned time
  task automatic ring_reset_fall(input realtime pin_time, input realtime after_ring_edge);
    /* verilator lint_off ZERODLY */
    #(pin_time - $realtime);
    /* verilator lint_on ZERODLY */
    ring_rst_n = 1'b0;
    $display("[%0t] ring reset pin falls %0.2f ns after a ring edge, in the cycle after core edge %0d", $realtime,
             after_ring_edge, core_cycle);
  endtask

  // Release the ring reset and send nothing over the next three ring cycles
  task automatic ring_reset_rise();
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    status_zero_until = $realtime - RING_PERIOD / 2.0 + real'(STATUS_FIRST_SNAPSHOT_EDGE) * RING_PERIOD;
    repeat (4) @(posedge ring_clk);
    $display("[%0t] ring reset released", $realtime);
  endtask

  // Check a walk that ran to its end against the ISOLATE and read limit of its start, and against a limit
  // that it must not have taken (0 for none)
  function automatic void check_walk(input string label, input int walk, input int other_limit);
    surface_t surface;
    int expected;
    int peak;
    int overlaps;
    surface = surfaces[walks[walk].surface_index];
    expected = 0;
    for (int tile = 0; tile < walks[walk].tiles; tile++) begin
      expected += METADATA_LINES + tile_color_beats(surface, tile);
    end
    peak = peak_of(walk);
    overlaps = overlaps_of(walk);
    $display("[%0t] %s: walk %0d at ISOLATE %0d and read limit %0d presented %0d reads (%0d expected), %0d beside a read of another tile, at most %0d outstanding",
             $realtime, label, walks[walk].number, walks[walk].isolate, walks[walk].limit, reads_of(walk), expected,
             overlaps, peak);
    if (reads_of(walk) != expected || repeats_of(walk) != 0) begin
      fail($sformatf("%s: walk %0d presented %0d reads, %0d of an address it had read, expected %0d reads of its own lines",
                     label, walks[walk].number, reads_of(walk), repeats_of(walk), expected));
    end
    if (walks[walk].isolate != 0 && overlaps != 0) begin
      fail($sformatf("%s: the walk at ISOLATE 1 presented %0d reads beside reads of another tile", label, overlaps));
    end
    if (walks[walk].isolate == 0 && overlaps == 0) begin
      fail($sformatf("%s: the walk at ISOLATE 0 kept every tile apart, as a walk at ISOLATE 1 would", label));
    end
    if (walks[walk].limit != 0 && peak != walks[walk].limit) begin
      fail($sformatf("%s: at most %0d reads outstanding, though the walk's read limit is %0d", label, peak,
                     walks[walk].limit));
    end
    if (walks[walk].limit == 0 && other_limit != 0 && peak <= other_limit) begin
      fail($sformatf("%s: at most %0d reads outstanding with no read limit, as with a limit of %0d", label, peak,
                     other_limit));
    end
    if (tiles_started(walk) != walks[walk].tiles) begin
      fail($sformatf("%s: %0d tiles of walk %0d started, expected %0d", label, tiles_started(walk),
                     walks[walk].number, walks[walk].tiles));
    end
  endfunction

  // A start that finds another pending, with DEBUG and the rest of the configuration changed between the two.
  // A start after both walks then takes the registers as the dropped start found them.
  task automatic dropped_start_round(input string label, input int index, input int isolate, input int limit,
                                     input int dropped_isolate, input int dropped_limit);
    surface_t running;
    surface_t taken;
    surface_t dropped;
    int running_walk;
    int taken_walk;
    int next_walk;
    logic [31:0] value;

    // Start a walk, which the core loads at once, and wait for its first read
    running = make_surface(index, FRAGMENTS_TWO, 4);
    start_walk(running, 1 - isolate, 0, running_walk);
    check_status($sformatf("%s, after the start of the running walk", label), 1, -1, 0, -1);
    wait_presented(running_walk, 0);

    // Start the walk that waits in the pending set
    taken = make_surface(index + 1, FRAGMENTS_TWO, 3);
    start_walk(taken, isolate, limit, taken_walk);
    check_status($sformatf("%s, with a start pending", label), 1, 1, 0, -1);

    // Change every register of the pending set, then start again
    dropped = make_surface(index + 2, FRAGMENTS_ONE, 4);
    write_configuration(dropped, dropped_isolate, dropped_limit);
    ring_write(REGISTER_CONTROL, 32'd1);
    $display("[%0t] %s: start with ISOLATE %0d and read limit %0d while the start with ISOLATE %0d and read limit %0d is pending",
             $realtime, label, dropped_isolate, dropped_limit, isolate, limit);
    check_status($sformatf("%s, after a start that found one pending", label), 1, 1, 1, -1);
    ring_read(REGISTER_DEBUG, value);
    $display("[%0t] %s: DEBUG reads %h after the dropped start", $realtime, label, value);

    // Let both walks run
    wait_consumed($sformatf("%s, running and pending walks", label));
    check_status($sformatf("%s, after the pending walk", label), 0, 0, 1, 3);
    check_walk($sformatf("%s, pending walk", label), taken_walk, dropped_limit);

    // Start again without a register write
    ring_write(REGISTER_CONTROL, 32'd1);
    next_walk = expect_walk(dropped, dropped_isolate, dropped_limit);
    $display("[%0t] walk %0d started from the registers that the dropped start found: %0d tiles, read limit %0d, ISOLATE %0d",
             $realtime, walk_count, dropped.tile_count, dropped_limit, dropped_isolate);
    wait_consumed($sformatf("%s, walk from the dropped start's registers", label));
    check_status($sformatf("%s, after the walk from the dropped start's registers", label), 0, 0, 0, 4);
    check_walk($sformatf("%s, walk from the dropped start's registers", label), next_walk, limit);
    if (unowned_reads != 0) begin
      fail($sformatf("%s: %0d reads of no accepted start", label, unowned_reads));
    end
  endtask

  task automatic test_start_dropped();
    surface_t last;
    int walk;
    longint pin_edge;
    realtime pin_time;
    logic [31:0] value;
    dropped_start_round("accepted at ISOLATE 1", 0, 1, 0, 0, 2);
    dropped_start_round("accepted at ISOLATE 0", 3, 0, 6, 1, 0);

    // Drop a start while the core is held in reset, so that the first stays pending, and clear both by a ring reset
    core_reset_assert();
    ring_write(REGISTER_TILE_COUNT, 32'd0);
    ring_write(REGISTER_DEBUG, 32'd0);
    ring_write(REGISTER_CONTROL, 32'd1);
    ring_write(REGISTER_DEBUG, 32'd1);
    ring_write(REGISTER_READ_LIMIT, 32'd3);
    ring_write(REGISTER_CONTROL, 32'd1);
    check_status("in a core reset, after a start that found one pending", 0, 1, 1, 0);
    ring_quiet();
    @(posedge core_clk);
    #(0.02);
    plan_ring_reset(core_cycle + 1, 2.5, pin_edge, pin_time);
    ring_reset_fall(pin_time, 2.5);
    repeat (8) @(posedge ring_clk);
    ring_reset_rise();
    check_status("after the ring reset", 0, 0, 0, 0);
    ring_read(REGISTER_DEBUG, value);
    ring_read(REGISTER_READ_LIMIT, value);
    core_reset_release();
    repeat (40) @(posedge core_clk);
    check_status("after the core reset", 0, 0, 0, 0);

    // Run a walk at the DEBUG and READ_LIMIT that the ring reset left
    last = make_surface(6, FRAGMENTS_TWO, 2);
    write_surface(last);
    ring_write(REGISTER_CONTROL, 32'd1);
    walk = expect_walk(last, 0, 0);
    $display("[%0t] walk %0d started after the ring reset without a write of DEBUG or READ_LIMIT", $realtime,
             walk_count);
    wait_consumed("walk after the ring reset");
    check_status("after the walk after the ring reset", 0, 0, 0, 2);
    check_walk("walk after the ring reset", walk, 3);
  endtask

  // Ring reset in an isolated walk while a tile waits for the beats of the tile before. The beats return from a
  // given edge after the pin falls, so that the waiting tile becomes free to start inside the 30-cycle window or
  // just after it.
  task automatic early_release_round(input int round, input int low, input int high, input realtime after_ring_edge);
    surface_t surface;
    int walk;
    int parked_tile;
    int colors;
    int target;
    longint pin_edge;
    realtime pin_time;
    longint release_edge;
    longint returned;
    int started;
    int waited;
    string outcome;
    logic [31:0] value;
    parked_tile = 1 + round % 2;
    target = draw(low, high);

    // Start an isolated walk in which the color beats of one tile are parked, so that the next tile waits
    surface = make_surface(10 + round, FRAGMENTS_ONE, 6);
    colors = tile_color_beats(surface, parked_tile);
    park_walk = walks.size();
    park_tile = parked_tile;
    park_release = 0;
    start_walk(surface, 1, 0, walk);
    waited = 0;
    while (parked_beats < colors && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (60) @(posedge core_clk);
    $display("[%0t] ring reset %0d: %0d color beats of tile %0d parked, %0d tiles started, %0d reads outstanding",
             $realtime, round, parked_beats, parked_tile, tiles_started(walk), reads_outstanding);
    if (parked_beats != colors || tiles_started(walk) != parked_tile + 1 || reads_outstanding != colors) begin
      fail($sformatf("ring reset %0d: tile %0d of the walk is not the one waiting", round, parked_tile + 1));
    end

    // Let the parked beats go back to back, so that the last is taken at the target edge after the pin falls
    ring_quiet();
    @(posedge core_clk);
    #(0.02);
    plan_ring_reset(core_cycle + longint'(colors) + 10 + longint'(draw(0, 5)), after_ring_edge, pin_edge, pin_time);
    release_edge = pin_edge + longint'(target) - longint'(colors);
    stop_walk = walk;
    stop_pin_edge = pin_edge;
    stop_last_start = pin_edge + longint'(WINDOW_CYCLES);
    while (core_cycle < pin_edge) begin
      @(posedge core_clk);
      #(0.02);
      if (core_cycle == release_edge) begin
        park_release = 1;
      end
    end
    ring_reset_fall(pin_time, after_ring_edge);

    // Count the tiles started once the window has passed
    repeat (WINDOW_CYCLES + 10) @(posedge core_clk);
    started = tiles_started(walk);
    returned = 0;
    if (tile_last_returned.exists(tile_key(walk, parked_tile))) begin
      returned = tile_last_returned[tile_key(walk, parked_tile)];
    end
    if (started > parked_tile + 1) begin
      outcome = $sformatf("tile %0d started at edge %0d", parked_tile + 1,
                          tile_first_presented[tile_key(walk, parked_tile + 1)] - 1 - pin_edge);
    end else begin
      outcome = $sformatf("tile %0d not started", parked_tile + 1);
    end
    $display("[%0t] ring reset %0d: last beat of tile %0d taken at edge %0d after the pin fell, %s", $realtime, round,
             parked_tile, returned - pin_edge, outcome);
    if (returned - pin_edge != longint'(target)) begin
      fail($sformatf("ring reset %0d: last beat of tile %0d taken at edge %0d, planned for edge %0d", round,
                     parked_tile, returned - pin_edge, target));
    end
    stop_stream(walk, started);

    // Release the ring reset and let the started tiles finish
    repeat (8) @(posedge ring_clk);
    ring_reset_rise();
    ring_read(REGISTER_DEBUG, value);
    wait_consumed($sformatf("walk stopped by ring reset %0d", round));
    repeat (600) @(posedge core_clk);
    $display("[%0t] ring reset %0d: %0d of 6 tiles started, %0d reads outstanding", $realtime, round,
             tiles_started(walk), reads_outstanding);
    if (tiles_started(walk) != started) begin
      fail($sformatf("ring reset %0d: %0d tiles started, %0d when the window closed", round, tiles_started(walk),
                     started));
    end
    check_status($sformatf("after ring reset %0d", round), 0, 0, 0, started);
    stop_walk = -1;
    park_walk = -1;
    park_release = 0;
  endtask

  task automatic test_ring_reset_early();
    surface_t last;
    int walk;
    return_latency_low = 16;
    return_latency_high = 32;
    early_release_round(0, 1, 6, 0.15 + real'(draw(0, 470)) / 100.0);
    early_release_round(1, 10, 16, 0.15 + real'(draw(0, 470)) / 100.0);

    // Free the waiting tile one edge too late to start, with the pin just after a ring edge, where the ring
    // domain sees it last
    early_release_round(2, 26, 26, 0.2);

    // Run an isolated walk after the stopped ones
    last = make_surface(14, FRAGMENTS_TWO, 2);
    start_walk(last, 1, 0, walk);
    wait_consumed("isolated walk after the ring resets");
    check_status("after the isolated walk", 0, 0, 0, 2);
    check_walk("isolated walk after the ring resets", walk, 0);
  endtask

  // Core reset in a walk with many reads at the L2, then a walk of the same surface. A walk of one tile first
  // moves the slot ring's head and the buffer half away from where the reset puts them, so that the two walks
  // read the same addresses under other IDs. The old reads are slow, so that the new walk reads their
  // addresses while they are still outstanding. With colors outstanding only the colors are slow, because old
  // metadata of the next tile would hold the IDs that the new walk needs first.
  task automatic same_surface_round(input string label, input int index, input surface_t surface, input bit colors,
                                    input int head_low, input int head_high, inout int head);
    surface_t first;
    int walk;
    int old_walk;
    int new_walk;
    int outstanding;
    int wanted;
    int returned;
    int aliased;
    int aliased_reads;
    int next;

    // Pick the walk of one tile that leaves the slot ring's head in the range given
    next = index;
    first = build_surface(next, FRAGMENTS_ANY, 1);
    while ((head + walk_color_beats(first)) % 64 < head_low || (head + walk_color_beats(first)) % 64 > head_high) begin
      next++;
      first = build_surface(next, FRAGMENTS_ANY, 1);
    end
    surfaces.push_back(first);
    return_latency_low = 16;
    return_latency_high = 40;
    color_delay = 0;
    start_walk(first, 0, 0, walk);
    wait_consumed($sformatf("%s, walk of one tile", label));
    head = (head + walk_color_beats(first)) % 64;

    // Reset the walk once it has presented part of its metadata, or its first colors
    returned = old_beats_returned;
    aliased = old_beats_aliased;
    aliased_reads = new_reads_aliased;
    if (colors) begin
      color_delay = 400;
    end else begin
      return_latency_low = 400;
      return_latency_high = 500;
    end
    start_walk(surface, 0, 0, old_walk);
    $display("[%0t] %s: walk %0d starts at slot %0d and buffer half 1, the walk after the core reset at slot 0 and half 0",
             $realtime, label, walks[old_walk].number, head);
    wanted = colors ? 16 + draw(0, 24) : 10 + draw(0, 8);
    while ((colors ? colors_of(old_walk) : reads_of(old_walk)) < wanted) begin
      @(posedge core_clk);
    end
    outstanding = reads_outstanding;
    core_reset_assert();
    repeat (12) @(posedge core_clk);
    start_walk(surface, 0, 0, new_walk);
    return_latency_low = 8;
    return_latency_high = 40;
    color_delay = 0;
    core_reset_release();
    wait_consumed($sformatf("%s, walk after the core reset", label));
    head = walk_color_beats(surface) % 64;
    wait_reads_returned();

    // Check that old beats met reads of the same address
    $display("[%0t] %s: %0d reads of walk %0d outstanding at the core reset, %0d of its beats returned after it",
             $realtime, label, outstanding, walks[old_walk].number, old_beats_returned - returned);
    $display("[%0t] %s: %0d reads of walk %0d presented while a read of the same address from before the reset was outstanding, %0d old beats returned while walk %0d's read of their address was",
             $realtime, label, new_reads_aliased - aliased_reads, walks[new_walk].number, old_beats_aliased - aliased,
             walks[new_walk].number);
    if (old_beats_returned == returned) begin
      fail($sformatf("%s: no beat from before the core reset returned after it", label));
    end
    if (old_beats_aliased == aliased && new_reads_aliased == aliased_reads) begin
      fail($sformatf("%s: no read of the new walk met an old read of the same address", label));
    end
    check_status($sformatf("%s, after the walk of the same surface", label), 0, 0, 0, int'(surface.tile_count));
    check_walk($sformatf("%s, walk after the core reset", label), new_walk, 0);
  endtask

  task automatic test_same_surface();
    surface_t surface;
    int head;
    head = 0;
    surface = make_surface(21, FRAGMENTS_TWO, 4);
    same_surface_round("metadata outstanding", 30, surface, 0, 16, 48, head);
    same_surface_round("colors outstanding", 40, surface, 1, 4, 20, head);
    $display("[%0t] %0d addresses read both before and after a core reset", $realtime, shared_addresses());
  endtask

  // Isolated walk of four-fragment tiles behind a slow shader. A tile has 256 color reads against 64 reorder slots,
  // and the partitions take a block only after the shader releases a buffer, so the colors of a tile wait for
  // slots while none of its reads is outstanding. The next tile must not start until they have all returned.
  task automatic slot_wait_round(input string label, input int index, input int tiles, input int release_delay);
    surface_t surface;
    int walk;
    shader_release_delay = release_delay;
    slot_wait_run = 0;
    slot_wait_longest = 0;
    slot_waits = 0;
    surface = make_surface(index, FRAGMENTS_FOUR, tiles);
    start_walk(surface, 1, 0, walk);
    slot_wait_walk = walk;
    wait_consumed(label);
    slot_wait_walk = -1;
    $display("[%0t] %s: %0d waits of %0d cycles or more with colors left and no read outstanding, the longest %0d cycles",
             $realtime, label, slot_waits, SLOT_WAIT_CYCLES, slot_wait_longest);
    if (slot_waits == 0) begin
      fail($sformatf("%s: no tile waited %0d cycles for reorder slots with no read outstanding", label,
                     SLOT_WAIT_CYCLES));
    end
    check_status($sformatf("after the %s", label), 0, 0, 0, tiles);
    check_walk(label, walk, 0);
    shader_release_delay = 0;
  endtask

  task automatic test_slot_wait();
    return_latency_low = 8;
    return_latency_high = 16;
    slot_wait_round("isolated walk behind a slow shader", 50, 4, 600);
  endtask

  // Loader state at the pins
  function automatic void track_status(input int walk);
    if (state_history.size() > 0) begin
      status_previous_count = state_history[$].count_high;
    end
    status_walk = walk;
  endfunction

  function automatic int tiles_shown_full();
    int shown;
    shown = full_rise_cycle[0].size();
    for (int port = 1; port < PORTS; port++) begin
      if (full_rise_cycle[port].size() < shown) begin
        shown = full_rise_cycle[port].size();
      end
    end
    return shown;
  endfunction

  // Tiles of a walk that every port has shown full
  function automatic int tiles_full(input int walk);
    int full;
    full = 0;
    for (int n = 0; n < tiles_shown_full() && n < tile_stream.size(); n++) begin
      if (int'(tile_stream[n].walk) == walks[walk].number) begin
        full++;
      end
    end
    return full;
  endfunction

  // Tiles of a walk whose reads have all been presented and returned
  function automatic int tiles_returned(input int walk);
    surface_t surface;
    int returned;
    surface = surfaces[walks[walk].surface_index];
    returned = 0;
    for (int tile = 0; tile < tiles_started(walk); tile++) begin
      if (tile_reads_of(walk, tile) == METADATA_LINES + tile_color_beats(surface, tile)
          && tile_outstanding_of(walk, tile) == 0) begin
        returned++;
      end
    end
    return returned;
  endfunction

  // Bound busy and the completed-tile count from the pins. A tile is completed no earlier than its last beat is
  // accepted and no later than every port shows it full. Busy is certain while a started tile has reads left,
  // and possible until every tile that the walk can still start is shown full.
  function automatic void record_loader_state();
    loader_state_t state;
    int walk;
    int started;
    int full;
    int returned;
    bit stopped;
    bit ended;
    if (core_reset_low_edges >= 4) begin
      status_walk = -1;
    end
    state.moment = core_edge_time;
    state.busy_low = 0;
    state.busy_high = 0;
    state.count_low = 0;
    state.count_high = 0;
    walk = status_walk;
    if (walk >= 0) begin
      started = tiles_started(walk);
      full = tiles_full(walk);
      returned = tiles_returned(walk);
      stopped = stop_walk == walk && core_cycle > stop_pin_edge;
      ended = full == walks[walk].tiles || stopped && core_cycle > stop_last_start && full == started;
      if (started == 0) begin
        state.busy_high = 1;
        state.count_high = status_previous_count;
      end else begin
        state.busy_low = int'(returned < started || !stopped && started < walks[walk].tiles);
        state.busy_high = int'(!ended);
        state.count_low = full;
        state.count_high = returned > full ? returned : full;
      end
    end

    // Edge 3 of a core reset may or may not clear the state
    if (core_reset_low_edges == 3) begin
      state.busy_low = 0;
      state.count_low = 0;
    end
    state_history.push_back(state);
    while (state_history.size() > 0 && state_history[0].moment < core_edge_time - 200.0) begin
      void'(state_history.pop_front());
    end
  endfunction

  function automatic string range_text(input int low, input int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // Compare a STATUS read with the loader's state over the eight ring cycles before the node took the read's data
  // word. One more core period is allowed, because the snapshot register samples the state a cycle late. All core
  // bits at 0 pass up to edge 12 after the ring reset pin rises, before the first snapshot must have arrived. Only
  // the first stale read of a burst counts as an error, so that a run reaches its later rounds.
  function automatic bit check_status_age(input string label, input logic [31:0] value, input realtime moment,
                                          input bit count_error);
    int busy;
    int count;
    bit matched;
    bit seen;
    int busy_low;
    int busy_high;
    int count_low;
    int count_high;
    busy = int'(value[0]);
    count = int'(value[31:16]);
    matched = 0;
    seen = 0;
    busy_low = 1;
    busy_high = 0;
    count_low = 65535;
    count_high = 0;
    foreach (state_history[i]) begin
      if (state_history[i].moment >= moment - real'(STATUS_AGE_RING_CYCLES) * RING_PERIOD - core_period
          && state_history[i].moment <= moment) begin
        seen = 1;
        busy_low = state_history[i].busy_low < busy_low ? state_history[i].busy_low : busy_low;
        busy_high = state_history[i].busy_high > busy_high ? state_history[i].busy_high : busy_high;
        count_low = state_history[i].count_low < count_low ? state_history[i].count_low : count_low;
        count_high = state_history[i].count_high > count_high ? state_history[i].count_high : count_high;
        if (busy >= state_history[i].busy_low && busy <= state_history[i].busy_high
            && count >= state_history[i].count_low && count <= state_history[i].count_high) begin
          matched = 1;
        end
      end
    end
    if (value[31:16] == '0 && value[5] == 1'b0 && value[3:2] == 2'b00 && value[0] == 1'b0
        && moment <= status_zero_until) begin
      matched = 1;
    end
    $display("[%0t] status %s: %h read %0.1f ns after the ring reset pin rose (busy %0d, %0d tiles completed), loader busy %s with %s tiles completed over the eight ring cycles before",
             $realtime, label, value, moment - ring_rise_time, busy, count, range_text(busy_low, busy_high),
             range_text(count_low, count_high));
    if (!seen) begin
      fail($sformatf("status %s: no record of the loader's state before the read", label));
    end else if (!matched && count_error) begin
      fail($sformatf("status %s: %h read %0.1f ns after the ring reset pin rose shows busy %0d with %0d tiles completed, but over the eight ring cycles before the loader was busy %s with %s tiles completed",
                     label, value, moment - ring_rise_time, busy, count, range_text(busy_low, busy_high),
                     range_text(count_low, count_high)));
    end else if (!matched) begin
      $display("[%0t] status %s: stale as well", $realtime, label);
    end
    if (value[3:2] != 2'b00 || value[5] != 1'b0 || value[15:6] != '0) begin
      fail($sformatf("status %s: error or unused bits set in %h", label, value));
    end
    return matched;
  endfunction

  // Send STATUS reads back to back and check each against the loader's state
  task automatic read_status_burst(input string label, input int reads);
    logic [31:0] value;
    bit fresh;
    fresh = 1;
    status_read_times.delete();
    for (int i = 0; i < reads; i++) begin
      ring_send({2'b10, 6'd0, 16'd0, 8'(REGISTER_STATUS)});
      ring_send(32'h600d_cafe);
    end
    for (int i = 0; i < reads; i++) begin
      ring_take(value);
      if (status_read_times.size() == 0) begin
        fail($sformatf("status %s: read %0d answered with no data word seen at the ring input", label, i));
      end else begin
        fresh &= check_status_age($sformatf("%s, read %0d", label, i), value, status_read_times.pop_front(), fresh);
      end
    end
  endtask

  task automatic wait_first_read(input int walk, input string label, output bit presented);
    int waited;
    waited = 0;
    while (!tile_first_presented.exists(tile_key(walk, 0)) && waited < QUIET_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    presented = tile_first_presented.exists(tile_key(walk, 0));
    if (!presented) begin
      fail($sformatf("%s: no read of walk %0d presented within %0d cycles of its start", label, walks[walk].number,
                     QUIET_CYCLES));
    end
  endtask

  // Reset the core a set number of ring cycles after a start's data word, but no earlier than five cycles after
  // the start's first read is on AR, with an L2 reset inside the core reset. The start was loaded, so nothing may be
  // presented afterwards until the next start.
  task automatic reload_round(input int position, input surface_t surface);
    int walk;
    longint presented;
    longint fall_edge;
    int reads;
    int quiet_reads;
    int resets;
    realtime word_time;
    realtime fall_time;
    bit seen;
    logic [31:0] echo;
    string label;
    label = $sformatf("core reset %0d", position);

    // Start with the loader idle
    ar_quiet = 0;
    start_word_times.delete();
    ring_send({2'b01, 6'd0, 16'd0, 8'(REGISTER_CONTROL)});
    ring_send(32'd1);
    walk = expect_walk(surface, 0, 0);
    track_status(walk);
    wait_first_read(walk, label, seen);
    if (!seen) begin
      return;
    end

    // Reset the core, then the L2 inside the core reset
    presented = tile_first_presented[tile_key(walk, 0)] - 1;
    word_time = start_word_times.size() > 0 ? start_word_times[0] : 0.0;
    if (start_word_times.size() == 0) begin
      fail($sformatf("%s: no start command seen at the ring input", label));
    end
    while (core_cycle < presented + 5 || $realtime < word_time + real'(position) * RING_PERIOD) begin
      @(posedge core_clk);
    end
    fall_edge = core_cycle;
    reads = reads_of(walk);
    resets = l2_resets;
    core_reset_assert();
    fall_time = $realtime;
    repeat (2) @(negedge core_clk);
    axi_reset_assert();
    repeat (6) @(negedge core_clk);
    axi_reset_release();
    ar_quiet = 1;
    quiet_reads = reads_of(walk);
    repeat (2) @(negedge core_clk);
    core_reset_release();

    // Watch AR stay quiet
    repeat (QUIET_CYCLES) @(posedge core_clk);
    $display("[%0t] %s: core_rst_n fell %0.1f ns after the start's data word and %0d cycles after walk %0d's first read was on AR, after %0d of its reads, %0d more presented until axi_aresetn rose, %0d in the %0d cycles after",
             $realtime, label, fall_time - word_time, fall_edge - presented,
             walks[walk].number, reads, quiet_reads - reads, reads_of(walk) - quiet_reads, QUIET_CYCLES);
    if (l2_resets != resets + 1) begin
      fail($sformatf("%s: the L2 model was not reset", label));
    end
    ring_take(echo);
    if (echo !== 32'd1) begin
      fail($sformatf("ring: write of register %0d echoed %h, sent %h", REGISTER_CONTROL, echo, 32'd1));
    end
    check_status($sformatf("%s, %0d cycles after it", label, QUIET_CYCLES), 0, 0, 0, 0);
  endtask

  task automatic test_start_not_reloaded();
    surface_t surface;
    surface_t last;
    int walk;
    return_latency_low = 16;
    return_latency_high = 32;
    surface = make_surface(60, FRAGMENTS_ONE, 2);
    write_configuration(surface, 0, 0);
    for (int position = 0; position < RELOAD_POSITIONS; position++) begin
      reload_round(position, surface);
    end

    // Run a walk after the resets
    ar_quiet = 0;
    last = make_surface(61, FRAGMENTS_TWO, 2);
    start_walk(last, 0, 0, walk);
    wait_consumed("walk after the core and L2 resets");
    check_status("after the walk after the core and L2 resets", 0, 0, 0, 2);
    check_walk("walk after the core and L2 resets", walk, 0);
  endtask

  // Ring reset with a core reset inside it, while a walk is held busy by a shader that keeps both buffers
  task automatic status_hold_round(input int position, input surface_t surface);
    int walk;
    int waited;
    longint pin_edge;
    realtime pin_time;
    longint fall_ring_edge;
    string label;
    label = $sformatf("held walk %0d", position);

    // Keep both buffers. The shader draws its release delay up to this bound, so the round checks that they stay
    // full before the resets.
    shader_release_delay = HOLD_CYCLES;
    start_walk(surface, 0, 0, walk);

    // Wait until both buffers of every port hold a tile of the walk
    waited = 0;
    while (tiles_full(walk) < 2 && waited < 10000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (12 + position) @(posedge ring_clk);
    $display("[%0t] %s: %0d tiles shown full at every port, full flags %b %b %b %b", $realtime, label,
             tiles_full(walk), read_full[0], read_full[1], read_full[2], read_full[3]);
    if (tiles_full(walk) != 2 || read_full[0] != 2'b11 || read_full[1] != 2'b11 || read_full[2] != 2'b11
        || read_full[3] != 2'b11) begin
      fail($sformatf("%s: the walk is not held with both buffers full", label));
    end

    // Reset the ring for 10 ring cycles, and the core for 10 core cycles from two ring cycles in
    @(posedge core_clk);
    #(0.02);
    plan_ring_reset(core_cycle + 1, 1.0, pin_edge, pin_time);
    ring_reset_fall(pin_time, 1.0);
    fall_ring_edge = ring_cycle;
    repeat (2) @(posedge ring_clk);
    core_reset_assert();
    repeat (9) @(negedge core_clk);
    core_reset_release();
    while (ring_cycle < fall_ring_edge + 9) begin
      @(posedge ring_clk);
    end
    ring_reset_rise();
    read_status_burst(label, 4);
  endtask

  // Ring reset alone in mid-walk, held until the walk has ended with its started tiles
  task automatic status_stop_round(input int position, input surface_t surface);
    int walk;
    int waited;
    int started;
    longint pin_edge;
    realtime pin_time;
    string label;
    label = $sformatf("stopped walk %0d", position);
    start_walk(surface, 0, 0, walk);
    waited = 0;
    while (tiles_full(walk) < 1 && waited < 10000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (position) @(posedge ring_clk);

    // Reset the ring and let the started tiles finish
    @(posedge core_clk);
    #(0.02);
    plan_ring_reset(core_cycle + 1, 1.0, pin_edge, pin_time);
    stop_walk = walk;
    stop_pin_edge = pin_edge;
    stop_last_start = pin_edge + longint'(WINDOW_CYCLES);
    ring_reset_fall(pin_time, 1.0);
    repeat (WINDOW_CYCLES + 10) @(posedge core_clk);
    started = tiles_started(walk);
    stop_stream(walk, started);
    wait_consumed(label);
    $display("[%0t] %s: walk %0d ended with %0d of %0d tiles started", $realtime, label, walks[walk].number, started,
             walks[walk].tiles);

    // Read STATUS well after the walk's end
    repeat (10) @(posedge ring_clk);
    ring_reset_rise();
    read_status_burst(label, 4);
    check_status($sformatf("%s, after the walk", label), 0, 0, 0, started);
    stop_walk = -1;
  endtask

  task automatic test_status_after_ring_reset();
    surface_t held;
    surface_t stopped;
    return_latency_low = 16;
    return_latency_high = 32;
    status_watch = 1;
    held = make_surface(70, FRAGMENTS_ONE, 4);
    for (int position = 0; position < 10; position++) begin
      status_hold_round(position, held);
    end
    shader_release_delay = 0;
    stopped = make_surface(71, FRAGMENTS_ONE, 6);
    for (int position = 0; position < 4; position++) begin
      status_stop_round(position, stopped);
    end
    status_watch = 0;
  endtask

  // Ring reset while the next tile has been offered but cannot yet issue its first metadata read, behind a read
  // limit of 1 or a stalled AR
  task automatic late_tile_round(input string label, input int index, input int limit, input int latency,
                                 input int stall, input int delay);
    surface_t surface;
    int walk;
    int waited;
    int started;
    int stream_base;
    int expected;
    longint presented;
    longint pin_edge;
    realtime pin_time;
    string outcome;
    logic [31:0] value;
    surface = make_surface(index, FRAGMENTS_ONE, 3);
    return_latency_low = latency;
    return_latency_high = latency;
    if (stall > 0) begin
      stall_walk = walks.size();
      stall_tile = 0;
      stall_line = METADATA_LINES - 1;
      stall_edges = stall;
    end
    start_walk(surface, 0, limit, walk);
    stream_base = tile_stream.size() - walks[walk].tiles;

    // Wait for tile 0's last metadata line
    waited = 0;
    while (!metadata_presented.exists(line_key(walk, 0, METADATA_LINES - 1)) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!metadata_presented.exists(line_key(walk, 0, METADATA_LINES - 1))) begin
      fail($sformatf("%s: metadata line %0d of tile 0 never presented", label, METADATA_LINES - 1));
      return;
    end
    presented = metadata_presented[line_key(walk, 0, METADATA_LINES - 1)];

    // Reset the ring for six ring cycles, with the pin clear of both clocks' edges
    while (core_cycle < presented + longint'(delay)) begin
      @(posedge core_clk);
    end
    pin_edge = core_cycle;
    pin_time = $realtime + 0.3;
    if (pin_time > ring_edge_after(pin_time) - 0.1) begin
      pin_time += 0.2;
    end
    stop_walk = walk;
    stop_pin_edge = pin_edge;
    stop_last_start = pin_edge + longint'(WINDOW_CYCLES);
    #(pin_time - $realtime);
    ring_rst_n = 1'b0;
    $display("[%0t] %s: ring reset pin falls in the cycle after core edge %0d, %0d cycles after line %0d of tile 0 was on AR",
             $realtime, label, pin_edge, pin_edge - presented, METADATA_LINES - 1);
    repeat (5) @(posedge ring_clk);
    ring_reset_rise();
    ring_read(REGISTER_DEBUG, value);

    // Let the tiles started in time be sent, then any tile started late
    while (core_cycle < pin_edge + longint'(WINDOW_CYCLES) + 10 || core_cycle < presented + longint'(stall) + 10) begin
      @(posedge core_clk);
    end
    started = tiles_started(walk);
    while (min_consumed() < stream_base + started) begin
      @(posedge core_clk);
    end
    started = tiles_started(walk);
    stop_stream(walk, started);
    wait_consumed(label);
    repeat (600) @(posedge core_clk);
    if (started > 1) begin
      outcome = $sformatf("tile 1 first on AR at edge %0d", tile_first_presented[tile_key(walk, 1)] - 1 - pin_edge);
    end else begin
      outcome = "tile 1 not started";
    end
    $display("[%0t] %s: %0d of %0d tiles started, %s after the pin fell", $realtime, label, started,
             walks[walk].tiles, outcome);
    if (tiles_started(walk) != started) begin
      fail($sformatf("%s: %0d tiles started, %0d once the started tiles were sent", label, tiles_started(walk),
                     started));
    end
    for (int tile = 0; tile < started; tile++) begin
      expected = METADATA_LINES + tile_color_beats(surface, tile);
      if (tile_reads_of(walk, tile) != expected) begin
        fail($sformatf("%s: tile %0d presented %0d reads, expected %0d", label, tile, tile_reads_of(walk, tile),
                       expected));
      end
    end
    check_status($sformatf("after the %s", label), 0, 0, 0, started);
    stop_walk = -1;
    stall_walk = -1;
  endtask

  task automatic test_late_tile_after_ring_reset();
    surface_t last;
    int walk;
    late_tile_round("walk at read limit 1", 80, 1, 200, 0, 20);
    late_tile_round("walk behind a stalled AR", 81, 0, 20, 80, 3);

    // Run a walk after the stopped ones
    return_latency_low = 16;
    return_latency_high = 32;
    last = make_surface(82, FRAGMENTS_TWO, 2);
    start_walk(last, 0, 0, walk);
    wait_consumed("walk after the ring resets");
    check_status("after the walk after the ring resets", 0, 0, 0, 2);
    check_walk("walk after the ring resets", walk, 0);
  endtask

  // Core reset while a read waits on AR, then the L2 reset a set number of cycles later
  task automatic arvalid_round(input int gap, input surface_t surface);
    int walk;
    int waited;
    bit seen;
    int id;
    string label;
    label = $sformatf("L2 reset %0d cycles in", gap);
    start_walk(surface, 0, 0, walk);
    wait_first_read(walk, label, seen);
    if (!seen) begin
      return;
    end

    // Hold arready low until a read waits on AR
    waited = 0;
    while (reads_of(walk) < 4 && waited < QUIET_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    arready_low = 1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(axi_arvalid && !axi_arready) && waited < 200);
    repeat (2) @(negedge core_clk);
    if (axi_arvalid !== 1'b1 || axi_arready !== 1'b0) begin
      fail($sformatf("%s: no read waits on AR", label));
    end
    id = int'(axi_arid);

    // Reset the core, then the L2
    core_reset_assert();
    repeat (gap - 1) @(negedge core_clk);
    axi_reset_assert();
    repeat (6) @(negedge core_clk);
    axi_reset_release();
    repeat (2) @(negedge core_clk);
    core_reset_release();
    if (arvalid_low_edge > 0) begin
      $display("[%0t] %s: ID %0d waited on AR, axi_arvalid low from edge %0d of the L2 reset", $realtime, label, id,
               arvalid_low_edge);
    end else begin
      $display("[%0t] %s: ID %0d waited on AR, axi_arvalid never low in the L2 reset", $realtime, label, id);
    end
  endtask

  task automatic test_arvalid_in_reset();
    surface_t surface;
    surface_t last;
    int walk;
    bit seen;
    return_latency_low = 16;
    return_latency_high = 32;
    surface = make_surface(90, FRAGMENTS_ONE, 2);
    for (int gap = 1; gap <= 6; gap++) begin
      arvalid_round(gap, surface);
    end

    // Run a walk after the resets
    last = make_surface(91, FRAGMENTS_TWO, 2);
    start_walk(last, 0, 0, walk);
    wait_first_read(walk, "walk after the L2 resets", seen);
    wait_consumed("walk after the L2 resets");
    check_status("after the walk after the L2 resets", 0, 0, 0, 2);
    check_walk("walk after the L2 resets", walk, 0);
  endtask

  // Run the selected test
  initial begin
    logic [31:0] plusarg_seed;
    #(0.001);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", plusarg_seed)) begin
      run_seed = plusarg_seed;
    end
    random_state = mix32(run_seed) | 32'h1;
    arvalid_check = test_name == "arvalid_in_reset";
    $display("[%0t] test %s, seed %0d, core clock %0.3f ns, ring clock %0.1f ns", $realtime, test_name, run_seed,
             core_period, RING_PERIOD);
    power_up();
    case (test_name)
      "start_dropped": test_start_dropped();
      "ring_reset_early": test_ring_reset_early();
      "same_surface": test_same_surface();
      "slot_wait": test_slot_wait();
      "start_not_reloaded": test_start_not_reloaded();
      "status_after_ring_reset": test_status_after_ring_reset();
      "late_tile_after_ring_reset": test_late_tile_after_ring_reset();
      "arvalid_in_reset": test_arvalid_in_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1;
    repeat (20) @(posedge core_clk);
    $display("[%0t] test %s done: %0d errors, %0d walks, %0d write-back beats, %0d ring words", $realtime, test_name,
             errors, walks.size(), writeback_beats, ring_words_out);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      stop_run($sformatf("%0d errors", errors));
    end
  end

endmodule
