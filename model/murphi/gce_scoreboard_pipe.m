-- Scoreboard of Beverley-GCE cycle by cycle, with its tables, the one-cycle
-- grant, done pulses on a fixed pipeline and credit return at the last pixel.
-- Each rule firing is one core_clk cycle; its parameters choose what the
-- decoders and the slots do in that cycle.

const
  SLOTS: 2;
  TILES: 2;
  TILE_COLS: 2;
  ROWS: 2;
  SEAM_DEPTH: 2;
  EDGE_RENDEZVOUS: true;
  REGISTERED_READY: true;
  IMAGE_NUMBERS: 4;
  BANKS: 2;
  FIFO_DEPTH: 4;
  DONE_LATENCY: 2;
  FAULT_LIMIT: 3;

  COLS: TILES * TILE_COLS;
  GHOSTS: 2 * IMAGE_NUMBERS;
  POSITIONS: ROWS * TILE_COLS;

type
  slot_t: 0..SLOTS - 1;
  col_t: 0..COLS - 1;
  row_t: 0..ROWS - 1;
  count_t: 0..ROWS;
  ghost_t: 0..GHOSTS - 1;
  decoder_t: 0..TILES - 1;
  pos_t: 0..POSITIONS - 1;
  context_t: 0..1;
  context_find_t: -1..1;
  entry_t: 0..SEAM_DEPTH - 1;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  fifo_count_t: 0..FIFO_DEPTH;

  block_t: record
    image: ghost_t;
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
    done_rows: array[col_t] of count_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    done_ptr: fifo_count_t;
    finish_ptr: fifo_count_t;
    blk: array[fifo_index_t] of block_t;
  end;

  seam_t: record
    valid: boolean;
    data: block_t;
  end;

  slot_state_t: record
    loading: boolean;
    load: block_t;
    load_decoder: decoder_t;
    seam_hop: seam_t;
    store: array[entry_t] of seam_t;
    bank_count: 0..BANKS;
    bank: array[0..BANKS - 1] of block_t;
    pending_count: fifo_count_t;
    pending_accepted: array[fifo_index_t] of boolean;
    done_pipe: array[0..DONE_LATENCY - 1] of boolean;
    finish_out: boolean;
  end;

var
  decoder: array[decoder_t] of decoder_state_t;
  ready_reg: array[decoder_t] of boolean;
  context: array[context_t] of context_state_t;
  next_image: ghost_t;
  fifo: array[slot_t] of fifo_t;
  credit: array[slot_t] of 0..SEAM_DEPTH;
  connected: array[slot_t] of boolean;
  priority: array[slot_t] of decoder_t;
  fault_count: 0..FAULT_LIMIT;
  slot: array[slot_t] of slot_state_t;

-- geometry

function number_of(g: ghost_t): 0..IMAGE_NUMBERS - 1;
begin
  return g % IMAGE_NUMBERS;
end;

function head(d: decoder_t): block_t;
var b: block_t;
begin
  b.image := decoder[d].image;
  b.row := decoder[d].pos / TILE_COLS;
  b.col := d * TILE_COLS + decoder[d].pos % TILE_COLS;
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

function needs_seam(b: block_t): boolean;
begin
  return b.col != COLS - 1;
end;

function same_block(x: block_t; y: block_t): boolean;
begin
  return x.image = y.image & x.row = y.row & x.col = y.col;
end;

-- tables

function context_of(g: ghost_t): context_find_t;
begin
  for c: context_t do
    if context[c].open then
      if number_of(context[c].image) = number_of(g) then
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

function complete(c: context_t; row: row_t; col: col_t): boolean;
begin
  return context[c].done_rows[col] > row;
end;

function neighbours_complete(b: block_t): boolean;
var c: context_find_t;
begin
  c := context_of(b.image);
  if c < 0 then
    return false;
  end;
  if b.row != 0 then
    if !complete(c, b.row - 1, b.col) then
      return false;
    end;
  end;
  if b.col != 0 then
    if !complete(c, b.row, b.col - 1) then
      return false;
    end;
  end;
  return true;
end;

function consumer_offered(b: block_t): boolean;
var q: block_t;
var h: block_t;
begin
  if !EDGE_RENDEZVOUS | b.col % TILE_COLS != TILE_COLS - 1 | !needs_seam(b) then
    return true;
  end;
  q := b;
  q.col := b.col + 1;
  for d: decoder_t do
    if decoder[d].phase = OFFERING then
      h := head(d);
      if same_block(h, q) then
        return true;
      end;
    end;
  end;
  return false;
end;

function unfinished(s: slot_t): fifo_count_t;
begin
  return fifo[s].count - fifo[s].finish_ptr;
end;

function ready_now(d: decoder_t): boolean;
var b: block_t;
begin
  if decoder[d].phase != OFFERING then
    return false;
  end;
  b := head(d);
  return neighbours_complete(b);
end;

function may_grant(d: decoder_t): boolean;
var b: block_t;
var s: slot_t;
begin
  if decoder[d].phase != OFFERING then
    return false;
  end;
  b := head(d);
  s := slot_of(b);
  if context_of(b.image) < 0 | connected[s] | unfinished(s) >= BANKS then
    return false;
  end;
  if needs_seam(b) & credit[next_slot(s)] = 0 then
    return false;
  end;
  if !consumer_offered(b) then
    return false;
  end;
  if REGISTERED_READY then
    return ready_reg[d];
  end;
  return ready_now(d);
end;

-- order fault: every slot idle means every released block is complete and
-- has left as pixels
function fault_condition(): boolean;
var b: block_t;
var c: context_find_t;
begin
  for s: slot_t do
    if fifo[s].count != 0 then
      return false;
    end;
  end;
  for d: decoder_t do
    if decoder[d].phase = OFFERING then
      b := head(d);
      c := context_of(b.image);
      if c >= 0 then
        if b.row != 0 then
          if !complete(c, b.row - 1, b.col) then
            return true;
          end;
        end;
        if b.col % TILE_COLS != 0 then
          if !complete(c, b.row, b.col - 1) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure advance(d: decoder_t);
begin
  decoder[d].phase := WAITING;
  if decoder[d].pos = POSITIONS - 1 then
    decoder[d].pos := 0;
    decoder[d].image := (decoder[d].image + 1) % GHOSTS;
  else
    decoder[d].pos := decoder[d].pos + 1;
  end;
end;

procedure close_context(c: context_t);
begin
  context[c].open := false;
  undefine context[c].image;
  undefine context[c].done_rows;
end;

startstate
begin
  for d: decoder_t do
    decoder[d].phase := WAITING;
    decoder[d].pos := 0;
    decoder[d].image := 0;
    ready_reg[d] := false;
  end;
  for c: context_t do
    close_context(c);
  end;
  next_image := 0;
  fault_count := 0;
  for s: slot_t do
    fifo[s].count := 0;
    fifo[s].done_ptr := 0;
    fifo[s].finish_ptr := 0;
    undefine fifo[s].blk;
    credit[s] := SEAM_DEPTH;
    connected[s] := false;
    priority[s] := 0;
    slot[s].loading := false;
    undefine slot[s].load;
    undefine slot[s].load_decoder;
    slot[s].seam_hop.valid := false;
    undefine slot[s].seam_hop.data;
    for e: entry_t do
      slot[s].store[e].valid := false;
      undefine slot[s].store[e].data;
    end;
    slot[s].bank_count := 0;
    undefine slot[s].bank;
    slot[s].pending_count := 0;
    undefine slot[s].pending_accepted;
    for i := 0 to DONE_LATENCY - 1 do
      slot[s].done_pipe[i] := false;
    end;
    slot[s].finish_out := false;
  end;
end;

-- one cycle; offer[d] lets decoder d present its next block, load_end[s]
-- ends the load in slot s and pixel_end[s] lets slot s emit the last pixel
-- of its oldest block
ruleset offer0: boolean; offer1: boolean; load_end0: boolean; load_end1: boolean;
        pixel_end0: boolean; pixel_end1: boolean do
rule "cycle"
  true
==>
var old_decoder: array[decoder_t] of decoder_state_t;
var grant: array[decoder_t] of boolean;
var granted_slot: array[slot_t] of boolean;
var new_ready: array[decoder_t] of boolean;
var b: block_t;
var s: slot_t;
var t: slot_t;
var c: context_find_t;
var i: fifo_count_t;
var hits: 0..SEAM_DEPTH;
var hit: entry_t;
var all: boolean;
var placed: boolean;
var fault: boolean;
begin
  old_decoder := decoder;

  -- registered readiness for next cycle, from this cycle's tables
  for d: decoder_t do
    new_ready[d] := ready_now(d);
  end;
  fault := fault_condition();

  -- grant, one decoder per slot, round robin
  for d: decoder_t do
    grant[d] := false;
  end;
  for k: slot_t do
    granted_slot[k] := false;
  end;
  for step: 0..TILES - 1 do
    for k: slot_t do
      for d: decoder_t do
        if !granted_slot[k] & (d = (priority[k] + step) % TILES) & may_grant(d) then
          b := head(d);
          if slot_of(b) = k then
            assert neighbours_complete(b) "block released before its neighbours are complete";
            grant[d] := true;
            granted_slot[k] := true;
          end;
        end;
      end;
    end;
  end;

  -- slot side, from this cycle's state
  for k: slot_t do

    -- last pixel of the oldest block
    slot[k].finish_out := false;
    if (k = 0 & pixel_end0) | (k = 1 & pixel_end1) then
      if slot[k].bank_count > 0 then
        b := slot[k].bank[0];
        if b.col != 0 then
          hits := 0;
          for e: entry_t do
            if slot[k].store[e].valid then
              if slot[k].store[e].data.image = b.image & slot[k].store[e].data.row = b.row
                 & slot[k].store[e].data.col + 1 = b.col then
                hits := hits + 1;
                hit := e;
              end;
            end;
          end;
          assert hits = 1 "consumer finds no left seam, or two";
          slot[k].store[hit].valid := false;
          undefine slot[k].store[hit].data;
        end;
        for j := 0 to BANKS - 2 do
          slot[k].bank[j] := slot[k].bank[j + 1];
        end;
        undefine slot[k].bank[BANKS - 1];
        slot[k].bank_count := slot[k].bank_count - 1;
        slot[k].finish_out := true;
      end;
    end;

    -- seam hop into the next slot's store
    if slot[k].seam_hop.valid then
      t := next_slot(k);
      placed := false;
      for e: entry_t do
        if !placed & !slot[t].store[e].valid then
          slot[t].store[e] := slot[k].seam_hop;
          placed := true;
        end;
      end;
      assert placed "seam arrives at a full store although credits are kept";
      for j := 0 to FIFO_DEPTH - 1 do
        if j < slot[k].pending_count then
          slot[k].pending_accepted[j] := true;
        end;
      end;
      slot[k].seam_hop.valid := false;
      undefine slot[k].seam_hop.data;
    end;

    -- done pulse pipeline toward the top, in release order
    for j := DONE_LATENCY - 1 to 1 by -1 do
      slot[k].done_pipe[j] := slot[k].done_pipe[j - 1];
    end;
    slot[k].done_pipe[0] := false;
    if slot[k].pending_count > 0 then
      if slot[k].pending_accepted[0] then
        slot[k].done_pipe[0] := true;
        for j := 0 to FIFO_DEPTH - 2 do
          if j + 1 < slot[k].pending_count then
            slot[k].pending_accepted[j] := slot[k].pending_accepted[j + 1];
          else
            undefine slot[k].pending_accepted[j];
          end;
        end;
        undefine slot[k].pending_accepted[FIFO_DEPTH - 1];
        slot[k].pending_count := slot[k].pending_count - 1;
      end;
    end;

    -- end of load
    if slot[k].loading & ((k = 0 & load_end0) | (k = 1 & load_end1)) then
      if !needs_seam(slot[k].load) | !slot[k].seam_hop.valid then
        b := slot[k].load;
        assert slot[k].bank_count < BANKS "block released into a slot with no free bank";
        slot[k].bank[slot[k].bank_count] := b;
        slot[k].bank_count := slot[k].bank_count + 1;
        assert slot[k].pending_count < FIFO_DEPTH "too many blocks wait for their done pulse";
        slot[k].pending_accepted[slot[k].pending_count] := !needs_seam(b);
        slot[k].pending_count := slot[k].pending_count + 1;
        if needs_seam(b) then
          slot[k].seam_hop.valid := true;
          slot[k].seam_hop.data := b;
        end;
        advance(slot[k].load_decoder);
        connected[k] := false;
        slot[k].loading := false;
        undefine slot[k].load;
        undefine slot[k].load_decoder;
      end;
    end;
  end;

  -- top: done pulses and last pixels reaching the tables
  for k: slot_t do
    if slot[k].done_pipe[DONE_LATENCY - 1] then
      assert fifo[k].done_ptr < fifo[k].count "done pulse without a released block";
      b := fifo[k].blk[fifo[k].done_ptr];
      c := context_of(b.image);
      assert c >= 0 "done pulse for a closed image";
      assert context[c].image = b.image "done pulse counted for another image";
      assert context[c].done_rows[b.col] = b.row "column completes out of row order";
      context[c].done_rows[b.col] := context[c].done_rows[b.col] + 1;
      fifo[k].done_ptr := fifo[k].done_ptr + 1;
      all := true;
      for col: col_t do
        if context[c].done_rows[col] != ROWS then
          all := false;
        end;
      end;
      if all then
        close_context(c);
      end;
    end;
    if slot[k].finish_out then
      assert fifo[k].finish_ptr < fifo[k].count "last pixel without a released block";
      b := fifo[k].blk[fifo[k].finish_ptr];
      if b.col != 0 then
        assert credit[k] < SEAM_DEPTH "credit returned twice";
        credit[k] := credit[k] + 1;
      end;
      fifo[k].finish_ptr := fifo[k].finish_ptr + 1;
    end;
    while fifo[k].done_ptr > 0 & fifo[k].finish_ptr > 0 do
      for j := 0 to FIFO_DEPTH - 2 do
        fifo[k].blk[j] := fifo[k].blk[j + 1];
      end;
      undefine fifo[k].blk[FIFO_DEPTH - 1];
      fifo[k].count := fifo[k].count - 1;
      fifo[k].done_ptr := fifo[k].done_ptr - 1;
      fifo[k].finish_ptr := fifo[k].finish_ptr - 1;
    end;
  end;

  -- top: releases decided this cycle from the registered tables
  for d: decoder_t do
    if grant[d] then
      b := head(d);
      s := slot_of(b);
      c := context_of(b.image);
      assert context[c].image = b.image "block released on the tables of another image";
      if needs_seam(b) then
        credit[next_slot(s)] := credit[next_slot(s)] - 1;
      end;
      assert fifo[s].count < FIFO_DEPTH "released list overflow";
      fifo[s].blk[fifo[s].count] := b;
      fifo[s].count := fifo[s].count + 1;
      connected[s] := true;
      priority[s] := (d + 1) % TILES;
      slot[s].loading := true;
      slot[s].load := b;
      slot[s].load_decoder := d;
      decoder[d].phase := LOADING;
    end;
  end;

  -- top: open the next image for an offered block
  for d: decoder_t do
    if old_decoder[d].phase = OFFERING & decoder[d].phase = OFFERING then
      if context_of(decoder[d].image) < 0 & decoder[d].image = next_image & open_count() < 2 then
        for c2: context_t do
          if !context[c2].open & next_image = decoder[d].image then
            context[c2].open := true;
            context[c2].image := next_image;
            for col: col_t do
              context[c2].done_rows[col] := 0;
            end;
            next_image := (next_image + 1) % GHOSTS;
          end;
        end;
      end;
    end;
  end;

  -- decoders present their next block
  for d: decoder_t do
    if old_decoder[d].phase = WAITING & decoder[d].phase = WAITING & ((d = 0 & offer0) | (d = 1 & offer1)) then
      decoder[d].phase := OFFERING;
    end;
  end;

  -- readiness register, cleared by the grant so that it never stands for
  -- the decoder's next block
  for d: decoder_t do
    ready_reg[d] := REGISTERED_READY & new_ready[d] & !grant[d];
  end;

  -- order fault counter
  if fault then
    assert fault_count < FAULT_LIMIT - 1 "order fault raised while every block is in order";
    fault_count := fault_count + 1;
  else
    fault_count := 0;
  end;
end;
end;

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
    if fifo[s].count != 0 | slot[s].loading | slot[s].bank_count != 0 | slot[s].seam_hop.valid then
      return false;
    end;
    if slot[s].pending_count != 0 | slot[s].finish_out then
      return false;
    end;
    for i := 0 to DONE_LATENCY - 1 do
      if slot[s].done_pipe[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "seam left in a store after every image finished"
  quiescent() -> forall s: slot_t do credit[s] = SEAM_DEPTH & forall e: entry_t do !slot[s].store[e].valid end end;

-- every state of a cycle model has a successor, so a protocol deadlock shows
-- as a state whose every successor is itself (rumur's stuttering deadlock)

cover "two images in flight"
  open_count() = 2 & exists s: slot_t do fifo[s].count > 0 end;

cover "late decoder waits across the tile seam while every slot is idle"
  decoder[1].phase = OFFERING & decoder[1].pos = 0 & decoder[0].phase != LOADING
  & forall s: slot_t do fifo[s].count = 0 end & context_of(decoder[1].image) >= 0
  & !ready_now(1);

cover "last pixel of a block leaves before its done pulse"
  exists s: slot_t do fifo[s].count > 0 & fifo[s].finish_ptr > fifo[s].done_ptr end;
