-- One bank of the redirect unit, cycle by cycle

const
  STASH_ENTRIES: 1;
  UPDATE_DEPTH: 2;
  DECREMENT_DEPTH: 1;

  -- After the flag register is set, lookups at the view, descriptor and
  -- count read stages and the op at the count compute stage can still
  -- raise a count, so COUNT_MAX = COUNT_FLAG + 4.
  COUNT_FLAG: 1;
  COUNT_MAX: 5;

  -- A request at SLOT_AGE puts a bubble at the SRAM stage in the next cycle,
  -- and it reaches the descriptor and count stages in the two after that.
  -- The model finds no wait longer than 3.
  SLOT_AGE: 2;
  WAIT_LIMIT: 3;

  LOOKUP_NONE: 4;

type
  bucket_t: 0..1;
  way_t: 0..1;
  stash_t: 0..STASH_ENTRIES - 1;
  lpn_t: 0..3;
  look_t: 0..LOOKUP_NONE;
  bucket_side_t: 0..16;
  count_side_t: 0..8;

  -- buffer 1 stands for buffer 511, and the page is folded into the buffer,
  -- so the all-ones word is key KeyOnes with buffer 1
  buf_t: 0..1;
  key_t: enum { KeyA, KeyB, KeyOnes };
  count_t: 0..COUNT_MAX;
  tally_t: 0..2 * COUNT_MAX;
  wait_t: 0..WAIT_LIMIT;

  -- Empty stands for every state other than retained
  state_t: enum { Empty, Retained };
  kind_t: enum { Miss, RetainedSlot };
  side_op_t: enum { NoSide, Insert, Delete, Wordline, Decrement, Release };
  phase_t: enum { Idle, Read, Planned };
  focus_t: enum { Buckets, Counts, HotCounts };
  check_phase_t: enum { NoCheck, NeedDescriptor, MarkWait, NeedCount, Counting };

  entry_t: record
    valid: boolean;
    key: key_t;
    buf: buf_t;
  end;

  stash_entry_t: record
    valid: boolean;
    bucket: bucket_t;
    key: key_t;
    buf: buf_t;
  end;

  table_t: record
    ways: array [bucket_t] of array [way_t] of entry_t;
    stash: array [stash_t] of stash_entry_t;
  end;

  update_t: record
    op: side_op_t;
    lpn: lpn_t;
    buf: buf_t;
    dropped: boolean;
  end;

  side_t: record
    op: side_op_t;
    lpn: lpn_t;
    buf: buf_t;
    state: state_t;
  end;

  found_t: record
    valid: boolean;
    buf: buf_t;
  end;

  -- what an update will write, decided from the bucket read
  plan_t: record
    way_write: boolean;
    way: way_t;
    way_entry: entry_t;
    stash_write: boolean;
    stash_slot: stash_t;
    stash_entry: stash_entry_t;
    dropped: boolean;
  end;

  lookup_t: record
    valid: boolean;
    found: found_t;
    kind: kind_t;
    expect_found: found_t;
    expect_kind: kind_t;
    drop_pending: boolean;
    dropped_found: found_t;
  end;

  lane_t: record
    valid: boolean;
    buf: buf_t;
  end;

  count_op_t: record
    valid: boolean;
    increment: lane_t;
    decrement: lane_t;
    check: boolean;
    value: array [buf_t] of count_t;
    expect: array [buf_t] of tally_t;
  end;

  descriptor_write_t: record
    valid: boolean;
    buf: buf_t;
    state: state_t;
  end;

var
  focus: focus_t;

  -- bucket SRAMs and stash
  table: table_t;

  -- insert and delete queue; the head stays until its write
  updates: array [0..UPDATE_DEPTH - 1] of update_t;
  update_count: 0..UPDATE_DEPTH;
  phase: phase_t;
  plan: plan_t;

  -- lookup stages: descriptor read, then kind and count op
  at_descriptor: lookup_t;
  at_kind: lookup_t;

  -- descriptor regfile, one word for both buffers, and its write buffer
  descriptor: array [buf_t] of state_t;
  pending_write: descriptor_write_t;
  write_buffer: array [buf_t] of descriptor_write_t;

  -- count regfile, one word for both buffers, and its pipeline
  count: array [buf_t] of count_t;
  at_compute: count_op_t;
  at_write: count_op_t;
  written: count_op_t;
  decrements: array [0..DECREMENT_DEPTH - 1] of buf_t;
  decrement_count: 0..DECREMENT_DEPTH;

  -- release check; release_lead marks the cycle after a release, in which a
  -- state update accepted before it can still reach the bank
  check_phase: check_phase_t;
  check_buf: buf_t;
  release_lead: boolean;

  -- outputs the top reacts to in the next cycle
  count_high: boolean;
  slot_request: boolean;
  update_wait: wait_t;
  decrement_wait: wait_t;
  check_wait: wait_t;

  -- reference, updated at acceptance
  reference: table_t;
  reference_state: array [buf_t] of state_t;
  reference_count: array [buf_t] of tally_t;
  reads: array [buf_t] of tally_t;

function bucket_of(lpn: lpn_t): bucket_t;
begin
  if lpn = 3 then
    return 1;
  end;
  return 0;
end;

function key_of(lpn: lpn_t): key_t;
begin
  switch lpn
  case 0: return KeyA;
  case 1: return KeyB;
  else
    return KeyOnes;
  end;
end;

function all_ones(lpn: lpn_t; buf: buf_t): boolean;
begin
  return key_of(lpn) = KeyOnes & buf = 1;
end;

function bucket_side(index: bucket_side_t): side_t;
var
  side: side_t;
begin
  undefine side;
  side.op := NoSide;
  if index >= 1 & index <= 8 then
    side.op := Insert;
    side.lpn := (index - 1) / 2;
    side.buf := (index - 1) % 2;
  elsif index >= 9 then
    side.op := Delete;
    side.lpn := (index - 9) / 2;
    side.buf := (index - 9) % 2;
  end;
  return side;
end;

function count_side(index: count_side_t): side_t;
var
  side: side_t;
begin
  undefine side;
  side.op := NoSide;
  if index >= 1 & index <= 4 then
    side.op := Wordline;
    side.buf := (index - 1) / 2;
    if (index - 1) % 2 = 0 then
      side.state := Empty;
    else
      side.state := Retained;
    end;
  elsif index >= 5 & index <= 6 then
    side.op := Decrement;
    side.buf := index - 5;
  elsif index >= 7 then
    side.op := Release;
    side.buf := index - 7;
  end;
  return side;
end;

-- Bucket and stash

-- The all-ones word marks an empty way
function occupied(entry: entry_t): boolean;
begin
  return entry.valid & !(entry.key = KeyOnes & entry.buf = 1);
end;

function find(t: table_t; lpn: lpn_t): found_t;
var
  found: found_t;
begin
  found.valid := false;
  undefine found.buf;
  for way: way_t do
    if occupied(t.ways[bucket_of(lpn)][way])
       & t.ways[bucket_of(lpn)][way].key = key_of(lpn) then
      found.valid := true;
      found.buf := t.ways[bucket_of(lpn)][way].buf;
    end;
  end;
  for slot: stash_t do
    if t.stash[slot].valid
       & t.stash[slot].bucket = bucket_of(lpn)
       & t.stash[slot].key = key_of(lpn) then
      found.valid := true;
      found.buf := t.stash[slot].buf;
    end;
  end;
  return found;
end;

function plan_update(t: table_t; update: update_t): plan_t;
var
  p: plan_t;
  bucket: bucket_t;
  key: key_t;
  way_hit: boolean;
  hit_way: way_t;
  stash_hit: boolean;
  hit_slot: stash_t;
  free_way: boolean;
  first_free_way: way_t;
  free_slot: boolean;
  first_free_slot: stash_t;
begin
  undefine p;
  p.way_write := false;
  p.stash_write := false;
  p.dropped := false;
  bucket := bucket_of(update.lpn);
  key := key_of(update.lpn);

  way_hit := false;
  free_way := false;
  for way: way_t do
    if occupied(t.ways[bucket][way]) & t.ways[bucket][way].key = key then
      way_hit := true;
      hit_way := way;
    end;
    if !occupied(t.ways[bucket][way]) & !free_way then
      free_way := true;
      first_free_way := way;
    end;
  end;
  stash_hit := false;
  free_slot := false;
  for slot: stash_t do
    if t.stash[slot].valid & t.stash[slot].bucket = bucket & t.stash[slot].key = key then
      stash_hit := true;
      hit_slot := slot;
    end;
    if !t.stash[slot].valid & !free_slot then
      free_slot := true;
      first_free_slot := slot;
    end;
  end;

  if update.op = Delete then
    if way_hit then
      if t.ways[bucket][hit_way].buf = update.buf then
        p.way_write := true;
        p.way := hit_way;
        p.way_entry.valid := false;
      end;
    elsif stash_hit then
      if t.stash[hit_slot].buf = update.buf then
        p.stash_write := true;
        p.stash_slot := hit_slot;
        p.stash_entry.valid := false;
      end;
    end;
    return p;
  end;

  -- an all-ones word cannot sit in a way, because it reads as empty
  if all_ones(update.lpn, update.buf) then
    if stash_hit then
      p.stash_slot := hit_slot;
    elsif free_slot then
      p.stash_slot := first_free_slot;
    else
      p.dropped := true;
      return p;
    end;
    p.stash_write := true;
    p.stash_entry.valid := true;
    p.stash_entry.bucket := bucket;
    p.stash_entry.key := key;
    p.stash_entry.buf := update.buf;
    if way_hit then
      p.way_write := true;
      p.way := hit_way;
      p.way_entry.valid := false;
    end;
    return p;
  end;

  if way_hit then
    p.way_write := true;
    p.way := hit_way;
  elsif stash_hit then
    p.stash_write := true;
    p.stash_slot := hit_slot;
  elsif free_way then
    p.way_write := true;
    p.way := first_free_way;
  elsif free_slot then
    p.stash_write := true;
    p.stash_slot := first_free_slot;
  else
    p.dropped := true;
  end;
  if p.way_write then
    p.way_entry.valid := true;
    p.way_entry.key := key;
    p.way_entry.buf := update.buf;
  end;
  if p.stash_write then
    p.stash_entry.valid := true;
    p.stash_entry.bucket := bucket;
    p.stash_entry.key := key;
    p.stash_entry.buf := update.buf;
  end;
  return p;
end;

procedure write_plan(var t: table_t; p: plan_t; bucket: bucket_t);
begin
  if p.way_write then
    t.ways[bucket][p.way] := p.way_entry;
    if !p.way_entry.valid then
      undefine t.ways[bucket][p.way];
      t.ways[bucket][p.way].valid := false;
    end;
  end;
  if p.stash_write then
    t.stash[p.stash_slot] := p.stash_entry;
    if !p.stash_entry.valid then
      undefine t.stash[p.stash_slot];
      t.stash[p.stash_slot].valid := false;
    end;
  end;
end;

-- Lookup view: the table as read, with the pending updates of the same
-- bucket and key applied in order
function view(lpn: lpn_t): found_t;
var
  found: found_t;
begin
  found := find(table, lpn);
  for i: 0..UPDATE_DEPTH - 1 do
    if i < update_count then
      if updates[i].lpn = lpn then
        if updates[i].op = Insert then
          found.valid := true;
          found.buf := updates[i].buf;
        elsif found.valid then
          if found.buf = updates[i].buf then
            found.valid := false;
            undefine found.buf;
          end;
        end;
      end;
    end;
  end;
  return found;
end;

-- The compare cannot tell that a queued insert will find its bucket and the
-- stash full, so it forwards the insert, and the queued updates of the same
-- key after it, anyway. While such an insert is queued, a lookup of its key
-- may return either the reference entry or the entry that the reference would
-- hold had the insert been stored, with the later queued updates of the key
-- applied on top.
function drop_pending(lpn: lpn_t): boolean;
begin
  return exists i: 0..UPDATE_DEPTH - 1 do
    i < update_count & updates[i].lpn = lpn & updates[i].dropped
  end;
end;

function dropped_view(lpn: lpn_t): found_t;
var
  found: found_t;
  started: boolean;
begin
  undefine found;
  found.valid := false;
  started := false;
  for i: 0..UPDATE_DEPTH - 1 do
    if i < update_count then
      if updates[i].lpn = lpn & (started | updates[i].dropped) then
        started := true;
        if updates[i].op = Insert then
          found.valid := true;
          found.buf := updates[i].buf;
        elsif found.valid then
          if found.buf = updates[i].buf then
            found.valid := false;
            undefine found.buf;
          end;
        end;
      end;
    end;
  end;
  return found;
end;

function kind_of(found: found_t; state: state_t): kind_t;
begin
  if !found.valid then
    return Miss;
  end;
  switch state
  case Retained: return RetainedSlot;
  else
    return Miss;
  end;
end;

function same_found(a: found_t; b: found_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.buf = b.buf);
end;

-- Descriptor read: the regfile with the write buffer forwarded, but not
-- the write arriving in the same cycle
function descriptor_read(buf: buf_t): state_t;
begin
  if write_buffer[buf].valid then
    return write_buffer[buf].state;
  end;
  return descriptor[buf];
end;

function count_op_touches(op: count_op_t; buf: buf_t): boolean;
begin
  return op.valid
    & ((op.increment.valid & op.increment.buf = buf)
       | (op.decrement.valid & op.decrement.buf = buf));
end;

-- Count value seen at the compute stage, forwarded from the op being
-- written and from the op written in the cycle of the read
function count_forward(op: count_op_t; buf: buf_t): count_t;
begin
  if count_op_touches(at_write, buf) then
    return at_write.value[buf];
  end;
  if count_op_touches(written, buf) then
    return written.value[buf];
  end;
  return op.value[buf];
end;

function update_ready(): boolean;
begin
  return update_count < UPDATE_DEPTH;
end;

-- What the top and the staging manager may send in this cycle. A release
-- may come before the mark of its buffer, because the token can outrun the
-- update path. The token reaches the first bank two edges ahead of an update
-- accepted in its own cycle, so a state update accepted one cycle before the
-- release enters the bank one cycle after the token. Apart from that one,
-- no buffer under release is set retained.
function side_allowed(side: side_t): boolean;
begin
  switch side.op
  case Insert, Delete:
    return update_ready();
  case Wordline:
    return update_ready()
      & !(side.state = Retained & check_phase != NoCheck & check_buf = side.buf
          & !release_lead);
  case Decrement:
    return decrement_count < DECREMENT_DEPTH & reads[side.buf] > 0;
  case Release:
    return check_phase = NoCheck;
  else
    return true;
  end;
end;

function count_flag(): 1..COUNT_FLAG + 1;
begin
  if focus = HotCounts then
    return COUNT_FLAG + 1;
  end;
  return COUNT_FLAG;
end;

function hits_in_flight(): 0..2;
var
  total: 0..2;
begin
  total := 0;
  if at_descriptor.valid & at_descriptor.found.valid then
    total := total + 1;
  end;
  if at_kind.valid & at_kind.found.valid then
    total := total + 1;
  end;
  return total;
end;

function hit_room(): boolean;
begin
  return reads[0] + reads[1] + hits_in_flight() = 0;
end;

procedure clear_lookup(var stage: lookup_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_count_op(var op: count_op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure reset();
begin
  for bucket: bucket_t do
    for way: way_t do
      undefine table.ways[bucket][way];
      table.ways[bucket][way].valid := false;
    end;
  end;
  for slot: stash_t do
    undefine table.stash[slot];
    table.stash[slot].valid := false;
  end;
  reference := table;

  undefine updates;
  update_count := 0;
  phase := Idle;
  undefine plan;

  clear_lookup(at_descriptor);
  clear_lookup(at_kind);

  for buf: buf_t do
    descriptor[buf] := Empty;
    reference_state[buf] := Empty;
    undefine write_buffer[buf];
    write_buffer[buf].valid := false;
    count[buf] := 0;
    reference_count[buf] := 0;
    reads[buf] := 0;
  end;
  undefine pending_write;
  pending_write.valid := false;

  clear_count_op(at_compute);
  clear_count_op(at_write);
  clear_count_op(written);
  undefine decrements;
  decrement_count := 0;

  check_phase := NoCheck;
  undefine check_buf;
  release_lead := false;

  count_high := false;
  slot_request := false;
  update_wait := 0;
  decrement_wait := 0;
  check_wait := 0;
end;

-- The bucket side and the count side meet only in the buffer that a lookup
-- finds. Each start state exercises one side, and on the count side the
-- lookup's buffer is chosen freely, which covers every table content.

startstate "bucket side"
begin
  reset();
  focus := Buckets;
end;

startstate "count side"
begin
  reset();
  focus := Counts;
end;

-- With the flag at 1 a held read stops every lookup. This start state raises
-- the flag to 2, so that misses can keep the bank busy while a decrement or a
-- release check waits, and holds the host to one retained read at a time.
startstate "hot count side"
begin
  reset();
  focus := HotCounts;
end;

procedure cycle(look: look_t; side: side_t);
var
  sram_free: boolean;
  count_port_free: boolean;
  word_read: boolean;
  check_reads: boolean;
  lane_written: array [buf_t] of boolean;
  state: state_t;
  next_lookup: lookup_t;
  next_kind: lookup_t;
  next_compute: count_op_t;
  next_write: count_op_t;
  update: update_t;
  reference_plan: plan_t;
  base: count_t;
  progress_update: boolean;
  progress_decrement: boolean;
  progress_check: boolean;
  as_dropped: boolean;
  dropped_kind: kind_t;
begin
  progress_update := false;
  progress_decrement := false;
  progress_check := false;
  release_lead := false;

  -- Count compute stage
  clear_count_op(next_write);
  if at_compute.valid then
    next_write := at_compute;
    for lane: buf_t do
      if count_op_touches(at_compute, lane) | (at_compute.check & check_buf = lane) then
        base := count_forward(at_compute, lane);
        if at_compute.decrement.valid & at_compute.decrement.buf = lane & base = 0 then
          error "decrement of a zero count";
        end;
        if at_compute.increment.valid & at_compute.increment.buf = lane
           & !(at_compute.decrement.valid & at_compute.decrement.buf = lane) then
          if base = COUNT_MAX then
            error "count wraps";
          end;
          base := base + 1;
        elsif at_compute.decrement.valid & at_compute.decrement.buf = lane
           & !(at_compute.increment.valid & at_compute.increment.buf = lane) then
          base := base - 1;
        end;
        next_write.value[lane] := base;
        if count_op_touches(at_compute, lane) then
          assert base = at_compute.expect[lane] "count pipeline lost an update";
        end;
      end;
    end;

    -- a count read from before a restart is dropped
    if at_compute.check & check_phase = Counting then
      if next_write.value[check_buf] = 0 then
        -- grant
        assert reads[check_buf] = 0 "grant while a read is outstanding";
        assert reference_count[check_buf] = 0 "grant while a count is held";
        assert !(at_kind.valid & at_kind.kind = RetainedSlot & at_kind.found.buf = check_buf)
          "grant while a retained hit is in flight";
        assert !(at_descriptor.valid & at_descriptor.found.valid
                 & at_descriptor.found.buf = check_buf
                 & descriptor_read(check_buf) = Retained)
          "grant while a lookup can still take a retained slot";
        check_phase := NoCheck;
        undefine check_buf;
      else
        check_phase := NeedDescriptor;
      end;
      progress_check := true;
    end;
    if at_compute.check then
      next_write.check := false;
      if !count_op_touches(next_write, 0) & !count_op_touches(next_write, 1) then
        clear_count_op(next_write);
      end;
    end;
  end;

  -- Kind stage: result check and count op
  clear_count_op(next_compute);
  if at_kind.valid then
    as_dropped := false;
    if at_kind.drop_pending then
      as_dropped := same_found(at_kind.found, at_kind.dropped_found)
        & !same_found(at_kind.found, at_kind.expect_found);
    end;
    if as_dropped then
      dropped_kind := Miss;
      if at_kind.dropped_found.valid then
        dropped_kind := kind_of(at_kind.dropped_found, reference_state[at_kind.dropped_found.buf]);
      end;
      assert at_kind.kind = dropped_kind "lookup sees the wrong descriptor state";
    else
      assert same_found(at_kind.found, at_kind.expect_found)
        "lookup does not see exactly the earlier updates";
      assert at_kind.kind = at_kind.expect_kind "lookup sees the wrong descriptor state";
    end;
    if at_kind.kind = RetainedSlot then
      next_compute.valid := true;
      next_compute.increment.valid := true;
      next_compute.increment.buf := at_kind.found.buf;
      next_compute.decrement.valid := false;
      next_compute.check := false;
      reads[at_kind.found.buf] := reads[at_kind.found.buf] + 1;
    end;
  end;
  count_port_free := !next_compute.valid;

  -- A waiting decrement rides along with an increment to the same word
  if decrement_count > 0 & (next_compute.valid | check_phase != NeedCount) then
    if !next_compute.valid then
      next_compute.valid := true;
      next_compute.increment.valid := false;
      next_compute.check := false;
    end;
    next_compute.decrement.valid := true;
    next_compute.decrement.buf := decrements[0];
    for i: 0..DECREMENT_DEPTH - 1 do
      if i + 1 < decrement_count then
        decrements[i] := decrements[i + 1];
      end;
    end;
    decrement_count := decrement_count - 1;
    undefine decrements[decrement_count];
    progress_decrement := true;
  end;

  if check_phase = NeedCount & count_port_free & !next_compute.valid then
    next_compute.valid := true;
    next_compute.increment.valid := false;
    next_compute.decrement.valid := false;
    next_compute.check := true;
    check_phase := Counting;
  end;

  if next_compute.valid then
    for lane: buf_t do
      if count_op_touches(next_compute, lane) then
        if next_compute.increment.valid & next_compute.increment.buf = lane then
          reference_count[lane] := reference_count[lane] + 1;
        end;
        if next_compute.decrement.valid & next_compute.decrement.buf = lane then
          reference_count[lane] := reference_count[lane] - 1;
        end;
        next_compute.expect[lane] := reference_count[lane];
      end;
      if count_op_touches(next_compute, lane) | (next_compute.check & check_buf = lane) then
        next_compute.value[lane] := count[lane];
        if count_op_touches(at_write, lane) then
          undefine next_compute.value[lane];
        end;
      end;
    end;
  end;

  -- Count write stage; a lane read while it is written reads back undefined
  if at_write.valid then
    for lane: buf_t do
      if count_op_touches(at_write, lane) then
        count[lane] := at_write.value[lane];
      end;
    end;
  end;

  -- Descriptor port: a hit reads the word, else the release check may
  word_read := at_descriptor.valid & at_descriptor.found.valid;
  check_reads := check_phase = NeedDescriptor & !word_read;
  for lane: buf_t do
    lane_written[lane] := !(word_read | check_reads)
      & (write_buffer[lane].valid | (pending_write.valid & pending_write.buf = lane));
  end;

  clear_lookup(next_kind);
  if at_descriptor.valid then
    next_kind := at_descriptor;
    next_kind.kind := Miss;
    if at_descriptor.found.valid then
      state := descriptor_read(at_descriptor.found.buf);
      if lane_written[at_descriptor.found.buf] then
        undefine state;
      end;
      next_kind.kind := kind_of(at_descriptor.found, state);
    end;
  end;
  if check_reads then
    state := descriptor_read(check_buf);
    if lane_written[check_buf] then
      undefine state;
    end;
    if state = Retained then
      check_phase := MarkWait;
    else
      check_phase := NeedCount;
    end;
    progress_check := true;
  end;

  -- Descriptor write, held while the word is read. A state update of the
  -- buffer under check starts the check again as it enters the write buffer.
  if pending_write.valid then
    write_buffer[pending_write.buf] := pending_write;
    if check_phase != NoCheck & check_buf = pending_write.buf then
      check_phase := NeedDescriptor;
    end;
  end;
  for lane: buf_t do
    if lane_written[lane] then
      descriptor[lane] := write_buffer[lane].state;
      undefine write_buffer[lane];
      write_buffer[lane].valid := false;
    end;
  end;
  undefine pending_write;
  pending_write.valid := false;

  -- Bucket SRAMs: a lookup owns the port, updates use free cycles
  clear_lookup(next_lookup);
  sram_free := look = LOOKUP_NONE;
  if !sram_free then
    next_lookup.valid := true;
    if focus = Buckets then
      next_lookup.drop_pending := drop_pending(look);
      if next_lookup.drop_pending then
        next_lookup.dropped_found := dropped_view(look);
      end;
      next_lookup.found := view(look);
      next_lookup.expect_found := find(reference, look);
    else
      next_lookup.drop_pending := false;
      next_lookup.found.valid := look < 2;
      if look < 2 then
        next_lookup.found.buf := look;
      end;
      next_lookup.expect_found := next_lookup.found;
    end;
    if next_lookup.expect_found.valid then
      next_lookup.expect_kind := kind_of(next_lookup.expect_found,
                                         reference_state[next_lookup.expect_found.buf]);
    else
      next_lookup.expect_kind := Miss;
    end;
  elsif phase = Planned then
    write_plan(table, plan, bucket_of(updates[0].lpn));
    undefine plan;
    phase := Idle;
    for i: 0..UPDATE_DEPTH - 1 do
      if i + 1 < update_count then
        updates[i] := updates[i + 1];
      end;
    end;
    update_count := update_count - 1;
    undefine updates[update_count];
    progress_update := true;
  elsif phase = Idle & update_count > 0 then
    plan := plan_update(table, updates[0]);
    phase := Read;
    progress_update := true;
  end;
  if phase = Read & !progress_update then
    phase := Planned;
  end;

  -- Inputs of this cycle, after the lookup of the same cycle
  switch side.op
  case Insert, Delete:
    update.op := side.op;
    update.lpn := side.lpn;
    update.buf := side.buf;
    update.dropped := false;
    reference_plan := plan_update(reference, update);
    if side.op = Insert then
      update.dropped := reference_plan.dropped;
    end;
    updates[update_count] := update;
    update_count := update_count + 1;
    write_plan(reference, reference_plan, bucket_of(update.lpn));
  case Wordline:
    pending_write.valid := true;
    pending_write.buf := side.buf;
    pending_write.state := side.state;
    reference_state[side.buf] := side.state;
  case Decrement:
    decrements[decrement_count] := side.buf;
    decrement_count := decrement_count + 1;
    reads[side.buf] := reads[side.buf] - 1;
  case Release:
    check_phase := NeedDescriptor;
    check_buf := side.buf;
    release_lead := true;
  end;

  -- Stage registers
  written := at_write;
  at_write := next_write;
  at_compute := next_compute;
  at_kind := next_kind;
  at_descriptor := next_lookup;

  -- Waits and slot requests
  if update_count > 0 & !progress_update then
    if update_wait = WAIT_LIMIT then
      error "update waited past its bound";
    end;
    update_wait := update_wait + 1;
  else
    update_wait := 0;
  end;
  if decrement_count > 0 & !progress_decrement then
    if decrement_wait = WAIT_LIMIT then
      error "decrement waited past its bound";
    end;
    decrement_wait := decrement_wait + 1;
  else
    decrement_wait := 0;
  end;
  if (check_phase = NeedDescriptor | check_phase = NeedCount) & !progress_check then
    if check_wait = WAIT_LIMIT then
      error "release check waited past its bound";
    end;
    check_wait := check_wait + 1;
  else
    check_wait := 0;
  end;
  slot_request := update_wait >= SLOT_AGE
    | decrement_wait >= SLOT_AGE
    | check_wait >= SLOT_AGE
    | (update_count = UPDATE_DEPTH & phase != Read);

  count_high := exists lane: buf_t do count[lane] >= count_flag() end;
end;

ruleset look: look_t; index: bucket_side_t do
  rule "bucket side cycle"
    focus = Buckets
    & (look = LOOKUP_NONE | (!count_high & !slot_request))
    & side_allowed(bucket_side(index))
  ==>
  begin
    cycle(look, bucket_side(index));
  end;
end;

-- Lookups on the count side: 0 and 1 hit that buffer, 2 misses
ruleset look: look_t; index: count_side_t do
  rule "count side cycle"
    focus != Buckets
    & (look = LOOKUP_NONE | (look < 3 & !count_high & !slot_request))
    & (focus = Counts | look >= 2 | hit_room())
    & side_allowed(count_side(index))
  ==>
  begin
    cycle(look, count_side(index));
  end;
end;

liveness "every release is granted"
  check_phase = NoCheck;
