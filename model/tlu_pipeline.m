-- Pecan-TLU scheduler, reorder buffer and distributor pipeline

const
  SLOTS : 2;
  HALVES : 2;
  IDS : SLOTS + HALVES;
  BLOCKS : 2;
  QUADRANTS : 2;
  PLANES : 2;
  CODES : 4;
  TILES : 2;
  SEQUENCES : 2;
  META_SPACING : 3;
  LIMIT : 2;
  R_STRAY : SLOTS + HALVES * CODES;
  R_NONE : R_STRAY + 1;

  -- Set by model.mk for the fault runs, 0 in the real model.
  --   1  ID table and read count cleared by a core reset
  --   2  slot marked written in the cycle the beat is accepted, one cycle
  --      before the reorder buffer write
  --   3  ID check on the table alone, as first planned, so that an ID
  --      held in the AR stage looks free to the scheduler
  --   4  slots freed when the whole tile is sent instead of each block
  --   5  issue_allowed loaded from the present count alone
  --   6  read count decremented by every captured beat, strays included
  --   7  issue_allowed loaded without its term for a limit of 0
  --   8  isolate hold loaded from the scheduler alone, without the reads
  --      in the AR stage and at the L2
  --   9  isolate hold loaded from the walk's ISOLATE of the cycle before,
  --      so that the first tile of a walk sees the last walk's value
  --  10  isolate hold loaded without its ISOLATE term
  FAULT : 0;

type
  id_t : 0 .. IDS - 1;
  reads_t : 0 .. IDS;
  limit_t : 0 .. LIMIT;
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

  -- colour beats of each slot, metadata beats with each plane-count code,
  -- then a stray beat
  r_choice_t : 0 .. R_NONE;
  release_t : 0 .. 3;
  environment_t : enum { ENV_RUN, ENV_RESET, ENV_RESET_ALL, ENV_STOP };

  -- 0 on the current group, 1 on the next, 2 done with the next
  lane_position_t : 0 .. 2;

  -- Ghost label of a read or of the data that it brought
  tag_t : record
    seq : seq_t;
    block : block_t;
    plane : plane_t;
    stale : boolean;
  end;

  -- Request in the AR stage
  request_t : record
    valid : boolean;
    id : id_t;
    owned : boolean;
    tag : tag_t;
  end;

  -- Beat in the R capture register
  beat_t : record
    valid : boolean;
    id : id_t;
    stray : boolean;
    tag : tag_t;
    code : code_t;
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
  interface_reset : boolean;
  quiet : boolean;

  -- AR stage, ID table and read count. ar_new marks the first cycle in which
  -- the AR register presents its request.
  skid : request_t;
  ar : request_t;
  ar_new : boolean;
  handshake : request_t;
  in_flight : array [id_t] of boolean;
  owned : array [id_t] of boolean;
  outstanding : reads_t;
  retire : boolean;
  issue_allowed : boolean;

  -- L2, one read per ID
  l2_held : array [id_t] of boolean;
  l2_tag : array [id_t] of tag_t;

  -- R capture register
  rready : boolean;
  beat : beat_t;

  -- tile walk and scheduler
  busy : boolean;
  limit : limit_t;
  isolate : boolean;
  isolate_hold : boolean;

  -- Read limit and ISOLATE for the next walk, which rules of their own set
  -- while the loader is idle. The walk start clears them, so that they add
  -- only idle states.
  limit_next : boolean;
  isolate_next : boolean;
  tiles_started : tiles_t;
  tiles_sent : tiles_t;
  next_half : half_t;
  next_seq : seq_t;
  since_meta : spacing_t;
  tile : array [half_t] of tile_t;
  free_list : array [slot_t] of slot_t;
  free_count : free_count_t;

  -- reorder buffer. It is not reset, but its dead words are undefined to
  -- keep the state space small, as are those of the metadata buffer.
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

-- A stray beat takes the ID in the AR register when the L2 holds no read
-- with it, so that the stray can meet that request's handshake, and
-- otherwise the lowest ID that the L2 does not hold.
function stray_id() : id_t;
begin
  if ar.valid & !l2_held[ar.id] then
    return ar.id;
  end;
  for i : id_t do
    if !l2_held[i] then
      return i;
    end;
  end;
  return 0;
end;

function r_id_of(r : r_choice_t) : id_t;
begin
  if r < SLOTS then
    return r;
  elsif r < R_STRAY then
    return SLOTS + (r - SLOTS) / CODES;
  end;
  return stray_id();
end;

function r_code_of(r : r_choice_t) : code_t;
begin
  if r < SLOTS | r >= R_STRAY then
    return 0;
  end;
  return (r - SLOTS) % CODES;
end;

-- Beat that the L2 may return in this cycle
function beat_possible(r : r_choice_t) : boolean;
var id : id_t;
begin
  if r = R_NONE then
    return true;
  end;
  id := r_id_of(r);
  if !rready | interface_reset then
    return false;
  elsif r = R_STRAY then
    return !quiet & !l2_held[id];
  end;
  return l2_held[id] & (r < SLOTS | r_code_of(r) = 0 | !l2_tag[id].stale);
end;

function reads_at_l2() : reads_t;
var n : reads_t;
begin
  n := 0;
  for i : id_t do
    if l2_held[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function reads_in_flight() : reads_t;
var n : reads_t;
begin
  n := 0;
  for i : id_t do
    if in_flight[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function bit(b : boolean) : reads_t;
begin
  if b then
    return 1;
  end;
  return 0;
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

-- An ID is free once its old beat is back and no request with it waits in
-- the AR stage.
function id_free(id : id_t) : boolean;
begin
  if FAULT = 3 then
    return !in_flight[id];
  end;
  return !in_flight[id] & !(handshake.valid & handshake.id = id)
         & !(ar.valid & ar.id = id) & !(skid.valid & skid.id = id);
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

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.owned;
  undefine r.tag;
end;

procedure clear_beat(var r : beat_t);
begin
  r.valid := false;
  undefine r.id;
  undefine r.stray;
  undefine r.tag;
  undefine r.code;
end;

procedure clear_slot(s : slot_t);
begin
  slot_busy[s] := false;
  undefine slot_owner[s];
  written[s] := false;
  undefine rob[s];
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
  busy := false;
  limit := 0;
  isolate := false;
  undefine tiles_started;
  undefine tiles_sent;
  next_half := 0;
  next_seq := 0;
  since_meta := META_SPACING;
  for h : half_t do
    clear_tile(h);
    undefine meta[h];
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

-- L2 interface reset values
procedure clear_interface();
begin
  clear_request(skid);
  clear_request(ar);
  ar_new := false;
  clear_request(handshake);
  outstanding := 0;
  retire := false;
  rready := false;
  clear_beat(beat);
  for id : id_t do
    in_flight[id] := false;
    owned[id] := false;
    l2_held[id] := false;
    undefine l2_tag[id];
  end;
end;

startstate "power up"
  core_reset := true;
  interface_reset := true;
  quiet := false;
  undefine issue_allowed;
  undefine isolate_hold;
  limit_next := false;
  isolate_next := false;
  clear_interface();
  clear_core();
end;

-- One core_clk cycle. The inputs are a core reset in the next cycle, with
-- or without axi_aresetn, arready, the beat that the L2 returns (with the
-- plane counts that a metadata beat holds) or a stray beat, and the shader's
-- releases. After "stop resets" the environment takes every transfer at once
-- and sends no stray beat, so that a pipeline that cannot move shows as a
-- state that only repeats itself.
ruleset environment : environment_t; arready : boolean; r_choice : r_choice_t;
        releases : release_t do
rule "cycle"
  (environment = ENV_RUN | !quiet)
  & (environment != ENV_RESET_ALL | core_reset)
  & (environment != ENV_STOP | !core_reset)
  & (!arready | (ar.valid & !interface_reset))
  & beat_possible(r_choice)
  & (releases % 2 = 0 | (!core_reset & quadrant[0].state[quadrant[0].older] = FULL))
  & (releases / 2 = 0 | (!core_reset & quadrant[1].state[quadrant[1].older] = FULL))
  & (!quiet | (arready = ar.valid
               & (r_choice != R_NONE | forall i : id_t do !l2_held[i] end)
               & (releases % 2 = 1 | quadrant[0].state[quadrant[0].older] != FULL)
               & (releases / 2 = 1 | quadrant[1].state[quadrant[1].older] != FULL)))
==>
var
  -- next-state copies, written only from current values
  n_skid : request_t;
  n_ar : request_t;
  n_ar_new : boolean;
  n_handshake : request_t;
  n_in_flight : array [id_t] of boolean;
  n_owned : array [id_t] of boolean;
  n_outstanding : reads_t;
  n_retire : boolean;
  n_issue_allowed : boolean;
  n_l2_held : array [id_t] of boolean;
  n_l2_tag : array [id_t] of tag_t;
  n_rready : boolean;
  n_beat : beat_t;
  n_busy : boolean;
  n_limit : limit_t;
  n_isolate : boolean;
  n_isolate_hold : boolean;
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
  pick_meta : boolean;
  pick_color : boolean;
  fire : boolean;
  request : request_t;
  out_free : boolean;
  hit : boolean;
  beat_valid : boolean;
  count : -1 .. IDS + 1;
  ahead : 0 .. IDS + 4;
  reads_idle : boolean;
  colors_idle : boolean;
  meta_waiting : boolean;
  port_busy : boolean;
  release : array [quadrant_t] of boolean;
  done : boolean;
  id : id_t;
  reset_next : boolean;
begin
  release[0] := releases % 2 = 1;
  release[1] := releases / 2 = 1;
  reset_next := environment = ENV_RESET | environment = ENV_RESET_ALL;

  n_skid := skid;
  n_ar := ar;
  n_in_flight := in_flight;
  n_owned := owned;
  n_l2_held := l2_held;
  n_l2_tag := l2_tag;
  n_busy := busy;
  n_limit := limit;
  n_isolate := isolate;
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
  clear_request(n_handshake);
  if ar.valid & arready then
    assert !l2_held[ar.id] "ID reused while its old beat may still return";
    n_l2_held[ar.id] := true;
    n_l2_tag[ar.id] := ar.tag;
    n_handshake.valid := true;
    n_handshake.id := ar.id;
    n_handshake.owned := ar.owned;
  end;

  -- capture an R beat
  clear_beat(n_beat);
  if r_choice != R_NONE then
    id := r_id_of(r_choice);
    n_beat.valid := true;
    n_beat.id := id;
    n_beat.stray := r_choice >= R_STRAY;
    n_beat.code := r_code_of(r_choice);
    if r_choice < R_STRAY then
      n_beat.tag := l2_tag[id];
      n_l2_held[id] := false;
      undefine n_l2_tag[id];
      if FAULT = 2 & is_color(id) & !core_reset then
        if slot_busy[id] then
          n_written[id] := true;
        end;
      end;
    end;
  end;

  -- look up the captured beat and retire its ID; the count falls a cycle later
  beat_valid := false;
  count := outstanding + bit(handshake.valid) - bit(retire);
  n_retire := false;
  if beat.valid then
    hit := in_flight[beat.id];
    if !beat.stray & !hit then
      error "beat whose ID is not in flight";
    end;
    if hit then
      n_in_flight[beat.id] := false;
      n_owned[beat.id] := false;
      if !core_reset then
        if owned[beat.id] then
          assert !beat.tag.stale "beat accepted for a request that no current owner made";
          beat_valid := true;
        else
          assert beat.tag.stale "live beat discarded";
        end;
      end;
    end;
    if hit | FAULT = 6 then
      n_retire := true;
    end;
  end;

  -- mark the registered handshake in flight
  if handshake.valid then
    n_in_flight[handshake.id] := true;
    n_owned[handshake.id] := handshake.owned;
  end;

  -- wrap the count as the register does
  if count < 0 then
    count := count + IDS + 1;
  elsif count > IDS then
    count := count - IDS - 1;
  end;
  n_outstanding := count;

  fire := false;
  if !core_reset then

    -- write the registered beat into the reorder buffer or metadata buffer
    port_busy := false;
    if beat_valid then
      if is_color(beat.id) then
        s := beat.id;
        assert slot_busy[s] & slot_owner[s].seq = beat.tag.seq & slot_owner[s].block = beat.tag.block
               & slot_owner[s].plane = beat.tag.plane "color beat written into another request's slot";
        n_rob[s] := beat.tag;
        n_written[s] := true;
      else
        h := beat.id - SLOTS;
        assert tile[h].active & tile[h].line = LINE_ISSUED & tile[h].seq = beat.tag.seq
               "metadata beat written into a half that does not expect it";
        port_busy := true;
        n_meta[h] := beat.tag.seq;
        n_tile[h].line := LINE_WRITTEN;
        c := beat.code;
        for bb : block_t do
          n_tile[h].count[bb] := c % PLANES + 1;
          c := c / PLANES;
        end;
      end;
    end;

    -- start a walk whenever the loader is idle
    if !busy then
      n_busy := true;
      if limit_next then
        n_limit := LIMIT;
      else
        n_limit := 0;
      end;
      n_isolate := isolate_next;
      n_tiles_started := 0;
      n_tiles_sent := 0;
    end;

    -- take the next tile once the last one has issued its metadata request,
    -- unless the isolate flag holds it
    meta_waiting := exists hh : half_t do tile[hh].active & tile[hh].line = LINE_WANTED end;
    if busy & tiles_started < TILES & !tile[next_half].active & !meta_waiting & !isolate_hold then
      n_tile[next_half].active := true;
      n_tile[next_half].seq := next_seq;
      n_tile[next_half].line := LINE_WANTED;
      n_tile[next_half].request_block := 0;
      n_tile[next_half].request_plane := 0;
      n_next_half := other_half(next_half);
      n_next_seq := (next_seq + 1) % SEQUENCES;
      n_tiles_started := tiles_started + 1;
    end;

    -- pick one request, metadata spaced among color requests
    if !skid.valid then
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
      pick_meta := false;
      pick_color := false;
      if meta_half != HALVES & (!color_waiting | since_meta = META_SPACING)
         & id_free(meta_id(meta_half)) then
        pick_meta := true;
      elsif color_waiting & free_count > 0 then
        pick_color := id_free(free_list[0]);
      end;

      -- hold the request back while the read limit is reached
      if pick_meta | pick_color then
        assert limit != 0 | issue_allowed "walk without a read limit held back";
        fire := issue_allowed;
      end;

      -- issue it
      if fire & pick_meta then
        t.seq := tile[meta_half].seq;
        undefine t.block;
        undefine t.plane;
        t.stale := false;
        request.valid := true;
        request.id := meta_id(meta_half);
        request.owned := true;
        request.tag := t;
        n_tile[meta_half].line := LINE_ISSUED;
        n_since_meta := 0;
      elsif fire then
        s := free_list[0];
        b := tile[h].request_block;
        p := tile[h].request_plane;
        t.seq := tile[h].seq;
        t.block := b;
        t.plane := p;
        t.stale := false;
        request.valid := true;
        request.id := s;
        request.owned := true;
        request.tag := t;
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
              undefine n_rob[s];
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
              undefine n_rob[s];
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
      undefine n_meta[send_half];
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

  -- move requests through the skid and the AR register
  out_free := !ar.valid | arready;
  if out_free then
    n_ar_new := skid.valid | fire;
    if skid.valid then
      n_ar := skid;
      n_ar.owned := !core_reset;
    elsif fire then
      n_ar := request;
    else
      clear_request(n_ar);
    end;
    clear_request(n_skid);
  else
    n_ar_new := false;
    if fire then
      n_skid := request;
    end;
  end;

  -- load the read-limit flag
  ahead := outstanding + bit(handshake.valid) + bit(ar.valid) + bit(skid.valid) + bit(fire);
  if FAULT = 5 then
    n_issue_allowed := limit = 0 | outstanding < limit;
  elsif FAULT = 7 then
    n_issue_allowed := ahead < limit;
  else
    n_issue_allowed := limit = 0 | ahead < limit;
  end;

  -- Load the isolate flag from the AR stage and the read count (requests_ahead
  -- of 0) and the tiles with color requests left (color_todo_q). A walk
  -- starts here in the cycle in which the RTL gives its start pulse, when
  -- start_isolate already holds the walk's ISOLATE, so the flag takes the
  -- value that the walk start writes.
  reads_idle := outstanding = 0 & !handshake.valid & !ar.valid & !skid.valid;
  colors_idle := forall hh : half_t do !(tile[hh].active & tile[hh].request_block < BLOCKS) end;
  if FAULT = 8 then
    n_isolate_hold := n_isolate & !colors_idle;
  elsif FAULT = 9 then
    n_isolate_hold := isolate & !(reads_idle & colors_idle);
  elsif FAULT = 10 then
    n_isolate_hold := !(reads_idle & colors_idle);
  else
    n_isolate_hold := n_isolate & !(reads_idle & colors_idle);
  end;

  n_rready := !core_reset;

  -- commit
  skid := n_skid;
  ar := n_ar;
  ar_new := n_ar_new;
  handshake := n_handshake;
  in_flight := n_in_flight;
  owned := n_owned;
  outstanding := n_outstanding;
  retire := n_retire;
  issue_allowed := n_issue_allowed;
  l2_held := n_l2_held;
  l2_tag := n_l2_tag;
  rready := n_rready;
  beat := n_beat;
  limit := n_limit;
  isolate := n_isolate;
  isolate_hold := n_isolate_hold;
  if !core_reset & !busy then
    limit_next := false;
    isolate_next := false;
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
    clear_request(skid);
    for i : id_t do
      owned[i] := false;
    end;
    if ar.valid then
      ar.owned := false;
    end;
    if handshake.valid then
      handshake.owned := false;
    end;
    if FAULT = 1 then
      for i : id_t do
        in_flight[i] := false;
      end;
      outstanding := 0;
      retire := false;
    end;

    -- Mark every read left from before the reset as stale. Its label is
    -- dropped, because no check reads it, to keep the state space small.
    for i : id_t do
      if l2_held[i] then
        undefine l2_tag[i];
        l2_tag[i].stale := true;
      end;
    end;
    if ar.valid then
      undefine ar.tag;
      ar.tag.stale := true;
    end;
    if beat.valid & !beat.stray then
      undefine beat.tag;
      beat.tag.stale := true;
      beat.code := 0;
    end;
  end;

  -- axi_aresetn resets the L2 and the AXI side of the read master
  if interface_reset then
    clear_interface();
  end;
  core_reset := reset_next;
  interface_reset := environment = ENV_RESET_ALL;
  if environment = ENV_STOP then
    quiet := true;
  end;
end;
end;

-- Write READ_LIMIT and ISOLATE for the walk that starts in the next cycle
rule "set the read limit for the next walk"
  !core_reset & !busy & !limit_next
==>
begin
  limit_next := true;
end;

rule "set ISOLATE for the next walk"
  !core_reset & !busy & !isolate_next
==>
begin
  isolate_next := true;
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

-- The second term is the form of the read master's own assertion.
invariant "no read is presented while the read limit is reached"
  (ar.valid & ar_new & limit != 0)
  -> (reads_at_l2() < limit & outstanding + bit(handshake.valid) < limit);

invariant "read count equals the IDs in flight"
  outstanding = reads_in_flight() + bit(retire);

-- A read is outstanding from its presentation until its beat is captured, so
-- at a new presentation every other outstanding read is at the L2. Reads from
-- before a core reset are stale, and the tile numbers of one walk differ.
invariant "no read of a tile is presented while a read of another tile is outstanding"
  (ar.valid & ar_new & ar.owned & isolate)
  -> forall i : id_t do
       l2_held[i] -> (!l2_tag[i].stale & l2_tag[i].seq = ar.tag.seq)
     end;

invariant "no walk without ISOLATE is held back by the isolate flag"
  (busy & !isolate) -> !isolate_hold;

-- Cases that must be reached
cover "walk of two tiles with four reads outstanding"
  !core_reset & forall i : id_t do in_flight[i] end;

cover "free list head waits for an old ID"
  !core_reset & busy & free_count > 0 & in_flight[free_list[0]] & !owned[free_list[0]];

cover "request held in AR through a core reset"
  core_reset & ar.valid;

cover "lane one group ahead"
  lane_position[0] != lane_position[1];

cover "metadata write holds the port from the distributor"
  beat.valid & !beat.stray & !is_color(beat.id) & in_flight[beat.id] & owned[beat.id] & !core_reset
  & exists hh : half_t do
    tile[hh].active & tile[hh].line = LINE_WRITTEN & !record_valid[hh]
  end;

cover "both buffers of a quadrant full"
  quadrant[0].state[0] = FULL & quadrant[0].state[1] = FULL;

cover "read presented with one read to go before the limit"
  ar.valid & ar_new & limit = LIMIT & reads_at_l2() = LIMIT - 1;

cover "request held back by the read limit"
  !core_reset & busy & limit != 0 & !issue_allowed & !skid.valid;

cover "buffered request presented unowned after a core reset"
  ar.valid & ar_new & !ar.owned;

cover "core reset with a request behind a stalled AR register"
  core_reset & skid.valid & ar.valid;

cover "more reads at the L2 than the limit of the walk"
  busy & limit != 0 & reads_at_l2() > limit;

cover "stray beat captured in a limited walk"
  beat.valid & beat.stray & busy & limit != 0;

cover "stray beat looked up as the handshake of its ID is marked"
  beat.valid & beat.stray & handshake.valid & beat.id = handshake.id;

cover "axi_aresetn with reads at the L2"
  interface_reset & reads_at_l2() > 0;

cover "tile held back by the isolate flag"
  !core_reset & busy & isolate & isolate_hold & tiles_started < TILES & !tile[next_half].active
  & !(exists hh : half_t do tile[hh].active & tile[hh].line = LINE_WANTED end);

cover "isolated walk with reads at the L2 from before a core reset"
  !core_reset & busy & isolate & exists i : id_t do l2_held[i] & l2_tag[i].stale end;

cover "request of an isolated walk held back by the read limit"
  !core_reset & busy & isolate & limit != 0 & !issue_allowed & !skid.valid;
