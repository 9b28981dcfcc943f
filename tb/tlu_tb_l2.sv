// L2 read model
`timescale 1ns/1ps

module tlu_tb_l2 #(
  parameter logic [31:0] SEED = 32'h1234_5678
) (
  input  logic         clk,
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

  typedef struct packed {
    logic [6:0]  id;
    logic [63:0] due;
    logic [7:0]  surface_index;
    line_ref_t   line;
    logic        stray;
    logic        held;
    logic        stale;
    logic        first;
    logic        parked;
    logic [1:0]  response;
  } beat_t;

  typedef struct {
    int surface_index;
    int tile;
  } read_owner_t;

  beat_t pending[$];
  beat_t current;
  bit presenting;
  bit in_flight[128];
  logic [31:0] random_state;

  bit previous_arvalid;
  bit previous_arready;
  logic [6:0] previous_arid;
  logic [39:0] previous_araddr;
  int request_first_cycle;
  bit hold_released;
  longint hold_start;
  bit hold_armed;
  bit second_tile_returned;
  int tile_half[int];
  read_owner_t read_owners[int];
  int latest_tile[int];

  // Draw from the model's own random sequence
  function automatic int draw(input int low, input int high);
    random_state = next_state(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] draw_word();
    random_state = next_state(random_state);
    return random_state;
  endfunction

  initial begin
    presenting = 0;
    in_flight = '{default: 0};
    random_state = SEED;
    previous_arvalid = 0;
    previous_arready = 0;
    previous_arid = '0;
    previous_araddr = '0;
    request_first_cycle = 0;
    hold_released = 0;
    hold_start = 0;
    hold_armed = 0;
    second_tile_returned = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // Choose the next beat among those that are due
  function automatic int choose_beat();
    int candidates[$];
    int metadata_candidates[$];
    int earliest[$];
    int oldest;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].first && pending[i].due <= 64'(core_cycle)) begin
        return i;
      end
    end
    for (int i = 0; i < pending.size(); i++) begin
      if (!pending[i].held && !pending[i].parked && pending[i].due <= 64'(core_cycle)) begin
        candidates.push_back(i);
        if (pending[i].line.kind == LINE_METADATA) begin
          metadata_candidates.push_back(i);
        end
      end
    end
    if (l2_metadata_burst && metadata_candidates.size() > 0) begin
      return metadata_candidates[draw(0, metadata_candidates.size() - 1)];
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (l2_random_pick) begin
      return candidates[draw(0, candidates.size() - 1)];
    end

    // Serve the beats due longest first, so that each keeps near its drawn latency
    oldest = candidates[0];
    for (int c = 1; c < candidates.size(); c++) begin
      if (pending[candidates[c]].due < pending[oldest].due) begin
        oldest = candidates[c];
      end
    end
    for (int c = 0; c < candidates.size(); c++) begin
      if (pending[candidates[c]].due == pending[oldest].due) begin
        earliest.push_back(candidates[c]);
      end
    end
    return earliest[draw(0, earliest.size() - 1)];
  endfunction

  function automatic logic [511:0] beat_data(input logic stray, input int surface_index, input line_ref_t line);
    logic [511:0] data;
    surface_t surface;
    if (stray) begin
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = draw_word();
      end
      return data;
    end
    surface = surfaces[surface_index];
    if (!line.aligned) begin
      return '0;
    end
    if (line.kind == LINE_METADATA) begin
      return metadata_line(surface, int'(line.tile), int'(line.line));
    end
    return color_line(surface, int'(line.tile), int'(line.plane), int'(line.block));
  endfunction

  // Check an accepted read and queue its beat
  function automatic void accept_request(input logic [6:0] id, input logic [39:0] address);
    beat_t beat;
    int surface_index;
    line_ref_t found;
    int latency;
    longint edge_cycle;
    int key;
    edge_cycle = core_cycle + 1;
    l2_requests++;
    if (in_flight[id]) begin
      fail($sformatf("l2: ID %0d issued again while its beat is still outstanding", id));
    end
    if (!find_line(address, surface_index, found) || !found.aligned) begin
      fail($sformatf("l2: read of address %h outside every surface line (ID %0d)", address, id));
      found.kind = LINE_NONE;
    end else if (found.kind == LINE_METADATA) begin
      if (id != 7'(64 + found.line) && id != 7'(96 + found.line)) begin
        fail($sformatf("l2: metadata line %0d of tile %0d read with ID %0d", found.line, found.tile, id));
      end
      key = 65536 * surface_index + int'(found.tile);
      if (!tile_half.exists(key)) begin
        tile_half[key] = int'(id[5]);
      end else if (tile_half[key] != int'(id[5])) begin
        fail($sformatf("l2: metadata lines of tile %0d read with IDs of both buffer halves", found.tile));
      end
      if (!l2_started_tiles.exists(key)) begin
        l2_started_tiles[key] = request_first_cycle;
        if (surface_index == l2_frozen_surface) begin
          fail($sformatf("l2: metadata of tile %0d requested after the ring reset had stopped the walk", found.tile));
        end
      end
      if (l2_hold_walk == surface_index && found.tile == 1 && found.line >= 4 && !hold_released && hold_armed) begin
        hold_released = 1;
        $display("[%0t] l2: second tile metadata requested, held metadata beats released", $realtime);
      end
    end else begin
      if (id >= 7'd64) begin
        fail($sformatf("l2: color line read with metadata ID %0d", id));
      end
      if (int'(found.plane) >= block_planes(surfaces[surface_index], int'(found.tile), int'(found.block))) begin
        fail($sformatf("l2: plane %0d of block %0d tile %0d read though no pixel has that many fragments",
                       found.plane, found.block, found.tile));
      end
    end
    latency = draw(l2_latency_min, l2_latency_max);
    if (l2_metadata_burst && found.kind == LINE_METADATA) begin
      latency = 47 - int'(edge_cycle % 16);
    end
    if (found.kind == LINE_METADATA && int'(found.line) == l2_slow_line) begin
      latency += l2_slow_extra;
    end
    beat = '0;
    beat.id = id;
    beat.due = 64'(edge_cycle + longint'(latency));
    beat.surface_index = 8'(surface_index < 0 ? 0 : surface_index);
    beat.line = found;
    beat.stray = 1'b0;
    beat.held = 1'b0;
    beat.stale = longint'(request_first_cycle) < core_release_cycle;
    beat.first = 1'b0;
    beat.parked = 1'b0;
    if (l2_hold_id >= 0 && int'(id) == l2_hold_id) begin
      if (l2_hold_skip > 0) begin
        l2_hold_skip--;
      end else if (l2_hold_accept) begin
        beat.first = 1'b1;
        beat.due = 64'(edge_cycle + 1);
        l2_hold_id = -1;
        l2_hold_accept = 0;
        $display("[%0t] l2: held request of ID %0d accepted after %0d cycles, its beat returns first", $realtime, id,
                 l2_hold_cycles_seen);
      end
    end
    if (l2_hold_walk == surface_index && found.kind == LINE_METADATA && found.tile == 0 && found.line >= 8
        && !hold_released) begin
      beat.held = 1'b1;
      if (!hold_armed) begin
        hold_armed = 1;
        hold_start = core_cycle;
      end
    end
    if (surface_index == l2_park_surface && int'(found.tile) == l2_park_tile && !l2_park_release) begin
      beat.parked = 1'b1;
      l2_parked++;
    end
    if (draw(0, 1023) < l2_error_rate) begin
      beat.response = draw(0, 1) == 0 ? 2'b10 : 2'b11;
    end else begin
      beat.response = 2'b00;
    end
    in_flight[id] = 1;
    l2_in_flight++;
    pending.push_back(beat);
  endfunction

  // Check that a color read follows the metadata line that gives its block's planes
  function automatic void check_color_order(input logic [39:0] address);
    int surface_index;
    // The metadata line field of a color line is unused
    /* verilator lint_off UNUSEDSIGNAL */
    line_ref_t found;
    /* verilator lint_on UNUSEDSIGNAL */
    longint key;
    if (!find_line(address, surface_index, found) || found.kind != LINE_COLOR || !found.aligned) begin
      return;
    end
    key = metadata_key(surface_index, int'(found.tile), int'(found.block) / 3);
    if (!l2_metadata_arrival.exists(key)) begin
      fail($sformatf("l2: plane %0d of block %0d tile %0d requested before metadata line %0d of the tile returned",
                     found.plane, found.block, found.tile, found.block / 3));
    end else if (core_cycle - l2_metadata_arrival[key] <= 8) begin
      l2_late_colors++;
    end
  endfunction

  // Count a new presentation on AR against the limit of the walk that it reads for
  function automatic void count_presentation(input logic [6:0] id, input logic [39:0] address);
    int surface_index;
    line_ref_t found;
    int limit;
    if (!find_line(address, surface_index, found)) begin
      surface_index = -1;
    end
    check_isolation(id, surface_index, found);
    limit = read_limit_of(surface_index);
    if (limit != 0 && l2_outstanding >= limit) begin
      fail($sformatf("l2: read of ID %0d presented with %0d reads outstanding, at a read limit of %0d",
                     id, l2_outstanding, limit));
    end
    l2_outstanding++;
    if (surface_index >= 0) begin
      if (!l2_first_presented.exists(surface_index)) begin
        l2_first_presented[surface_index] = core_cycle + 1;
        l2_outstanding_peak[surface_index] = 0;
      end
      l2_last_presented[surface_index] = core_cycle + 1;
      if (l2_outstanding > l2_outstanding_peak[surface_index]) begin
        l2_outstanding_peak[surface_index] = l2_outstanding;
      end
      if (surface_index == l2_window_surface && l2_outstanding > l2_window_peak) begin
        l2_window_peak = l2_outstanding;
      end
    end
  endfunction

  // Check a new presentation against the reads of other tiles that are still outstanding, and record its tile
  function automatic void check_isolation(input logic [6:0] id, input int surface_index, input line_ref_t found);
    int tile;
    bit overlapped;
    string conflict;
    tile = surface_index < 0 ? -1 : int'(found.tile);
    overlapped = 0;
    conflict = "";
    foreach (read_owners[other]) begin
      if (read_owners[other].surface_index != surface_index || read_owners[other].tile != tile) begin
        overlapped = 1;
        if (conflict != "") begin
          continue;
        end
        if (read_owners[other].surface_index != surface_index) begin
          conflict = $sformatf("ID %0d of another walk or from before a core reset", other);
        end else if (read_owners[other].tile < tile) begin
          conflict = $sformatf("ID %0d of earlier tile %0d", other, read_owners[other].tile);
        end else begin
          conflict = $sformatf("ID %0d of later tile %0d", other, read_owners[other].tile);
        end
      end
    end
    if (surface_index >= 0 && overlapped) begin
      if (!l2_overlaps.exists(surface_index)) begin
        l2_overlaps[surface_index] = 0;
      end
      l2_overlaps[surface_index]++;
      l2_last_overlap[surface_index] = core_cycle + 1;
    end
    if (isolate_of(surface_index) && conflict != "") begin
      fail($sformatf("l2: read of tile %0d (ID %0d) presented at ISOLATE 1 while %s is outstanding", tile, id,
                     conflict));
    end

    // An isolated walk starts a tile only after the last beat of the tile before, so its tiles never interleave
    // on AR, even at a read limit of 1, where no two reads are ever outstanding together
    if (surface_index >= 0) begin
      if (isolate_of(surface_index) && latest_tile.exists(surface_index) && tile < latest_tile[surface_index]) begin
        fail($sformatf("l2: read of tile %0d (ID %0d) presented at ISOLATE 1 after a read of tile %0d", tile, id,
                       latest_tile[surface_index]));
      end
      if (!latest_tile.exists(surface_index) || tile > latest_tile[surface_index]) begin
        latest_tile[surface_index] = tile;
      end
    end
    read_owners[int'(id)] = '{surface_index: surface_index, tile: tile};
  endfunction

  // Build a beat for an ID that is not in flight
  function automatic beat_t stray_beat();
    beat_t beat;
    logic [6:0] id;
    beat = '0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      id = 7'(draw(0, 127));
      if (!in_flight[id] && !(arvalid && arid == id)) begin
        beat.id = id;
        beat.stray = 1'b1;
        beat.due = 64'(core_cycle);
        return beat;
      end
    end
    beat.held = 1'b1;
    return beat;
  endfunction

  // Serve one cycle of both channels
  task automatic serve_cycle();
    int chosen;
    bit ready_now;
    bit in_reset;
    bit edge_request;

    // Keep the bus idle until power-up reset has acted on the outputs
    if (l2_power_up) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      previous_arvalid = 0;
      previous_arready = 0;
      return;
    end

    // Check R readiness against the core reset
    if (core_reset_low_edges >= 3 && rready) begin
      fail("l2: axi_rready high while the core domain is in reset");
    end
    if (core_reset_high_edges >= 3 && !rready) begin
      fail("l2: axi_rready low while the core domain is out of reset");
    end

    // Find the edge at which a core reset clears the core, where axi_rready falls, and whether the AR
    // register was free at it
    if (core_reset_low_edges == 0) begin
      l2_reset_edge = 0;
    end else if (l2_reset_edge == 0 && !rready) begin
      l2_reset_edge = core_reset_low_edges;
      l2_reset_edge_free = !(previous_arvalid && !previous_arready);
      l2_reset_edge_id = -1;
    end

    // Check that a waiting request holds still
    if (previous_arvalid && !previous_arready) begin
      if (!arvalid) begin
        fail($sformatf("l2: axi_arvalid withdrawn before arready (ID %0d)", previous_arid));
      end else if (arid != previous_arid || araddr != previous_araddr) begin
        fail($sformatf("l2: AR request changed before arready (ID %0d to %0d)", previous_arid, arid));
      end
    end

    // Check new requests against the core reset. The buffered request may enter an AR register that is
    // free at the edge at which the reset clears the core, once, and is counted like any other read.
    if (arvalid && !(previous_arvalid && !previous_arready)) begin
      request_first_cycle = int'(core_cycle);
      in_reset = core_reset_low_edges >= 3 || (core_reset_low_edges == 0 && core_reset_high_edges < 3);
      edge_request = (l2_reset_edge == 3 || l2_reset_edge == 4) && core_reset_low_edges == l2_reset_edge
                     && l2_reset_edge_free && l2_reset_edge_id < 0;
      if (in_reset) begin
        l2_reset_presentations++;
      end
      if (edge_request) begin
        l2_reset_edge_id = int'(arid);
      end else if (in_reset) begin
        fail($sformatf("l2: new AR request (ID %0d) while the core domain is in reset", arid));
      end
      check_color_order(araddr);
      count_presentation(arid, araddr);
      if (edge_request) begin
        $display("[%0t] l2: buffered request of ID %0d presented at edge %0d of a core reset, %0d reads outstanding",
                 $realtime, arid, l2_reset_edge, l2_outstanding);
      end
    end

    // Release held metadata beats
    if (hold_armed && !hold_released && core_cycle - hold_start > longint'(l2_hold_cycles)) begin
      hold_released = 1;
      $display("[%0t] l2: hold time over, held metadata beats released", $realtime);
    end
    if (hold_released) begin
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].held) begin
          pending[i].held = 1'b0;
          pending[i].due = 64'(core_cycle + longint'(draw(0, 24)));
        end
      end
    end

    // Release parked beats back to back
    if (l2_park_release && l2_parked > 0) begin
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].parked) begin
          pending[i].parked = 1'b0;
          pending[i].due = 64'(core_cycle);
        end
      end
      $display("[%0t] l2: %0d parked beats of tile %0d released", $realtime, l2_parked, l2_park_tile);
      l2_parked = 0;
    end

    // Present a beat
    if (!presenting) begin
      if (l2_stray_requests > 0 && rready && core_reset_high_edges >= 3 && draw(0, 63) == 0) begin
        current = stray_beat();
        if (!current.held) begin
          presenting = 1;
          l2_stray_requests--;
        end
      end
      if (!presenting) begin
        chosen = choose_beat();
        if (chosen >= 0) begin
          current = pending[chosen];
          pending.delete(chosen);
          presenting = 1;
        end
      end
      if (presenting && current.due > 64'(core_cycle)) begin
        fail($sformatf("bench: L2 beat for ID %0d presented before it was due", current.id));
      end
      if (presenting) begin
        rid <= current.id;
        rdata <= beat_data(current.stray, int'(current.surface_index), current.line);
        rresp <= current.response;
      end
    end
    rvalid <= presenting;
    rlast <= presenting;

    // Retire a beat that transfers at the next edge
    if (presenting && rready) begin
      if (current.stray) begin
        l2_stray_beats++;
      end else begin
        in_flight[current.id] = 0;
        read_owners.delete(int'(current.id));
        l2_in_flight--;
        l2_outstanding--;
        if (l2_outstanding < 0) begin
          fail($sformatf("bench: beat of ID %0d returned with no read outstanding", current.id));
        end else if (l2_outstanding == 0) begin
          l2_drained_cycle = core_cycle + 1;
        end
        if (current.first) begin
          l2_hold_returned = 1;
        end
        if (current.line.kind == LINE_METADATA && !current.stale && core_reset_low_edges == 0) begin
          l2_metadata_arrival[metadata_key(int'(current.surface_index), int'(current.line.tile),
                                           int'(current.line.line))] = core_cycle + 1;
        end
        if (current.response != 2'b00) begin
          l2_error_beats++;
        end
        if (int'(current.surface_index) == l2_hold_walk && current.line.kind == LINE_METADATA) begin
          if (current.line.tile == 1) begin
            second_tile_returned = 1;
          end else if (current.line.tile == 0 && second_tile_returned) begin
            l2_interleaved++;
          end
        end
      end
      presenting = 0;
    end

    // Accept a request at the next edge
    ready_now = !l2_arready_force_low && draw(0, 99) >= l2_arready_stall;
    if (l2_hold_id >= 0 && arvalid && int'(arid) == l2_hold_id && l2_hold_skip == 0) begin
      ready_now = l2_hold_accept;
      if (!l2_hold_accept) begin
        l2_hold_cycles_seen++;
      end
    end
    if (presenting && current.stray && arvalid && arid == current.id) begin
      ready_now = 0;
    end
    arready <= ready_now;
    if (arvalid && ready_now) begin
      accept_request(arid, araddr);
    end
    previous_arvalid = arvalid;
    previous_arready = ready_now;
    previous_arid = arid;
    previous_araddr = araddr;
  endtask

  always begin
    @(posedge clk);
    @(negedge clk);
    serve_cycle();
  end

endmodule
