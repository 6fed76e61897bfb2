-- Release and ordering protocol of the redirect unit, message level

const
  -- The flag leaves room for every lookup in flight, as 240 does for 15 in
  -- the unit: COUNT_MAX = COUNT_FLAG + LOOKUP_LIMIT - 1.
  COUNT_MAX: 2;
  COUNT_FLAG: 2;
  LOOKUP_LIMIT: 1;

  -- A bank with waiting work takes at most SLOT_AGE - 1 lookups before it
  -- requests a slot, and then the lookups already accepted.
  WAIT_LIMIT: 2;
  SLOT_AGE: 2;

  UPDATE_DEPTH: 1;
  DECREMENT_DEPTH: 1;
  INPUT_DEPTH: 2;

type
  -- bank 0 takes the token first, as bank 3 does in the unit, and each bank
  -- holds one LPN
  bank_t: 0..1;
  buf_t: scalarset(2);
  count_t: 0..COUNT_MAX;
  state_t: enum { Empty, Retained };
  kind_t: enum { Miss, RetainedSlot };
  op_t: enum { Insert, Delete, Wordline };
  focus_t: enum { ReleaseOrder, Counts };
  check_t: enum { CheckDescriptor, MarkWait, CheckCount, CountRead };

  entry_t: record
    valid: boolean;
    buf: buf_t;
  end;

  update_t: record
    op: op_t;
    buf: buf_t;
    state: state_t;
  end;

  -- What reaches a bank input in one cycle. The lookup is taken ahead of
  -- the update, so it does not see an update accepted in its own cycle.
  bundle_t: record
    lookup: boolean;
    has_update: boolean;
    update: update_t;
    before_release: boolean;
  end;

  result_t: record
    entry: entry_t;
    kind: kind_t;
  end;

  read_t: record
    result: result_t;
    increment: boolean;
  end;

  token_t: record
    valid: boolean;
    buf: buf_t;
  end;

  -- reads_before: the reads in flight when the check read the descriptor,
  -- whose increments the count read must see
  check_state_t: record
    step: check_t;
    reads_before: 0..LOOKUP_LIMIT;
  end;

  bank_state_t: record
    input: array [0..INPUT_DEPTH - 1] of bundle_t;
    input_count: 0..INPUT_DEPTH;
    entry: entry_t;

    -- the entry with every update applied as it enters the bank
    shadow: entry_t;
    updates: array [0..UPDATE_DEPTH - 1] of update_t;
    update_count: 0..UPDATE_DEPTH;
    decrements: array [0..DECREMENT_DEPTH - 1] of buf_t;
    decrement_count: 0..DECREMENT_DEPTH;
    descriptor: array [buf_t] of state_t;
    count: array [buf_t] of count_t;
    reads: array [0..LOOKUP_LIMIT - 1] of read_t;
    read_count: 0..LOOKUP_LIMIT;
    token: token_t;
    check: check_state_t;
    wait: 0..WAIT_LIMIT;
  end;

var
  focus: focus_t;
  bank: array [bank_t] of bank_state_t;

  -- top
  update_credit: array [bank_t] of 0..UPDATE_DEPTH;
  decrement_credit: array [bank_t] of 0..DECREMENT_DEPTH;
  order: array [0..LOOKUP_LIMIT - 1] of bank_t;
  order_count: 0..LOOKUP_LIMIT;
  release_busy: boolean;
  release_buf: buf_t;

  -- chain links: top to bank 0, bank 0 to bank 1, bank 1 to top
  chain: array [0..2] of token_t;

  -- host and staging manager
  outstanding: array [bank_t] of array [buf_t] of count_t;
  last_state: array [buf_t] of state_t;

function apply(entry: entry_t; update: update_t): entry_t;
var
  next: entry_t;
begin
  next := entry;
  switch update.op
  case Insert:
    next.valid := true;
    next.buf := update.buf;
  case Delete:
    if entry.valid & entry.buf = update.buf then
      next.valid := false;
      undefine next.buf;
    end;
  else
    error "wordline state in the update queue";
  end;
  return next;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.buf = b.buf);
end;

-- The two start states share out what the model can afford. For release
-- order, bank 0 holds two cycles of input, so that the token can pass two
-- state updates on their way to it, and the host holds one read in the whole
-- unit. For counts, every input holds one cycle, and the host can hold one
-- read of bank 1 and three of bank 0, one more than a count reaches, so that
-- only the flag keeps it from wrapping.

function input_depth(b: bank_t): 1..INPUT_DEPTH;
begin
  if focus = ReleaseOrder & b = 0 then
    return INPUT_DEPTH;
  end;
  return 1;
end;

function reads_held(b: bank_t): 0..2 * COUNT_MAX;
var
  total: 0..2 * COUNT_MAX;
begin
  total := 0;
  for buf: buf_t do
    total := total + bank[b].count[buf];
  end;
  return total;
end;

function read_room(b: bank_t): boolean;
begin
  if focus = ReleaseOrder then
    return reads_held(0) + reads_held(1) = 0;
  elsif b = 0 then
    return reads_held(b) <= COUNT_MAX;
  end;
  return reads_held(b) = 0;
end;

function bucket_updates_waiting(b: bank_t): 0..INPUT_DEPTH;
var
  total: 0..INPUT_DEPTH;
begin
  total := 0;
  for i: 0..INPUT_DEPTH - 1 do
    if i < bank[b].input_count then
      if bank[b].input[i].has_update & bank[b].input[i].update.op != Wordline then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- An update joins the newest bundle when that holds only a lookup, which is
-- the lookup of the same cycle or an earlier one.
function update_room(b: bank_t): boolean;
begin
  return bank[b].input_count < input_depth(b)
    | (bank[b].input_count > 0 & !bank[b].input[bank[b].input_count - 1].has_update);
end;

function increment_pending(b: bank_t; buf: buf_t; first: 0..LOOKUP_LIMIT): boolean;
begin
  return exists i: 0..LOOKUP_LIMIT - 1 do
    i < first
    & i < bank[b].read_count
    & bank[b].reads[i].increment
    & bank[b].reads[i].result.entry.buf = buf
  end;
end;

function retained_result_pending(b: bank_t; buf: buf_t): boolean;
begin
  return exists i: 0..LOOKUP_LIMIT - 1 do
    i < bank[b].read_count
    & bank[b].reads[i].result.kind = RetainedSlot
    & bank[b].reads[i].result.entry.buf = buf
  end;
end;

-- A check waiting for the mark or for its pass needs no slot.
function work_waiting(b: bank_t): boolean;
begin
  return bank[b].update_count > 0
    | bank[b].decrement_count > 0
    | (bank[b].token.valid
       & (bank[b].check.step = CheckDescriptor | bank[b].check.step = CheckCount));
end;

function lookup_stall(): boolean;
begin
  return exists b: bank_t do
    bank[b].wait >= SLOT_AGE
    | exists buf: buf_t do bank[b].count[buf] >= COUNT_FLAG end
  end;
end;

-- The token can outrun the updates accepted before the release, so a check
-- may read the descriptor before they arrive. In the unit it cannot pass
-- before they arrive, because the check takes longer than their lead.
function release_fenced(b: bank_t): boolean;
begin
  return exists i: 0..INPUT_DEPTH - 1 do
    i < bank[b].input_count & bank[b].input[i].before_release
  end;
end;

procedure push_update(b: bank_t; update: update_t);
begin
  if bank[b].input_count = 0
     | bank[b].input[bank[b].input_count - 1].has_update then
    bank[b].input[bank[b].input_count].lookup := false;
    bank[b].input[bank[b].input_count].before_release := false;
    bank[b].input_count := bank[b].input_count + 1;
  end;
  bank[b].input[bank[b].input_count - 1].has_update := true;
  bank[b].input[bank[b].input_count - 1].update := update;
end;

procedure reset();
begin
  for b: bank_t do
    undefine bank[b].input;
    bank[b].input_count := 0;
    bank[b].entry.valid := false;
    undefine bank[b].entry.buf;
    bank[b].shadow := bank[b].entry;
    undefine bank[b].updates;
    bank[b].update_count := 0;
    undefine bank[b].decrements;
    bank[b].decrement_count := 0;
    for buf: buf_t do
      bank[b].descriptor[buf] := Empty;
      bank[b].count[buf] := 0;
      outstanding[b][buf] := 0;
    end;
    undefine bank[b].reads;
    bank[b].read_count := 0;
    bank[b].token.valid := false;
    undefine bank[b].token.buf;
    bank[b].check.step := CheckDescriptor;
    undefine bank[b].check.reads_before;
    bank[b].wait := 0;

    update_credit[b] := UPDATE_DEPTH;
    decrement_credit[b] := DECREMENT_DEPTH;
  end;

  undefine order;
  order_count := 0;
  release_busy := false;
  undefine release_buf;
  for link: 0..2 do
    chain[link].valid := false;
    undefine chain[link].buf;
  end;

  for buf: buf_t do
    last_state[buf] := Empty;
  end;
end;

startstate "release order"
begin
  reset();
  focus := ReleaseOrder;
end;

startstate "counts"
begin
  reset();
  focus := Counts;
end;

-- Lookup port

ruleset b: bank_t do
  rule "accept lookup"
    order_count < LOOKUP_LIMIT
    & !lookup_stall()
    & read_room(b)
    & bank[b].input_count < input_depth(b)
  ==>
  begin
    bank[b].input[bank[b].input_count].lookup := true;
    bank[b].input[bank[b].input_count].has_update := false;
    bank[b].input[bank[b].input_count].before_release := false;
    bank[b].input_count := bank[b].input_count + 1;
    order[order_count] := b;
    order_count := order_count + 1;
  end;
end;

-- Update port

ruleset b: bank_t; buf: buf_t; op: op_t do
  rule "accept insert or delete"
    op != Wordline
    & (forall other: bank_t do update_credit[other] >= 1 end)
    & update_room(b)
  ==>
  var
    update: update_t;
  begin
    undefine update;
    update.op := op;
    update.buf := buf;
    push_update(b, update);
    update_credit[b] := update_credit[b] - 1;
  end;
end;

-- The staging manager never sets a buffer retained while its release is in
-- progress, because a bank that has passed the token would then count new
-- reads. It releases a buffer only after taking it out of the retained state.

ruleset buf: buf_t; state: state_t do
  rule "accept wordline state"
    (forall b: bank_t do update_credit[b] >= 1 & update_room(b) end)
    & !(state = Retained & release_busy & release_buf = buf)
  ==>
  var
    update: update_t;
  begin
    update.op := Wordline;
    update.buf := buf;
    update.state := state;
    for b: bank_t do
      push_update(b, update);
    end;
    last_state[buf] := state;
  end;
end;

-- Read complete port, into the decrement queue that the top keeps for each bank

ruleset b: bank_t; buf: buf_t do
  rule "accept read complete"
    outstanding[b][buf] > 0
    & forall other: bank_t do decrement_credit[other] >= 1 end
  ==>
  begin
    if bank[b].decrement_count = DECREMENT_DEPTH then
      error "decrement queue overflow";
    end;
    bank[b].decrements[bank[b].decrement_count] := buf;
    bank[b].decrement_count := bank[b].decrement_count + 1;
    decrement_credit[b] := decrement_credit[b] - 1;
    outstanding[b][buf] := outstanding[b][buf] - 1;
  end;
end;

-- Release port

ruleset buf: buf_t do
  rule "accept release"
    !release_busy & last_state[buf] != Retained
  ==>
  begin
    if chain[0].valid then
      error "release token still on the first link";
    end;
    release_busy := true;
    release_buf := buf;
    chain[0].valid := true;
    chain[0].buf := buf;
    for b: bank_t do
      for i: 0..INPUT_DEPTH - 1 do
        if i < bank[b].input_count then
          bank[b].input[i].before_release := true;
        end;
      end;
    end;
  end;
end;

rule "grant"
  chain[2].valid
==>
var
  buf: buf_t;
begin
  buf := chain[2].buf;
  if !release_busy | release_buf != buf then
    error "grant without a matching release";
  end;

  for b: bank_t do
    assert bank[b].count[buf] = 0 "grant while a count is held";
    assert outstanding[b][buf] = 0 "grant while a read is outstanding";
    assert !retained_result_pending(b, buf) "grant while a retained result is in flight";
  end;

  chain[2].valid := false;
  undefine chain[2].buf;
  release_busy := false;
  undefine release_buf;
end;

-- Bank input

ruleset b: bank_t do
  rule "bank takes its input"
    bank[b].input_count > 0
  ==>
  var
    input: bundle_t;
    entry: entry_t;
    read: read_t;
  begin
    input := bank[b].input[0];
    for i: 0..INPUT_DEPTH - 1 do
      if i + 1 < bank[b].input_count then
        bank[b].input[i] := bank[b].input[i + 1];
      end;
    end;
    bank[b].input_count := bank[b].input_count - 1;
    undefine bank[b].input[bank[b].input_count];

    if input.lookup then
      if work_waiting(b) then
        if bank[b].wait = WAIT_LIMIT then
          error "bank work waited past its bound";
        end;
        bank[b].wait := bank[b].wait + 1;
      end;

      -- queued updates are forwarded to the lookup
      entry := bank[b].entry;
      for i: 0..UPDATE_DEPTH - 1 do
        if i < bank[b].update_count then
          entry := apply(entry, bank[b].updates[i]);
        end;
      end;
      assert same_entry(entry, bank[b].shadow) "lookup does not see exactly the earlier updates";

      undefine read;
      read.result.entry := entry;
      read.result.kind := Miss;
      if entry.valid then
        if bank[b].descriptor[entry.buf] = Retained then
          read.result.kind := RetainedSlot;
        end;
      end;
      read.increment := read.result.kind = RetainedSlot;

      if bank[b].read_count = LOOKUP_LIMIT then
        error "read stage overflow";
      end;
      bank[b].reads[bank[b].read_count] := read;
      bank[b].read_count := bank[b].read_count + 1;
    end;

    if input.has_update then
      if input.update.op = Wordline then
        bank[b].descriptor[input.update.buf] := input.update.state;

        -- a state update of the buffer starts the check again
        if bank[b].token.valid & bank[b].token.buf = input.update.buf then
          bank[b].check.step := CheckDescriptor;
          undefine bank[b].check.reads_before;
        end;
      else
        if bank[b].update_count = UPDATE_DEPTH then
          error "update queue overflow";
        end;
        bank[b].shadow := apply(bank[b].shadow, input.update);
        bank[b].updates[bank[b].update_count] := input.update;
        bank[b].update_count := bank[b].update_count + 1;
      end;
    end;
  end;
end;

-- Count increments land in lookup order, ahead of any decrement

ruleset b: bank_t do
  rule "increment lands"
    bank[b].read_count > 0 & bank[b].reads[0].increment
  ==>
  var
    buf: buf_t;
  begin
    buf := bank[b].reads[0].result.entry.buf;
    if bank[b].count[buf] = COUNT_MAX then
      error "count wraps";
    end;
    bank[b].count[buf] := bank[b].count[buf] + 1;
    bank[b].reads[0].increment := false;
  end;
end;

-- Result merge in acceptance order

rule "result to host"
  order_count > 0
  & bank[order[0]].read_count > 0
  & !bank[order[0]].reads[0].increment
==>
var
  b: bank_t;
  result: result_t;
begin
  b := order[0];
  result := bank[b].reads[0].result;
  for i: 0..LOOKUP_LIMIT - 1 do
    if i + 1 < bank[b].read_count then
      bank[b].reads[i] := bank[b].reads[i + 1];
    end;
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  bank[b].read_count := bank[b].read_count - 1;
  undefine bank[b].reads[bank[b].read_count];
  if bank[b].token.valid & bank[b].check.step = CheckCount then
    if bank[b].check.reads_before > 0 then
      bank[b].check.reads_before := bank[b].check.reads_before - 1;
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];

  if result.kind = RetainedSlot then
    if outstanding[b][result.entry.buf] = COUNT_MAX then
      error "host holds more reads than a count can hold";
    end;
    outstanding[b][result.entry.buf] := outstanding[b][result.entry.buf] + 1;
  end;
end;

-- Free slots: work that needs a cycle with no lookup in the bank

ruleset b: bank_t do
  rule "apply queued update"
    bank[b].update_count > 0
  ==>
  begin
    bank[b].entry := apply(bank[b].entry, bank[b].updates[0]);
    for i: 0..UPDATE_DEPTH - 1 do
      if i + 1 < bank[b].update_count then
        bank[b].updates[i] := bank[b].updates[i + 1];
      end;
    end;
    bank[b].update_count := bank[b].update_count - 1;
    undefine bank[b].updates[bank[b].update_count];
    update_credit[b] := update_credit[b] + 1;
    bank[b].wait := 0;
  end;

  rule "apply decrement"
    bank[b].decrement_count > 0
  ==>
  var
    buf: buf_t;
  begin
    buf := bank[b].decrements[0];
    if bank[b].count[buf] = 0 then
      error "decrement of a zero count";
    end;
    bank[b].count[buf] := bank[b].count[buf] - 1;
    for i: 0..DECREMENT_DEPTH - 1 do
      if i + 1 < bank[b].decrement_count then
        bank[b].decrements[i] := bank[b].decrements[i + 1];
      end;
    end;
    bank[b].decrement_count := bank[b].decrement_count - 1;
    undefine bank[b].decrements[bank[b].decrement_count];
    decrement_credit[b] := decrement_credit[b] + 1;
    bank[b].wait := 0;
  end;

  rule "token arrives"
    chain[b].valid
  ==>
  begin
    if bank[b].token.valid then
      error "second release token in a bank";
    end;
    bank[b].token := chain[b];
    bank[b].check.step := CheckDescriptor;
    undefine bank[b].check.reads_before;
    chain[b].valid := false;
    undefine chain[b].buf;
  end;

  -- Each read uses a slot, so it resets the wait. A retained descriptor
  -- leaves the check waiting for a state update of its buffer.
  rule "release check reads the descriptor"
    bank[b].token.valid & bank[b].check.step = CheckDescriptor
  ==>
  begin
    if bank[b].descriptor[bank[b].token.buf] = Retained then
      bank[b].check.step := MarkWait;
    else
      bank[b].check.step := CheckCount;
      bank[b].check.reads_before := bank[b].read_count;
    end;
    bank[b].wait := 0;
  end;

  rule "release check reads the count"
    bank[b].token.valid & bank[b].check.step = CheckCount
  ==>
  var
    buf: buf_t;
  begin
    buf := bank[b].token.buf;
    if !increment_pending(b, buf, bank[b].check.reads_before)
       & bank[b].count[buf] = 0 then
      bank[b].check.step := CountRead;
      undefine bank[b].check.reads_before;
    end;
    bank[b].wait := 0;
  end;

  rule "release check passes"
    bank[b].token.valid & bank[b].check.step = CountRead & !release_fenced(b)
  ==>
  begin
    if chain[b + 1].valid then
      error "release token already on the next link";
    end;
    chain[b + 1] := bank[b].token;
    bank[b].token.valid := false;
    undefine bank[b].token.buf;
    bank[b].check.step := CheckDescriptor;
  end;
end;

-- Properties

invariant "credits match queue contents"
  forall b: bank_t do
    update_credit[b] + bank[b].update_count + bucket_updates_waiting(b) = UPDATE_DEPTH
    & decrement_credit[b] + bank[b].decrement_count = DECREMENT_DEPTH
  end;

liveness "every release is granted"
  !release_busy;
