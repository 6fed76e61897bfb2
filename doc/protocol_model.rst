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
result goes to the host. Read completes go through a decrement queue that the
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
decrement rides along with an increment to the same word. A release check
reads the descriptor in a free descriptor cycle and the count in a later free
count cycle. It passes if the descriptor is not retained and the count is
zero, and otherwise starts again. A regfile read in the cycle that writes the
same lane returns an undefined value, and the model stops if such a value is
ever used.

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
       reference count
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
of each run.

.. list-table::
   :header-rows: 1

   * - Model
     - Start state
     - States
     - Run time
   * - message model
     - release order
     - 1,297,471
     -
   * -
     - counts
     - 6,069,356
     -
   * -
     - both
     - 7,366,827
     - 166 s
   * - pipeline model
     - bucket side
     - 2,109,732
     -
   * -
     - count side
     - 1,209,044
     -
   * -
     - hot count side
     - 56,028
     -
   * -
     - all three
     - 3,374,804
     - 157 s

Repeated runs took up to 177 s and 200 s, depending on the other load.
Generating and compiling each verifier takes about 15 s more.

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
   in bank 0 the same failure followed from a legal sequence. We fixed it in
   the model by letting a bank check the token only after every update
   accepted before the release has reached it. In the unit the restart of the
   check on a state update of its buffer, described under Release, plays that
   part. It is enough only if no check can finish before such an update
   reaches the write buffer.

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
   retained between its release request and the grant. The interface does not
   say so yet.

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
   511, where the interface asks for a miss. The pipeline model does not check
   a lookup while a dropped insert of its key is queued. The bench run
   ``+test=stash`` covers the case.

Delete queued behind a dropped copy
   The all-ones key of bucket 0 stood in a way with buffer 0, and the stash was
   full. An all-ones insert of that key was dropped, so the way kept buffer 0,
   and a delete of the all-ones word followed it in the queue. A lookup of the
   key was forwarded the insert and then the delete, and missed. The interface
   ("Kilwinning-RRU interface, Order") allows only the dropped entry or the
   entry before the insert. In the unit the bank decides the drop itself when
   nothing is queued ahead of the insert, so the case needs one more
   operation ahead of it.

   Directed test: in bank b, store the all-ones key of bucket u with buffer D
   and page Q (not 511 and 3), and fill the stash to one free entry. At edge n
   insert an all-ones entry of another bucket of bank b, which takes the last
   entry. At n+1 insert the all-ones word for the key of bucket u (buffer 511,
   page 3). At n+2 delete the same word. Send a lookup to bank b at every edge,
   so that the queue waits, and look up the key of bucket u at n+3 to n+8. The
   interface allows (D, Q) or (511, 3) and then (D, Q) once the queue has
   drained, and ``stash_full`` is set. A miss means that either the exception
   in the interface must also allow the result of later deletes of the key, or
   the fold must change.

Decisions
---------

The models had to settle these points, which the plan leaves open. The RTL and
the testbench must keep them or show that the unit does not need them.

* A bank checks the token only after every update accepted before the release
  has reached it (first finding).
* The increment of a retained hit lands before its result leaves the unit.
  Otherwise a read complete can overtake it, the decrement meets a zero count,
  and the count never returns to zero. The increment starts at edge 7 and the
  result leaves at edge 12, so the count pipeline must land it within five
  edges.
* A failing release check counts as progress, because it used its slot. A
  release waiting on reads therefore slows a hot bank by one cycle in nine and
  does not stop it.
* At the count slot an increment goes first and carries a waiting decrement.
  A release check that has read its descriptor takes a free count slot before
  a decrement that would go alone.
* A regfile returns the old value of a lane that is not written in the cycle
  of the read. A lane written in that cycle must come from forwarding (counts)
  or must not be written (descriptors). If the regfile model returns an
  unknown word for any read during a write, the count forwarding must cover
  the whole word.
* Queued inserts and deletes are forwarded in order, the youngest insert
  counting as stored. This gives the two stash-full findings.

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
   * - no fence before the release check
     - message
     - grant while a retained result is in flight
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

With the fence in place, a release check blind to the descriptor passes the
message model. Its staging manager sends a release only after the mark, and
the fence then ensures that the bank sees that mark. The pipeline model lets a
release come first and catches it.
