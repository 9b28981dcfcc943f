-- Pecan-TLU AXI and tile messages

const
  SLOTS : 2;
  HALVES : 2;
  LINES : 1;
  BLOCKS : 2;
  BLOCKS_PER_LINE : 2;
  QUADRANTS : 2;
  PLANES : 2;
  CODES : 4;
  TILES : 3;
  SEQUENCES : 2;

  -- Set by model.mk for the fault runs, 0 in the real model.
  --   1  ID table cleared while the core and ring resets overlap
  --   2  AR request withdrawn by a core reset
  --   3  beats accepted whether their ID is owned or not
  --   4  axi_aresetn asserted alone in mid-walk
  FAULT : 0;

type
  id_t : 0 .. SLOTS + HALVES * LINES - 1;
  slot_t : 0 .. SLOTS - 1;
  half_t : 0 .. HALVES - 1;
  half_select_t : 0 .. HALVES;
  line_t : 0 .. LINES - 1;
  block_t : 0 .. BLOCKS - 1;
  plane_t : 0 .. PLANES - 1;
  count_t : 1 .. PLANES;
  code_t : 0 .. CODES - 1;
  quadrant_t : 0 .. QUADRANTS - 1;
  buffer_t : 0 .. 1;
  seq_t : 0 .. SEQUENCES - 1;
  tiles_t : 0 .. TILES;
  block_cursor_t : 0 .. BLOCKS;

  -- Ghost label carried by a read from AR to R. stale is set on every
  -- read that is still in the AR register or the L2 when a core reset
  -- starts, so that the checks can tell a previous owner's beat.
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
    line : array [line_t] of line_state_t;
    count : array [block_t] of count_t;
    request_block : block_cursor_t;
    request_plane : plane_t;
    slot : array [block_t] of array [plane_t] of slot_t;
  end;

  slot_entry_t : record
    busy : boolean;
    written : boolean;
    owner : tag_t;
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
  ring_reset : boolean;
  quiet : boolean;
  start_pending : boolean;

  -- AR register and ID table
  ar_valid : boolean;
  ar_id : id_t;
  ar_tag : tag_t;
  in_flight : array [id_t] of boolean;
  owned : array [id_t] of boolean;

  -- L2, one read per ID
  l2_held : array [id_t] of boolean;
  l2_tag : array [id_t] of tag_t;

  -- tile walk and scheduler
  busy : boolean;
  stopping : boolean;
  tiles_started : tiles_t;
  tiles_sent : tiles_t;
  next_half : half_t;
  next_seq : seq_t;
  tile : array [half_t] of tile_t;
  slot : array [slot_t] of slot_entry_t;

  -- distributor
  send_half : half_t;
  send_block : block_t;

  -- partitions and shader
  quadrant : array [quadrant_t] of quadrant_entry_t;

-- ID mapping
function color_id(s : slot_t) : id_t;
begin
  return s;
end;

function meta_id(h : half_t; i : line_t) : id_t;
begin
  return SLOTS + h * LINES + i;
end;

function line_of(b : block_t) : line_t;
begin
  return b / BLOCKS_PER_LINE;
end;

function other_half(h : half_t) : half_t;
begin
  return HALVES - 1 - h;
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

function l2_empty() : boolean;
begin
  for id : id_t do
    if l2_held[id] | in_flight[id] then
      return false;
    end;
  end;
  return !ar_valid;
end;

function buffers_empty() : boolean;
begin
  for q : quadrant_t do
    for b : buffer_t do
      if quadrant[q].state[b] != EMPTY then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Clear routines
procedure clear_tile(h : half_t);
begin
  tile[h].active := false;
  undefine tile[h].seq;
  undefine tile[h].line;
  undefine tile[h].count;
  undefine tile[h].request_block;
  undefine tile[h].request_plane;
  undefine tile[h].slot;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].busy := false;
  undefine slot[s].written;
  undefine slot[s].owner;
end;

procedure clear_core();
begin
  busy := false;
  undefine stopping;
  undefine tiles_started;
  undefine tiles_sent;
  next_half := 0;
  next_seq := 0;
  for h : half_t do
    clear_tile(h);
  end;
  for s : slot_t do
    free_slot(s);
  end;
  send_half := 0;
  send_block := 0;
  for q : quadrant_t do
    for b : buffer_t do
      quadrant[q].state[b] := EMPTY;
      undefine quadrant[q].seq[b];
    end;
    quadrant[q].toggle := 0;
    quadrant[q].older := 0;
    quadrant[q].expect := 0;
  end;
end;

procedure clear_id_table();
begin
  for id : id_t do
    in_flight[id] := false;
    owned[id] := false;
  end;
end;

procedure load_ar(id : id_t; t : tag_t);
begin
  assert !ar_valid "AR register loaded while it holds a request";
  ar_valid := true;
  ar_id := id;
  ar_tag := t;
  owned[id] := true;
end;

-- Power-up, all resets asserted together
startstate "power up"
  core_reset := true;
  ring_reset := true;
  quiet := false;
  start_pending := false;
  ar_valid := false;
  undefine ar_id;
  undefine ar_tag;
  clear_id_table();
  for id : id_t do
    l2_held[id] := false;
    undefine l2_tag[id];
  end;
  clear_core();
end;

-- Environment
rule "stop resets"
  !quiet
==>
begin
  quiet := true;
end;

rule "core reset asserted"
  !quiet & !core_reset & !(FAULT = 2 & ar_valid)
==>
begin
  core_reset := true;
  clear_core();
  for id : id_t do
    owned[id] := false;
    if l2_held[id] then
      l2_tag[id].stale := true;
    end;
  end;
  if ar_valid then
    ar_tag.stale := true;
  end;
  if FAULT = 1 & ring_reset then
    clear_id_table();
  end;
end;

-- Under fault 2 the L2 may or may not have sampled the withdrawn request.
ruleset sampled : boolean do
  rule "core reset withdraws AR"
    FAULT = 2 & !quiet & !core_reset & ar_valid
  ==>
  begin
    core_reset := true;
    clear_core();
    for id : id_t do
      owned[id] := false;
      if l2_held[id] then
        l2_tag[id].stale := true;
      end;
    end;
    ar_tag.stale := true;
    if sampled then
      l2_held[ar_id] := true;
      l2_tag[ar_id] := ar_tag;
    end;
    ar_valid := false;
    undefine ar_id;
    undefine ar_tag;
  end;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "ring reset asserted"
  !quiet & !ring_reset
==>
begin
  ring_reset := true;
  start_pending := false;
  if FAULT = 1 & core_reset then
    clear_id_table();
  end;
end;

rule "core sees ring reset"
  ring_reset & !core_reset & busy & !stopping
==>
begin
  stopping := true;
end;

rule "ring reset released"
  ring_reset & (!busy | stopping)
==>
begin
  ring_reset := false;
end;

-- axi_aresetn comes with the L2's own reset, which is only asserted while
-- the core is in reset too (power-up).
rule "axi_aresetn"
  !quiet & (core_reset | FAULT = 4)
==>
begin
  clear_id_table();
  for id : id_t do
    l2_held[id] := false;
    undefine l2_tag[id];
  end;
  ar_valid := false;
  undefine ar_id;
  undefine ar_tag;
end;

rule "start command"
  !ring_reset & !start_pending
==>
begin
  start_pending := true;
end;

-- Configuration load
rule "core loads walk"
  !core_reset & !busy & start_pending
==>
begin
  start_pending := false;
  busy := true;
  stopping := false;
  tiles_started := 0;
  tiles_sent := 0;
end;

rule "walk ends"
  !core_reset & busy & tiles_sent = tiles_started & (stopping | tiles_started = TILES)
==>
begin
  busy := false;
  undefine stopping;
  undefine tiles_started;
  undefine tiles_sent;
end;

-- Scheduler
rule "start tile"
  !core_reset & busy & !stopping & tiles_started < TILES & !tile[next_half].active
==>
begin
  tile[next_half].active := true;
  tile[next_half].seq := next_seq;
  for i : line_t do
    tile[next_half].line[i] := LINE_WANTED;
  end;
  tile[next_half].request_block := 0;
  tile[next_half].request_plane := 0;
  next_half := other_half(next_half);
  next_seq := (next_seq + 1) % SEQUENCES;
  tiles_started := tiles_started + 1;
end;

ruleset h : half_t; i : line_t do
  rule "issue metadata"
    !core_reset & !ar_valid & tile[h].active & tile[h].line[i] = LINE_WANTED
    & !in_flight[meta_id(h, i)]
  ==>
  var t : tag_t;
  begin
    t.seq := tile[h].seq;
    undefine t.block;
    undefine t.plane;
    t.stale := false;
    load_ar(meta_id(h, i), t);
    tile[h].line[i] := LINE_ISSUED;
  end;
end;

ruleset s : slot_t do
  rule "issue color"
    !core_reset & !ar_valid & !slot[s].busy & !in_flight[color_id(s)]
    & requesting_half() != HALVES
    & tile[requesting_half()].line[line_of(tile[requesting_half()].request_block)] = LINE_WRITTEN
  ==>
  var h : half_t;
      b : block_t;
      p : plane_t;
      t : tag_t;
  begin
    h := requesting_half();
    b := tile[h].request_block;
    p := tile[h].request_plane;
    t.seq := tile[h].seq;
    t.block := b;
    t.plane := p;
    t.stale := false;
    slot[s].busy := true;
    slot[s].written := false;
    slot[s].owner := t;
    tile[h].slot[b][p] := s;
    load_ar(color_id(s), t);
    if p + 1 < tile[h].count[b] then
      tile[h].request_plane := p + 1;
    else
      tile[h].request_block := b + 1;
      tile[h].request_plane := 0;
    end;
  end;
end;

-- AR handshake, which the L2 may take during a core reset
rule "AR accepted"
  ar_valid
==>
begin
  assert !l2_held[ar_id] "ID reused while its old beat may still return";
  assert !in_flight[ar_id] "ID issued while in flight";
  l2_held[ar_id] := true;
  l2_tag[ar_id] := ar_tag;
  in_flight[ar_id] := true;
  ar_valid := false;
  undefine ar_id;
  undefine ar_tag;
end;

-- R beats, in any order, only while rready is high
ruleset s : slot_t do
  rule "color beat"
    !core_reset & l2_held[color_id(s)]
  ==>
  var id : id_t;
      t : tag_t;
  begin
    id := color_id(s);
    t := l2_tag[id];
    l2_held[id] := false;
    undefine l2_tag[id];
    if !in_flight[id] then
      error "color beat whose ID is not in flight";
    end;
    if owned[id] | FAULT = 3 then
      assert !t.stale "color beat accepted for a request that no current owner made";
      assert slot[s].busy & !slot[s].written "color beat for a slot that expects none";
      assert slot[s].owner.seq = t.seq & slot[s].owner.block = t.block
             & slot[s].owner.plane = t.plane "color beat lands in another request's slot";
      slot[s].written := true;
    else
      assert t.stale "live color beat discarded";
    end;
    in_flight[id] := false;
    owned[id] := false;
  end;
end;

ruleset h : half_t; i : line_t; code : code_t do
  rule "metadata beat"
    !core_reset & l2_held[meta_id(h, i)]
    & (code = 0 | owned[meta_id(h, i)] | FAULT = 3)
  ==>
  var id : id_t;
      t : tag_t;
      c : code_t;
  begin
    id := meta_id(h, i);
    t := l2_tag[id];
    l2_held[id] := false;
    undefine l2_tag[id];
    if !in_flight[id] then
      error "metadata beat whose ID is not in flight";
    end;
    if owned[id] | FAULT = 3 then
      assert !t.stale "metadata beat accepted for a request that no current owner made";
      assert tile[h].active & tile[h].line[i] = LINE_ISSUED "metadata beat for a half that expects none";
      assert tile[h].seq = t.seq "metadata beat lands in another tile's half";
      tile[h].line[i] := LINE_WRITTEN;
      c := code;
      for b : block_t do
        if line_of(b) = i then
          tile[h].count[b] := c % PLANES + 1;
          c := c / PLANES;
        end;
      end;
    else
      assert t.stale "live metadata beat discarded";
    end;
    in_flight[id] := false;
    owned[id] := false;
  end;
end;

-- Distributor sends one block and frees its slots
rule "fill block"
  !core_reset & tile[send_half].active
  & tile[send_half].line[line_of(send_block)] = LINE_WRITTEN
  & (tile[send_half].request_block > send_block)
  & forall p : plane_t do
      p >= tile[send_half].count[send_block] | slot[tile[send_half].slot[send_block][p]].written
    end
  & quadrant[send_block % QUADRANTS].state[quadrant[send_block % QUADRANTS].toggle] != FULL
==>
var q : quadrant_t;
    b : buffer_t;
    s : slot_t;
begin
  q := send_block % QUADRANTS;
  b := quadrant[q].toggle;

  -- check each plane's slot
  for p : plane_t do
    if p < tile[send_half].count[send_block] then
      s := tile[send_half].slot[send_block][p];
      assert slot[s].owner.seq = tile[send_half].seq & slot[s].owner.block = send_block
             & slot[s].owner.plane = p "block assembled from another request's slot";
      free_slot(s);
    end;
  end;

  -- write the quadrant buffer
  assert quadrant[q].state[b] = EMPTY | quadrant[q].seq[b] = tile[send_half].seq
         "fill joins a buffer that holds another tile";
  quadrant[q].seq[b] := tile[send_half].seq;
  if send_block + QUADRANTS >= BLOCKS then
    quadrant[q].state[b] := FULL;
    if quadrant[q].state[1 - b] != FULL then
      quadrant[q].older := b;
    end;
    quadrant[q].toggle := 1 - b;
  else
    quadrant[q].state[b] := LOADING;
  end;

  -- release the tile's half after its last block
  if send_block = BLOCKS - 1 then
    clear_tile(send_half);
    send_half := other_half(send_half);
    send_block := 0;
    tiles_sent := tiles_sent + 1;
  else
    send_block := send_block + 1;
  end;
end;

-- Shader reads the older full buffer and releases it
ruleset q : quadrant_t do
  rule "shader release"
    !core_reset & quadrant[q].state[quadrant[q].older] = FULL
  ==>
  var b : buffer_t;
  begin
    b := quadrant[q].older;
    assert quadrant[q].seq[b] = quadrant[q].expect "shader gets tiles out of order";
    quadrant[q].expect := (quadrant[q].expect + 1) % SEQUENCES;
    quadrant[q].state[b] := EMPTY;
    undefine quadrant[q].seq[b];
    if quadrant[q].state[1 - b] = FULL then
      quadrant[q].older := 1 - b;
    end;
  end;
end;

-- Invariants
invariant "older names a full buffer"
  forall q : quadrant_t do
    (quadrant[q].state[0] = FULL | quadrant[q].state[1] = FULL)
    -> quadrant[q].state[quadrant[q].older] = FULL
  end;

invariant "owned ID is in the AR register or in flight"
  forall id : id_t do
    owned[id] -> (in_flight[id] | (ar_valid & ar_id = id))
  end;

invariant "busy slot is owned by a started tile"
  forall s : slot_t do
    slot[s].busy -> exists h : half_t do
      tile[h].active & tile[h].seq = slot[s].owner.seq
    end
  end;

-- Progress without further resets
liveness "loader drains"
  !core_reset & !busy & !start_pending & l2_empty() & buffers_empty();

-- Cases that must be reached
cover "request held in AR through a core reset"
  core_reset & ar_valid;

cover "old read in flight after a core reset"
  !core_reset & busy & exists id : id_t do in_flight[id] & !owned[id] end;

cover "new tile waits for an old ID"
  !core_reset & !ar_valid & exists h : half_t do
    tile[h].active & tile[h].line[0] = LINE_WANTED & in_flight[meta_id(h, 0)] & !owned[meta_id(h, 0)]
  end;

cover "core and ring resets overlap with reads in flight"
  core_reset & ring_reset & exists id : id_t do in_flight[id] end;

cover "ring reset stops a walk in mid-tile"
  !core_reset & busy & stopping & tiles_sent < tiles_started;

cover "start pending through a core reset"
  core_reset & start_pending;

cover "both buffers of a quadrant full"
  quadrant[0].state[0] = FULL & quadrant[0].state[1] = FULL;

cover "two tiles in flight"
  tile[0].active & tile[1].active & !l2_empty();
