// Testbench shared state
`timescale 1ns/1ps

package tlu_tb_pkg;

  import tlu_reference_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int PORTS = 4;

  typedef struct packed {
    surface_t    surface;
    logic [15:0] tile;
    logic [7:0]  walk;
  } tile_entry_t;

  // Run state
  int errors;
  longint core_cycle;
  longint ring_cycle;
  longint last_progress_cycle;
  bit finished;
  bit stopped;

  // Surfaces that the L2 model serves
  surface_t surfaces[$];

  // Tiles that the read ports must show, in order, since the last core reset
  tile_entry_t tile_stream[$];
  int tiles_consumed[PORTS];
  longint full_rise_cycle[PORTS][$];
  int reset_epoch;
  longint core_release_cycle;

  // Reset pins as sampled at their clock edges
  int core_reset_low_edges;
  int core_reset_high_edges;
  int ring_reset_low_edges;
  int ring_reset_high_edges;

  // L2 model settings
  int l2_latency_min;
  int l2_latency_max;
  int l2_arready_stall;
  int l2_error_rate;
  bit l2_metadata_burst;
  bit l2_random_pick;
  bit l2_arready_force_low;
  bit l2_power_up;
  int l2_stray_requests;
  int l2_hold_walk;
  int l2_hold_cycles;
  int l2_frozen_surface;
  int l2_slow_line;
  int l2_slow_extra;
  int l2_hold_id;
  int l2_hold_skip;
  bit l2_hold_accept;
  int l2_park_surface;
  int l2_park_tile;
  bit l2_park_release;

  // L2 model records
  int l2_in_flight;
  int l2_requests;
  int l2_error_beats;
  int l2_stray_beats;
  int l2_interleaved;
  int l2_started_tiles[int];
  longint l2_metadata_arrival[longint];
  int l2_late_colors;
  int l2_hold_cycles_seen;
  bit l2_hold_returned;
  int l2_parked;

  // Read limit of each walk, by surface, and the reads outstanding at the AR and R ports
  int ring_read_limit;
  int walk_read_limit[int];
  int walk_reset_epoch[int];
  int l2_outstanding;
  int l2_outstanding_peak[int];
  longint l2_first_presented[int];
  longint l2_last_presented[int];
  int l2_window_surface;
  int l2_window_peak;
  longint l2_drained_cycle;

  // ISOLATE of each walk, by surface, and the presentations that met a read of another tile outstanding
  int ring_isolate;
  int walk_isolate[int];
  int l2_overlaps[int];
  longint l2_last_overlap[int];

  // Edge at which the last core reset cleared the core, the AR register there and the request it took
  int l2_reset_presentations;
  int l2_reset_edge;
  bit l2_reset_edge_free;
  int l2_reset_edge_id;

  // Shader model settings
  bit shader_shuffle;
  int shader_gap_rate;
  int shader_start_delay;
  int shader_release_delay;
  bit shader_snoop;
  bit shader_bogus_release;
  int shader_snoop_reads;
  int shader_bogus_releases;
  int shader_both_full_releases;
  int shader_both_full_selections;
  bit shader_release_storm;
  bit shader_eager;
  int shader_storm_releases;
  int shader_storm_before_full;
  int shader_eager_tiles;

  // Ring controller queues
  typedef struct packed {
    logic        valid;
    logic [31:0] word;
    logic        dropped;
    logic [63:0] send_cycle;
  } ring_item_t;

  ring_item_t ring_send_queue[$];
  logic [31:0] ring_results[$];
  int ring_words_out;

  // Write-back bus
  bit writeback_enable;
  int writeback_beats;

  // Set every shared variable before the first clock edge
  function automatic void initialize();
    errors = 0;
    core_cycle = 0;
    ring_cycle = 0;
    last_progress_cycle = 0;
    finished = 0;
    stopped = 0;
    tiles_consumed = '{default: 0};
    reset_epoch = 0;
    core_release_cycle = 0;
    core_reset_low_edges = 0;
    core_reset_high_edges = 0;
    ring_reset_low_edges = 0;
    ring_reset_high_edges = 0;
    l2_latency_min = 32;
    l2_latency_max = 48;
    l2_arready_stall = 0;
    l2_error_rate = 0;
    l2_metadata_burst = 0;
    l2_random_pick = 0;
    l2_arready_force_low = 0;
    l2_power_up = 1;
    l2_stray_requests = 0;
    l2_hold_walk = -1;
    l2_hold_cycles = 400;
    l2_frozen_surface = -1;
    l2_slow_line = -1;
    l2_slow_extra = 0;
    l2_hold_id = -1;
    l2_hold_skip = 0;
    l2_hold_accept = 0;
    l2_park_surface = -1;
    l2_park_tile = -1;
    l2_park_release = 0;
    l2_parked = 0;
    l2_late_colors = 0;
    l2_hold_cycles_seen = 0;
    l2_hold_returned = 0;
    ring_read_limit = 0;
    l2_outstanding = 0;
    l2_window_surface = -1;
    l2_window_peak = 0;
    l2_drained_cycle = 0;
    ring_isolate = 0;
    l2_reset_presentations = 0;
    l2_reset_edge = 0;
    l2_reset_edge_free = 0;
    l2_reset_edge_id = -1;
    l2_in_flight = 0;
    l2_requests = 0;
    l2_error_beats = 0;
    l2_stray_beats = 0;
    l2_interleaved = 0;
    shader_shuffle = 0;
    shader_gap_rate = 0;
    shader_start_delay = 0;
    shader_release_delay = 0;
    shader_snoop = 0;
    shader_bogus_release = 0;
    shader_snoop_reads = 0;
    shader_bogus_releases = 0;
    shader_both_full_releases = 0;
    shader_both_full_selections = 0;
    shader_release_storm = 0;
    shader_eager = 0;
    shader_storm_releases = 0;
    shader_storm_before_full = 0;
    shader_eager_tiles = 0;
    ring_words_out = 0;
    writeback_enable = 1;
    writeback_beats = 0;
    surfaces.delete();
    tile_stream.delete();
    l2_started_tiles.delete();
    l2_metadata_arrival.delete();
    walk_read_limit.delete();
    walk_reset_epoch.delete();
    walk_isolate.delete();
    l2_overlaps.delete();
    l2_last_overlap.delete();
    l2_outstanding_peak.delete();
    l2_first_presented.delete();
    l2_last_presented.delete();
    ring_send_queue.delete();
    ring_results.delete();
    for (int port = 0; port < PORTS; port++) begin
      full_rise_cycle[port].delete();
    end
  endfunction

  function automatic void stop_run(input string reason);
    if (!stopped) begin
      stopped = 1;
      $display("[%0t] run stopped: %s", $realtime, reason);
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      stop_run("too many errors");
    end
  endfunction

  function automatic void note_progress();
    last_progress_cycle = core_cycle;
  endfunction

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Find the surface and line that an address names
  function automatic bit find_line(input logic [39:0] address, output int surface_index, output line_ref_t found);
    surface_index = -1;
    found = '0;
    for (int i = 0; i < surfaces.size(); i++) begin
      found = decode_address(surfaces[i], address);
      if (found.kind != LINE_NONE) begin
        surface_index = i;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Restart the expected tile order after a core reset
  function automatic void restart_stream();
    tile_stream.delete();
    for (int port = 0; port < PORTS; port++) begin
      tiles_consumed[port] = 0;
      full_rise_cycle[port].delete();
    end
    reset_epoch++;
  endfunction

  // Limit in effect for a read of a surface. A core reset clears the core's copy at edge 3 or 4, so from
  // the third edge on a walk started before the reset is taken at no limit.
  function automatic int read_limit_of(input int surface_index);
    int epoch;
    if (surface_index < 0 || !walk_read_limit.exists(surface_index)) begin
      return 0;
    end
    epoch = walk_reset_epoch[surface_index];
    if (epoch == reset_epoch && core_reset_low_edges < 3) begin
      return walk_read_limit[surface_index];
    end
    if (epoch == reset_epoch - 1 && core_reset_low_edges > 0 && core_reset_low_edges < 3) begin
      return walk_read_limit[surface_index];
    end
    return 0;
  endfunction

  // ISOLATE of the walk that a read belongs to. Unlike the read limit it holds for every read of the walk,
  // also one presented in a core reset, since the isolation rule is stated at the ports.
  function automatic bit isolate_of(input int surface_index);
    return surface_index >= 0 && walk_isolate.exists(surface_index) && walk_isolate[surface_index] != 0;
  endfunction

  // Key of one metadata line of one tile of one surface
  function automatic longint metadata_key(input int surface_index, input int tile, input int line);
    return 64'(surface_index) * 64'd2097152 + 64'(tile) * 64'd32 + 64'(line);
  endfunction

  function automatic int min_consumed();
    int least;
    least = tiles_consumed[0];
    for (int port = 1; port < PORTS; port++) begin
      if (tiles_consumed[port] < least) begin
        least = tiles_consumed[port];
      end
    end
    return least;
  endfunction

endpackage
