-- Pecan-TLU scheduler, reorder buffer and distributor pipeline

const
  SLOTS : 2;
  HALVES : 2;
  BLOCKS : 2;
  QUADRANTS : 2;
  PLANES : 2;
  CODES : 4;
  TILES : 2;
  SEQUENCES : 2;
  META_SPACING : 3;
  R_NONE : SLOTS + HALVES * CODES;

  -- Set by model.mk for the fault runs, 0 in the real model.
  --   1  ID table cleared by a core reset
  --   2  slot marked written in the cycle the beat is accepted, one cycle
  --      before the reorder buffer write
  --   3  in_flight set at the AR handshake, as first planned, so that an
  --      ID held in the AR register looks free to the scheduler
  --   4  slots freed when the whole tile is sent instead of each block
  FAULT : 0;

type
  id_t : 0 .. SLOTS + HALVES - 1;
  id_select_t : 0 .. SLOTS + HALVES;
  slot_t : 0 .. SLOTS - 1;
  free_count_t : 0 .. SLOTS;
  half_t : 0 .. HALVES - 1;
  half_select_t : 0 .. HALVES;
  block_t : 0 .. BLOCKS - 1;
  block_cursor_t : 0 .. BLOCKS;
  plane_t : 0 .. PLANES - 1;
  count_t : 1 .. PLANES;
  code_t : 0 .. CODES - 1;
  quadrant_t : 0 .. QUADRANTS - 1;
  buffer_t : 0 .. 1;
  seq_t : 0 .. SEQUENCES - 1;
  tiles_t : 0 .. TILES;
  spacing_t : 0 .. META_SPACING;

  -- colour beats of each slot, then metadata beats with each plane-count code
  r_choice_t : 0 .. SLOTS + HALVES * CODES;
  release_t : 0 .. 3;
  environment_t : enum { ENV_RUN, ENV_RESET, ENV_STOP };

  -- 0 on the current group, 1 on the next, 2 done with the next
  lane_position_t : 0 .. 2;

  -- Ghost label of a read or of the data that it brought
  tag_t : record
    seq : seq_t;
    block : block_t;
    plane : plane_t;
    stale : boolean;
  end;

  line_state_t : enum { LINE_WANTED, LINE_ISSUED, LINE_WRITTEN };
  buffer_state_t : enum { EMPTY, LOADING, FULL };

  tile_t : record
    active : boolean;
    seq : seq_t;
    line : line_state_t;
    count : array [block_t] of count_t;
    request_block : block_cursor_t;
    request_plane : plane_t;
    slot : array [block_t] of array [plane_t] of slot_t;
  end;

  fill_t : record
    valid : boolean;
    seq : seq_t;
    block : block_t;
    count : count_t;
    color : array [plane_t] of tag_t;
  end;

  quadrant_entry_t : record
    state : array [buffer_t] of buffer_state_t;
    seq : array [buffer_t] of seq_t;
    toggle : buffer_t;
    older : buffer_t;
    expect : seq_t;
  end;

var
  -- resets and environment
  core_reset : boolean;
  quiet : boolean;

  -- AR register and ID table
  ar_valid : boolean;
  ar_id : id_t;
  ar_tag : tag_t;
  in_flight : array [id_t] of boolean;
  owned : array [id_t] of boolean;

  -- L2, one read per ID
  l2_held : array [id_t] of boolean;
  l2_tag : array [id_t] of tag_t;

  -- R input register
  r_valid : boolean;
  r_id : id_t;
  r_tag : tag_t;
  r_code : code_t;

  -- tile walk and scheduler
  busy : boolean;
  tiles_started : tiles_t;
  tiles_sent : tiles_t;
  next_half : half_t;
  next_seq : seq_t;
  since_meta : spacing_t;
  tile : array [half_t] of tile_t;
  free_list : array [slot_t] of slot_t;
  free_count : free_count_t;

  -- reorder buffer
  slot_busy : array [slot_t] of boolean;
  slot_owner : array [slot_t] of tag_t;
  written : array [slot_t] of boolean;
  rob : array [slot_t] of tag_t;

  -- metadata buffer contents, as the tile number of each half
  meta : array [half_t] of seq_t;

  -- distributor
  send_half : half_t;
  record_valid : array [half_t] of boolean;
  record_seq : array [half_t] of seq_t;
  lane_position : array [quadrant_t] of lane_position_t;
  fill : array [quadrant_t] of fill_t;

  -- partitions and shader
  quadrant : array [quadrant_t] of quadrant_entry_t;

function r_id_of(r : r_choice_t) : id_t;
begin
  if r < SLOTS then
    return r;
  end;
  return SLOTS + (r - SLOTS) / CODES;
end;

function r_code_of(r : r_choice_t) : code_t;
begin
  if r < SLOTS then
    return 0;
  end;
  return (r - SLOTS) % CODES;
end;

function other_half(h : half_t) : half_t;
begin
  return HALVES - 1 - h;
end;

function meta_id(h : half_t) : id_t;
begin
  return SLOTS + h;
end;

function is_color(id : id_t) : boolean;
begin
  return id < SLOTS;
end;

function requesting_half() : half_select_t;
begin
  if tile[send_half].active & tile[send_half].request_block < BLOCKS then
    return send_half;
  elsif tile[other_half(send_half)].active & tile[other_half(send_half)].request_block < BLOCKS then
    return other_half(send_half);
  end;
  return HALVES;
end;

-- An ID is free once its old beat is back and no request with it waits in AR.
function id_free(id : id_t) : boolean;
begin
  if FAULT = 3 then
    return !in_flight[id];
  end;
  return !in_flight[id] & !(ar_valid & ar_id = id);
end;

-- Tile that lane q works on, or HALVES when it has none
function lane_half(q : quadrant_t) : half_select_t;
var h : half_t;
begin
  if lane_position[q] = 2 then
    return HALVES;
  elsif lane_position[q] = 1 then
    h := other_half(send_half);
  else
    h := send_half;
  end;
  if tile[h].active then
    return h;
  end;
  return HALVES;
end;

function lane_ready(q : quadrant_t) : boolean;
var h : half_select_t;
begin
  h := lane_half(q);
  if h = HALVES then
    return false;
  end;
  if !record_valid[h] | tile[h].request_block <= q then
    return false;
  end;
  for p : plane_t do
    if p < tile[h].count[q] & !written[tile[h].slot[q][p]] then
      return false;
    end;
  end;
  return true;
end;

function fill_accepted(q : quadrant_t) : boolean;
begin
  return fill[q].valid & quadrant[q].state[quadrant[q].toggle] != FULL;
end;

procedure clear_tile(h : half_t);
begin
  tile[h].active := false;
  undefine tile[h].seq;
  undefine tile[h].line;
  undefine tile[h].count;
  undefine tile[h].request_block;
  undefine tile[h].request_plane;
  undefine tile[h].slot;
  record_valid[h] := false;
  undefine record_seq[h];
end;

procedure clear_slot(s : slot_t);
begin
  slot_busy[s] := false;
  undefine slot_owner[s];
  written[s] := false;
end;

procedure clear_fill(q : quadrant_t);
begin
  fill[q].valid := false;
  undefine fill[q].seq;
  undefine fill[q].block;
  undefine fill[q].count;
  undefine fill[q].color;
end;

-- Core-domain reset values
procedure clear_core();
begin
  r_valid := false;
  undefine r_id;
  undefine r_tag;
  undefine r_code;
  busy := false;
  undefine tiles_started;
  undefine tiles_sent;
  next_half := 0;
  next_seq := 0;
  since_meta := META_SPACING;
  for h : half_t do
    clear_tile(h);
  end;
  for s : slot_t do
    free_list[s] := s;
    clear_slot(s);
  end;
  free_count := SLOTS;
  send_half := 0;
  for q : quadrant_t do
    lane_position[q] := 0;
    clear_fill(q);
    for b : buffer_t do
      quadrant[q].state[b] := EMPTY;
      undefine quadrant[q].seq[b];
    end;
    quadrant[q].toggle := 0;
    quadrant[q].older := 0;
    quadrant[q].expect := 0;
  end;
end;

startstate "power up"
  core_reset := true;
  quiet := false;
  ar_valid := false;
  undefine ar_id;
  undefine ar_tag;
  for id : id_t do
    in_flight[id] := false;
    owned[id] := false;
    l2_held[id] := false;
    undefine l2_tag[id];
  end;
  for s : slot_t do
    undefine rob[s];
  end;
  for h : half_t do
    undefine meta[h];
  end;
  clear_core();
end;

-- One core_clk cycle. The inputs are a core reset in the next cycle,
-- arready, the beat that the L2 returns with the plane counts that a
-- metadata beat holds, and the shader's releases. After "stop resets" the
-- environment takes every transfer at once, so that a pipeline that cannot
-- move shows as a state that only repeats itself.
ruleset environment : environment_t; arready : boolean; r_choice : r_choice_t;
        releases : release_t do
rule "cycle"
  (environment = ENV_RUN | !quiet)
  & (!arready | ar_valid)
  & (r_choice = R_NONE | (!core_reset & l2_held[r_id_of(r_choice)]))
  & (r_choice < SLOTS | r_choice = R_NONE
     | r_code_of(r_choice) = 0 | owned[r_id_of(r_choice)])
  & (releases % 2 = 0 | (!core_reset & quadrant[0].state[quadrant[0].older] = FULL))
  & (releases / 2 = 0 | (!core_reset & quadrant[1].state[quadrant[1].older] = FULL))
  & (!quiet | (arready = ar_valid
               & (r_choice != R_NONE | core_reset | forall i : id_t do !l2_held[i] end)
               & (releases % 2 = 1 | core_reset | quadrant[0].state[quadrant[0].older] != FULL)
               & (releases / 2 = 1 | core_reset | quadrant[1].state[quadrant[1].older] != FULL)))
==>
var
  -- next-state copies, written only from current values
  n_ar_valid : boolean;
  n_ar_id : id_t;
  n_ar_tag : tag_t;
  n_in_flight : array [id_t] of boolean;
  n_owned : array [id_t] of boolean;
  n_l2_held : array [id_t] of boolean;
  n_l2_tag : array [id_t] of tag_t;
  n_r_valid : boolean;
  n_r_id : id_t;
  n_r_tag : tag_t;
  n_r_code : code_t;
  n_busy : boolean;
  n_tiles_started : tiles_t;
  n_tiles_sent : tiles_t;
  n_next_half : half_t;
  n_next_seq : seq_t;
  n_since_meta : spacing_t;
  n_tile : array [half_t] of tile_t;
  n_free_list : array [slot_t] of slot_t;
  n_free_count : free_count_t;
  n_slot_busy : array [slot_t] of boolean;
  n_slot_owner : array [slot_t] of tag_t;
  n_written : array [slot_t] of boolean;
  n_rob : array [slot_t] of tag_t;
  n_meta : array [half_t] of seq_t;
  n_send_half : half_t;
  n_record_valid : array [half_t] of boolean;
  n_record_seq : array [half_t] of seq_t;
  n_lane_position : array [quadrant_t] of lane_position_t;
  n_fill : array [quadrant_t] of fill_t;
  n_quadrant : array [quadrant_t] of quadrant_entry_t;
  t : tag_t;
  h : half_select_t;
  b : block_t;
  p : plane_t;
  s : slot_t;
  c : code_t;
  color_waiting : boolean;
  meta_half : half_select_t;
  issued : boolean;
  port_busy : boolean;
  release : array [quadrant_t] of boolean;
  done : boolean;
  id : id_t;
  reset_next : boolean;
  r_select : id_select_t;
  code : code_t;
begin
  release[0] := releases % 2 = 1;
  release[1] := releases / 2 = 1;
  reset_next := environment = ENV_RESET;
  if r_choice = R_NONE then
    r_select := SLOTS + HALVES;
    code := 0;
  else
    r_select := r_id_of(r_choice);
    code := r_code_of(r_choice);
  end;

  n_ar_valid := ar_valid;
  if isundefined(ar_id) then
    undefine n_ar_id;
  else
    n_ar_id := ar_id;
  end;
  n_ar_tag := ar_tag;
  n_in_flight := in_flight;
  n_owned := owned;
  n_l2_held := l2_held;
  n_l2_tag := l2_tag;
  n_r_valid := false;
  undefine n_r_id;
  undefine n_r_tag;
  undefine n_r_code;
  n_busy := busy;
  if isundefined(tiles_started) then
    undefine n_tiles_started;
  else
    n_tiles_started := tiles_started;
  end;
  if isundefined(tiles_sent) then
    undefine n_tiles_sent;
  else
    n_tiles_sent := tiles_sent;
  end;
  n_next_half := next_half;
  n_next_seq := next_seq;
  n_since_meta := since_meta;
  n_tile := tile;
  n_free_list := free_list;
  n_free_count := free_count;
  n_slot_busy := slot_busy;
  n_slot_owner := slot_owner;
  n_written := written;
  n_rob := rob;
  n_meta := meta;
  n_send_half := send_half;
  n_record_valid := record_valid;
  n_record_seq := record_seq;
  n_lane_position := lane_position;
  n_fill := fill;
  n_quadrant := quadrant;

  -- AR handshake, also during a core reset
  if ar_valid & arready then
    assert !l2_held[ar_id] "ID reused while its old beat may still return";
    n_l2_held[ar_id] := true;
    n_l2_tag[ar_id] := ar_tag;
    if FAULT = 3 then
      n_in_flight[ar_id] := true;
    end;
    n_ar_valid := false;
    undefine n_ar_id;
    undefine n_ar_tag;
  end;

  if !core_reset then

    -- accept an R beat
    if r_select < SLOTS + HALVES then
      id := r_select;
      t := l2_tag[id];
      n_l2_held[id] := false;
      undefine n_l2_tag[id];
      if !in_flight[id] then
        error "beat whose ID is not in flight";
      end;
      if owned[id] then
        assert !t.stale "beat accepted for a request that no current owner made";
        n_r_valid := true;
        n_r_id := id;
        n_r_tag := t;
        n_r_code := code;
        if FAULT = 2 & is_color(id) then
          n_written[id] := true;
        end;
      else
        assert t.stale "live beat discarded";
      end;
      n_in_flight[id] := false;
      n_owned[id] := false;
    end;

    -- write the registered beat into the reorder buffer or metadata buffer
    port_busy := false;
    if r_valid then
      if is_color(r_id) then
        s := r_id;
        assert slot_busy[s] & slot_owner[s].seq = r_tag.seq & slot_owner[s].block = r_tag.block
               & slot_owner[s].plane = r_tag.plane "color beat written into another request's slot";
        n_rob[s] := r_tag;
        n_written[s] := true;
      else
        h := r_id - SLOTS;
        assert tile[h].active & tile[h].line = LINE_ISSUED & tile[h].seq = r_tag.seq
               "metadata beat written into a half that does not expect it";
        port_busy := true;
        n_meta[h] := r_tag.seq;
        n_tile[h].line := LINE_WRITTEN;
        c := r_code;
        for bb : block_t do
          n_tile[h].count[bb] := c % PLANES + 1;
          c := c / PLANES;
        end;
      end;
    end;

    -- start a walk whenever the loader is idle
    if !busy then
      n_busy := true;
      n_tiles_started := 0;
      n_tiles_sent := 0;
    end;
    if busy & tiles_started < TILES & !tile[next_half].active then
      n_tile[next_half].active := true;
      n_tile[next_half].seq := next_seq;
      n_tile[next_half].line := LINE_WANTED;
      n_tile[next_half].request_block := 0;
      n_tile[next_half].request_plane := 0;
      n_next_half := other_half(next_half);
      n_next_seq := (next_seq + 1) % SEQUENCES;
      n_tiles_started := tiles_started + 1;
    end;

    -- issue one request into AR, metadata spaced among color requests
    if !ar_valid | arready then
      h := requesting_half();
      color_waiting := h != HALVES;
      if color_waiting then
        color_waiting := tile[h].line = LINE_WRITTEN;
      end;
      meta_half := HALVES;
      for hh : half_t do
        if meta_half = HALVES & tile[hh].active & tile[hh].line = LINE_WANTED then
          meta_half := hh;
        end;
      end;
      issued := false;
      if meta_half != HALVES & (!color_waiting | since_meta = META_SPACING) then
        if id_free(meta_id(meta_half)) then
          t.seq := tile[meta_half].seq;
          undefine t.block;
          undefine t.plane;
          t.stale := false;
          n_ar_valid := true;
          n_ar_id := meta_id(meta_half);
          n_ar_tag := t;
          n_owned[meta_id(meta_half)] := true;
          if FAULT != 3 then
            n_in_flight[meta_id(meta_half)] := true;
          end;
          n_tile[meta_half].line := LINE_ISSUED;
          n_since_meta := 0;
          issued := true;
        end;
      end;
      if !issued & color_waiting & free_count > 0 then
        s := free_list[0];
        if id_free(s) then
          b := tile[h].request_block;
          p := tile[h].request_plane;
          t.seq := tile[h].seq;
          t.block := b;
          t.plane := p;
          t.stale := false;
          n_ar_valid := true;
          n_ar_id := s;
          n_ar_tag := t;
          n_owned[s] := true;
          if FAULT != 3 then
            n_in_flight[s] := true;
          end;
          n_slot_busy[s] := true;
          n_slot_owner[s] := t;
          n_written[s] := false;
          n_tile[h].slot[b][p] := s;
          if p + 1 < tile[h].count[b] then
            n_tile[h].request_plane := p + 1;
          else
            n_tile[h].request_block := b + 1;
            n_tile[h].request_plane := 0;
          end;
          for i : slot_t do
            if i + 1 < free_count then
              n_free_list[i] := free_list[i + 1];
            end;
          end;
          n_free_count := free_count - 1;
          undefine n_free_list[free_count - 1];
          if since_meta < META_SPACING then
            n_since_meta := since_meta + 1;
          end;
        end;
      end;
    end;

    -- load the distributor's group records, when no metadata write holds the port
    if !port_busy then
      h := HALVES;
      if tile[send_half].active & tile[send_half].line = LINE_WRITTEN & !record_valid[send_half] then
        h := send_half;
      elsif tile[other_half(send_half)].active & tile[other_half(send_half)].line = LINE_WRITTEN
            & !record_valid[other_half(send_half)] then
        h := other_half(send_half);
      end;
      if h != HALVES then
        n_record_valid[h] := true;
        n_record_seq[h] := meta[h];
      end;
    end;

    -- hand fills to the partitions
    for q : quadrant_t do
      if fill_accepted(q) then
        b := quadrant[q].toggle;
        for pp : plane_t do
          if pp < fill[q].count then
            assert !isundefined(fill[q].color[pp].stale)
                   & !fill[q].color[pp].stale & fill[q].color[pp].seq = fill[q].seq
                   & fill[q].color[pp].block = fill[q].block & fill[q].color[pp].plane = pp
                   "fill carries another request's color";
          end;
        end;
        n_quadrant[q].seq[b] := fill[q].seq;
        n_quadrant[q].state[b] := FULL;
        if quadrant[q].state[1 - b] != FULL then
          n_quadrant[q].older := b;
        end;
        n_quadrant[q].toggle := 1 - b;
        n_fill[q].valid := false;
        undefine n_fill[q].seq;
        undefine n_fill[q].block;
        undefine n_fill[q].count;
        undefine n_fill[q].color;
      end;
    end;

    -- shader releases the older full buffer
    for q : quadrant_t do
      if release[q] then
        b := quadrant[q].older;
        assert quadrant[q].seq[b] = quadrant[q].expect "shader gets tiles out of order";
        n_quadrant[q].expect := (quadrant[q].expect + 1) % SEQUENCES;
        n_quadrant[q].state[b] := EMPTY;
        undefine n_quadrant[q].seq[b];
        if n_quadrant[q].state[1 - b] = FULL then
          n_quadrant[q].older := 1 - b;
        end;
      end;
    end;

    -- read the reorder buffer for each lane and free the block's slots
    for q : quadrant_t do
      if lane_ready(q) & (!fill[q].valid | fill_accepted(q)) then
        h := lane_half(q);
        assert record_seq[h] = tile[h].seq "pointer records of another tile";
        n_fill[q].valid := true;
        n_fill[q].seq := tile[h].seq;
        n_fill[q].block := q;
        n_fill[q].count := tile[h].count[q];
        undefine n_fill[q].color;
        for pp : plane_t do
          if pp < tile[h].count[q] then
            s := tile[h].slot[q][pp];
            n_fill[q].color[pp] := rob[s];
            if FAULT != 4 then
              n_slot_busy[s] := false;
              undefine n_slot_owner[s];
              n_written[s] := false;
              n_free_list[n_free_count] := s;
              n_free_count := n_free_count + 1;
            end;
          end;
        end;
        n_lane_position[q] := lane_position[q] + 1;
      end;
    end;

    -- retire the current tile when every lane has sent its block
    done := tile[send_half].active;
    for q : quadrant_t do
      done := done & n_lane_position[q] > 0;
    end;
    if done then
      if FAULT = 4 then
        for bb : block_t do
          for pp : plane_t do
            if pp < tile[send_half].count[bb] then
              s := tile[send_half].slot[bb][pp];
              n_slot_busy[s] := false;
              undefine n_slot_owner[s];
              n_written[s] := false;
              n_free_list[n_free_count] := s;
              n_free_count := n_free_count + 1;
            end;
          end;
        end;
      end;
      n_tile[send_half].active := false;
      undefine n_tile[send_half].seq;
      undefine n_tile[send_half].line;
      undefine n_tile[send_half].count;
      undefine n_tile[send_half].request_block;
      undefine n_tile[send_half].request_plane;
      undefine n_tile[send_half].slot;
      n_record_valid[send_half] := false;
      undefine n_record_seq[send_half];
      n_send_half := other_half(send_half);
      for q : quadrant_t do
        n_lane_position[q] := n_lane_position[q] - 1;
      end;
      n_tiles_sent := tiles_sent + 1;
    end;

    -- end the walk
    if busy & n_tiles_sent = TILES then
      n_busy := false;
      undefine n_tiles_started;
      undefine n_tiles_sent;
    end;
  end;

  -- commit
  ar_valid := n_ar_valid;
  if isundefined(n_ar_id) then
    undefine ar_id;
  else
    ar_id := n_ar_id;
  end;
  ar_tag := n_ar_tag;
  in_flight := n_in_flight;
  owned := n_owned;
  l2_held := n_l2_held;
  l2_tag := n_l2_tag;
  r_valid := n_r_valid;
  if isundefined(n_r_id) then
    undefine r_id;
  else
    r_id := n_r_id;
  end;
  r_tag := n_r_tag;
  if isundefined(n_r_code) then
    undefine r_code;
  else
    r_code := n_r_code;
  end;
  busy := n_busy;
  if isundefined(n_tiles_started) then
    undefine tiles_started;
  else
    tiles_started := n_tiles_started;
  end;
  if isundefined(n_tiles_sent) then
    undefine tiles_sent;
  else
    tiles_sent := n_tiles_sent;
  end;
  next_half := n_next_half;
  next_seq := n_next_seq;
  since_meta := n_since_meta;
  tile := n_tile;
  free_list := n_free_list;
  free_count := n_free_count;
  slot_busy := n_slot_busy;
  slot_owner := n_slot_owner;
  written := n_written;
  rob := n_rob;
  meta := n_meta;
  send_half := n_send_half;
  record_valid := n_record_valid;
  record_seq := n_record_seq;
  lane_position := n_lane_position;
  fill := n_fill;
  quadrant := n_quadrant;

  -- core reset takes the core domain back to its reset values
  if core_reset then
    clear_core();
    for i : id_t do
      owned[i] := false;
      if FAULT = 1 then
        in_flight[i] := false;
      end;
      if l2_held[i] then
        l2_tag[i].stale := true;
      end;
    end;
    if ar_valid then
      ar_tag.stale := true;
    end;
  end;
  core_reset := reset_next;
  if environment = ENV_STOP then
    quiet := true;
  end;
end;
end;

-- Invariants
invariant "every slot is either busy or on the free list"
  forall i : slot_t do
    slot_busy[i] = !(exists j : slot_t do j < free_count & free_list[j] = i end)
  end;

invariant "older names a full buffer"
  forall q : quadrant_t do
    (quadrant[q].state[0] = FULL | quadrant[q].state[1] = FULL)
    -> quadrant[q].state[quadrant[q].older] = FULL
  end;

-- Cases that must be reached
cover "walk of two tiles with four reads outstanding"
  !core_reset & forall i : id_t do in_flight[i] end;

cover "free list head waits for an old ID"
  !core_reset & busy & free_count > 0 & in_flight[free_list[0]] & !owned[free_list[0]];

cover "request held in AR through a core reset"
  core_reset & ar_valid;

cover "lane one group ahead"
  lane_position[0] != lane_position[1];

cover "metadata write holds the port from the distributor"
  r_valid & !is_color(r_id) & exists hh : half_t do
    tile[hh].active & tile[hh].line = LINE_WRITTEN & !record_valid[hh]
  end;

cover "both buffers of a quadrant full"
  quadrant[0].state[0] = FULL & quadrant[0].state[1] = FULL;
