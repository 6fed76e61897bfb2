-- Release and ordering protocol of the redirect unit, message level

const
  -- The flag leaves room for every lookup in flight, as 240 does for 15 in
  -- the unit: COUNT_MAX = COUNT_FLAG + LOOKUP_LIMIT - 1.
  COUNT_MAX: 2;
  COUNT_FLAG: 1;
  LOOKUP_LIMIT: 2;

  -- A bank with waiting work takes at most SLOT_AGE - 1 lookups before it
  -- requests a slot, and then the lookups already accepted.
  SLOT_AGE: 2;
  WAIT_LIMIT: 3;

  UPDATE_DEPTH: 1;
  DECREMENT_DEPTH: 1;

type
  -- bank 0 takes the token first, as bank 3 does in the unit, and each bank
  -- holds one LPN
  bank_t: 0..1;
  buf_t: scalarset(2);
  count_t: 0..COUNT_MAX;
  seq_t: 0..LOOKUP_LIMIT - 1;
  state_t: enum { Empty, Retained };
  kind_t: enum { Miss, RetainedSlot };
  op_t: enum { Insert, Delete, Wordline };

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
    seq: seq_t;
    has_update: boolean;
    update: update_t;
  end;

  result_t: record
    entry: entry_t;
    kind: kind_t;
    seq: seq_t;
  end;

  read_t: record
    result: result_t;
    increment: boolean;
  end;

  token_t: record
    valid: boolean;
    buf: buf_t;
  end;

  bank_state_t: record
    input: bundle_t;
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
    wait: 0..WAIT_LIMIT;
  end;

var
  bank: array [bank_t] of bank_state_t;

  -- top
  update_credit: array [bank_t] of 0..UPDATE_DEPTH;
  decrement_credit: array [bank_t] of 0..DECREMENT_DEPTH;
  order: array [0..LOOKUP_LIMIT - 1] of bank_t;
  order_count: 0..LOOKUP_LIMIT;
  next_seq: seq_t;
  release_busy: boolean;
  release_buf: buf_t;

  -- chain links: top to bank 0, bank 0 to bank 1, bank 1 to top
  chain: array [0..2] of token_t;

  -- host and staging manager
  outstanding: array [bank_t] of array [buf_t] of count_t;
  expect_seq: seq_t;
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

function bucket_update_waiting(b: bank_t): 0..1;
begin
  if bank[b].input.has_update & bank[b].input.update.op != Wordline then
    return 1;
  end;
  return 0;
end;

function increment_pending(b: bank_t; buf: buf_t): boolean;
begin
  return exists i: 0..LOOKUP_LIMIT - 1 do
    i < bank[b].read_count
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

function work_waiting(b: bank_t): boolean;
begin
  return bank[b].update_count > 0
    | bank[b].decrement_count > 0
    | bank[b].token.valid;
end;

function lookup_stall(): boolean;
begin
  return exists b: bank_t do
    bank[b].wait >= SLOT_AGE
    | exists buf: buf_t do bank[b].count[buf] >= COUNT_FLAG end
  end;
end;

procedure clear_input(b: bank_t);
begin
  undefine bank[b].input;
  bank[b].input.lookup := false;
  bank[b].input.has_update := false;
end;

startstate "reset"
begin
  for b: bank_t do
    clear_input(b);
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
    bank[b].wait := 0;

    update_credit[b] := UPDATE_DEPTH;
    decrement_credit[b] := DECREMENT_DEPTH;
  end;

  undefine order;
  order_count := 0;
  next_seq := 0;
  release_busy := false;
  undefine release_buf;
  for link: 0..2 do
    chain[link].valid := false;
    undefine chain[link].buf;
  end;

  expect_seq := 0;
  for buf: buf_t do
    last_state[buf] := Empty;
  end;
end;

-- Lookup port

ruleset b: bank_t do
  rule "accept lookup"
    order_count < LOOKUP_LIMIT
    & !lookup_stall()
    & !bank[b].input.lookup
    & !bank[b].input.has_update
  ==>
  begin
    bank[b].input.lookup := true;
    bank[b].input.seq := next_seq;
    order[order_count] := b;
    order_count := order_count + 1;
    next_seq := (next_seq + 1) % LOOKUP_LIMIT;
  end;
end;

-- Update port

ruleset b: bank_t; buf: buf_t; op: op_t do
  rule "accept insert or delete"
    op != Wordline
    & (forall other: bank_t do update_credit[other] >= 1 end)
    & !bank[b].input.has_update
  ==>
  begin
    bank[b].input.has_update := true;
    bank[b].input.update.op := op;
    bank[b].input.update.buf := buf;
    update_credit[b] := update_credit[b] - 1;
  end;
end;

-- The staging manager never puts a buffer back into the retained state while
-- its release is in progress, and releases only a buffer that it has taken
-- out of the retained state. Without either rule a bank can pass the token
-- on a stale descriptor, and the grant comes with a read outstanding.

ruleset buf: buf_t; state: state_t do
  rule "accept wordline state"
    (forall b: bank_t do update_credit[b] >= 1 & !bank[b].input.has_update end)
    & !(state = Retained & release_busy & release_buf = buf)
  ==>
  begin
    for b: bank_t do
      bank[b].input.has_update := true;
      bank[b].input.update.op := Wordline;
      bank[b].input.update.buf := buf;
      bank[b].input.update.state := state;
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
    bank[b].input.lookup | bank[b].input.has_update
  ==>
  var
    input: bundle_t;
    entry: entry_t;
    read: read_t;
  begin
    input := bank[b].input;
    clear_input(b);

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
      read.result.seq := input.seq;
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
  order_count := order_count - 1;
  undefine order[order_count];

  assert result.seq = expect_seq "result out of order";
  expect_seq := (expect_seq + 1) % LOOKUP_LIMIT;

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
    chain[b].valid := false;
    undefine chain[b].buf;
  end;

  -- A failing check still uses the slot, so it resets the wait.
  rule "release check"
    bank[b].token.valid
  ==>
  var
    buf: buf_t;
  begin
    buf := bank[b].token.buf;
    if bank[b].descriptor[buf] != Retained
       & !increment_pending(b, buf)
       & bank[b].count[buf] = 0 then
      if chain[b + 1].valid then
        error "release token already on the next link";
      end;
      chain[b + 1] := bank[b].token;
      bank[b].token.valid := false;
      undefine bank[b].token.buf;
    end;
    bank[b].wait := 0;
  end;
end;

-- Properties

invariant "credits match queue contents"
  forall b: bank_t do
    update_credit[b] + bank[b].update_count + bucket_update_waiting(b) = UPDATE_DEPTH
    & decrement_credit[b] + bank[b].decrement_count = DECREMENT_DEPTH
  end;

liveness "every release is granted"
  !release_busy;

liveness "the unit drains"
  order_count = 0
  & forall b: bank_t do
      !bank[b].input.lookup
      & !bank[b].input.has_update
      & bank[b].update_count = 0
      & bank[b].decrement_count = 0
    end;
