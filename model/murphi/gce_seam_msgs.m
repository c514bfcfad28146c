-- Release rule, seam link and seam stores of Beverley-GCE as messages.
-- Two decoders deliver two tiles side by side, the last tile has columns
-- wholly outside the canvas, and the slots form a ring shorter than the
-- canvas, so the seam of the tile boundary and the wrap hop share stores.

const
  SLOTS: 2;
  TILES: 2;
  TILE_COLS: 2;
  OUTSIDE_COLS: 1;
  OUTSIDE_TILE: TILES - 1;
  OUTSIDE_LEAD: false;
  ROWS: 2;
  SEAM_DEPTH: 2;
  CREDITS: true;
  EDGE_RENDEZVOUS: true;
  IMAGE_NUMBERS: 4;
  IDLE_NEEDS_DONE: true;
  BANKS: 2;
  LIST_DEPTH: 4;
  DONE_DEPTH: 3;

  COLS: TILES * TILE_COLS;
  GHOSTS: 2 * IMAGE_NUMBERS;
  WIDTH_MAX: TILE_COLS + OUTSIDE_COLS;
  POSITIONS: ROWS * WIDTH_MAX;
  LINE_COLS: (COLS + SLOTS - 1) / SLOTS;

type
  slot_t: 0..SLOTS - 1;
  col_t: 0..COLS - 1;
  row_t: 0..ROWS - 1;
  ghost_t: 0..GHOSTS - 1;
  number_t: 0..IMAGE_NUMBERS - 1;
  decoder_t: 0..TILES - 1;
  pos_t: 0..POSITIONS - 1;
  context_t: 0..1;
  context_find_t: -1..1;
  entry_t: 0..SEAM_DEPTH - 1;

  -- image is the true image (the number of the image modulo GHOSTS); the
  -- hardware sees only its low bits, as number_of() gives them
  block_t: record
    image: ghost_t;
    row: row_t;
    col: col_t;
  end;

  tag_t: record
    number: number_t;
    row: row_t;
    col: col_t;
  end;

  phase_t: enum { WAITING, OFFERING, LOADING };

  decoder_state_t: record
    phase: phase_t;
    pos: pos_t;
    image: ghost_t;
  end;

  context_state_t: record
    open: boolean;
    image: ghost_t;
    complete: array[row_t] of array[col_t] of boolean;
  end;

  released_t: record
    blk: block_t;
    done: boolean;
    finished: boolean;
  end;

  list_t: record
    count: 0..LIST_DEPTH;
    entry: array[0..LIST_DEPTH - 1] of released_t;
  end;

  seam_t: record
    valid: boolean;
    tag: tag_t;
    data: block_t;
  end;

  pending_t: record
    blk: block_t;
    accepted: boolean;
  end;

  slot_state_t: record
    inbox_valid: boolean;
    inbox: block_t;
    inbox_decoder: decoder_t;
    bank_count: 0..BANKS;
    bank: array[0..BANKS - 1] of block_t;
    pending_count: 0..DONE_DEPTH;
    pending: array[0..DONE_DEPTH - 1] of pending_t;
    seam_out: seam_t;
    store: array[entry_t] of seam_t;
    line_valid: array[0..1] of array[0..LINE_COLS - 1] of boolean;
    line: array[0..1] of array[0..LINE_COLS - 1] of block_t;
  end;

var
  decoder: array[decoder_t] of decoder_state_t;
  context: array[context_t] of context_state_t;
  next_image: ghost_t;
  credit: array[slot_t] of 0..SEAM_DEPTH;
  list: array[slot_t] of list_t;
  done_pulses: array[slot_t] of 0..LIST_DEPTH;
  finish_pulses: array[slot_t] of 0..BANKS;
  slot: array[slot_t] of slot_state_t;

-- geometry

function number_of(g: ghost_t): number_t;
begin
  return g % IMAGE_NUMBERS;
end;

function extra_of(d: decoder_t): 0..OUTSIDE_COLS;
begin
  if d = OUTSIDE_TILE then
    return OUTSIDE_COLS;
  end;
  return 0;
end;

function width_of(d: decoder_t): 0..WIDTH_MAX;
begin
  return TILE_COLS + extra_of(d);
end;

-- column inside the tile, outside the canvas when not in 0..TILE_COLS-1
function tile_col_of(d: decoder_t; p: pos_t): -WIDTH_MAX..WIDTH_MAX;
begin
  if OUTSIDE_LEAD then
    return p % width_of(d) - extra_of(d);
  end;
  return p % width_of(d);
end;

function is_outside(d: decoder_t; p: pos_t): boolean;
var c: -WIDTH_MAX..WIDTH_MAX;
begin
  c := tile_col_of(d, p);
  return c < 0 | c >= TILE_COLS;
end;

function block_at(d: decoder_t): block_t;
var b: block_t;
begin
  b.image := decoder[d].image;
  b.row := decoder[d].pos / width_of(d);
  b.col := d * TILE_COLS + tile_col_of(d, decoder[d].pos);
  return b;
end;

function slot_of(b: block_t): slot_t;
begin
  return b.col % SLOTS;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

-- top tables

function context_of(n: number_t): context_find_t;
begin
  for c: context_t do
    if context[c].open then
      if number_of(context[c].image) = n then
        return c;
      end;
    end;
  end;
  return -1;
end;

function open_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for c: context_t do
    if context[c].open then
      n := n + 1;
    end;
  end;
  return n;
end;

function left_complete(c: context_t; b: block_t): boolean;
begin
  if b.col = 0 then
    return true;
  end;
  return context[c].complete[b.row][b.col - 1];
end;

function upper_complete(c: context_t; b: block_t): boolean;
begin
  if b.row = 0 then
    return true;
  end;
  return context[c].complete[b.row - 1][b.col];
end;

function unfinished(s: slot_t): 0..LIST_DEPTH;
var n: 0..LIST_DEPTH;
begin
  n := 0;
  for i := 0 to LIST_DEPTH - 1 do
    if i < list[s].count then
      if !list[s].entry[i].finished then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function needs_seam(b: block_t): boolean;
begin
  return b.col != COLS - 1;
end;

-- the block a decoder offers, if it is inside the canvas
function offers(d: decoder_t; b: block_t): boolean;
var h: block_t;
begin
  if decoder[d].phase != OFFERING then
    return false;
  end;
  if is_outside(d, decoder[d].pos) then
    return false;
  end;
  h := block_at(d);
  return h.image = b.image & h.row = b.row & h.col = b.col;
end;

-- a seam that crosses into another tile is sent only to a consumer that is
-- already offered, so a fast decoder cannot fill a store with seams for
-- rows that a slow decoder reaches much later
function consumer_offered(b: block_t): boolean;
var q: block_t;
begin
  if b.col % TILE_COLS != TILE_COLS - 1 then
    return true;
  end;
  q := b;
  q.col := b.col + 1;
  for d: decoder_t do
    if offers(d, q) then
      return true;
    end;
  end;
  return false;
end;

function grant_ok(d: decoder_t): boolean;
var b: block_t;
var c: context_find_t;
var s: slot_t;
begin
  if decoder[d].phase != OFFERING then
    return false;
  end;
  if is_outside(d, decoder[d].pos) then
    return false;
  end;
  b := block_at(d);
  c := context_of(number_of(b.image));
  if c < 0 then
    return false;
  end;
  s := slot_of(b);
  if slot[s].inbox_valid then
    return false;
  end;
  if unfinished(s) >= BANKS then
    return false;
  end;
  if !left_complete(c, b) | !upper_complete(c, b) then
    return false;
  end;
  if CREDITS & needs_seam(b) then
    if credit[next_slot(s)] = 0 then
      return false;
    end;
  end;
  if EDGE_RENDEZVOUS & needs_seam(b) then
    if !consumer_offered(b) then
      return false;
    end;
  end;
  return true;
end;

function may_open(d: decoder_t): boolean;
begin
  if decoder[d].phase != OFFERING then
    return false;
  end;
  if is_outside(d, decoder[d].pos) then
    return false;
  end;
  if number_of(decoder[d].image) != number_of(next_image) then
    return false;
  end;
  if context_of(number_of(decoder[d].image)) >= 0 then
    return false;
  end;
  return open_count() < 2;
end;

-- order fault condition of the scoreboard

function slot_idle(s: slot_t): boolean;
begin
  if IDLE_NEEDS_DONE then
    return list[s].count = 0;
  end;
  return unfinished(s) = 0;
end;

function all_idle(): boolean;
begin
  for s: slot_t do
    if !slot_idle(s) then
      return false;
    end;
  end;
  return true;
end;

function waits_in_own_tile(d: decoder_t): boolean;
var b: block_t;
var c: context_find_t;
begin
  if decoder[d].phase != OFFERING then
    return false;
  end;
  if is_outside(d, decoder[d].pos) then
    return false;
  end;
  b := block_at(d);
  c := context_of(number_of(b.image));
  if c < 0 then
    return false;
  end;
  if !upper_complete(c, b) then
    return true;
  end;
  if b.col % TILE_COLS != 0 then
    return !left_complete(c, b);
  end;
  return false;
end;

function fault_condition(): boolean;
begin
  if !all_idle() then
    return false;
  end;
  for d: decoder_t do
    if waits_in_own_tile(d) then
      return true;
    end;
  end;
  return false;
end;

-- helpers

procedure advance(d: decoder_t);
begin
  decoder[d].phase := WAITING;
  if decoder[d].pos = ROWS * width_of(d) - 1 then
    decoder[d].pos := 0;
    decoder[d].image := (decoder[d].image + 1) % GHOSTS;
  else
    decoder[d].pos := decoder[d].pos + 1;
  end;
end;

procedure list_cleanup(s: slot_t);
begin
  while list[s].count > 0 & list[s].entry[0].done & list[s].entry[0].finished do
    for i := 0 to LIST_DEPTH - 2 do
      list[s].entry[i] := list[s].entry[i + 1];
    end;
    undefine list[s].entry[LIST_DEPTH - 1];
    list[s].count := list[s].count - 1;
  end;
end;

procedure close_context(c: context_t);
begin
  context[c].open := false;
  undefine context[c].image;
  undefine context[c].complete;
end;

function store_free(s: slot_t): boolean;
begin
  return !slot[s].store[SEAM_DEPTH - 1].valid;
end;

function same_block(x: block_t; y: block_t): boolean;
begin
  return x.image = y.image & x.row = y.row & x.col = y.col;
end;

startstate
begin
  for d: decoder_t do
    decoder[d].phase := WAITING;
    decoder[d].pos := 0;
    decoder[d].image := 0;
  end;
  for c: context_t do
    close_context(c);
  end;
  next_image := 0;
  for s: slot_t do
    credit[s] := SEAM_DEPTH;
    list[s].count := 0;
    undefine list[s].entry;
    done_pulses[s] := 0;
    finish_pulses[s] := 0;
    slot[s].inbox_valid := false;
    undefine slot[s].inbox;
    undefine slot[s].inbox_decoder;
    slot[s].bank_count := 0;
    undefine slot[s].bank;
    slot[s].pending_count := 0;
    undefine slot[s].pending;
    slot[s].seam_out.valid := false;
    undefine slot[s].seam_out.tag;
    undefine slot[s].seam_out.data;
    for e: entry_t do
      slot[s].store[e].valid := false;
      undefine slot[s].store[e].tag;
      undefine slot[s].store[e].data;
    end;
    for i := 0 to 1 do
      for j := 0 to LINE_COLS - 1 do
        slot[s].line_valid[i][j] := false;
      end;
    end;
    undefine slot[s].line;
  end;
end;

-- decoders and the top

ruleset d: decoder_t do

  rule "decoder offers block"
    decoder[d].phase = WAITING
  ==>
  begin
    decoder[d].phase := OFFERING;
  end;

  rule "top discards block outside canvas"
    decoder[d].phase = OFFERING & is_outside(d, decoder[d].pos)
  ==>
  begin
    advance(d);
  end;

  rule "top opens image"
    may_open(d)
  ==>
  var opened: boolean;
  begin
    assert decoder[d].image = next_image "image opened out of order";
    opened := false;
    for c: context_t do
      if !opened & !context[c].open then
        context[c].open := true;
        context[c].image := next_image;
        for r: row_t do
          for k: col_t do
            context[c].complete[r][k] := false;
          end;
        end;
        opened := true;
      end;
    end;
    next_image := (next_image + 1) % GHOSTS;
  end;

  rule "top releases block"
    grant_ok(d)
  ==>
  var b: block_t;
  var c: context_find_t;
  var s: slot_t;
  var n: 0..LIST_DEPTH;
  begin
    b := block_at(d);
    c := context_of(number_of(b.image));
    assert context[c].image = b.image "block released on the tables of another image";
    s := slot_of(b);
    if CREDITS & needs_seam(b) then
      credit[next_slot(s)] := credit[next_slot(s)] - 1;
    end;
    n := list[s].count;
    assert n < LIST_DEPTH "released list overflow";
    list[s].entry[n].blk := b;
    list[s].entry[n].done := false;
    list[s].entry[n].finished := false;
    list[s].count := n + 1;
    slot[s].inbox_valid := true;
    slot[s].inbox := b;
    slot[s].inbox_decoder := d;
    decoder[d].phase := LOADING;
  end;

end;

ruleset s: slot_t do

  rule "top takes done pulse"
    done_pulses[s] > 0
  ==>
  var i: 0..LIST_DEPTH;
  var b: block_t;
  var c: context_find_t;
  var all: boolean;
  begin
    i := 0;
    while i < list[s].count & list[s].entry[i].done do
      i := i + 1;
    end;
    assert i < list[s].count "done pulse without a released block";
    list[s].entry[i].done := true;
    b := list[s].entry[i].blk;
    c := context_of(number_of(b.image));
    assert c >= 0 "done pulse for a closed image";
    assert context[c].image = b.image "done pulse counted for another image";
    assert !context[c].complete[b.row][b.col] "block completes twice";
    assert upper_complete(c, b) "column completes out of row order";
    context[c].complete[b.row][b.col] := true;
    all := true;
    for r: row_t do
      for k: col_t do
        if !context[c].complete[r][k] then
          all := false;
        end;
      end;
    end;
    if all then
      close_context(c);
    end;
    done_pulses[s] := done_pulses[s] - 1;
    list_cleanup(s);
  end;

  rule "top takes last pixel"
    finish_pulses[s] > 0
  ==>
  var i: 0..LIST_DEPTH;
  begin
    i := 0;
    while i < list[s].count & list[s].entry[i].finished do
      i := i + 1;
    end;
    assert i < list[s].count "last pixel without a released block";
    list[s].entry[i].finished := true;
    if CREDITS & list[s].entry[i].blk.col != 0 then
      assert credit[s] < SEAM_DEPTH "credit returned twice";
      credit[s] := credit[s] + 1;
    end;
    finish_pulses[s] := finish_pulses[s] - 1;
    list_cleanup(s);
  end;

  -- slots

  rule "slot ends load"
    slot[s].inbox_valid & (!needs_seam(slot[s].inbox) | !slot[s].seam_out.valid)
  ==>
  var b: block_t;
  var n: 0..DONE_DEPTH;
  begin
    b := slot[s].inbox;
    assert slot[s].bank_count < BANKS "block released into a slot with no free bank";
    slot[s].bank[slot[s].bank_count] := b;
    slot[s].bank_count := slot[s].bank_count + 1;
    n := slot[s].pending_count;
    assert n < DONE_DEPTH "too many blocks wait for their done pulse";
    slot[s].pending[n].blk := b;
    slot[s].pending[n].accepted := !needs_seam(b);
    slot[s].pending_count := n + 1;
    if needs_seam(b) then
      slot[s].seam_out.valid := true;
      slot[s].seam_out.tag.number := number_of(b.image);
      slot[s].seam_out.tag.row := b.row;
      slot[s].seam_out.tag.col := b.col + 1;
      slot[s].seam_out.data := b;
    end;
    advance(slot[s].inbox_decoder);
    slot[s].inbox_valid := false;
    undefine slot[s].inbox;
    undefine slot[s].inbox_decoder;
  end;

  rule "next slot stores seam"
    slot[s].seam_out.valid & (CREDITS | store_free(next_slot(s)))
  ==>
  var t: slot_t;
  var placed: boolean;
  begin
    t := next_slot(s);
    assert store_free(t) "seam arrives at a full store although credits are kept";
    placed := false;
    for e: entry_t do
      if slot[t].store[e].valid then
        assert slot[t].store[e].tag != slot[s].seam_out.tag "seam overwrites an unconsumed seam of the same tag";
      elsif !placed then
        slot[t].store[e] := slot[s].seam_out;
        placed := true;
      end;
    end;
    for i := 0 to DONE_DEPTH - 1 do
      if i < slot[s].pending_count then
        if !slot[s].pending[i].accepted then
          slot[s].pending[i].accepted := true;
        end;
      end;
    end;
    slot[s].seam_out.valid := false;
    undefine slot[s].seam_out.tag;
    undefine slot[s].seam_out.data;
  end;

  rule "slot pulses done"
    slot[s].pending_count > 0 & slot[s].pending[0].accepted
  ==>
  begin
    for i := 0 to DONE_DEPTH - 2 do
      slot[s].pending[i] := slot[s].pending[i + 1];
    end;
    undefine slot[s].pending[DONE_DEPTH - 1];
    slot[s].pending_count := slot[s].pending_count - 1;
    assert done_pulses[s] < LIST_DEPTH "done pulses overflow";
    done_pulses[s] := done_pulses[s] + 1;
  end;

  rule "slot processes block"
    slot[s].bank_count > 0
  ==>
  var b: block_t;
  var hits: 0..SEAM_DEPTH;
  var hit: entry_t;
  var expect: tag_t;
  var left: block_t;
  var upper: block_t;
  var line_col: 0..LINE_COLS - 1;
  begin
    b := slot[s].bank[0];

    -- left seam
    if b.col != 0 then
      expect.number := number_of(b.image);
      expect.row := b.row;
      expect.col := b.col;
      hits := 0;
      for e: entry_t do
        if slot[s].store[e].valid then
          if slot[s].store[e].tag = expect then
            hits := hits + 1;
            hit := e;
          end;
        end;
      end;
      assert hits = 1 "consumer finds no left seam, or two";
      left.image := b.image;
      left.row := b.row;
      left.col := b.col - 1;
      assert same_block(slot[s].store[hit].data, left) "left seam comes from another block";
      for e: entry_t do
        if e >= hit & e < SEAM_DEPTH - 1 then
          slot[s].store[e] := slot[s].store[e + 1];
        end;
      end;
      slot[s].store[SEAM_DEPTH - 1].valid := false;
      undefine slot[s].store[SEAM_DEPTH - 1].tag;
      undefine slot[s].store[SEAM_DEPTH - 1].data;
    end;

    -- upper seam
    line_col := b.col / SLOTS;
    if b.row != 0 then
      upper.image := b.image;
      upper.row := b.row - 1;
      upper.col := b.col;
      assert slot[s].line_valid[b.image % 2][line_col] "upper seam missing";
      assert same_block(slot[s].line[b.image % 2][line_col], upper) "upper seam comes from another block";
    end;
    if b.row != ROWS - 1 then
      slot[s].line_valid[b.image % 2][line_col] := true;
      slot[s].line[b.image % 2][line_col] := b;
    else
      slot[s].line_valid[b.image % 2][line_col] := false;
      undefine slot[s].line[b.image % 2][line_col];
    end;

    for i := 0 to BANKS - 2 do
      slot[s].bank[i] := slot[s].bank[i + 1];
    end;
    undefine slot[s].bank[BANKS - 1];
    slot[s].bank_count := slot[s].bank_count - 1;
    assert finish_pulses[s] < BANKS "last pixel pulses overflow";
    finish_pulses[s] := finish_pulses[s] + 1;
  end;

end;

-- properties

function quiescent(): boolean;
begin
  for d: decoder_t do
    if decoder[d].phase != WAITING | decoder[d].pos != 0 | decoder[d].image != next_image then
      return false;
    end;
  end;
  for c: context_t do
    if context[c].open then
      return false;
    end;
  end;
  for s: slot_t do
    if list[s].count != 0 | done_pulses[s] != 0 | finish_pulses[s] != 0 then
      return false;
    end;
    if slot[s].inbox_valid | slot[s].bank_count != 0 | slot[s].pending_count != 0 | slot[s].seam_out.valid then
      return false;
    end;
  end;
  return true;
end;

invariant "order fault raised while every block is in order"
  !fault_condition();

invariant "seam left in a store after every image finished"
  quiescent() -> forall s: slot_t do !slot[s].store[0].valid & (!CREDITS | credit[s] = SEAM_DEPTH) end;

invariant "released beyond the banks"
  forall s: slot_t do unfinished(s) <= BANKS end;

liveness "every image finishes"
  quiescent();

cover "late decoder waits across the tile seam while every slot is idle"
  decoder[1].phase = OFFERING & decoder[1].pos = 0 & decoder[0].phase != LOADING & all_idle()
  & context_of(number_of(decoder[1].image)) >= 0
  & !grant_ok(1);

cover "outside block offered while a neighbour waits"
  exists d: decoder_t do decoder[d].phase = OFFERING & is_outside(d, decoder[d].pos) end
  & exists d: decoder_t do decoder[d].phase = OFFERING & !is_outside(d, decoder[d].pos) & !grant_ok(d) end;

cover "two images in flight"
  open_count() = 2 & exists s: slot_t do list[s].count > 0 end;

cover "last pixel of a block leaves before its done pulse"
  exists s: slot_t do list[s].count > 0 & list[s].entry[0].finished & !list[s].entry[0].done end;
