Protocol model
==============

The release chain and the order rule are where a race in the unit returns
stale data or frees a buffer that the host is still reading, so we check them
in Murphi. Two small models live in ``model/``. The message model follows the
top, two banks, the host and the staging manager. The pipeline model follows
one bank cycle by cycle, with its SRAMs, queues and forwarding paths.
``make model`` generates a verifier for each with rumur (Debian package
``rumur``) on four threads, compiles it with ``cc -O2 -mcx16`` and runs it. The
target fails on any violation and is not part of CI.

Message model
-------------

``model/rru_protocol.m`` has two banks, two buffers and one LPN in each bank.
Bank 0 takes the release token first, as bank 3 does in the unit, and bank 1
hands it back to the top. Every message can be delayed by any amount, so the
model also covers timings that the unit cannot produce. What reaches a bank in
one cycle is a bundle of at most one lookup and one update. The lookup is taken
ahead of the update, so a lookup never sees an update accepted in its own
cycle.

A bank queues inserts and deletes and forwards them to lookups. It writes
wordline states into its descriptor replica when they arrive, and it keeps a
count for each buffer. The increment of a retained hit lands before the
result goes to the host.

The release check takes three steps, as in the bank. It reads the
descriptor, then reads the count, and then passes the token on. A retained
descriptor makes it wait for a state update of its buffer, and a count that
is not zero makes it read the count again. The count read sees the increments
of the lookups that read the descriptor before the check did. A state update
of the buffer that reaches the bank during the check starts it again from the
descriptor read. The token can reach a bank ahead of state updates accepted
before the release, so the descriptor read may come before them. The pass
cannot, because in the unit the check takes longer than their lead (see
`Findings`_), and the model holds the pass until they have arrived. Read completes go through a decrement queue that the
top keeps for the bank. Queued updates, decrements and release checks need a
free slot. A bank that has taken two lookups while such work waits makes the
top stop accepting lookups until the work has had its slot. A message that the
receiving state does not expect is an error, for example a second token in a
bank, a grant with no release in progress, or a decrement of a zero count.

The model runs from two start states, because one state space with both
features did not fit in five minutes:

* *Release order.* Bank 0 holds two cycles of input, so that the token can
  overtake two state updates on their way to it. The host holds at most one
  retained read in the whole unit.
* *Counts.* Every bank input holds one cycle. The host can hold one read of
  bank 1 and three of bank 0, which is one more than a count can reach, so only
  the flag keeps the count from wrapping.

.. list-table:: Scale of the message model
   :header-rows: 1

   * - Item
     - Unit
     - Model
   * - banks on the chain
     - 8
     - 2
   * - buffers, LPNs
     - 512, 2\ :sup:`32`
     - 2, one per bank
   * - count, flag
     - 8 bits, 240
     - 0 to 2, 2
   * - lookups in flight
     - up to 15 after the flag rises
     - 1
   * - slot request
     - after 8 cycles
     - after 2 lookups
   * - insert and delete queue, decrement queue
     - 8, 8
     - 1, 1
   * - descriptor states
     - empty, retained, SLC copy, done
     - retained and one state for the rest

The flag leaves room for the lookups in flight, as 240 leaves 15 in the unit,
so the largest count is the flag plus the lookups in flight, less one.

Pipeline model
--------------

``model/rru_bank_pipeline.m`` is one bank, stepped one clock at a time. In
each cycle the environment chooses a lookup and one other input (an insert, a
delete, a wordline state, a read complete or a release token). The top answers
``cnt_high`` and ``slot_req`` in the next cycle, where the unit takes about
six. Stages that only delay are left out, and reads and writes of each table
keep their order.

.. list-table:: Stages of the pipeline model
   :header-rows: 1

   * - Cycle
     - Unit edge
     - Work
   * - 0
     - 3 to 5
     - bucket SRAM read, compare with the stash and the queued inserts and
       deletes of the same bucket and key, which are applied in order
   * - 1
     - 6
     - descriptor read of the found buffer, with the write buffer forwarded,
       and the write of a wordline state that came with the lookup
   * - 2
     - 7
     - kind decided and checked, count op started, count word read
   * - 3
     -
     - new count, forwarded from the op being written and from the op written
       in the cycle of the read
   * - 4
     -
     - lane-masked count write

An insert or delete is applied one at a time. Its whole bucket is read in a
free SRAM cycle, and the changed way and the stash are written in a later free
cycle. It stays in the queue, and is forwarded, until that write. A descriptor
write that meets a read of its word waits in the write buffer. A waiting
decrement rides along with an increment to the same word. A regfile read in
the cycle that writes the same lane returns an undefined value, and the model
stops if such a value is ever used.

A release check reads the descriptor in a free descriptor cycle and the count
in a later free count cycle. It passes if the descriptor is not retained and
the count is zero. With a retained descriptor it waits for a state update of
its buffer, and with a count above zero it reads the descriptor again. A state
update of the buffer starts the check again as it enters the write buffer,
and a count read still in flight is then dropped. The release may arrive in
the cycle before a state update that was accepted ahead of it, which can set
the buffer retained. That is the lead of the token over the updates at bank 3,
where the token is in the input register at edge r+1 for a release accepted at
edge r, and an update accepted at r-1 at edge r+2.

.. list-table:: Scale of the pipeline model
   :header-rows: 1

   * - Item
     - Unit
     - Model
   * - buckets, ways
     - 256, 8 (4 in each SRAM)
     - 2, 2 (1 in each SRAM)
   * - stash entries
     - 32
     - 1
   * - keys
     - 2\ :sup:`21`
     - A, B and the all-ones key in bucket 0, the all-ones key in bucket 1
   * - buffers
     - 512
     - 0 and 511, with the page folded into the buffer
   * - descriptors and counts in a word
     - 2 and 8
     - both buffers in one word
   * - insert and delete queue, decrement queue
     - 8, 8
     - 2, 1
   * - count, flag
     - 8 bits, 240
     - 0 to 5, 1 (2 on the hot count side)
   * - slot request
     - after 8 cycles, or with 5 queued updates
     - after 2 cycles, or with a full queue

The all-ones word is the all-ones key with buffer 511. The largest count is the
flag plus 4, because after the flag register is set the lookups at cycles 0 to
2 and the op at cycle 3 can still raise a count.

The bucket side and the count side of a bank meet only in the buffer that a
lookup finds, so they run from separate start states:

* *Bucket side.* The environment sends lookups, inserts and deletes of the
  four LPNs. Every descriptor stays empty.
* *Count side.* The environment sends wordline states, read completes and
  release tokens, and each lookup finds a buffer of its choosing, or misses.
  This covers every content of the table.
* *Hot count side.* As the count side, with the flag at 2, so that misses can
  keep the bank busy while a read is held. The host holds one retained read at
  a time.

Checks
------

Both models check the following properties in every reachable state.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - at a grant, no bank holds a count for the buffer, the host holds no read
       of it, and no retained result for it is on its way
     - at a grant, the reference count and the reads held are zero, no
       retained hit is in flight, and no lookup in flight can still read the
       buffer as retained
   * - data
     - a lookup's entry equals the entry with every earlier update applied at
       the bank input
     - a lookup's entry and kind equal those of a reference table and
       descriptor updated at acceptance, and every count written equals a
       reference count. While a dropped insert of its key is queued, a lookup
       may instead return the reference entry with that insert stored and the
       later queued updates of the key applied, as the interface allows
   * - order
     - inserts and deletes apply in acceptance order, and the same-cycle rule
       holds by construction
     - same, at the cycle of the SRAM read
   * - no wrap
     - ``count wraps`` error on an increment at the largest count
     - same, at the compute stage
   * - deadlock
     - rumur's deadlock check, and the liveness property that from every state
       a grant of the release in progress can still be reached
     - same
   * - bounded wait
     - a bank takes at most 2 lookups while its work waits
     - an update, a decrement and a release check each wait at most 3 cycles
       for a slot (the model finds no longer wait, and a limit of 2 fails)
   * - credits
     - the credits of each bank equal the free places of its queues
     - not checked (the update port is ready only with a free queue place)

Size and run time
-----------------

These figures come from ``make model`` on the 15-core build machine with four
verifier threads, while other jobs ran on it. The liveness property takes most
of each run. The counts for each start state come from copies of the models
with the other start states removed, and they add up to the totals.

.. list-table::
   :header-rows: 1

   * - Model
     - Start state
     - States
     - Run time
   * - message model
     - release order
     - 2,247,141
     -
   * -
     - counts
     - 9,391,012
     -
   * -
     - both
     - 11,638,153
     - 254 s
   * - pipeline model
     - bucket side
     - 2,109,732
     -
   * -
     - count side
     - 1,519,816
     -
   * -
     - hot count side
     - 48,216
     -
   * -
     - all three
     - 3,677,764
     - 227 s

Direct runs of the same verifiers under a heavier load took 295 s and 259 s.
Generating and compiling each verifier takes about 15 s more. Before the
release check was split into its steps with the restart, the models had
7,366,827 and 3,374,804 states and took 166 s and 157 s. The hot count side
shrank from 56,028 states, probably because a check that finds the buffer
retained now waits for a state update instead of reading the descriptor
again.

What the models leave out
-------------------------

* The SLC copy and done states, SLC addresses, tags and pages (folded into the
  buffer). They change what a result carries, not who owns a buffer.
* The hash. Each LPN has a fixed bank, bucket and key.
* The margin of three credits behind ``upd_ready`` and ``rdc_ready`` (design
  review R3). Both models charge a credit when the update is accepted.
* Resets, the SRAM clear, the ring and the seed.
* In the message model, more than one lookup in flight, so result order
  across banks is not checked.
* In the message model, a release sent before its mark. The pipeline model
  covers that case in one bank.
* In the pipeline model, the chain. Bucket updates and count traffic never
  meet in one run, because they share no table.
* A read complete to a count word that no increment is using. Both buffers
  share one word in the pipeline model, so a decrement always rides along and
  never needs a slot request of its own.
* The bank's refinement that decides the drop of an insert when nothing is
  queued ahead of it. The pipeline model forwards every queued insert.
* In the pipeline model, the first descriptor read of a check that starts
  right after a state update. The model reads one cycle later after the token
  than the bank does, so it always sees that update, where the bank relies on
  the restart.
* A slot request per needed slot. Both models request a slot in every cycle in
  which work has waited too long, which gives more bubbles, never fewer.

Findings
--------

The models met four counterexamples on the protocol as planned. Each is a case
that the testbench must cover, and it is given here with the operations to
send and the outcome to expect. LPN X hashes to bank 3 with buffer B, page 0,
and Y hashes to bank 7 with buffer B, page 1. Edges are acceptance edges at the
top ports.

Release token ahead of state updates
   The message model first found this with a release sent right after B was
   set retained, with no mark between. The token reached bank 0 before the
   retained state did and passed on the older state. A lookup then took a
   retained slot in bank 0 after the token had left. With two cycles of input
   in bank 0 the same failure followed from a legal sequence. The model first
   let a bank check the token only after every update accepted before the
   release had reached it. In the unit the check does start earlier, and the
   restart on a state update of its buffer has to cover the gap.

   The RTL needs no change, because no check can pass before such an update
   reaches the write buffer. Take bank 3 and a release accepted at edge r.
   The token is in the bank's input register at r+1, the check leaves idle at
   r+2 and makes its first descriptor read at r+3 at the earliest. The
   descriptor is in its register at r+4, the count read follows at r+6, its
   result at r+7, and the token is passed at r+8 at the earliest. A state
   update accepted at edge u is in the bank's input register at u+3, leaves
   the three-cycle delay in the cycle after u+6, where it restarts a check of
   its buffer, and is in the write buffer at u+7. For u = r-1 that is the
   cycle after r+5, while the check is still running. An update accepted at
   r-4 or earlier is in the write buffer by the first read at r+3, and the
   read forwards it. The restart takes priority over a passing count
   result in the same cycle. Every later bank gets the token at least eight
   edges later and the updates at the same edge as bank 3.

   A directed simulation of the top confirmed it. It set a buffer retained,
   looked up X or Y with the mark one to three cycles later, and sent the
   release zero to six cycles after the mark, with and without lookups of a
   third page of bank 3 in every cycle (84 cases), and ran the second
   directed test below once. Of 680 checks in the eight banks, 37 made their
   first descriptor read before an earlier state update of their buffer had
   arrived. None passed on such a read, every lookup of X or Y returned a
   retained slot, and no grant came before the read complete. With the
   restart removed from a copy of the RTL, the first case already failed:
   bank 3 passed the token on a read that missed the retained state, and the
   grant came with the read of X outstanding. The simulation is not part of
   the repository, and the directed tests below are for the testbench
   (``+test=release_fence``). Both models now check the restart as the bank
   does it.

   Directed test: insert X and Y. At edge n send wordline state (B, retained).
   At edge n+1 send a lookup of X together with wordline state (B, SLC copy).
   At edge n+2 send the release of B. The lookup of X returns kind retained
   slot, because it does not see the state update of its own edge.
   ``rls_gnt_valid`` for B must stay low until the read complete for (bank 3,
   B) has been accepted, and must then pulse. Repeat with the release at
   n+3 to n+6, and with the lookup of Y in place of X.

   Second directed test, for a release sent before its mark: at edge n send
   wordline state (B, retained), at n+1 the release of B, lookups of X at n+2
   and n+3, and wordline state (B, SLC copy) at n+6. Both lookups return kind
   retained slot. There is no grant before the state update, and none before
   both read completes for (bank 3, B) have been accepted.

Buffer set retained during its release
   The release of B was accepted, then B was set retained and X inserted with
   buffer B. A lookup of X took a retained slot in bank 0 after the token had
   passed bank 0, and the grant came with that read outstanding. No bank can
   catch this, because the state update comes after the release. The model
   therefore takes it as a rule for the staging manager: a buffer is never set
   retained between its release request and the grant. The interface now
   states the rule under Release and leaves the unit's behaviour undefined
   when it is broken. The RTL is unchanged. Without the rule the message model
   fails as before. The pipeline model passes without it, because in one bank
   the restart catches the state update before the pass. Only a bank that the
   token has already left cannot.

   Directed test: the testbench's staging manager keeps this rule, and its
   reference model flags any stimulus that breaks it. Keep the release of B
   waiting on an outstanding read of Y, then set buffer C retained and look up
   a page of C in bank 3. The lookup returns kind retained slot for C, the
   count of C in bank 3 becomes 1, and the grant of B follows the read
   complete of Y.

Dropped insert forwarded to a lookup
   This is design review R15, found here independently. With one stash entry,
   an all-ones insert in bucket 0 took the stash, and the all-ones insert in
   bucket 1 in the next cycle was dropped when applied. A lookup of the second
   key in the cycle after its insert was forwarded the insert and hit buffer
   511, where the interface asks for a miss. While a dropped insert of its
   key is queued, the pipeline model now checks a lookup against the
   exception in the interface (see the next finding). The bench run
   ``+test=stash`` covers the case.

Delete queued behind a dropped copy
   The all-ones key of bucket 0 stood in a way with buffer 0, and the stash was
   full. An all-ones insert of that key was dropped, so the way kept buffer 0,
   and a delete of the all-ones word followed it in the queue. A lookup of the
   key was forwarded the insert and then the delete, and missed. The interface
   ("Kilwinning-RRU interface, Order") then allowed only the dropped entry or
   the entry before the insert. In the unit the bank decides the drop itself
   when nothing is queued ahead of the insert, so the case needs one more
   operation ahead of it.

   The exception now allows the result of the later queued updates of the key
   applied with or without the dropped insert, for the same 64 cycles, so the
   miss is allowed and the fold is unchanged. A directed simulation of the
   test below in bank 5 (D = 20, Q = 1, buffers 20 and 511 in the SLC copy
   state so that a hit shows its buffer) returned (511, 3) for the lookup at
   n+2, which does not see the delete, and a miss at n+3 to n+11. After the
   queue had drained the lookup returned (20, 1), ``stash_full`` was set,
   the stash held 48 entries, and the delete-miss counter had gone from 0 to
   1, since the delete met (D, Q) when it was applied.

   Directed test: in bank b, store the all-ones key of bucket u with buffer D
   and page Q (not 511 and 3), and fill the stash to one free entry. At edge n
   insert an all-ones entry of another bucket of bank b, which takes the last
   entry. At n+1 insert the all-ones word for the key of bucket u (buffer 511,
   page 3). At n+2 delete the same word. Send a lookup to bank b at every edge,
   so that the queue waits, and look up the key of bucket u at n+2 to n+8.
   The interface allows (D, Q) or (511, 3) at n+2, and (D, Q) or a miss from
   n+3 on. Once the queue has drained the lookup returns (D, Q), ``stash_full``
   is set and the delete-miss counter has grown by one.

Decisions
---------

The models had to settle these points, which the plan leaves open. The RTL and
the testbench must keep them or show that the unit does not need them.

* A bank may read the descriptor for the token before every update accepted
  before the release has reached it. A state update of the buffer starts the
  check again, and the check cannot pass before those updates arrive (first
  finding).
* The staging manager never sets a buffer retained between its release
  request and the grant (second finding).
* The increment of a retained hit lands before its result leaves the unit.
  Otherwise a read complete can overtake it, the decrement meets a zero count,
  and the count never returns to zero. The increment starts at edge 7 and the
  result leaves at edge 12, so the count pipeline must land it within five
  edges.
* A failing release check waits for a state update (buffer retained) or a
  decrement (count above zero) of its buffer before it reads again, so a
  release waiting on reads takes no slot from a hot bank.
* At the count slot an increment goes first and carries a waiting decrement.
  A release check that has read its descriptor takes a free count slot before
  a decrement that would go alone.
* A regfile returns the old value of a lane that is not written in the cycle
  of the read. A lane written in that cycle must come from forwarding (counts)
  or must not be written (descriptors). If the regfile model returns an
  unknown word for any read during a write, the count forwarding must cover
  the whole word.
* Queued inserts and deletes are forwarded in order, the youngest insert
  counting as stored. This gives the two stash-full findings, which the
  exception in the interface covers.

Checks seen to fail
-------------------

Each check was seen to fail on a deliberately wrong copy of a model, which is
not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Failure reported
   * - no forwarding of queued updates
     - both
     - lookup does not see exactly the earlier updates
   * - update of the same cycle forwarded
     - pipeline
     - lookup does not see exactly the earlier updates
   * - insert that reads one SRAM only
     - pipeline
     - lookup does not see exactly the earlier updates
   * - all-ones word written to a way
     - pipeline
     - lookup does not see exactly the earlier updates
   * - delete without a full match
     - pipeline
     - lookup does not see exactly the earlier updates
   * - stash compare without the bucket
     - pipeline
     - lookup does not see exactly the earlier updates
   * - no write-buffer forwarding
     - pipeline
     - lookup sees the wrong descriptor state
   * - descriptor written while the word is read
     - pipeline
     - read of an undefined value
   * - no forwarding from the op written in the cycle of the read
     - pipeline
     - read of an undefined value
   * - no forwarding from the op being written
     - pipeline
     - count pipeline lost an update
   * - flag one step too high
     - both
     - count wraps
   * - no slot requests
     - both
     - waited past its bound
   * - release check blind to pending increments
     - message
     - grant while a retained result is in flight
   * - release check blind to the count
     - message
     - grant while a count is held
   * - release check blind to the descriptor
     - pipeline
     - grant while a retained hit is in flight
   * - no restart of the check on a state update of its buffer
     - message
     - grant while a retained result is in flight
   * - no restart of the check on a state update of its buffer
     - pipeline
     - grant while a lookup can still take a retained slot
   * - check that passes before the updates accepted ahead of the release
       have arrived
     - message
     - grant while a retained result is in flight
   * - staging manager that sets a buffer retained during its release
     - message
     - grant while a retained result is in flight
   * - exception as it stood, with only the dropped entry or the entry
       before the insert
     - pipeline
     - lookup does not see exactly the earlier updates
   * - fold that skips a delete queued behind a dropped insert
     - pipeline
     - lookup does not see exactly the earlier updates
   * - result before its increment lands
     - message
     - decrement of a zero count
   * - decrements held while a bank holds the token
     - message
     - liveness property "every release is granted" violated
   * - failing release check that never retries
     - pipeline
     - liveness property "every release is granted" violated
   * - insert accepted without a credit
     - message
     - invariant "credits match queue contents"

The rows on the release check blind to pending increments, to the count and
to the descriptor were repeated on the models with the restart, with the same
results. A release check blind to the descriptor still passes the message
model (11,762,745 states). Its staging manager sends a release only after the
mark, and the restart and the timing of the pass then ensure that the bank
sees that mark. The pipeline model lets a release come first and catches it.
