// L2 model of the walk tests
`timescale 1ns/1ps

module tlu_walks_l2 #(
  parameter logic [31:0] SEED = 32'h71e5_0a2b
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import tlu_reference_pkg::*;
  import tlu_tb_pkg::*;
  import tlu_walks_pkg::*;

  typedef struct {
    int          walk;
    int          surface_index;
    line_ref_t   line;
    logic [39:0] address;
    longint      presented;
    bit          accepted;
    bit          parked;
    longint      due;
  } read_t;

  read_t reads[128];
  bit outstanding[128];
  int returns[$];
  int tile_half[int];
  int latest_tile[int];
  longint line_arrival[longint];
  logic [31:0] random_state;
  bit previous_arvalid;
  bit previous_arready;
  logic [6:0] previous_arid;
  logic [39:0] previous_araddr;
  bit presenting;
  int current;
  longint ar_first_edge;
  bit ar_waited;
  longint stall_end;
  bit in_reset;

  function automatic int draw(input int low, input int high);
    random_state = next_state(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  initial begin
    logic [31:0] run_seed;
    random_state = SEED;
    if ($value$plusargs("seed=%d", run_seed)) begin
      random_state = (SEED ^ mix32(run_seed)) | 32'h1;
    end
    outstanding = '{default: 0};
    previous_arvalid = 0;
    previous_arready = 0;
    previous_arid = '0;
    previous_araddr = '0;
    presenting = 0;
    current = 0;
    ar_first_edge = 0;
    ar_waited = 0;
    stall_end = 0;
    in_reset = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic bit core_in_reset();
    return core_reset_low_edges > 0 || core_reset_high_edges < 3;
  endfunction

  // A read belongs to the latest walk of its surface started before the core reset that it was presented in,
  // or after the last one
  function automatic int owner_walk(input int surface_index);
    for (int w = walks.size() - 1; w >= 0; w--) begin
      if (walks[w].surface_index == surface_index) begin
        if (core_in_reset() ? walks[w].epoch < reset_epoch : walks[w].epoch == reset_epoch) begin
          return w;
        end
      end
    end
    return -1;
  endfunction

  function automatic int walk_number(input int walk);
    return walk < 0 ? -1 : walks[walk].number;
  endfunction

  function automatic bit stale(input int id);
    return reads[id].walk >= 0 && walks[reads[id].walk].epoch != reset_epoch;
  endfunction

  // Check a read that is presented for the first time, and was issued no earlier than the edge given
  function automatic void present(input int id, input logic [39:0] address, input longint earliest_issue);
    int surface_index;
    line_ref_t found;
    int walk;
    int tile;
    int key;
    bit overlapped;
    string conflict;
    longint edge_cycle;
    longint walk_address;
    edge_cycle = core_cycle + 1;
    if (ar_quiet) begin
      fail($sformatf("l2: ID %0d (address %h) presented %0d cycles after core_rst_n rose, with no start since the resets",
                     id, address, edge_cycle - 1 - core_release_cycle));
    end

    // Find the line and the walk. A read of neither is still answered, with a beat of zeros.
    walk = -1;
    if (!find_line(address, surface_index, found) || !found.aligned) begin
      fail($sformatf("l2: read of address %h outside every surface line (ID %0d)", address, id));
    end else begin
      walk = owner_walk(surface_index);
      if (walk < 0) begin
        fail($sformatf("l2: read of address %h (ID %0d) of surface %0d, which no accepted start names", address,
                       id, surface_index));
      end
    end
    if (outstanding[id]) begin
      fail($sformatf("l2: ID %0d presented again while its read of %h is outstanding", id, reads[id].address));
    end
    if (walk < 0) begin
      unowned_reads++;
      reads[id].walk = -1;
      reads[id].address = address;
      reads[id].accepted = 0;
      reads[id].parked = 0;
      outstanding[id] = 1;
      reads_outstanding++;
      return;
    end
    tile = int'(found.tile);
    key = tile_key(walk, tile);

    // Check the ID against the line
    if (found.kind == LINE_METADATA) begin
      if (id != 64 + int'(found.line) && id != 96 + int'(found.line)) begin
        fail($sformatf("l2: metadata line %0d of walk %0d tile %0d read with ID %0d", found.line,
                       walks[walk].number, tile, id));
      end
      if (!tile_half.exists(key)) begin
        tile_half[key] = id / 32 - 2;
      end else if (tile_half[key] != id / 32 - 2) begin
        fail($sformatf("l2: metadata of walk %0d tile %0d read with IDs of both buffer halves", walks[walk].number,
                       tile));
      end
    end else begin
      if (id >= 64) begin
        fail($sformatf("l2: color line read with metadata ID %0d", id));
      end
      if (int'(found.plane) >= block_planes(surfaces[surface_index], tile, int'(found.block))) begin
        fail($sformatf("l2: plane %0d of block %0d of walk %0d tile %0d read, though no pixel has that many fragments",
                       found.plane, found.block, walks[walk].number, tile));
      end
      if (!line_arrival.exists(line_key(walk, tile, int'(found.block) / 3))) begin
        fail($sformatf("l2: plane %0d of block %0d of walk %0d tile %0d read before the walk's own metadata line %0d returned",
                       found.plane, found.block, walks[walk].number, tile, found.block / 3));
      end
    end

    // Check the read against the reads of other tiles still outstanding
    overlapped = 0;
    conflict = "";
    for (int other = 0; other < 128; other++) begin
      if (outstanding[other] && (reads[other].walk != walk || int'(reads[other].line.tile) != tile)) begin
        overlapped = 1;
        if (conflict == "") begin
          conflict = reads[other].walk != walk
                     ? $sformatf("ID %0d of walk %0d", other, walk_number(reads[other].walk))
                     : $sformatf("ID %0d of tile %0d", other, reads[other].line.tile);
        end
      end
    end
    if (overlapped) begin
      walk_overlaps[walk] = overlaps_of(walk) + 1;
    end
    if (walks[walk].isolate != 0 && overlapped) begin
      fail($sformatf("l2: read of walk %0d tile %0d (ID %0d) presented at ISOLATE 1 while %s is outstanding",
                     walks[walk].number, tile, id, conflict));
    end
    if (walks[walk].isolate != 0 && latest_tile.exists(walk) && tile < latest_tile[walk]) begin
      fail($sformatf("l2: read of walk %0d tile %0d (ID %0d) presented at ISOLATE 1 after a read of tile %0d",
                     walks[walk].number, tile, id, latest_tile[walk]));
    end
    if (!latest_tile.exists(walk) || tile > latest_tile[walk]) begin
      latest_tile[walk] = tile;
    end

    // Check the read limit of the walk, counting every read outstanding
    if (walks[walk].limit != 0 && reads_outstanding >= walks[walk].limit) begin
      fail($sformatf("l2: read of walk %0d (ID %0d) presented with %0d reads outstanding, at a read limit of %0d",
                     walks[walk].number, id, reads_outstanding, walks[walk].limit));
    end

    // Note a read of an address that a read from before the last core reset still holds
    if (walks[walk].epoch == reset_epoch && !core_in_reset()) begin
      new_addresses[longint'(address)] = 1;
      for (int other = 0; other < 128; other++) begin
        if (outstanding[other] && stale(other) && reads[other].address == address) begin
          new_reads_aliased++;
          $display("[%0t] l2: walk %0d reads %h with ID %0d while ID %0d of walk %0d holds the same address",
                   $realtime, walks[walk].number, address, id, other, walks[reads[other].walk].number);
          break;
        end
      end
    end

    // Check the start of a tile against the ring reset, at the earliest edge at which its first request can
    // have issued
    if (!tile_first_presented.exists(key)) begin
      tile_first_presented[key] = edge_cycle;
      if (walk == stop_walk && earliest_issue > stop_last_start) begin
        if (earliest_issue == edge_cycle - 1) begin
          fail($sformatf("l2: walk %0d tile %0d started at edge %0d after the ring reset pin fell, later than edge %0d",
                         walks[walk].number, tile, edge_cycle - 1 - stop_pin_edge, stop_last_start - stop_pin_edge));
        end else begin
          fail($sformatf("l2: walk %0d tile %0d started at edge %0d or later after the ring reset pin fell (ID %0d on AR from edge %0d), later than edge %0d",
                         walks[walk].number, tile, earliest_issue - stop_pin_edge, id, edge_cycle - 1 - stop_pin_edge,
                         stop_last_start - stop_pin_edge));
        end
      end
    end
    if (found.kind == LINE_METADATA) begin
      metadata_presented[line_key(walk, tile, int'(found.line))] = edge_cycle - 1;
      if (walk == stall_walk && tile == stall_tile && int'(found.line) == stall_line) begin
        stall_end = edge_cycle + longint'(stall_edges);
        $display("[%0t] l2: arready low for %0d edges from the presentation of walk %0d tile %0d line %0d (ID %0d)",
                 $realtime, stall_edges, walks[walk].number, tile, found.line, id);
      end
    end

    // Record the read
    walk_address = longint'(walk) * 64'h100_0000_0000 + longint'(address);
    if (walk_addresses.exists(walk_address)) begin
      walk_repeats[walk] = repeats_of(walk) + 1;
    end
    walk_addresses[walk_address] = 1;
    reads[id].walk = walk;
    reads[id].surface_index = surface_index;
    reads[id].line = found;
    reads[id].address = address;
    reads[id].presented = edge_cycle;
    reads[id].accepted = 0;
    reads[id].parked = 0;
    outstanding[id] = 1;
    reads_outstanding++;
    walk_reads[walk] = reads_of(walk) + 1;
    tile_reads[key] = tile_reads_of(walk, tile) + 1;
    tile_outstanding[key] = tile_outstanding_of(walk, tile) + 1;
    if (found.kind == LINE_COLOR) begin
      walk_colors[walk] = colors_of(walk) + 1;
    end else begin
      tile_metadata_reads[key] = tile_metadata_of(walk, tile) + 1;
    end
    if (reads_outstanding > peak_of(walk)) begin
      walk_peak[walk] = reads_outstanding;
    end
  endfunction

  // Queue the beat of a read that the L2 takes at the next edge
  function automatic void accept(input int id);
    reads[id].accepted = 1;
    reads[id].due = core_cycle + 1 + longint'(draw(return_latency_low, return_latency_high));
    if (reads[id].walk >= 0 && reads[id].line.kind == LINE_COLOR) begin
      reads[id].due += longint'(color_delay);
    end
    if (reads[id].walk >= 0 && reads[id].walk == park_walk && int'(reads[id].line.tile) == park_tile
        && reads[id].line.kind == LINE_COLOR && !park_release) begin
      reads[id].parked = 1;
      parked_beats++;
    end
    returns.push_back(id);
  endfunction

  // Pick the beat due longest, at random among those due in the same cycle
  function automatic int choose_return();
    int oldest;
    int ties[$];
    oldest = -1;
    foreach (returns[i]) begin
      if (!reads[returns[i]].parked && reads[returns[i]].due <= core_cycle) begin
        if (oldest < 0 || reads[returns[i]].due < reads[returns[oldest]].due) begin
          oldest = i;
        end
      end
    end
    if (oldest < 0) begin
      return -1;
    end
    foreach (returns[i]) begin
      if (!reads[returns[i]].parked && reads[returns[i]].due == reads[returns[oldest]].due) begin
        ties.push_back(i);
      end
    end
    return ties[draw(0, ties.size() - 1)];
  endfunction

  function automatic logic [511:0] line_data(input int id);
    surface_t surface;
    if (reads[id].walk < 0) begin
      return '0;
    end
    surface = surfaces[reads[id].surface_index];
    if (reads[id].line.kind == LINE_METADATA) begin
      return metadata_line(surface, int'(reads[id].line.tile), int'(reads[id].line.line));
    end
    return color_line(surface, int'(reads[id].line.tile), int'(reads[id].line.plane), int'(reads[id].line.block));
  endfunction

  // End a read whose beat is accepted at the next edge
  function automatic void retire(input int id);
    longint edge_cycle;
    int walk;
    edge_cycle = core_cycle + 1;
    walk = reads[id].walk;
    outstanding[id] = 0;
    reads_outstanding--;
    if (walk < 0) begin
      return;
    end
    tile_last_returned[tile_key(walk, int'(reads[id].line.tile))] = edge_cycle;
    tile_outstanding[tile_key(walk, int'(reads[id].line.tile))]--;
    if (stale(id)) begin
      old_beats_returned++;
      old_addresses[longint'(reads[id].address)] = 1;
      for (int other = 0; other < 128; other++) begin
        if (outstanding[other] && !stale(other) && reads[other].address == reads[id].address) begin
          old_beats_aliased++;
          break;
        end
      end
    end else if (reads[id].line.kind == LINE_METADATA && !core_in_reset()) begin
      line_arrival[line_key(walk, int'(reads[id].line.tile), int'(reads[id].line.line))] = edge_cycle;
    end
  endfunction

  // Drop every read in the L2's own reset
  function automatic void drop_reads();
    int dropped;
    dropped = 0;
    for (int id = 0; id < 128; id++) begin
      if (outstanding[id]) begin
        dropped++;
        outstanding[id] = 0;
      end
    end
    returns.delete();
    tile_outstanding.delete();
    reads_outstanding = 0;
    parked_beats = 0;
    presenting = 0;
    stall_end = 0;
    arready_low = 0;
    if (!in_reset) begin
      l2_resets++;
      $display("[%0t] l2: reset, %0d reads dropped", $realtime, dropped);
    end
  endfunction

  always begin
    int chosen;
    bit ready_now;
    bit reset_sampled;
    longint earliest_issue;
    @(posedge clk);
    reset_sampled = !rst_n;
    @(negedge clk);

    // Stay idle until the power-up reset has acted, and in the L2's own reset
    if (l2_power_up || reset_sampled) begin
      if (!l2_power_up) begin
        drop_reads();
      end
      in_reset = !l2_power_up;
      arready <= 1'b0;
      rvalid <= 1'b0;
      previous_arvalid = 0;
      previous_arready = 0;
    end else begin
      in_reset = 0;

      // Check that a waiting request holds still, and take in a new one. A request that follows one which waited
      // on AR may have waited in the buffer behind the AR register since that one was first presented.
      if (previous_arvalid && !previous_arready) begin
        if (!arvalid) begin
          fail($sformatf("l2: axi_arvalid withdrawn before arready (ID %0d)", previous_arid));
        end else if (arid != previous_arid || araddr != previous_araddr) begin
          fail($sformatf("l2: AR request changed before arready (ID %0d to %0d)", previous_arid, arid));
        end
      end else if (arvalid) begin
        earliest_issue = (previous_arvalid && ar_waited) ? ar_first_edge : core_cycle;
        present(int'(arid), araddr, earliest_issue);
        ar_first_edge = core_cycle;
        ar_waited = 0;
      end

      // Let parked beats go, back to back
      if (park_release && parked_beats > 0) begin
        foreach (returns[i]) begin
          if (reads[returns[i]].parked) begin
            reads[returns[i]].parked = 0;
            reads[returns[i]].due = core_cycle;
          end
        end
        $display("[%0t] l2: %0d parked beats let go in cycle %0d", $realtime, parked_beats, core_cycle + 1);
        parked_beats = 0;
      end

      // Present a beat and retire it at the edge that takes it
      if (!presenting) begin
        chosen = choose_return();
        if (chosen >= 0) begin
          current = returns[chosen];
          returns.delete(chosen);
          presenting = 1;
          rid <= 7'(current);
          rdata <= line_data(current);
          rresp <= 2'b00;
        end
      end
      rvalid <= presenting;
      rlast <= presenting;
      if (presenting && rready) begin
        retire(current);
        presenting = 0;
      end

      // Take a request at the next edge
      ready_now = !arready_low && core_cycle + 1 >= stall_end;
      if (arvalid && !ready_now) begin
        ar_waited = 1;
      end
      arready <= ready_now;
      if (arvalid && ready_now && outstanding[arid] && !reads[arid].accepted) begin
        accept(int'(arid));
      end
      previous_arvalid = arvalid;
      previous_arready = ready_now;
      previous_arid = arid;
      previous_araddr = araddr;
    end
  end

endmodule
