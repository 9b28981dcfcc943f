// Walk records of the walk tests
`timescale 1ns/1ps

package tlu_walks_pkg;

  typedef struct {
    int surface_index;
    int number;
    int epoch;
    int isolate;
    int limit;
    int tiles;
  } walk_t;

  // Walks in start order. A read belongs to the latest walk of its surface in the epoch that it was presented in.
  walk_t walks[$];

  // L2 settings
  int return_latency_low;
  int return_latency_high;
  int color_delay;
  int park_walk;
  int park_tile;
  bit park_release;

  // Stalls of arready, held by the bench or for a number of edges from the first presentation of one metadata line
  bit arready_low;
  int stall_walk;
  int stall_tile;
  int stall_line;
  int stall_edges;

  // No read may be presented while this is set, because no start has been made since a core reset
  bit ar_quiet;

  // L2 records
  int parked_beats;
  int reads_outstanding;
  int unowned_reads;
  longint tile_first_presented[int];
  longint tile_last_returned[int];
  int walk_peak[int];
  int walk_overlaps[int];
  int walk_reads[int];
  int walk_colors[int];
  int walk_repeats[int];
  bit walk_addresses[longint];
  int tile_reads[int];
  int tile_metadata_reads[int];
  int tile_outstanding[int];
  longint metadata_presented[longint];
  int l2_resets;

  // A walk stopped by a ring reset, whose tiles may start up to a given edge after the pin falls
  int stop_walk;
  longint stop_pin_edge;
  longint stop_last_start;

  // Beats of reads presented before a core reset that return after it, and reads of the same address
  int old_beats_returned;
  int old_beats_aliased;
  int new_reads_aliased;
  bit old_addresses[longint];
  bit new_addresses[longint];

  function automatic void clear_records();
    walks.delete();
    return_latency_low = 16;
    return_latency_high = 40;
    color_delay = 0;
    park_walk = -1;
    park_tile = -1;
    park_release = 0;
    arready_low = 0;
    stall_walk = -1;
    stall_tile = -1;
    stall_line = -1;
    stall_edges = 0;
    ar_quiet = 0;
    parked_beats = 0;
    reads_outstanding = 0;
    unowned_reads = 0;
    tile_first_presented.delete();
    tile_last_returned.delete();
    walk_peak.delete();
    walk_overlaps.delete();
    walk_reads.delete();
    walk_colors.delete();
    walk_repeats.delete();
    walk_addresses.delete();
    tile_reads.delete();
    tile_metadata_reads.delete();
    tile_outstanding.delete();
    metadata_presented.delete();
    l2_resets = 0;
    stop_walk = -1;
    stop_pin_edge = 0;
    stop_last_start = 0;
    old_beats_returned = 0;
    old_beats_aliased = 0;
    new_reads_aliased = 0;
    old_addresses.delete();
    new_addresses.delete();
  endfunction

  function automatic int tile_key(input int walk, input int tile);
    return 65536 * walk + tile;
  endfunction

  function automatic longint line_key(input int walk, input int tile, input int line);
    return 64'(walk) * 64'd4194304 + 64'(tile) * 64'd32 + 64'(line);
  endfunction

  // Tiles of a walk whose first read has been presented, counted from tile 0
  function automatic int tiles_started(input int walk);
    int started;
    started = 0;
    while (tile_first_presented.exists(tile_key(walk, started))) begin
      started++;
    end
    return started;
  endfunction

  function automatic int peak_of(input int walk);
    return walk_peak.exists(walk) ? walk_peak[walk] : 0;
  endfunction

  function automatic int overlaps_of(input int walk);
    return walk_overlaps.exists(walk) ? walk_overlaps[walk] : 0;
  endfunction

  function automatic int reads_of(input int walk);
    return walk_reads.exists(walk) ? walk_reads[walk] : 0;
  endfunction

  function automatic int colors_of(input int walk);
    return walk_colors.exists(walk) ? walk_colors[walk] : 0;
  endfunction

  function automatic int repeats_of(input int walk);
    return walk_repeats.exists(walk) ? walk_repeats[walk] : 0;
  endfunction

  // Reads of one tile presented so far, and the metadata reads among them
  function automatic int tile_reads_of(input int walk, input int tile);
    return tile_reads.exists(tile_key(walk, tile)) ? tile_reads[tile_key(walk, tile)] : 0;
  endfunction

  function automatic int tile_metadata_of(input int walk, input int tile);
    return tile_metadata_reads.exists(tile_key(walk, tile)) ? tile_metadata_reads[tile_key(walk, tile)] : 0;
  endfunction

  function automatic int tile_outstanding_of(input int walk, input int tile);
    return tile_outstanding.exists(tile_key(walk, tile)) ? tile_outstanding[tile_key(walk, tile)] : 0;
  endfunction

  // Addresses read by the walks after the last core reset that a beat from before it also carried
  function automatic int shared_addresses();
    int shared;
    shared = 0;
    foreach (new_addresses[address]) begin
      if (old_addresses.exists(address)) begin
        shared++;
      end
    end
    return shared;
  endfunction

endpackage
