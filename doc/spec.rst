============================
Kilwinning-RRU specification
============================

Kilwinning-RRU is the read-during-staging redirect unit of the QLC SSD
controller. A QLC wordline is programmed in two passes, and until its fine pass
has finished, the data of its pages is held in a retained buffer in controller
memory or in an SLC copy. The unit knows where each of these staged pages is.
For every host read it returns a retained-buffer slot, an SLC copy address or a
miss, and on a miss the read goes to the QLC page as usual.

The unit works for two clients. The host read pipeline sends lookups, and when
a read from a retained buffer has finished it sends a read complete. The
staging manager sends updates (insert, delete, wordline state) and asks for a
buffer to be released before it reuses it. A release is granted only when no
read of that buffer is outstanding, which is what the read reference counts
are for.

The unit accepts one lookup and one update per cycle at 850 MHz (1.176 ns) and
returns every result 12 cycles after acceptance, in acceptance order. The host
read pipeline allows at most 13. We build it in the ASAP7 PDK as eight
hardened hash banks around a common top, with 40 SRAMs in all. What is seen at the ports (bit layouts, order, ring protocol,
resets and bank ports) is specified in "Kilwinning-RRU interface", and this
document does not repeat it. A grade of release 1.1 at
1 GHz is specified in `The 1 GHz grade`_, and a smaller layout of release 1.1
in `The compact derivative`_.

Partitions and names
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - levels
     - ``rru_top`` (top, with the spine logic), ``rru_bank`` (hardened bank)
   * - bank instances
     - ``u_bank_0`` to ``u_bank_7``
   * - clocks
     - ``clk`` (850 MHz), ``ring_clk`` (100 MHz, asynchronous to ``clk``)
   * - reset ports
     - ``rst_n`` (core), ``ring_rst_n`` (ring)
   * - modes
     - ``func`` (``scan_en`` = 0), ``shift`` (scan shift, every clock at 100 MHz)
   * - corners
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), with 5% OCV
   * - lookup latency
     - ``LOOKUP_LATENCY`` = 12 cycles
   * - stash size
     - ``STASH_ENTRIES`` = 48 (16 to 48 accepted, see `Bank size`_)

The top holds the port registers, the hash, the update decode, one credit
counter per bank for updates and one for read completes, the lookup stall
logic, the start and end of the release chain, the ring's top node and the two
reset synchronizers. A bank holds one eighth of the staged pages (the pages
whose hash selects it), a full replica of the buffer descriptors, and the
counts for the reads that hit in it. The eight banks are identical. A bank has
no bank number and no parameter override, so one hardened layout serves all
eight places.

SRAMs, clock gates and synchronizers are used only through wrappers in
``rtl/common`` (``rru_ram_bucket``, ``rru_rf_desc``, ``rru_rf_count``,
``rru_clock_gate``, ``rru_reset_sync``, ``rru_sync_bit``, ``rru_sync_bus``).
The platform has no usable simulation model for the macros, so ``models/``
holds our own model of each under the macro's module name.

Data structures and memories
============================

A lookup hashes its 32-bit LPN with an invertible XOR-and-shift function of a
configured seed. The hash gives the bank (3 bits), the bucket (8 bits) and a
21-bit key, and because the function is invertible, bank, bucket and key
together identify the LPN. A bank therefore stores only the key. The hash is
given in "Kilwinning-RRU interface, Lookups".

An entry is a 32-bit word {key 21, buffer 9, page 2}. The all-ones word marks
an empty way.

.. list-table:: Memories of one bank
   :header-rows: 1
   :widths: 22 43 35

   * - Structure
     - Contents
     - Memory
   * - bucket table
     - 256 buckets of eight entries, ways 0 to 3 in one SRAM and 4 to 7 in the
       other, way w in bits 32w+31 to 32w of its half
     - 2 x ``fakeram_256x128`` (1RW)
   * - overflow stash
     - ``STASH_ENTRIES`` entries {valid, bucket, entry}, compared fully
       associatively
     - flops
   * - buffer descriptors
     - all 512 descriptors {state 2, SLC address 30}, two per 64-bit word
     - 2 x ``fakeregfile_128x64`` (1R1W)
   * - read reference counts
     - 512 counts of 8 bits, eight per 64-bit word, written with a lane mask
     - 1 x ``fakeregfile_64x64`` (1R1W)

Descriptor states are empty, retained, SLC copy and done. Every bank keeps the
same descriptors, because a wordline state update is sent to all banks. This
lets each bank decide a lookup's result locally, without a trip to a central
table.

After each core reset, a bank clears its memories with 256 writes (all ones in
every bucket row, zero in every descriptor and count word) and then raises
``init_done``. No port of the unit is ready until every bank has finished.

The regfile macros leave undefined what a read returns when the same edge
writes the word being read, and our models return X in that case. The design
avoids the case as described under `Updates`_ and `Counts`_. The bucket SRAMs
have a single port, so a read and a write to them never share a cycle.

Lookup pipeline
===============

An accepted lookup is never held inside the unit. It moves one stage per cycle,
so its latency is fixed. Lookups own the bucket SRAM read, the descriptor read
and the count increment slot of their bank. Edge 0 is the edge at which the
top's port register accepts the lookup.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Where
     - Work
   * - 0
     - top, west end
     - port registers
   * - 1
     - top, west end
     - hash to bank, bucket and key
   * - 2
     - top, spine column
     - column register above the bank pair
   * - 3
     - bank
     - input register, stash compare starts
   * - 4
     - bank
     - bucket SRAMs capture the address, stash match and the queued
       operations of the bucket and key registered
   * - 5
     - bank
     - 256-bit bucket word registered, queued operations folded
   * - 6
     - bank
     - eight-way compare and select, descriptor regfile captures the buffer
   * - 7
     - bank
     - descriptor registered, folded deletes applied, kind decided, count
       increment sent for a retained hit
   * - 8
     - bank
     - result register at the spine edge (zero when there is no result)
   * - 9
     - top, spine column
     - column capture
   * - 10
     - top
     - east-to-west merge, selected by the bank index carried in a delay line
       with the tag
   * - 11
     - top
     - spare wire stage
   * - 12
     - top, west end
     - ``lkup_rsp`` registers

The column registers at edges 2 and 9 are there for distance. The column of
the far bank pair (banks 3 and 7) is about 400 um from the west edge, and the
lookup gets a cycle for that wire apart from the hash at edge 1. Edge 11 gives
the way back the same allowance. Inside the bank the stages are set by the
macros. The bucket SRAM's clock to output is 218 ps and its setup 50 ps in the
typical view. Between edges 5 and 6 the eight-way compare and select must reach
the descriptor regfile's address pins. We expected this to be the bank's
longest path and planned each half of the compare beside its SRAM. In the
first bank placement (run bank-place-1) the placer put both halves in the
middle of the bank, and the path still had 451.8 ps of slack, so no region
holds them. The worst setup endpoint of the finished bank is the enable of a
stash clock gate instead, at +103.2 ps (run bank-route-3).

The result fields for a hit, a miss and an entry whose buffer is empty or done
are given in "Kilwinning-RRU interface, Lookups".

Updates
=======

The top decodes and hashes an update on the same stages as a lookup, so a
lookup and an update accepted on one edge reach the bank on one edge. Inserts
and deletes go to the target bank, and wordline state updates go to all eight.

Inserts and deletes
-------------------

A bank queues inserts and deletes (eight entries) and applies each as a read of
the whole bucket (both SRAMs, all eight ways) followed by a write of the half
that changes. Both accesses use cycles in which no lookup reaches the bank.
Updates to one bucket are applied in acceptance order. Reading both halves is
needed because a key stored in ways 4 to 7 must be found by an insert that
would otherwise fill an empty way in ways 0 to 3 (design review R10). The
insert and delete rules, with the all-ones entry and the full match on delete,
are in "Kilwinning-RRU interface, Updates".

The full match on delete protects a rewritten page. For example, the staging
manager inserts LPN X in buffer 10, page 1, and the host then rewrites X, so X
is inserted again in buffer 20, page 2, which overwrites the entry. A late
delete of the first copy (X, buffer 10, page 1) now finds buffer 20 stored, so
it changes nothing, and lookups of X keep returning buffer 20.

Applying an operation
---------------------

The bank reads an operation from its queue in a cycle with no lookup and
starts the bucket read at the same edge. Two edges later the apply logic has
the whole bucket and the stash compare, and decides the new bucket half, any
stash write, and whether the insert is dropped. The changed half is written in
that cycle if no lookup needs the SRAM. Otherwise the write is held in a
register and goes to the SRAM at the next edge without a lookup, and no other
operation is read meanwhile. This saves reading the operation again, which
would take another pair of free cycles.

Two operations can be in flight. Queue position 0 is applied first, and
position 1 may start while position 0 is being applied, as long as it works on
another bucket. An operation that takes or frees a stash entry, or is dropped,
goes ahead only from position 0, so the stash changes in arrival order. An
operation that cannot go ahead is read again later. An applied operation is
marked done and leaves the queue one edge later, which keeps the queue shift
off the apply path, and the bank returns its credit as it leaves.

Credits
-------

The top holds a credit counter for each bank's insert and delete queue, and a
bank returns a credit (``upd_credit``) when an entry leaves its queue.
``upd_ready`` is high only while every bank has at least three free credits.
The margin of three comes from the pipeline. An update accepted at edge n is
charged to its bank at edge n+1, once the hash has named the bank. The
``upd_ready`` register used at edge n+1 was loaded at edge n from the counters
as they stood after edge n-1. The updates accepted at n-1, n and n+1 can
therefore all be uncharged when that ready value was computed, and all three
can go to one bank (design review R3). Read completes use the same rule behind
``rdc_ready``.

Wordline state updates
----------------------

A wordline state update writes state and SLC address into one descriptor in
every bank. It uses the descriptor write port, which nothing else uses after
the clear, so it takes no credit and never waits.

The descriptor read port is used by lookups at edge 6 and by release checks in
free cycles. To keep a read and a write from meeting on one regfile word, a
bank delays each state update by three cycles and then holds it in a write
buffer of two entries. Writes to the same 64-bit word merge into one entry.
Each cycle the buffer writes one entry whose word is not being read in that
cycle, and a descriptor read takes pending entries of its word from the
buffer. Two entries are enough. They always hold different words and only one
word is read per cycle, so with both full one of them is written, and the
write arriving in that cycle finds a place. The three-cycle delay lines the write up with the lookups' descriptor
read, so that a lookup that reaches the bank at edge k sees exactly the state
updates that reached it before edge k.

Order
=====

A lookup sees exactly the updates accepted at earlier edges and none accepted
at the same or a later edge. For example, if an insert of LPN X is accepted at
edge 100, a lookup of X accepted at edge 100 misses and one accepted at edge
101 hits, even though the insert will not reach the SRAM for several more
cycles. The full rule is in "Kilwinning-RRU interface, Order", with one
exception when the stash is full, described below.

A bank keeps the rule at its own input. While a lookup is in the bank's input
register, it is compared with the stash and it takes the queued inserts and
deletes of its bucket and key. At the next stage these are folded. The
youngest insert decides the entry, and only the deletes after it can remove it
again (without an insert, they remove the stored entry). The fold then
overrides what the bucket and stash return. An operation already marked done
is left out, because its effect is in the bucket and stash that the lookup
reads. The fold covers an operation until both of its SRAM accesses and its
stash write have landed, including the way write of an all-ones insert. Since
the top gives lookups and updates the same delay, the rule at the bank gives
the rule at the ports.

A full stash makes the one exception. An insert that needs the stash is
dropped when it is applied if no entry is free, and the operations ahead of it
in the queue can take or free entries first. When nothing is pending ahead of
the insert, it meets exactly the bucket and stash that the lookup sees, so the
lookup knows whether it will be dropped. With other operations ahead, the
lookup counts the insert as stored, and applies the later queued updates of
the key on top of it. For a short time a lookup of a dropped insert's key can
therefore return the result as if the insert had been stored. For example, an
all-ones insert of a key that stands in a way with buffer 20 is dropped, and a
delete of the all-ones word follows it. A lookup between the two can return
the all-ones entry, and one after the delete can miss, although the delete
will meet buffer 20 and leave it. The interface allows either result for 64
cycles after the insert ("Kilwinning-RRU interface, Order"), and the bank's
``stash_full`` bit records the drop (design review R15 and R19).

The full-stash window
=====================

The exception above holds only while the operations ahead of a queued insert
leave in time. A lookup of a dropped insert's key may take the insert as
stored for at most 64 cycles after the insert's acceptance at edge a
("Kilwinning-RRU interface, Order"), and the bank can tell that an insert is
dropped only once nothing is pending ahead of it in the queue. The insert is
loaded into the queue at edge a+4, and a lookup accepted at edge a+65 reads
the queue at edge a+68. So the window is kept if, for every insert, no
operation ahead of it is pending (queued and not yet done) in the queue's
state after edge load+64. Release 1.0's rule broke this, and for release
1.1's rule the design review had measured at most 59 cycles in simulation,
the worst seen, not a bound (design review, Mutants). The window is now
decided by a property of ``rru_bank`` on the RTL of releases 1.1 to 1.4
(release 1.0's RTL with release 1.1's patch).

The property runs in SymbiYosys, with ABC's bounded search and with
k-induction in Yices (``formal/window_env.sv``, ``formal/window.sby.in``,
``make window-property``). Its top, ``rru_window_env``, holds the bank and
the top as one bank sees it:

- Lookups, updates and read completes are offered freely in any cycle, with
  any data, and reach the bank with the top's latencies (an update accepted
  at edge a is in the bank's input register at a+3). The top's ready
  registers stop them. No lookup reaches the input register at s+6 after a
  slot request loaded at s, nor from t+6 after a ``cnt_high`` loaded at t.
  Updates and read completes stay within copies of the top's credit counters
  (eight places, ready at three or more free), and nothing is offered before
  the core runs. A wordline state update takes no credit.
- A release token enters the bank whenever no other token is in it, which
  allows more than the interface's one release at a time through all eight
  banks.
- The memory wrappers (bucket SRAMs, count and descriptor regfiles) and the
  stash are black boxes whose outputs take any value in every cycle, so every
  memory and stash content is covered, a full stash included. The values
  that reach the queue, the slot requests and the count and release units
  only as data are cut in the same way: the bucket compare, the descriptor
  read, a lookup's found flag and entry after the fold (so any lookup may
  increment any count), ``cnt_high`` and the release check's zero count. The
  reduced model also cuts the operation's entry, the delete's way compare,
  the head of the decrement queue and the release check's compares with
  state updates and decrements, which leaves about 300 registers. Every cut
  adds behaviour and removes none, so what holds on the model holds for the
  bank.
- The clear after reset, 256 cycles in which the top offers nothing and
  every memory is a black box, is shortened to three cycles by the reset
  value of the clear row. The core reset is taken once, from power-up, with
  the ring reset tied to it. A later core reset takes no transfer from its
  assertion on (the readies are low from it, see `Resets`_), ends every
  operation and insert taken before it, returns every register of the bank
  that has a reset to its reset value at the fourth ``clk`` edge and restarts
  the clear, while the registers without a reset and the memories, which are
  black boxes here, may hold anything, as they may at power-up in the model.
  The state after it is therefore one that the model reaches from power-up. Nothing on the ring reaches the queue, so the ring clock is tied
  to the core clock, and ``scan_en`` is low.

One insert, chosen freely, is followed from its load: its position moves down
as the queue shifts, and the property fails if, at ``LIMIT`` cycles after the
load, an operation ahead of it is still pending, with ``LIMIT`` at 64 for the
window. For the proofs, 16 invariants are asserted beside it
(``WINDOW_INVARIANTS``) and proved with it, which keeps the inductive step
away from states that reset cannot reach. The slot request ages stay at most
8, the hold-off at most 14 and the occupancy phase at most 2. The top's
credits add up to eight places between the counter, the way to the bank, the
queue and the way back. The queue's valid bits are packed from position 0,
started and done bits appear only at positions 0 and 1, position 1 is read
only after position 0, and every started operation that is not done sits in
exactly one of the read, apply and held stages.

The same model bounds a second time, the dropped insert's own wait
(``WINDOW_OWN_DROP``). The followed insert is the all-ones word, and when it
is applied the stash has no free entry and does not hold its key, so it is
dropped, while every other operation meets the stash freely. Mutant 99 of the
top's draw, whose lookups take a queued all-ones insert as stored even when
nothing is pending ahead of it, differs from the RTL only while such an
insert is queued and not done, and only where the RTL's lookup predicts the
drop. A third property (``WINDOW_STASH_ORDER``) shows that the prediction
holds. Once nothing is pending ahead of the insert, no other operation takes
or frees a stash entry until the insert is done, because those operations go
ahead only from the oldest place. Only such writes take or free an entry,
and an overwrite keeps its entry's key, so the stash that the lookup
compared is the one that the insert meets when it is applied.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Job (``make window-property``)
     - Result
     - Run
   * - the window, 64 cycles, k-induction at depth 72
     - proved
     - window-1
   * - 52 cycles, k-induction at depth 72
     - proved
     - window-1
   * - 51 cycles, bounded search from reset
     - reached, the assertion fails at step 71
     - window-1
   * - the window, bounded search from reset, reduced model and model with
       data
     - holds for 140 steps on each
     - window-1
   * - a dropped all-ones insert done 64 and 62 cycles after its load,
       k-induction at depth 90
     - proved
     - window-1
   * - a dropped all-ones insert still queued 61 cycles after its load,
       bounded search
     - reached, step 81
     - window-1
   * - no stash entry taken or freed by another operation between a lookup
       that sees nothing ahead of an insert and the insert's apply,
       k-induction at depth 40; bad input with allocations that do not wait
       to be the oldest (``tests/cases/window_stash_order.patch``)
     - proved; the bad input breaks at step 19
     - window-2
   * - bad input: release 1.0's RTL (occupancy requests from five queued)
     - the window breaks at step 84 in the search and in the proof's base
       case; a dropped all-ones insert is still queued at 64 cycles (step 83)
     - window-1
   * - bad input: release 1.4's RTL with a hold-off of 22 cycles
       (``tests/cases/window_hold_off.patch``)
     - breaks at step 84, in the search and in the proof's base case
     - window-1
   * - reached: a first operation entering an empty queue while a decrement
       or a release check is one cycle from coming due; a release check
       restarted by a state update while it waits; waits of 44 cycles after
       each
     - reached, all four
     - window-1
   * - releases 1.9 and 1.10 (``make window-eco4``): the window, 64 cycles,
       k-induction at depth 72, with the invariants above and the starved
       rule's registers left free
     - proved on both trees
     - release-1.9
   * - releases 1.9 and 1.10: 51 cycles, bounded search from reset
     - reached, the assertion fails at step 71
     - release-1.9
   * - releases 1.9 and 1.10: 52 cycles, k-induction at depth 72
     - undecided (the induction step fails), not claimed
     - release-1.9
   * - releases 1.9 and 1.10: a dropped all-ones insert done 64 cycles after
       its load, k-induction at depth 90
     - breaks in the base case at step 88 on both trees (the insert is still
       queued), a listed miss
     - release-1.9
   * - releases 1.9 and 1.10: the stash order, k-induction at depth 40
     - proved on both trees
     - release-1.9

So no operation is pending ahead of an insert 52 cycles after its load, and
51 cycles is reached: every lookup accepted from edge a+53 on sees a drop,
12 cycles inside the window. A dropped all-ones insert is itself applied
within 62 cycles of its load, so a lookup accepted at a+65 or later never
finds it queued. The worst trace has two operations ahead of the insert,
since a fourth queued operation starts occupancy requests (design review
M3). For each of them, a single request of another queue comes due one cycle
before the operation's own (a decrement for the first, a release check
restarted by state updates for the second), takes the 14-cycle hold-off and
resets the operation's age. The operation is then read in an idle cycle, its
bucket write meets a lookup and is held, and the held write waits for a free
edge: the first one's comes from another idle cycle, the second one's from
the occupancy requests of a queue that fills behind the insert, 51 cycles
after its load. Release 1.0's rule let three operations wait ahead by age
alone.

On the RTL of releases 1.9 and 1.10 the window holds too, so every lookup
accepted from a+65 on sees nothing pending ahead of the insert and decides a
drop itself, and the stash order holds, so its decision is the insert's. The
dropped insert itself can stay queued beyond 64 cycles there, so mutant 99's
reason above does not carry over to these releases.

Each job names the assertion that its trace must break, so a trace that
breaks another one fails the job. ``make window-ci`` runs the proofs of the
window, of the dropped insert's wait and of the stash order, the bounded
search of the window, two bad inputs and one reach target in CI (run
window-2).

Counts
======

A retained hit increments its bank's count for the buffer, and a read complete
(routed by ``rdc_bank``) decrements it. The count pipeline reads the word of
eight counts, updates one lane and writes it back two stages later. It takes one
update per cycle, back-to-back updates of one buffer included, by forwarding
the new value from the two stages after the read. When two updates of one word
are two cycles apart, the second one's read meets the first one's write on one
edge, and the model returns X. The forwarded value replaces the read data in
that case, so the X is not used. An increment and a decrement of the same
count in one read cancel, and that lane is not written.

Increments have priority, because they come from the fixed-latency lookup
pipeline. A waiting decrement of the same 64-bit word rides along in the
increment's read-modify-write, so the count of a hot buffer does not climb
while its decrements wait. Other decrements wait in an eight-entry queue and
use free cycles. A decrement of a zero count is
dropped and sets the sticky ``dec_zero`` bit.

High-water mark
---------------

A count is 8 bits, and a hot retained page read every cycle would wrap it
before any decrement lands (design review R1). A bank therefore raises
``cnt_high`` while any of its counts is 240 or more, and the top holds
``lkup_req_ready`` low while any bank raises it.

The mark of 240 leaves room for the lookups already in flight. Take the lookup
accepted at edge 0 whose increment brings a count to 240. The increment reads
the count regfile at edge 8, and the bank loads ``cnt_high`` at edge 9. The
column captures it at edge 10 and ``lkup_req_ready`` is loaded low at edge 11,
so no lookup is accepted from edge 12. Only the 11 lookups accepted at edges 1
to 11 can still add to the count, which therefore stays at or below 251. The
interface promises at most 15 more increments, which leaves four to spare.
The ``counts`` testbench run reads one retained page every cycle with a read
complete every fourth cycle, and its count peaked at 249 (bench of run
bank-signoff-1).

Contention and stalls
=====================

Lookups take priority in a bank, so everything else (inserts, deletes,
decrements and release checks) needs cycles in which no lookup reaches that
bank. Under uniform traffic a bank receives a lookup in one cycle of eight,
which leaves plenty of free cycles. A hot bank, which receives a lookup every
cycle, leaves none, and its queues would fill and stop ``upd_ready`` and
``rdc_ready`` for all eight banks (design review R2).

A bank asks for free cycles with one-cycle ``slot_req`` pulses. For each pulse
the top drops ``lkup_req_ready`` for one cycle (pulses of several banks in one
cycle count once). When a bank loads ``slot_req`` at edge s, the column
captures it at s+1, ``lkup_req_ready`` is loaded low at s+2, no lookup is
accepted at s+3, and no bank's input register loads a lookup at s+6. The bank
then finds its bucket SRAMs, its descriptor read and its count read free one,
three and five edges after that, and schedules its waiting operation there. It
requests slots in three cases:

* by age, when its oldest waiting insert, delete, decrement or release check
  has made no progress for eight cycles. An insert or delete gets two pulses
  two cycles apart, for its bucket read and write, and the others get one.
  The bank then makes no age request for 14 cycles, which lets the last gap of
  a pair pass the count read.
* by occupancy, while its insert and delete queue holds four or more
  operations and none leaves the queue at that edge. The bank pulses in two
  cycles of every three, spaced for a bucket read and its write two edges
  later. When the condition ends, the phase restarts and the 14-cycle hold-off
  starts.
* while starved, that is once its input register has held a lookup or one of
  its own gaps for 16 cycles running. The bank then makes neither of the
  requests above for its inserts and deletes. It asks for a pair of pulses two
  cycles apart for each queued insert or delete whose read has not started,
  beyond the pairs already on their way (those loaded in the last six cycles
  and this one), and starts pairs at least four cycles apart. Decrements,
  release checks and a held write with no gap on its way get one pulse by
  age, followed by the hold-off.

This is the rule of releases 1.9 and 1.10. Four queued operations start the
occupancy requests with one place to spare, since ``upd_ready`` needs three of
a bank's eight places free, and at five the port would already have stopped
before the first requested gap reached the bank (release 1.0's rule, run
hotbank-1). No occupancy request is made in a cycle in which an operation
leaves, so a queue that passes through four as it drains under uniform
traffic costs no lookup, and the uniform workload keeps 1.0 lookups per
cycle. A burst of six or more inserts to one bank in consecutive cycles still
costs a lookup.

Age and occupancy requests suit a bank that still sees free cycles, and they
are the whole rule of releases 1.1 to 1.8. At a hot bank they fall short
(design review R28). With three queued nothing asks, since the hold-off
starts again after every occupancy episode, and the occupancy pattern keeps
no phase with the bank's reads: a read that starts in the first of two
adjacent gaps meets a lookup with its write, and the operation behind it is
read and then refused while that write is held. The starved rule gives a hot
bank the gaps that its queue needs and no others. A read that starts in the
first gap of a pair finds the second gap at its write, and since no two gaps
are adjacent no second read starts behind it, so every insert or delete
costs two lookups. The 16 cycles keep a bank that still sees some free
cycles on the rules above, which serve it as before.

These rates depend on the mix. Each insert or delete at the hot bank takes two
cycles without a lookup there, so with a share f of all updates going to it as
inserts and deletes, lookups can't exceed 1 - 2fU at an update rate U. Both
0.9 updates and 0.75 lookups per cycle need f below 13.9%, and no slot rule
can give them beyond that. A starved bank reaches the bound. The ``hotbank``
testbench run sends every lookup to one bank while an update to any bank is
offered every cycle, with f at 7.8 to 12.2% over sixteen streams, and its
worst stream gave 0.9887 updates and 0.7575 lookups per cycle (run
release-1.9), where 1 - 2fU is 0.759. The hot-share test (``make hot-share``)
spaces the inserts and deletes evenly at 10 to 12% of the updates and also
draws them at random at 12%. Every 5,000-cycle window gave at least 0.7798
lookups per cycle at 11% and 0.7598 at 12%, with 0.9984 updates per cycle or
more on the even streams and 0.9860 on the random ones (run release-1.9).
Releases 1.1 to 1.8 gave 0.7096 and 0.6800 lookups on the same even streams.

``lkup_req_ready`` is therefore low in three cases: during a core reset and the
clear, while any ``cnt_high`` is up, and for each slot request. These are the
contention cases of the requirements. Outside them an offered lookup is
accepted in the cycle it is offered, and an accepted lookup returns after 12
cycles in all cases. The ``workload`` run, with uniform traffic, measured 1.0
lookups and 1.0 updates per cycle and a latency of 12 cycles (bench of run
bank-signoff-1).

Release
=======

Before the staging manager reuses a buffer, it takes the buffer out of the
retained state with a wordline state update, which marks it in every replica,
and then sends a release request. The top starts a token at bank 3, and the
token travels the neighbor chain 3, 2, 1, 0, 4, 5, 6, 7. The order follows the
floorplan, west along the south row and east along the north row, so the token
starts and ends near the east edge, where the release ports are. Each bank
holds the token until three conditions are met:

* its descriptor for the buffer is no longer retained,
* every increment from a lookup that read the descriptor while it was retained
  has landed in the count,
* its count for the buffer is zero.

The check reads the descriptor and the count in free slots, which the slot
requests guarantee. The count is read at least two edges after the
descriptor, so every increment from a lookup that still saw the buffer
retained has reached the count pipeline by then. A state update of the buffer
during the check starts it again. When bank 7 passes the token on, the top
pulses ``rls_gnt_valid``. A marked buffer never gains a count, so all eight
counts are still zero at the grant.

The restart also keeps the token from outrunning the marks. The token reaches
bank 3 two edges ahead of an update accepted in the same cycle, so the check
can read the descriptor before the last state updates sent ahead of the
release have arrived. For a release accepted at edge r, each of them restarts
the check in the cycle after edge r+5 at the latest, as it leaves the bank's
three-cycle delay, and the check cannot pass before edge r+8 (design review
R17).

For example, buffer 37 holds two pages that the host is reading, one hashed to
bank 2 and one to bank 5, each with one read outstanding. The staging manager
sets buffer 37 to SLC copy and sends the release. Lookups of those pages now
return the SLC address and do not count. The token passes bank 3, waits in
bank 2 until the read complete for bank 2 arrives, passes banks 1, 0 and 4,
waits in bank 5 for its read complete, and then passes banks 6 and 7, and the
grant follows.

Only one release is in progress at a time. A release sent before the state
update waits in bank 3 until the update has been applied, and a release whose
counts never reach zero waits indefinitely.

The staging manager must not set a buffer retained while its release is in
progress. A bank that has already passed the token would count the new reads
without holding the token back, so the grant could come with reads
outstanding. No bank can see this, and the interface leaves the unit's
behaviour undefined in that case (design review R18).

.. include:: protocol_model.rst

Configuration ring
==================

The ring is a chain of 8-bit registers on ``ring_clk``. It runs from the top's
node through banks 3, 2, 1 and 0, then banks 4, 5, 6 and 7, and back to the
top's output register, which is ten ring registers in all. It writes the hash
seed and reads the error bits and counters, and the data byte of a write passes
every node unchanged. Values cross between ``ring_clk`` and ``clk`` through
synchronizer wrappers, with a handshake for multi-bit words. Commands and the register map are in "Kilwinning-RRU interface,
Configuration ring".

The core copies the seed only during the clear after a core reset. A seed
written at any other time takes effect at the next core reset, so it never
changes the hash under stored entries (design review R5). ``ring_clk`` must
run for the clear to finish.

Resets
======

Each reset port is asserted asynchronously and released through a reset
synchronizer, whose two flops are the only ones with an asynchronous reset
(``DFFASRHQNx1``). Every other flop has a synchronous active-low reset, because
no ASAP7 scan flop has a reset pin (design review R6). The banks receive a
registered synchronous ``core_rst_n`` from the top on ``clk`` and a registered
``ring_rst_n`` on ``ring_clk``.

A core reset takes effect at the first ``clk`` edge after its assertion. The
top's ready flags and response outputs take the synchronizer's output directly
and are reset at that edge. Each ready output is its flag gated by the
synchronizer's output, which the assertion clears at once, so the readies are
low from the assertion (design review R16). The registers that take a transfer
at a port (the lookup, update and read-complete port registers, and the
release request's valid, buffer and busy registers) take the flag, not the
gated ready, and are reset with the rest of the top at the second edge, from
the registered ``core_rst_n``. So no register that takes a transfer is cleared
at an edge at which a requester can still take its ready as high, wherever in
the cycle ``rst_n`` falls: a transfer taken at the first edge is lost with the
work in flight, and none is lost that the requester does not count as
accepted and the unit has not taken. ``make reset-window`` checks this on the
layout at SS and FF (see `The core-reset mend`_). The banks' logic follows at
the fourth edge, because the reset passes a register in the top, one in the
spine column and one in the bank. What the ports show around the first edge is
in "Kilwinning-RRU interface, Resets".

A core reset alone clears every entry, descriptor, count, queue and credit and
restarts the clear, while the ring keeps its registers. Counts do not survive
it, so the host read pipeline must be drained before a core reset alone, and
the staging manager must send its state again afterwards. A read complete that
still arrives for a zero count is dropped and sets ``dec_zero`` (design review
R4). A ring reset alone returns the ring registers to zero, and the core goes
on with the seed it last copied. The port-level behavior of each reset is in
"Kilwinning-RRU interface, Resets".

Test
====

The design has full scan. In the RTL every flop is plain and the scan ports are
present with their outputs tied low. After the floorplan, every flop is swapped
for the ``SDFH`` scan flop of its drive strength and threshold, and after a
first global placement the flops are stitched by location. ``SDFH`` has only a
QN output, so a chain with an odd number of flops gets an inverter at its end
and every chain passes its data unchanged. There are 18 chains, two in each
bank and two in the top, as listed in "Kilwinning-RRU interface, Scan".

Shift runs at 100 MHz on both clocks, with both reset ports held deasserted so
that shifting never clears a flop. No chain mixes ``clk`` and ``ring_clk``, so
no lockup latches are needed. The reset synchronizer flops are kept off the
chains, and no chain ends on the first stage of a synchronizer. Clock gates are
``ICGx1`` behind ``rru_clock_gate``, with ``SE`` on ``scan_en``, and
``scan_en`` is distributed by a buffer tree. From release 1.4 on the spare
flops and spare clock gates are the one exception. Their ``SE`` is tied low and
they stay off the chains (see `Spare cells`_).

The swap makes each flop 25% larger (0.3645 um² for ``SDFHx1`` against 0.2916
um² for ``DFFHQNx1``), which adds 11 to 13% to the cell area of a bank. The
bank outline is therefore sized with the scan flops in, as derived below.

Floorplan
=========

Banks 0 to 3 form the south row from west to east at R0, and banks 4 to 7 the
north row at R180, bank 4 above bank 0. Each bank's spine edge (its north edge
in its own frame) faces the spine, a strip 16 um high between the rows that
holds the top's logic, with one column of registers above each bank pair. The
die follows from the bank's outline, as derived below.

Bank size
---------

The floorplan sets the bank outline from the synthesized netlist, with every
flop counted at the area of the scan flop that replaces it, so that cells,
taps and macros fill 56% of a square core at global placement (design review
R7). The plan sized the bank from an estimate of 24,000 cells, and synthesis
gave about half of that. The estimate was high for this micro-architecture. We
add no logic to reach a size, so the bank is smaller than planned, and the
figures below replace the plan's.

.. list-table:: Bank size, plan and signed-off bank
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - Plan (replaced)
     - Signed-off bank
   * - cells after synthesis
     - about 24,000
     - 13,277 (run bank-signoff-1)
   * - macros (2 ``fakeram_256x128``, 2 ``fakeregfile_128x64``, 1
       ``fakeregfile_64x64``)
     - 3,605 um²
     - 3,605 um²
   * - standard cell area
     - 3,550 um² at global placement
     - 2,749.8 um² finished, with clock tree and hold cells (run
       bank-route-3)
   * - core
     - 113 x 113 um, 12,780 um²
     - 105.25 x 105.30 um, 11,082 um² (run bank-route-3)
   * - die
     - about 113 x 113 um
     - 107.41 x 107.46 um, with a 1.08 um margin (run bank-route-3)
   * - utilization
     - 56% at global placement
     - 56% at global placement by construction, 57.8% finished (run
       bank-route-3)

At 56%, the 11,082 um² core takes 6,206 um² of cells, taps and macros at
global placement. The macros are 3,605 um² of it, which leaves about 2,600 um²
for cells and taps. The clock tree and hold repair add about 200 um² after
that, which brings the finished bank to 57.8%.

The stash moves the size most. Each entry is 41 flops (valid, bucket and
entry) behind its own clock gate, plus a 29-bit compare of bucket and key.
The synthesis runs behind commit 517a1e8 gave 11,789 cells at 32 entries and
13,852 at 48 (the signed-off netlist has 13,277), and the core grew from 102
to 105 um on a side (run bank-route-3), against the plan's estimate of 2.5 um
for 16 entries. We set ``STASH_ENTRIES`` to 48, the accepted value that
brings the bank nearest the planned size.

The top's own logic is small too. It came out at 3,793 cells after synthesis,
against the plan's 15,000 (run top-place-1).

Die size
--------

East-west the die holds four banks, three 8 um channels and 4 um at each edge.
North-south it holds two banks, the 16 um spine and 3 um at each edge. The
floorplan rounds both to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 18 42 18 22

   * - Direction
     - Sum
     - Plan (replaced)
     - Signed-off bank
   * - east-west
     - 4 x 107.41 + 3 x 8 + 2 x 4
     - 484 um
     - 461.65 um
   * - north-south
     - 2 x 107.46 + 16 + 2 x 3
     - 248 um
     - 237.06 um

The ratio is 1.95, close to the 2:1 that the requirements ask for, and the
banks cover 84% of the die. Channels between banks are 8 um (at most 10). The
first top placement, with a bank of 104.27 x 104.49 um, came out at 449.12 x
231.12 um (run top-place-1). There the top's cells took 973.8 um² at global
placement and filled 6.4% of the spine, where the plan's 15,000 cells would
have filled 29%. The rest of the spine and the channels hold the H-tree buffers and the
hold cells of the bank ports.

Macro placement
---------------

The two bucket SRAMs stand on the west and east edges of the bank with their
pins facing inward (the west one MY, the east one R0). The three regfiles
stand side by side along the far edge, away from the spine, with pin channels
between them. This leaves the middle of the bank open for the east-west wiring
from each SRAM's compare to the descriptor reads (design review R9). Macros
keep R0 or MY so that their M4 pins stay horizontal, and they have halos for
the hold delay cells that their pins need.

Pins
----

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 18 62 10

   * - Edge
     - Ports
     - Pins
   * - west
     - ``lkup_req_*``, ``lkup_rsp_*``
     - 101
   * - east
     - ``upd_*``, ``rdc_*``, ``rls_req_*``, ``rls_gnt_*``
     - 117
   * - south, center
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in``,
       ``ring_out``, ``scan_en``, ``scan_in``, ``scan_out``
     - 57

.. list-table:: Bank pins by edge, in the bank's own frame
   :header-rows: 1
   :widths: 18 62 10

   * - Edge
     - Ports
     - Pins
   * - north (spine)
     - clocks and resets at the center, then lookup, result, update,
       decrement, ``cnt_high``, ``slot_req``, ``init_done`` and scan, grouped by
       interface
     - 172
   * - east
     - ``chain_in_*``, ``ring_in``
     - 18
   * - west
     - ``chain_out_*``, ``ring_out``
     - 18

Every bank port is registered inside the bank, and every spine-to-bank signal
is registered in the top, so no combinational path crosses the boundary.

Layers and power
----------------

Banks route on M1 to M5 and keep their supply on M1, M2 and M5, with M5 supply
pins at a 2.688 um pitch. The top routes on M1 to M7, using M6 and M7 over the
banks. Its supply is M1 and M2 rails in the spine and channels, with M8 and M9
straps over the die that drop to the bank pins through M6 and M7 via stacks.
The top's supply pins are its M9 straps, which run north-south at 10.8 um. The
M8 straps run east-west in VDD and VSS pairs, 0.5 um apart, along the middle
row of each bank row and every 11.22 um from there, which crosses each bank's
pins about nine times a net and keeps the middle of the spine free for the
clock branches.

The static IR drop is limited to 3% of the supply on each rail. The bank's
grid hangs from the top's straps, so a cell in a bank sees the top's drop at
its bank pins plus the bank's own drop. We split the limit into 1.5% for the
top and 1.5% for the bank, which is 10.5 mV each at the typical 0.7 V. The
SRAMs are taken at 4.0 mW (``fakeram_256x128``), 2.0 mW
(``fakeregfile_128x64``) and 1.5 mW (``fakeregfile_64x64``), which is 13.5 mW
and about 19 mA per bank, and 108 mW for the die.

The analysis of the top takes each bank's whole current in at the middle row
of the bank's M5 pins. With the M5 pins at 5.376 um and M8 pairs that missed
that row, each pin carried 2.7 mA to a stack up to 3.55 um away and the top
read 5.4% (design review R20). The pitches above halve each pin's share and put
a stack pair on that row. The bank draws its current along the whole strap, so
the grid has more margin than the analysis shows. The bank draws 37.8 mW on
the activity of the ``workload`` run, and its static drop is 0.45% of the
supply against its 1.5%; the top's is 1.13% on VDD and 1.31% on VSS against
its 1.5% (run release-1). Both rest on the typical-only SRAM views and are
estimates.

Clocking
========

``clk`` enters at the center of the south edge, rises on M7 up the channel
between banks 1 and 2 to the center of the spine (118 um), and splits on M6
along the spine into an H-tree. The first level splits west and east to the
half points (115 um each way), and the second reaches the four column points
above the bank pairs (58 um each way). Each column point drives the clock pins
of the two banks of its column, at the middle of their spine edges 8 um to
the north and south. The tree's buffers stand on sites that the floorplan
reserves in the spine and in that channel. The rise is routed 0.16 um wide on
M7 and the spine branches wide on M6, and the branches of each level are
matched in length within 2 um.

Each bank builds its own tree from its clock pin. The spine's registers hang
on the column points through local trees, which are balanced against the
bank's insertion as its Liberty view gives it (279 to 293 ps at SS). The
macros' clock pins hang on the register tree, not on a separate macro tree, so
that their arrival matches the flops that drive their inputs. ``ring_clk``
gets an ordinary tree.

The signed-off bank's tree has 257 ps of insertion at SS and 17 ps of skew,
and the bank's port registers lie within 9 ps of their mean arrival (run
bank-route-3). Its 48 stash clock gates sit high in the tree, so their enables
get 136 ps less time than a flop's data input, which makes one of them the
bank's worst setup endpoint.

On the first routed top the tap arrivals spread 1.4 ps, and the insertion is
452.8 ps and the skew 42.0 ps across both levels at SS (run top-route-1). In
that run's earlier layouts the spread reached 19.8 ps, because a spine branch
detoured around the via stacks of the M8 straps and partly ran at the minimum
width.

.. list-table:: Clock budget for ``clk``
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Applies to
   * - insertion delay
     - 595 ps
     - pin to any register, both levels
   * - tap arrival spread
     - 25 ps
     - the eight bank taps
   * - skew
     - 100 ps
     - any two registers, both levels

The skew budget leaves 75 ps for a bank's own tree and the matched spine trees
after the 25 ps tap spread. The insertion limit bounds what OCV costs. A path
between two banks whose clocks part at the root of the tree (the release chain
hop from bank 2 to bank 1, for example) shares only the trunk from the pin to
the spine center. With 5% early and late derates, the rest costs at most 0.05 x
595 ps on the launch and the same on the capture, about 60 ps, or 5% of the
period. Such a path then has 1,176 - 35 - 60 = 1,081 ps before skew. At FF, the
same derates on the shorter insertion, the 8 ps hold uncertainty and the skew
between the two registers must all be covered by data delay. The short neighbor
paths (release chain hops, bank ports and spine registers) are where hold cells
go.

Budgets
=======

Ports
-----

Port delays count from the mean clock arrival at the port registers. Every
port is registered at its edge, driven by ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF, and minimum input delays are 0. In the table, "inside" is what is left of
the period after the port delay and the 35 ps setup uncertainty, for the wire
and buffers between the pin and its register.

.. list-table::
   :header-rows: 1
   :widths: 38 10 14 14 12 12

   * - Ports
     - Edge
     - Input delay (ps)
     - Output delay (ps)
     - Inside, in (ps)
     - Inside, out (ps)
   * - ``lkup_req_*``, ``lkup_rsp_*``
     - west
     - 530
     - 530
     - 611
     - 611
   * - ``upd_*``, ``rdc_*``, ``rls_req_*``
     - east
     - 640
     - 470
     - 501
     - 671
   * - ``rls_gnt_*``
     - east
     -
     - 470
     -
     - 671
   * - ``ring_in``, ``ring_out`` (10 ns period)
     - south
     - 5,000
     - 5,000
     - 4,965
     - 4,965
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 530 (``func``), 5,000 (``shift``)
     - 530 (``func``), 5,000 (``shift``)
     - 611 (``func``)
     - 611 (``func``)

The staging manager sits across the die, so the east budgets are the tightest.
Together they take 640 + 470 = 1,110 ps of the 1,176 ps period outside the
unit, which leaves 66 ps for a path from an input to an output. We allow none,
and every ready output comes straight from a register.

The bank ports have no locked budget. Both sides of each are registered, and
the bank's constraints give each side 40% of the period, which is 470 ps on
``clk`` and 4,000 ps on ``ring_clk``, with minimum delays of 0. The outside
path (a clock to output, up to about 60 um of spine or channel wire and a
repeater) needs about 200 ps of its 470. The inside path crosses at most half
the bank in the roughly 600 ps that are left after the uncertainty and setup.
These are starting budgets. Flat timing of the routed assembly lists every
path through a bank port, and the budgets are set again from it.

Hold cells
----------

Hold cells must stay under 10% of the cell area at each level, which is
275 um² in the signed-off bank (the plan's 355 um² rested on the replaced cell
estimate). They are counted by population: macro pins, scan paths, release
chain hops, bank ports and other paths. We expected the macros to be the
largest population.

.. list-table:: Macro input pins per bank (clocks not counted)
   :header-rows: 1
   :widths: 30 10 45 15

   * - Macro
     - Count
     - Inputs each
     - Pins
   * - ``fakeram_256x128``
     - 2
     - 138 (enable, write enable, address 8, data 128)
     - 276
   * - ``fakeregfile_128x64``
     - 2
     - 144 (two enables, two addresses of 7, data 64, mask 64)
     - 288
   * - ``fakeregfile_64x64``
     - 1
     - 142 (two enables, two addresses of 6, data 64, mask 64)
     - 142
   * - total
     - 5
     -
     - 706

The macros' views are typical only, with 50 ps of hold on every input, and at
sign-off a cell with only a typical view is derated by 10%. A macro input then
needs about 20 ps more hold at FF than a flop's clock to output gives. With
plain buffers, repair would put about five on each pin (design review R8),
3,530 cells of 0.073 um² (257 um²), which is 7% of the planned cell area and
9% of the signed-off bank's. That would leave little for the other
populations. We therefore allow the HB delay cells for hold repair. One
``HB4xp67`` per pin (0.102 um², about 40 ps at FF with a light load) costs
72 um², which is 2% of the planned cell area.

The flow repairs hold to a margin of 10 ps on estimated wires, and again on the
extracted routes for any endpoint that comes out under 10 ps there. In the
signed-off bank the hold cells are 1,566 cells of 97.4 um², 3.5% of the cell
area (run bank-route-3).

.. list-table:: Hold cells of the signed-off bank by population
   :header-rows: 1
   :widths: 50 25

   * - Population
     - Share of the cell area
   * - macro pins
     - 1.10%
   * - scan paths
     - 1.82%
   * - bank ports
     - 0.39%
   * - release chain
     - 0.02%
   * - other paths
     - 0.21%
   * - total
     - 3.5%

The macro pins took about 30 um², less than half of the 72 um² planned, and
scan paths turned out to be the largest population.

Threshold voltages
------------------

Synthesis uses LVT and RVT cells. SLVT cells are allowed where timing needs
them, up to 32% of the cells at each level. The signed-off bank has none (run
bank-route-3).

The 1 GHz grade
===============

The 1 GHz grade is release 1.1 (the frozen RTL with ``eco/rtl.patch``) laid
out again for ``clk`` at 1,000 MHz. Its function, die and pins are the
release's, so it drops into the same chip floorplan, and the rest of this
specification holds for it except where this section says otherwise. The
period is 1.000 ns, 176 ps shorter than the release's. The unit still accepts
one lookup and one update per cycle, now 1,000 million lookups a second, and
returns every result after 12 cycles.

.. list-table:: Targets of the 1 GHz grade
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Target
   * - ``clk`` in ``func``
     - 1.000 ns (1,000 MHz)
   * - ``ring_clk``, and every clock in ``shift``
     - 10 ns
   * - clock uncertainty
     - 35 ps for setup, 8 ps for hold
   * - corners
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with 5% OCV
   * - port budgets of the top
     - as released, in ps (530 in and out on the lookup ports, 640 on the
       update, read-complete and release request inputs, 470 on the release
       grant and the east edge's ready outputs, 5,000 on the ring)
   * - lookups and updates
     - one of each per cycle (1,000 M lookups/s)
   * - lookup latency
     - at most 13 cycles
   * - one hot bank, every stream
     - at least 0.9 updates and 0.75 lookups per cycle
   * - SRAM power for static drop, at the release's accesses per cycle
     - 4.7 mW (``fakeram_256x128``), 2.35 mW (``fakeregfile_128x64``),
       1.76 mW (``fakeregfile_64x64``)
   * - static drop
     - 3% per rail, 1.0% in the bank and 2.0% in the top
   * - supply pins
     - as released (the top's M9 straps, the bank's M5 pins)
   * - SLVT cells
     - at most 32% at each level
   * - hold cells
     - under 10% of the cell area at each level
   * - ``clk`` tree
     - tap spread 25 ps, insertion 595 ps, skew 100 ps
   * - channels between banks
     - at most 10 um
   * - outlines
     - as released (bank 107.41 x 107.46 um, die 461.65 x 237.06 um)
   * - pins
     - as released, positions and order at both levels
   * - bank utilization
     - at most 60% at global placement

The rates per cycle belong to the RTL, which the grade does not change.
Release 1.1's lowest streams gave 0.935 updates and 0.7875 lookups per cycle
(run eco-1). Inside the top, the port budgets now leave 435 ps on the lookup
ports, 325 ps on the east inputs and 495 ps on the east outputs. The east
budgets add up to more than the period (640 + 470 = 1,110 ps), which needs no
change, because every ready output comes straight from a register.

Bank port budgets at 1.000 ns
-----------------------------

In the release the bank's port budgets were set from flat timing of the
routed assembly ("Kilwinning-RRU integration notes, Bank port budgets"). The
grade's bank is laid out before its top, so its budgets are set beforehand.
They stay in picoseconds. Most of each budget is flight across the spine or a
channel and the clock to output of the register at the other end, and a faster
clock shortens neither, so the whole 176 ps comes out of the part inside the
bank. As in `Ports`_, "inside" is what is left of the period after the budget
and the 35 ps setup uncertainty. The ``-min`` budgets and every ``shift``
budget stay as released, since they do not depend on the period.

.. list-table:: Bank port budgets in ``func``, ``-max`` (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Groups
     - Release
     - Grade
     - Inside, release
     - Inside, grade
   * - ``lookup``, ``result``, ``credit``, ``reset``, ``status``,
       ``chain_out``
     - 470
     - 470
     - 671
     - 495
   * - ``update``
     - 500
     - 500
     - 641
     - 465
   * - ``chain_in``
     - 540
     - 540
     - 601
     - 425
   * - ``ring_in``, ``ring_out``, ``ring_scan_in``, ``ring_scan_out``
       (``ring_clk``, 10 ns)
     - 4,000
     - 4,000
     - 5,965
     - 5,965
   * - chain 0 in (``scan_in[0]``, ``scan_en``)
     - 875
     - 720
     - 266
     - 245
   * - chain 0 out (``scan_out[0]``)
     - 855
     - 780
     - 286
     - 185

Every group but chain 0's scan ports keeps its release budget. The bank's
side of these ports is a register and the buffers between it and the pin, and
it keeps 425 ps or more. In the release's flat timing these paths met setup
at SS by 626.6 ps from the spine, 517.8 ps to it and 525.1 ps on the release
chain (run release-1). With the same outside delays and 176 ps less, they keep
at least 341.8 ps.

Chain 0's scan ports are the exception. Their budgets hold the top's own
530 ps on its scan ports and the top's wire to the far bank. At ``u_bank_4``
their outside delays were 821.2 ps in and 801.8 ps out at SS (run flat-2), so
that wire took about 290 and 270 ps, unbuffered. Kept at 875 and 855 ps, the
budgets would leave the bank 90 and 110 ps at 1.000 ns. The grade sets them to
720 ps in and 780 ps out. The bank gets 245 and 185 ps, and the top must
bring its scan wires to the far banks down to about 190 and 250 ps (720 - 530
and 780 - 530) by buffering. In the grade's first top layout the buffered input wire to the far
banks took about 120 ps at global route (run grade-1).

The input gets the larger share because its first flop needs hold cells. The
port's ``-min`` is 0, which the specification's port limits fix, and the
flop is clocked after the bank's mean clock arrival at FF but before it at SS,
so the delay that hold needs at FF costs about twice as much at SS. With
800 ps the grade's first bank layout missed setup there by 83.8 ps in
sign-off, behind 200 ps of hold cells (run grade-1). ``scan_en`` takes the
input budget too. Layout keeps 40% of the period on ``scan_en`` alone, since
it reaches every flop and ``func`` holds it constant, and gives ``scan_in[0]``
and ``scan_out[0]`` their functional budgets.

These budgets served the grade's first two layouts. Its flat timing then set
them again, as the release's did, by ``make grade-port-budgets``: the largest
outside delay of the eight placements plus 50 ps, and the smallest less 25 ps,
within sign-off's port limits. The committed budgets come from the third
layouts (run grade-1) and are these in ``func``:

.. list-table:: The grade's bank port budgets from flat timing, ``func`` (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Set
     - ``-max``
     - ``-min``
     - Inside
   * - ``lookup``, ``update``, ``reset``
     - 470
     - 0
     - 495
   * - ``result``, ``credit``, ``status``, ``chain_out``
     - 470
     - -25, -35, -40, -35
     - 495
   * - ``chain_in``
     - 605
     - 0
     - 360
   * - ``scan_in``
     - 790
     - 0
     - 175
   * - ``scan_out``
     - 830
     - 0
     - 135

The chain input takes 605 ps because a bank may use its whole chain output
budget, 495 ps inside, and the neighbour's input must allow that, whatever
either bank's layout does. The budgets derived from layouts that used less
(475 ps) were broken by the next bank layout (run grade-1). The scan ports
keep the shares that the flat timing gave. To keep the top's scan wires
within them, the top's layout holds its scan inputs to 620 ps and its scan
outputs to 590 ps instead of 530 ps. The final layouts stay within these
budgets in every placement (run release-1.2).

Paths of the top
----------------

The top keeps its port budgets in picoseconds as well, so its own port paths
lose the whole 176 ps: the east inputs keep 325 ps for the input buffer and
the wire to their registers. The release's spine paths had +172.6 ps in flat
timing (run release-1), which would leave about -3 ps. The grade lays the top
out again at 1.000 ns with SLVT open to its repair, as in the bank. In run
release-1.2 the top's worst setup paths were the update port's inputs into
their registers on the east edge (+13.5 ps in sign-off), and flat timing kept
+101.3 ps inside the spine and +30.3 ps from the ports. In flat timing the
top's inputs count from the mean clock arrival of every port register, the
banks' included, which at FF comes about 14 ps before the spine's own, so
the top's layout holds its core inputs to a ``-min`` of -20 ps.

Paths inside the bank
---------------------

Every path between the bank's registers and macros loses the same 176 ps.
The release's worst ones come out as follows.

.. list-table:: Worst setup paths inside the bank, at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Slack at 1.176 ns (ps)
     - Run
     - At 1.000 ns (ps)
   * - enable of a stash clock gate
     - +103.2
     - bank-route-3
     - about -73
   * - write data of the east bucket SRAM
     - +120.4
     - flat-2
     - about -56
   * - count update, forwarded between updates of one buffer
     - +132.7 at global placement
     - bank-place-1
     - about -43
   * - compare and select to the descriptor read address
     - +451.8 at global placement
     - bank-place-1
     - about +276

The 48 stash clock gates take the clock about 136 ps ahead of the last
register (run bank-route-3), and their enables lose that time, which is why
they lead the list. The count update cannot be pipelined, because the
pipeline takes one update per cycle and forwards each new value to the next
update of the same word (see `Counts`_). The serial lookup path keeps ample
room.

The grade closes these paths in layout. Synthesis keeps to LVT and RVT as in
the release, and the layout may swap cells to SLVT by slack, only where the
SS corner needs them and within the 32% share. Repair sizes the cells on the
failing paths. Moving each stash clock gate beside the flops of its own entry
was planned as well, so that the clock tree could take it lower, but the
grade's routed layouts did not need it. The table above was worked out before
layout from the release's runs. In the grade's own routed layouts the order
came out otherwise (run grade-1): the scan input to the first chain flop came
first (+19.8 ps in the flow), then the bucket SRAMs' write data (+33.5 ps and
more) and the scan output (+44.1 ps), while the stash gate enables and the
count update kept more than 50 ps. SLVT took 0.7% to 4.3% of the bank's
cells.

Clock tree and hold
-------------------

The ``clk`` tree keeps the release's bars of 25 ps tap spread, 595 ps
insertion and 100 ps skew (see `Clocking`_). The release measured 1.5, 453.5
and 27.0 ps at SS (run release-1). The OCV on a path whose clocks part at the
root still costs about 60 ps, which is now 6% of the period, and such a path
has 1,000 - 35 - 60 = 905 ps before skew. Hold does not depend on the period,
and the hold uncertainty stays at 8 ps, so hold repair is as in the release,
where hold cells took 4.93% of the bank's cell area and 5.60% of the top's
(run release-1).

Static drop
-----------

The supply currents grow with the clock. The SRAM powers above are the
release's scaled to 1 GHz at the same accesses per cycle, 15.86 mW and about
23 mA per bank and 127 mW for the die, and the dynamic power of the cells
scales about with the frequency, by 1.176. The release's drops, scaled by the
same factor, give these estimates:

.. list-table:: Static drop at 1 GHz, estimated from run release-1
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Release
     - Estimate at 1 GHz
     - Release share
     - Grade share
   * - bank
     - 0.45%
     - 0.53%
     - 1.5%
     - 1.0%
   * - top, VDD
     - 1.13%
     - 1.33%
     - 1.5%
     - 2.0%
   * - top, VSS
     - 1.31%
     - 1.54%
     - 1.5%
     - 2.0%

The top's VSS would exceed the release's 1.5% share, while the bank would use
about a third of its own. The grade therefore splits the 3% per rail as 1.0%
for the bank (7.0 mV at 0.7 V) and 2.0% for the top (14.0 mV). The supply pins
stay where they are, the top's on its M9 straps and the bank's on M5, so a
chip grid built for the release needs no change. Leakage does not scale with
the clock, so the estimates are a little high, and like the release's figures
they rest on the typical-only SRAM views.

Bank utilization
----------------

The grade's bank keeps the release's outline and its 11,082 um² core, since
the die and the bank places are fixed. The floorplan therefore no longer sizes
the outline from the netlist (see `Bank size`_), and the bank needs a
utilization bound of its own. The release's netlist filled 56% of that core at
RTL freeze. Synthesis at 1.000 ns gives a larger netlist, and we allow it 4%
more, taken on the whole filled area although the macros do not grow, and one
point for sizing at global placement. That gives 56% x 1.04 + 1 = 59.2%, so the
grade's bank must fill at most 60% of its core at global placement, and the
placed-design check holds it to this bound in place of the release's 56%
within one point (``make grade-check-place``, ``grade-floorplan-check``).

In run release-1.2 the grade's bank filled 56.42% of its core at global
placement and 57.76% routed, with 15,603 cells (sign-off's figure).

The compact derivative
======================

Release 1.3 is a compact derivative of release 1.1. It is the same design (the
frozen RTL with ``eco/rtl.patch``, the locked testbench, ``clk`` at 850 MHz)
laid out again with the bank filled to 70% of its core at global placement
instead of 56%. Utilization is counted as in `Bank size`_, as the area of
cells, taps, port buffers and macros over the core, with every flop at the
area of its scan flop. The smaller bank gives a smaller die with the same pins
on the same edges in the same order, so the chip floorplan can take the block
in a smaller slot. The derivative is the flow variant ``compact``, with the
configurations ``rru_bank_compact`` and ``rru_top_compact``, and
``make compact`` builds it. Releases 1.0 to 1.2 stay as they are. The rest
of this specification holds for the derivative except where this section says
otherwise.

.. list-table:: Targets of the compact derivative
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1
     - Derivative
   * - function and testbench
     - the frozen RTL with the ECO's patch, the locked testbench
     - the same
   * - ``clk`` in ``func``
     - 1.176 ns (850 MHz)
     - the same
   * - ``ring_clk``, and every clock in ``shift``
     - 10 ns
     - the same
   * - clock uncertainty
     - 35 ps for setup, 8 ps for hold
     - the same
   * - corners
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with 5% OCV
     - the same
   * - port budgets of the top
     - 530 ps on the lookup ports, 640 ps on the east inputs, 470 ps on the
       east outputs, 5,000 ps on the ring
     - the same
   * - bank utilization at global placement
     - 56%, within one point
     - 70%, within one point
   * - bank core and die
     - 105.25 x 105.30 um and 107.41 x 107.46 um (11,541.8 um²)
     - a square core of about 94 um, die at most 9,350 um²
   * - die
     - 461.65 x 237.06 um (109,437.8 um²)
     - four banks, three 8 um channels and 4 um at each edge by two banks,
       the 16 um spine and 3 um at each edge, at most 90,300 um²
   * - aspect ratio
     - 1.95
     - about 1.94
   * - pins
     - release 1.0's edges and order at both levels
     - the same edges, and the same order on each edge, with the top's pins
       of release 1.0 moved by one offset for each edge and fixed
   * - macro placement
     - bucket SRAMs on the west and east edges, regfiles side by side on the
       far edge
     - the same arrangement
   * - routing layers
     - bank M1 to M5, top M1 to M7, supply on M8 and M9
     - the same
   * - static drop
     - 3% per rail, 1.5% in the bank and 1.5% in the top
     - 3% per rail, 1.0% in the bank and 2.0% in the top
   * - SRAM power for static drop
     - 4.0 mW (``fakeram_256x128``), 2.0 mW (``fakeregfile_128x64``),
       1.5 mW (``fakeregfile_64x64``)
     - the same
   * - ``clk`` tree
     - tap spread 25 ps, insertion 595 ps, skew 100 ps
     - the same
   * - hold cells
     - under 10% of the cell area at each level
     - the same
   * - SLVT cells
     - at most 32% at each level
     - the same
   * - channels between banks
     - at most 10 um
     - the same
   * - one hot bank, every stream
     - at least 0.9 updates and 0.75 lookups per cycle
     - the same

Sign-off's ``frozen`` check compares the ports and the pin order of both
levels with release 1.0's routed DEF. The sizes below are derived from the
derivative's first floorplan and from release 1.1's layouts. What only the
derivative's own layouts can give (its final utilization, drops and slack)
is left to its run records.

Bank outline
------------

The floorplan sizes the bank from the netlist as the release does, now for
70%. In the derivative's first floorplan it counted 4,213 flops as scan flops
(the 4,165 and 48 of the two chains) and found 2,482.4 um² of cells,
15.2 um² of port buffers, about 74.2 um² of taps and 3,604.8 um² of macros,
6,176.6 um² in all. At 70% this needs 6,176.6 / 0.70 = 8,823.7 um² of core,
a square of 93.93 um, which rounds up to 1,740 sites and 348 rows, 93.96 x
93.96 um (8,828.5 um²). With the 1.08 um margin the die is 96.12 x 96.12 um.
That is 9,239 um² against the goal of 9,350 um², and 20% less than release
1.1's bank.

Die outline
-----------

The die is built as in `Die size`_ around the smaller bank, and the floorplan
rounds it up to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 18 42 18 22

   * - Direction
     - Sum
     - Release 1.1
     - Derivative
   * - east-west
     - 4 x 96.12 + 3 x 8 + 2 x 4 = 416.48 um
     - 461.65 um
     - 416.50 um
   * - north-south
     - 2 x 96.12 + 16 + 2 x 3 = 214.24 um
     - 237.06 um
     - 214.38 um

The die is 89,290 um² against the goal of 90,300 um², 18% less than the
release's, and its aspect ratio is 416.50 / 214.38 = 1.94. The banks cover
83% of it. The spine and the channels keep their widths and lose about a tenth
of their length.

Macros and row density
----------------------

The macros keep the arrangement and the 1.08 um halos of `Macro placement`_.
A bucket SRAM (``fakeram_256x128``) is 16.72 x 84.00 um, a descriptor regfile
(``fakeregfile_128x64``) 8.36 x 33.60 um and the count regfile
(``fakeregfile_64x64``) 8.36 x 28.00 um. The macros do not shrink, so the room
around them does.

The release leaves four equal gaps between the SRAMs and the regfiles. The
derivative sizes them by the pin edges that open into them. The gaps that the
west SRAM's, the count regfile's and the east SRAM's pin edges face get one
share each, and the channel between the descriptor regfiles, which takes both
their pin edges (424 pins), gets two. A share is (93.96 - 2 x 16.72 - 3 x
8.36) / 5 = 7.09 um, and the descriptor channel is 14.18 um wide. With four
equal gaps that channel had 6.7 um of rows, and the first detailed route left 440
violations along descriptor regfile 0's pin edge (run compact-1).

Each regfile is then moved by up to one M3 track so that no M3 track crosses
its pin column. The regfiles' M4 pins are 24 nm wide, and every fourth one
lies level with one of the regfile's own M4 supply straps, 24 nm inside the
edge. A via dropped onto a pin from an M3 track can break spacing to that
strap, as it did on descriptor regfile 1's ``rdata_out[0]`` (run compact-1).
With the column between two tracks, the router reaches the pins along M4 from
the channel.

.. list-table:: Room around the macros, as planned
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Release 1.1
     - Derivative
   * - core above the SRAMs (core height - 84.00)
     - 21.30 um
     - 9.96 um
   * - between the SRAMs' halos (core width - 2 x 16.72 - 2 x 1.08)
     - 69.65 um
     - 58.36 um
   * - gaps beside the regfiles (core width - 2 x 16.72 - 3 x 8.36, in four
       equal gaps in the release and five shares in the derivative)
     - 11.68 um each
     - 7.09 um, and 14.18 um between the descriptor regfiles
   * - rows that the macros and halos leave
     - 7,018 um²
     - 4,764 um²
   * - cells, taps and port buffers at global placement
     - 2,601 um²
     - 2,571.8 um²
   * - row density, planned
     - 37.1%
     - 54.0%

The plan's figures count the rows and cells from the floorplan's areas. The
macros and their halos take 4,064 um² of either core, counting each halo
only where it lies inside the core (2 x 17.80 x 85.08 um² for the SRAMs,
2 x 10.52 x 34.68 and 10.52 x 29.08 um² for the regfiles). The release's
cells, taps and port buffers are its 56% of 11,082 um² less the macros.

Row density, not utilization, judges how hard the bank will be to route.
Utilization goes from 56% to 70%, and on the derivative's first global
placement the rows were 55.5% full, against 37.6% in release 1.0's bank
measured the same way (run compact-1). The macros and halos keep their size,
the bank routes on M1 to M5 only, and the same nets cross a gap 11 um narrower
and a strip above the SRAMs less than half as high. The 266 nets of the east
SRAM are an example (design review R9). Repair brought the rows to 60.2% at
global route in the first placement, and the routed bank fills 59.3% of its
rows (run compact-1). The placement density is 0.62, just above the rows'
density after repair, so global placement spreads the cells about as evenly as
they will stand after repair. Over the rows less the soft hold-room blockages
the row density is higher (design review D4), and 0.62 is above the 0.61 that
the review asks for there.

Global placement steers the compare halves. Left alone, the placer put the
east half's read registers in the middle of the bank, 28 um from their SRAM
(run compact-1). Each half's 128 read registers (``bucket_word``) and the
gates that feed only its SRAM's write data (456 and 447 gates in the first
compact floorplan) are therefore held by guide regions to a 10 um strip along
their SRAM's pins. The regions are released after global placement
(``flow/rru_top/release_regions.tcl``), so the detailed placer and repair can
use those rows freely. The count logic is left free, because holding it in its
channel or above the count regfile made the global-route overflow worse (1,134
and 808 tracks against 21, run compact-1).

Hold room at the macro pins
---------------------------

Each macro input needs about 20 ps more hold at FF than a flop gives (see
`Hold cells`_). The release's macro placement keeps a soft blockage along
each pin edge, just outside the halo, with the area of five ``BUFx2``
(0.0729 um²) for each input. That is a strip 5 x 138 x 0.0729 / 84.00 =
0.60 um wide beside an SRAM, 5 x 144 x 0.0729 / 33.60 = 1.56 um beside a
descriptor regfile and 5 x 142 x 0.0729 / 28.00 = 1.85 um beside the count
regfile, 257 um² in all. Hold repair used much less of it. We counted the hold
cells (instances ``hold<N>``, 91% of them ``HB1xp67``) on release 1.1's final
DEF, from the outer edge of each macro's halo outward and with the cell's
centre within the macro's height.

.. list-table:: Hold cells beside the macro pins in release 1.1's routed bank
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Macro
     - Pin edge
     - Within 6 um
     - Within 10 um
     - Area within 10 um (um²)
   * - west bucket SRAM
     - east
     - 112
     - 134
     - 8.7
   * - east bucket SRAM
     - west
     - 308
     - 464
     - 27.2
   * - count regfile
     - east
     - 80
     - 85
     - 5.0
   * - descriptor regfile 0
     - east
     - 22
     - 83
     - 4.8
   * - descriptor regfile 1
     - west
     - 71
     - 83
     - 4.8

The two descriptor regfiles face each other across 11.68 um, so the 83 cells
at 10 um are the same cells for both. In all, 766 of the bank's 2,268 hold
cells (45.7 of 137.4 um²) stand within 10 um of a macro, 18% of the room
reserved for them. The east SRAM took the most, 464 cells or 3.4 for each
input.

The derivative sizes the room from this use instead of five buffers for each
input. A macro gets room for the hold cells that the busiest macro of its kind
took for each input, twice over, at the area of ``HB1xp67`` in the kit's LEF
(0.216 x 0.270 um, 0.0583 um²): 3.4 cells for each input at a bucket SRAM and
0.6 at a regfile. A bucket SRAM gets 2 x 138 x 3.4 x 0.0583 = 54.7 um², a strip
0.65 um wide, a descriptor regfile 2 x 144 x 0.6 x 0.0583 = 10.1 um² (0.30 um)
and the count regfile 9.9 um² (0.35 um). The reserve falls from 257 to
140 um², and the 117 um² returned are 2.5% of the derivative's rows. The
blockages stay soft, so they keep global placement out and the legalizer can
still put hold cells in them.

Pins on the shorter edges
-------------------------

The bank's pin script spreads the spine-edge groups over the edge with the
clock group, 2 um wide, at the middle. West of it stand scan, update and
lookup (111 pins) and east of it result, decrement and status (57 pins). The
longer side sets the pitch, (W / 2 - 1 - 2) / 111 for an edge W long with 2 um
kept free at each corner. The release's 107.41 um edge gives 0.457 um (9.5 M5
tracks), and the derivative's 96.12 um edge 0.406 um (8.5 tracks). The release
chain and the ring keep their band on the east and west edges, from 2 um above
the SRAMs' halo to 2 um below the top. It starts at 1.08 + 84.00 + 1.08 + 2 =
88.16 um as before but ends at 94.12 um instead of 105.46 um, so the 18 pins
of each edge share 5.96 um instead of 17.30 um. Both edges use the same band,
and neighbours still meet straight across the channel.

The top takes release 1.0's pins and moves every pin of an edge by one
offset (``flow/rru_top/compact_pins.tcl``):

* west and east pins down with the spine, by the fall in bank height,
  107.46 - 96.12 = 11.34 um (11.35 um from where the release's floorplan put
  bank 4 on the tracks),
* east pins also west onto the new east edge, by 461.65 - 416.50 = 45.14 um,
* south pins west with the channel between banks 1 and 2, by twice the
  difference in bank width, 2 x (107.41 - 96.12) = 22.58 um.

Each pin is then put on the nearest track of its layer and fixed. Every pin
of an edge moves by the same offset, and the pins of one layer keep their
spacing on its tracks, so the order on each edge is kept. For example, the
west and east pins spanned y 110.5 to 126.4 um in the release's spine (110.48
to 126.47 um) and span about 99.2 to 115.1 um in the derivative's (99.12 to
115.12 um). The ``clk`` pin stays at the middle of its channel (x about
208.2 um), where the H-tree needs it.

Supply grid and drop
--------------------

The supply grid keeps the layers, widths and pitches of `Layers and power`_
except the top's M8 pitch, which is derived from the die rather than kept. It
is the distance between the middle rows of the two bank rows over 11, which is
112.12 / 11 = 10.19 um in the derivative's die (123.46 / 11 = 11.22 um in the
release). Every bank keeps nine M8 crossings, and the nearest pairs stand
about 5.1 um from the spine's middle, where the H-tree's M6 branches run, as
the release's stood 5.6 um from it (design review D1). The top's analysis
feeds each bank's current in at the middle row of the bank's M5 supply pins,
where the stacks from the top's M8 pairs land, one on each M5 strap of the
net. The bank's straps start 1.2 um into the core and repeat every 2.688 um,
so a core W wide has 1 + floor((W - 1.2 - 0.312) / 2.688) straps a net, where
0.312 um is the width of a VDD and VSS pair. That is 39 in the release's
105.25 um core, as its final DEF shows, and 35 in a 93.96 um core. The bank
draws about the same current as before, since its netlist, clock and SRAM
powers are the same, so each stack carries 39 / 35 = 1.11 times as much.

The release's top read 1.13% on VDD and 1.31% on VSS (run release-1). Scaled
by 1.11 that gives 1.26% and 1.46%, and VSS would come within 0.04 points of
the 1.5% share. The derivative therefore shares the 3% per rail as the 1 GHz
grade does, 1.0% for the bank (7.0 mV) and 2.0% for the top (14.0 mV), with
the supply pins on the same layers. The bank's own drop was 0.45% (runs
release-1 and eco-1). The same current in a core 1.26 times smaller (11,082
against 8,828 um²) and 11% more on each strap give an estimate of 0.45% x 1.26
x 1.11 = 0.63%, which we expect to stay under 0.7%. Sign-off's drop check
extracts the routed nets and cannot run on a placed layout, so both levels'
drops are read at the sign-off of the routed levels. Like the release's
figures, they rest on the typical-only SRAM views and are estimates.

Clock tree lengths
------------------

``clk`` keeps the tree of `Clocking`_, and its lengths follow the die. The
points come from the bank clock pins and the ``clk`` pin
(``flow/rru_top/clock_points.tcl``). The trunk rises from the south edge past
a bank row and half the spine, 3 + 96.12 + 8 = 107.1 um where the release's
trunk rose 118.5 um. The half points stand one bank and one channel from the
centre, 96.12 + 8 = 104.1 um against 115.4 um, and the column points half of
that from them, 52.1 um against 57.7 um. The last 8 um to the bank clock pins
stay. From the pin to a bank clock pin that is 271.3 um against 299.6 um, 9%
shorter, so the insertion should fall a little. The bars for tap spread,
insertion and skew stay as released.

Bank port budgets of the derivative
-----------------------------------

The derivative starts from release 1.1's bank port budgets
(``constraints/rru_bank_compact.budgets.sdc``) with one change, to
``chain_in``. At 1.176 ns, ``chain_out`` at 470 ps lets a bank spend 1,176 - 35 -
470 = 671 ps between its clock and the pin. The release's ``chain_in`` of
540 ps was set from flat timing, 53 ps above the largest outside delay
measured (486.9 ps at ``u_bank_4``, run flat-2). A compact bank whose
``chain_out`` path came out 60 ps longer, still well within its own budget,
would break its neighbour's ``chain_in`` (546.9 ps against 540 ps). The 1 GHz
grade met the same case (see `Bank port budgets at 1.000 ns`_). A neighbour
may arrive 671 ps after the clock plus the hop across the channel, about
30 ps, which makes 701 ps. ``chain_in`` is set to 780 ps, which keeps the 50 ps
margin of derived budgets above that and leaves 1,176 - 35 - 780 = 361 ps
inside the bank (design review D2). The release's bank used about 120 ps there
(1,176 - 35 - 486.9 - 531.0, from the slack at ``u_bank_4`` in "Kilwinning-RRU
integration notes, Bank port budgets"). Every other budget, the ``-min``
values and the ``shift`` budgets stay as released, and the bank is signed off
against these committed budgets. Once the top is laid out, every bank port
budget is derived again from the derivative's flat timing in all eight
placements, with the release's margins, to show that the committed budgets
cover every placement. Whatever
the derivation gives, the committed ``chain_in`` is kept at no less than
``chain_out``'s allowance plus the hop, 701 ps (design review D3).

If 70% cannot be signed off
---------------------------

The 70% is a goal that only the layouts can confirm. If a level fails sign-off
there, we make three different attempts at 70%, each changing one thing for a
reason found in the congestion map or the failing paths. If all three fail,
the utilization is lowered to the highest at which both levels sign off,
chosen from the same congestion map and paths, and that layout is released
with the missed goal listed among its results.

Spare cells
===========

Release 1.4 is release 1.3 laid out again with small groups of spare cells
spread over both levels, so that a fix after tape-out can rewire spares on the
metal layers alone. No earlier release has spares, and a fix there would need
new base layers. The flow variant is ``spare``, with the configurations
``rru_bank_spare`` and ``rru_top_spare``, and ``make spare`` builds it from
release 1.3's netlists. Releases 1.0 to 1.3 stay as they are. The rest of this
specification, with `The compact derivative`_, holds for release 1.4 except
where this section says otherwise.

.. list-table:: Targets of the spare-cell release
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - function and testbench
     - release 1.3's, from the same synthesis netlists
   * - clocks and limits
     - release 1.3's limits files unchanged, ``clk`` at 850 MHz, static drop
       split as 1.0% in the bank and 2.0% in the top, die goals of
       9,350 um² (bank) and 90,300 um²
   * - bank and die outline
     - 96.12 x 96.12 um and 416.50 x 214.38 um, taken as given and held by
       sign-off's ``frozen`` check
   * - pins
     - release 1.3's shapes, edges and order, with ``frozen`` keeping ports,
       pins, pin order and outline against release 1.3's routed DEF of the
       level
   * - macros, supply grid, H-tree, constraints and port budgets
     - release 1.3's, with flat timing and the budget check of all eight
       placements run again on this release's layouts
   * - bank utilization at global placement
     - 70% within one point without the spare cells, with the total reported
   * - spare groups
     - 23 in the bank and 14 in the top, all of the mix below
   * - sizing case
     - a six-bit counter with its reset, compare and clock gate in three
       groups, with a fourth on the same clock within 30 um, at every place of
       ``clk`` control logic named below
   * - holding and names
     - all spare cells FIRM and dont_touch, named ``spare_g<NN>_<cell>``
   * - hand-off
     - the spare map in "Kilwinning-RRU integration notes, Spare cells"

The spare group
---------------

The groups are alike, with 22 LVT cells each. LVT is the faster of the two
thresholds that synthesis uses, and a fix often lands on a tight path.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 46 14 14 26

   * - Cell
     - Name
     - Count
     - Width each (um)
   * - ``ICGx1_ASAP7_75t_L`` (clock gate with CLK, ENA, SE and GCLK)
     - ``icg``
     - 1
     - 0.972
   * - ``SDFHx1_ASAP7_75t_L`` (scan flop with D, SI, SE, CLK and QN only)
     - ``dff0``, ``dff1``
     - 2
     - 1.350
   * - ``NAND2x1_ASAP7_75t_L``
     - ``nand20`` to ``nand23``
     - 4
     - 0.324
   * - ``NOR2x1_ASAP7_75t_L``
     - ``nor20`` to ``nor23``
     - 4
     - 0.324
   * - ``AOI22x1_ASAP7_75t_L`` and ``OAI22x1_ASAP7_75t_L``
     - ``aoi22``, ``oai22``
     - 1 each
     - 0.540
   * - ``XOR2x1_ASAP7_75t_L``
     - ``xor20``, ``xor21``
     - 2
     - 0.648
   * - ``INVx1_ASAP7_75t_L``
     - ``inv0``, ``inv1``
     - 2
     - 0.162
   * - ``BUFx2_ASAP7_75t_L``
     - ``buf0``, ``buf1``
     - 2
     - 0.270
   * - ``TIELOx1_ASAP7_75t_L``
     - ``tielo0`` to ``tielo2``
     - 3
     - 0.162

A group takes 9.990 um of row, which is 2.697 um² at the row height of
0.27 um. The 40 inputs besides the three clock pins are all tied low. A tie
cell drives at most 16 of them, which keeps each tie net inside its group and
takes three ties. Neither the limits nor the constraints set a fanout bar. The
outputs are left open, except the clock gate's GCLK, which clocks the group's
two flops.

A spare cell is named ``spare_g<NN>_<cell>``, with the group's two-digit
number and the cell's name from the table (for example ``spare_g03_nand21``,
the second NAND2 of group 3). Its nets are ``spare_g<NN>_low<k>`` (ties) and
``spare_g<NN>_gclk``. Groups are numbered from 00 without gaps in the order in
which they are placed: the named places first, then the grid, then the cover.
The top's RTL already has registers named ``spare_valid`` and ``spare_data``
in its spare wire stage, so scripts and checks select spare cells by
``spare_g*`` and never by ``spare*`` alone.

Clocking, holding and scan
--------------------------

Each group's clock gate has its CLK on the clock net of its place (``clk``, or
``ring_clk`` for a ring node's group) before the tree is built, with ENA and SE
tied low. The tree builder then takes the gate as a sink, so the tree is built
and balanced with the spares in it, and a later fix rewires only enables and
data (design review S1). In a first trial with one group in the bank
(``spare_g00``, beside the queue), every sign-off check but the record passed
and the scan shift of the final netlist passed once the spare flops were
counted apart (run spare-trial). With every group in, the builder hangs the
spare gates on leaves of their own, two or three gates to a leaf, and the
spare flops are clocked within the spread of the registers of their clock
(``make spare-clock-report``). The timer reads a gate whose enables are tied
low as closed, so the flops behind it are unclocked to the flow's own timing
and to the project's placed-design check, which counts them apart. Sign-off's
``constrained`` and ``slack`` checks passed with them in (run spare-trial).

The spare cells are placed FIRM. The detailed placer, repair and the tree
builder work around such a cell and do not move it, and as it is dont_touch,
no repair removes or resizes it. The flops and the clock gate get their
dont_touch only once the tree stands (``flow/common/spare_cts_post.tcl``),
because the tree builder reconnects the clock pin of every sink and stops on a
sink that is dont_touch. The gated clock nets are held at the same point, and
the tie nets from placement on.

The scan swap and the stitching of the chains come before the second global
placement (see `Test`_), after which the groups are made, so no spare flop is
swapped or stitched. The spare flops keep SE and SI tied low and stay off the
chains. The scan shift check, the placed-design check and the floorplan check
count a flop named ``spare_g*`` with its SE on a tie apart and report it, and
every other flop must still be on a chain (design review P4). A fix that uses
a spare flop leaves it off the chains unless its own record says otherwise.

Where the groups stand
----------------------

The groups are placed by ``flow/common/spare_place.tcl`` after global
placement, once the derivative's guide regions are released, so
``3_3_place_gp`` already holds them. A named place comes first (design review
S5). The point of a named register set is its register nearest to the set's
mean position, which puts a set that global placement split in two at one of
its halves. A group fills four consecutive rows near its point, at most 2.7 um
of each, clear of fixed cells, macros and all blockages (the hold room and the
channels among them). In the bank it also keeps 3 um clear of each macro's pin
edge, because a group 1.4 um from a descriptor regfile's pins left a spacing
violation at a pin in run spare-1.

The bank's named places are the queue (registers ``u_queue.*``), the count
logic (``u_count.*``), the ``chain_in`` end (registers that the ``chain_in*``
ports reach through at most three gates), the ``chain_out`` end (registers
that drive ``chain_out*`` through at most three gates), all on ``clk``, and
the ring node (``u_ring_node.*``) on ``ring_clk`` (design review P1). A
distance grid covers the rest. Its lattice has a pitch of 19 um from the
core's corner, and each lattice square that holds rows gets a group at the row
site nearest to its point, unless a group already stands within a third of
the pitch. A cover pass then adds a group at any row site still more than
15 um from a group in a straight line, and stops with an error where it
cannot. The reach, not the pitch, is the rule: a group can stand several um
from its lattice point, so the cover pass and the check are what hold it
(design review P2).

The top has no grid (design review S4), since its cells lie along the spine
and up the trunk's channel. It gets one group at each of nine places: the west
port registers, the east port registers, the credit logic (``g_credit*``), the
release logic (``release_*`` and ``rls_*`` registers), the ring node
(``u_ring_node.*``, on ``ring_clk``) and each of the four spine columns
(``g_column[k].*``).

Finally every place of ``clk`` control logic where a counter-size fix is
likely gets groups of its own until four groups on ``clk`` stand within 30 um
of its point: the bank's queue, count logic and both chain ends, and the top's
credit and release logic (design reviews P2 and P5). On release 1.3's
placement this gives 23 groups in the bank (5 named, 18 grid) and 14 in the
top (9 named, 3 more at the credit logic and 2 at the release logic). The
bank's 23 are 62.0 um², about 2.4% of its 2,630 um² of cells, taps and port
buffers at global placement (70.62% of the 8,828.5 um² core, less 3,604.8 um²
of macros). The top's 14 are 37.8 um², about 4.2% of its 906.6 um² of cells
(5,520 cells, taps and end caps aside). Both are above the plan's estimate of
about 1.5%, which held neither level's count of groups. The ring nodes'
groups serve fixes of a gate or two registers on ``ring_clk``; a counter on
``ring_clk`` would take groups on ``clk`` and a new crossing, and is out of
the case.

The bank's 70% within one point is counted as release 1.3 counts it (see
`Bank size`_), without the ``spare_g*`` cells (design review S2), on
``3_3_place_gp`` and on the placed design. The total with the spares is
reported with no limit. It is about 0.7 points higher. The placement density
stays at release 1.3's 0.62 (design review P6).

Sizing case
-----------

The groups are sized by a typical small fix (design review S3), a six-bit
counter with a synchronous clear (the kit's scan flops have no reset), its
compare against a constant terminal count ``tc``, and its clock gate, which
passes the clock when the counter is enabled (``en``) or cleared. The block's
synchronous reset (``rst_n``, active low) joins the clear (design review P7),
so the counter clears on ``clr`` or in reset. It takes the place's own group
and the two groups on ``clk`` nearest to it, and the third nearest stays
spare. The spare map gives the group numbers.

The flops have only QN, so bit i is read as its complement n\ :sub:`i`. With
the carry c\ :sub:`i` (one when all bits below i are one), the next count
q\ :sub:`i` xor c\ :sub:`i` is the complement of n\ :sub:`i` xor
c\ :sub:`i`, and one NOR2 with the clear both clears the bit and restores the
polarity. The three clock gates take the same enable, which gates the six
flops together and leaves the clock nets as the tree built them. ::

    k      = (not clr) nand rst_n     clear, from clr or reset
    g      = not (en nor k)           ENA of the three clock gates
    q0     = not n0                   also the carry into bit 1
    d0     = k nor q0
    di     = k nor (ni xor ci)        bits 1 to 5
    c2     = n0 nor n1
    c(i+1) = (not ci) nor ni          i = 2, 3, 4
    tc     = (not (a nor b)) nor c    a, b, c = NAND2 of each pair of bits

The compare takes bit i as n\ :sub:`i` where the terminal count has a 0 and as
its complement where it has a 1. Bit 0 has q0 already, and another bit gets its
complement from a NAND2 with its inputs joined. ``not clr`` is a NAND2 with
its inputs joined as well. The last NOR is an AOI22 with its inputs paired.

.. list-table:: Sizing case on three groups, terminal count all ones
   :header-rows: 1
   :widths: 18 44 38

   * - Group
     - Function
     - Cells
   * - the place's group
     - bits 0 and 1, ``k``, ``not clr``, ``g``, q0, d0, d1, c2, a, inverter
       of bit 1
     - clock gate, 2 flops, 4 NOR2, 2 INV, XOR2, 4 NAND2
   * - nearest
     - bits 2 and 3, d2, d3, not c2, c3, not c3, c4, b, inverters of bits
       2 and 3
     - clock gate, 2 flops, 4 NOR2, 2 INV, 2 XOR2, 3 NAND2
   * - second nearest
     - bits 4 and 5, d4, d5, not c4, c5, c, a nor b and its inverse,
       ``tc``, inverters of bits 4 and 5
     - clock gate, 2 flops, 4 NOR2, 2 INV, 2 XOR2, 3 NAND2, AOI22
   * - third nearest
     - none
     - all 22 cells

A terminal count of all ones needs the most inverters, and each 0 among bits 1
to 5 frees a NAND2. The case fits in three groups, but it uses all their NOR2s
and INVs. Left over are 2 NAND2, an XOR2, 2 AOI22, 3 OAI22 and the BUFs, with
the fourth group whole. A fix with more NOR logic would reach into the fourth
group. At the top only the credit and release logic have four groups within
30 um. A counter elsewhere in the spine takes groups from more than one place,
up to 104 um apart between columns.

Checks
------

The release's spare checks (``make spare-checks``) cover these in both levels,
on the final layouts, each with bad inputs that fail:

* the count (23 and 14) and the mix of the groups, and the names,
* the bank's distance grid: every standard cell within 15 um of a group's
  centre (the middle of the group's cells' bounding box),
* each named set's centre register within 10 um of a group, and at the places
  of the sizing case the four groups on ``clk`` nearest to it within 30 um,
* the ties (cells named ``spare_g*``, at most 16 inputs each) and open outputs,
* each gate on a net of its clock's tree (a ring node's nearest group on
  ``ring_clk``, and no group on ``ring_clk`` away from a ring node) and each
  flop on its group's gate,
* FIRM and dont_touch on all spare cells.

CI places the groups into its own placed bank of release 1.0 and runs the same
checks at placement (``make spare-ci``). The placed-design and floorplan checks
count the utilization without the ``spare_g*`` cells. Flat timing of both
levels, the tap report and the bank's port budgets of all eight placements run
on this release's layouts as on release 1.3's (design review P3).

Metal-only changes
------------------

A fix after this release is the next release's work on this release's routed
database. Its patch is mapped onto ``spare_g*`` instances and rewired on the
metal layers, and sign-off's ``frozen`` check with ``base_layers`` compares the
result with this release's routed DEF. Note that the spares are powered like
any other cell. Their flops and gates draw leakage, each clock gate loads the
tree and switches at its CLK pin, and they count in power, static drop and the
total utilization.

The wide-bucket derivative
==========================

Release 1.5 is release 1.4 for a memory set with a 256-word by 256-bit
single-port SRAM, ``fakeram7_256x256``, which holds a whole bucket in one word.
Each bank's bucket store becomes one SRAM instead of two, so a bank has four
macros and the unit 32 instead of 40. Everything else is release 1.4's: release
1.1's function and the locked testbench, ``clk`` at 850 MHz, the limit values,
the 96.12 um square bank and the 416.50 x 214.38 um die, the pins and their
order, the mix of spare groups and the top's layout. The interface does not
change. The derivative is the flow variant ``wide``, with the configurations
``rru_bank_wide`` and ``rru_top_wide`` and locked limits files of their own,
because releases 1.3 and 1.4 read the compact files (design review B3). Its RTL
tree (``make wide-tree``) is release 1.0's RTL with release 1.1's two patches
and then ``wide/rtl.patch``, and ``models/fakeram7_256x256.sv`` models the new
macro. Releases 1.0 to 1.4 stay as they are. The rest of this specification,
with `The compact derivative`_ and `Spare cells`_, holds for the derivative
except where this section says otherwise.

.. list-table:: Targets of the wide-bucket derivative
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.4
     - Derivative
   * - macros
     - 2 x ``fakeram_256x128`` and 3 regfiles a bank, 40 in the unit,
       3,605 um² a bank
     - 1 x ``fakeram7_256x256`` and 3 regfiles a bank, 32 in the unit,
       3,589 um² a bank
   * - bank utilization at global placement, without spares
     - 70% within one point (70.62%)
     - at most 72.0%, about 70.96% expected
   * - static drop, and SRAM power for it
     - 1.0% in the bank and 2.0% in the top, 4.0 mW for each
       ``fakeram_256x128``
     - the same shares, 8.0 mW for ``fakeram7_256x256``
   * - bank port budgets
     - ``constraints/rru_bank_compact.budgets.sdc``
     - the same file as it stands
   * - bank clock insertion at the port registers
     - the insertion that the top's trees are balanced against
     - within 20 ps of release 1.4's at SS and at FF
   * - one hot bank, every stream
     - at least 0.9 updates and 0.75 lookups per cycle
     - the same
   * - full-stash window
     - at most 52 cycles, proved (run window-1)
     - proved again on the derivative's tree

The sizes below are derived from the kit's views and from release 1.4's
layouts. What only the derivative's own layouts can give (its utilization,
drops, slack and clock figures) is left to its run records.

The bucket SRAM
---------------

``fakeram7_256x256`` is 33.25 x 84.00 um (2,793.0 um²), against 2 x 16.72 x
84.00 = 2,809.0 um² for the two ``fakeram_256x128`` it replaces. With the
descriptor regfiles (2 x 8.36 x 33.60 = 561.8 um²) and the count regfile (8.36
x 28.00 = 234.1 um²), a bank's macros take 3,588.9 um² instead of 3,604.8 um².
The macro has one read or write port and no write mask. All 523 signal pins
stand in M4 on one edge (west in the macro's own frame), 24 nm wide at a pitch
of 0.144 um, which is three M4 tracks. That is twice the signals per micrometre
that each edge of the 128-bit macro carries at 0.288 um.

.. list-table:: Pins of ``fakeram7_256x256`` along its pin edge
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Count
     - Height above the macro's base (um)
   * - ``rd_out``
     - 256
     - 0.05 to 36.79
   * - ``wd_in``
     - 256
     - 39.74 to 76.49
   * - ``addr_in``
     - 8
     - 79.44 to 80.47
   * - ``we_in``, ``ce_in``, ``clk``
     - 1 each
     - 83.42 to 83.74

The macro's own supply straps run across it in M4, 96 nm wide, from 48 nm
inside the pin edge. Each net repeats every 0.768 um, VSS from the base and VDD
0.384 um above it, so 131 of the 523 pins lie level with a strap, one in four.
As at the regfiles, a via dropped onto such a pin from an M3 track can break
spacing to the strap.

The Liberty view is typical only (0.7 V, 25 C). It gives 218 ps from clock to
output and 50 ps of setup and of hold on every input, as the 128-bit macro's
view does, and its power tables are also the same. The 8.0 mW for static drop
is therefore our estimate, the two halves' 4.0 mW added, because each access
moves the same 256 bits. Utilization counts the LEF outline, not the view's
area of 2,751.9 um².

Whole-row writes
----------------

Without a write mask every write replaces a whole row. The bank already reads
the whole bucket before it writes (see `Applying an operation`_), so the RTL
changes little:

* the apply writes its whole new bucket, the eight ways as read two edges
  before with its own change in them, instead of the changed half,
* a write held behind lookups keeps the whole row, 256 flops of ``held_data``
  where release 1.4 kept 128 and a half select, 127 flops more in all,
* clearing writes all-ones rows as before, and lookups do not change.

A whole-row write also rewrites the ways that its operation left alone, so it
is correct only if the image it writes holds every earlier write to that
bucket. The queue's rules provide that:

* an operation at position 1 starts only on another bucket than position 0's,
  or once position 0 is marked done, which happens at the edge its write lands,
* a bucket read starts only in a cycle with no apply and no held write,
* an operation that cannot go ahead is read again later, and its new read then
  comes after every write that was in flight.

Between an operation's read and its write, the only other operation in flight
therefore works on another bucket. While a write is held, an operation in
flight that needs a bucket write is not accepted and is read again later, so no
other write reaches the SRAM before the held row.

We show this with a property on a shadow of one freely chosen bucket ``B``
(``make row-property``, on the window's model of the top with the regfiles and
stash free, ``formal/row.jobs``). A model of the SRAM returns ``B``'s content on
the cycle after a read of ``B`` and any value for any other read. On every
write of ``B`` after the clear, each way that the writing operation does not
change (the apply's ``target``, kept with the held row for a held write) must
equal ``B``'s content before the write (``row_kept``), and so must the image
from which the operation made its change (``row_image``). A third assertion
(``row_landed``) follows each change of ``B`` by its queue position: in the
first cycle that its operation is marked done or leaves the queue, ``B`` must
hold the change's new ways, so a write that is held and then lost fails even
though every image is current. All three are proved by k-induction at depth
30; bounded searches from reset hold for 80 steps (``row_kept`` and
``row_image``) and 60 steps (``row_landed``).
The search reaches each case that matters: a write held behind lookups, an
operation refused while a write is held and read again, two operations on one
bucket back to back, and position 1 working on another bucket. The bad input
(``tests/cases/wide_stale_half.patch``) lets position 1 start on position 0's
bucket before ``done[0]``, and it writes back a way as read before position
0's write: ``row_kept`` and ``row_image`` break at step 19. A second bad input
(``tests/cases/wide_lost_held.patch``) lets an apply that writes nothing take
the SRAM's write port in the cycle of a held write, so the held row is lost
while its operation is marked done: ``row_landed`` breaks at step 20, in the
search and in the proof, while ``row_kept`` and ``row_image`` hold for 60 steps
on it, which is why the third assertion is there. The CI subset
(``make row-ci``) runs the proof and both bad inputs.

The full-stash window property runs on the derivative's tree as well, with the
256-bit wrapper black-boxed, and gives release 1.4's figures: the window of 64
cycles and the bound of 52 proved by k-induction at depth 72, a wait of 51
reached at step 71, and a dropped all-ones insert done within 62 cycles. The
mutants are drawn from the derivative's bank (see the design review, Mutants).

Macros and channels
-------------------

The bank keeps release 1.4's die (96.12 um square), its core of 96.12 - 2 x
1.08 = 93.96 um square (8,828.5 um²), its pins and pin order and its grid. The
macro script (``flow/rru_bank/wide_macros.tcl``) finds the macros by master and
places them along the south edge:

* the SRAM in the south-west corner, mirrored (MY) so that its pins face east,
* descriptor regfile 1 (R0) against the east core edge, its pins facing west,
* descriptor regfile 0 (MY) facing it across the descriptor channel,
* the count regfile (MY) west of them, its pins facing east into its own
  channel.

The macros keep their 1.08 um halos. The free width, 93.96 - 33.25 - 3 x 8.36 =
35.63 um, is divided into five shares of 7.13 um. The descriptor channel, which
both descriptor pin edges open into, gets two shares. The count regfile's
channel gets one. The SRAM's channel, between its pin edge and the count
regfile's back, gets two, because it carries the capture flops of the 256
outputs and their nets. As in release 1.3, each macro is then moved by up to
one M3 track so that its pin column lies between two tracks, and the router
reaches the pins along M4 from the channel with no via beside a strap.

The core's M5 straps (0.12 um wide, VSS 1.2 um from the core's west edge and
VDD 0.192 um east of it, every 2.688 um) drop vias onto the macros' own M4
straps, which end 48 nm inside the pin edge. A strap within about 0.1 um of a
pin column puts such a via's M4 within 40 nm of the wires into the pins level
with it, which breaks M4 spacing (M4.S.2). In the first wide layout a VDD strap
stood over descriptor regfile 0's pin column, and the top's DRC found 20
markers there (run wide-1). The script therefore moves a macro by whole M3 tracks until
every strap lies at least 0.1 um inside its pin edge or 40 nm outside it.
Descriptor regfile 0 moves 0.36 um west, and the count regfile, which is
placed one share west of it, moves with it. The SRAM itself moves one M3
track (0.02 um) east onto the grid.

.. list-table:: Macros and channels of the wide bank as placed (core from x = 1.08 um)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro or channel
     - West edge (um)
     - East edge (um)
     - Width (um)
   * - bucket SRAM (MY)
     - 1.10
     - 34.35
     - 33.25
   * - SRAM channel
     - 34.35
     - 48.16
     - 13.82
   * - count regfile (MY)
     - 48.16
     - 56.52
     - 8.36
   * - count channel
     - 56.52
     - 63.68
     - 7.16
   * - descriptor regfile 0 (MY)
     - 63.68
     - 72.04
     - 8.36
   * - descriptor channel
     - 72.04
     - 86.67
     - 14.63
   * - descriptor regfile 1 (R0)
     - 86.67
     - 95.03
     - 8.36

Before the M3 shift, the core holds from west to east the SRAM (0 to 33.25 um),
its channel (to 47.50 um), the count regfile (to 55.86 um), its channel (to
62.99 um), descriptor regfile 0 (to 71.35 um), the descriptor channel (to 85.60
um) and descriptor regfile 1 (to 93.96 um).

Release 1.3's order, with the count regfile next to the SRAM and one share
between them, fails at the SRAM's outputs (design review B1). The count
regfile's back would stand 7.13 um from the pin edge, and with its halo it
reaches 29.08 um up the core, level with 202 of the 256 ``rd_out`` pins. Less
two halos and a hold strip of 1.26 um by release 1.3's rule (2 x 266 x 3.4 x
0.0583 = 105.5 um² along 84 um), 3.71 um of rows would remain, 3.71 x 29.08 =
108 um² for 202 capture flops of 73.6 um². That is 68% against a placement
density of 0.62, and at least 202 nets would have to run north through the 7.13
um gap.

The pin edge
------------

The 256 ``bucket_word`` flops capture ``rd_out``. A guide region, the capture
band, holds them in the SRAM's channel beside those pins, between the halos
(13.82 - 2 x 1.08 = 11.66 um) and from the core's south edge to the top
``rd_out`` pin and a halo (36.79 + 1.08 = 37.87 um, 38.98 um from the die's
edge). As scan flops (``SDFHx1``, 1.350 x 0.270 um, 0.3645 um²) they take 256
x 0.3645 = 93.3 um² of the band's 11.66 x 37.87 = 442 um², 21% of it. The rest is left for repair and for the
nets that leave the pin edge. The region is released after global placement, as
in release 1.3. The eight ways' compare is left to the placer, between the band
and the descriptor regfiles' address pins, and the east-west wiring between two
compare halves is gone.

Above the regfiles the core is open. With their halos the regfiles reach 34.68
um (descriptors) and 29.08 um (count), and the SRAM 85.08 um, so the upper half
of the pin edge (``wd_in`` from 39.74 um, then address, enables and clock)
faces rows 93.96 - 33.25 - 1.08 = 59.63 um wide. A second guide region holds
the held row and the gates that form the SRAM's write data there, in a strip
12 um wide (``WIDE_WRITE_STRIP``) beside the pin edge just past the hold room,
from the capture band's top (38.98 um) to the SRAM's (85.08 um), so that the
two regions do not overlap. It is released after global placement like the
capture band.

The hold room is sized from release 1.4's use. On release 1.4's final DEF of
the bank, the 276 inputs of the two bucket SRAMs are driven through 97 hold
delay cells (``HB1xp67`` and one ``HB2xp67``), 85 on ``wd_in`` and 12 on
address and enables, and the hold repair put 9 ``BUFx2`` on ``wd_in`` besides.
That is far less than the 3.4 an input that release 1.3's rule reserved. The
derivative spreads the 97 over its own 266 inputs, 0.365 an input, rounded up
to 0.37, and reserves twice that, 2 x 266 x 0.37 = 197 ``HB1xp67`` of 0.0583
um² (0.216 x 0.270 um), 11.5 um². The room covers the inputs only, from the
lowest ``wd_in`` pin at 39.74 um to the SRAM's top at 84.00 um, so the soft
blockage outside the halo is 11.5 / 44.26 = 0.26 um wide. Release 1.3's rule
would have taken 105.5 um² and 1.26 um. The regfiles keep their rooms of `Hold
room at the macro pins`_, and the reserve falls from 140 to about 42 um².

The pin edge is the bank's first routing risk. 512 signals leave 76.4 um of it
at three-track pitch, ``rd_out`` into the SRAM's channel and the capture band,
``wd_in`` into the open region with the write logic and the hold room, on M1 to
M5 only, where release 1.3 spread as many over two edges at twice the pitch.
The first core strap pair west of the pin edge (VSS 31.79 to 31.91 um and VDD
31.98 to 32.10 um from the die's edge, on M5) lies over the SRAM's own M4
straps and is joined to them there, 2.2 um inside the pin edge, and the next
pair stands 0.13 um outside it, in the halo, where no rail is joined to it. The edge is judged at
global route, and by a detailed route of the placed bank, before the rest of
the flow is settled. It passes when global routing ends with no gcell edge
over its capacity that has no free track, the detailed route has no
violation, and sign-off's DRC finds nothing at the pin edge. The trial route
of release 1.5's placed bank (``make wide-route-placed``, run release-1.5)
left 3 edges one track over the adjusted capacity, each with free tracks and
none in the SRAM's channel or the strip above the regfiles, and the router
ended with no violation. It ran after the release build, not before the clock
tree was settled.

Utilization
-----------

In a fixed outline, utilization is an outcome. Counted as in `Bank size`_,
release 1.4's bank filled 70.62% of the 8,828.5 um² core at global placement
without spares. The held row adds 128 flops and drops the half select, 127
flops net, or 127 x 0.3645 = 46.3 um² as scan flops and 0.52 points. The SRAM
saves 3,604.8 - 3,588.9 = 16.0 um², 0.18 points. We therefore expect about
70.62 + 0.52 - 0.18 = 70.96%, which would pass the compact check's 70% within
one point by 0.04 points only. The placed-design check holds the derivative at
no more than 72.0% at global placement without spares instead, as the 1 GHz
grade was held at 60% (design review B5). The placement density stays at 0.62.
The held row needs no more than the flops, because the apply already formed
all eight new ways.

The spare groups keep release 1.4's mix and its count of 23, on the grid and at
the named places of the new placement, and the sizing case is checked against
their distances there. The queue's registers gather about 9 um west of where
release 1.4's did, so the queue's group no longer serves the grid square beside
it and the grid alone would place 24 groups. The derivative's placement
therefore leaves out a grid square whose row sites are all within reach of the
groups placed so far (``SPARE_GRID_SKIP_SERVED``), which covers the bank with
20 groups, and puts the other three at the row sites farthest from a group
(``SPARE_GROUP_COUNT``). Both settings are off for release 1.4, whose layouts
rebuild unchanged.

Timing and the kept top
-----------------------

The bank's constraints give the typical-only macro views 10% each way.
Release 1.4's constraints name the macros' cells, which the new SRAM does not
match, so it would be timed at 218 ps from clock to output instead of 239.8 ps
(design review B2). ``constraints/rru_bank_wide.sdc`` finds the macros by
query, as the netlist's memory instances (``is_memory``), and stops with an
error unless it finds exactly four. It also derates the macros' setup and hold
checks, so every macro input needs 55 ps where the views give 50. Release
1.4's constraints derated the delay arcs only.

.. list-table:: Macro timing under the derivative's constraints
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc or check
     - View (ps)
     - Factor
     - Timed (ps)
   * - clock to output, late
     - 218
     - 1.10 (``-cell_delay -late``)
     - 239.8
   * - clock to output, early
     - 218
     - 0.90 (``-cell_delay -early``)
     - 196.2
   * - setup
     - 50
     - 1.10 (``-cell_check -late``)
     - 55
   * - hold
     - 50
     - 1.10 (``-cell_check -early``)
     - 55

``make wide-check-derate`` reads these four figures for every macro found in
the database, and fails on release 1.3's constraints, under which the new SRAM
takes only the 5% of every cell (228.9 ps and 207.1 ps, 50 ps checks). Flat
timing of the derivative finds the memories by the same query, 32 of them in
the eight banks, fails if it finds none, and derates their checks too. At the
top, where the bank is a Liberty abstract, no memory is seen and none is
needed: the bank's Liberty views are written from the bank's own constraints.

The SRAM's 8.0 mW enters the static drop through the locked limits
(``macro_mw``). The bank's power figure reads the Liberty view, whose tables
are those of the 128-bit macro, so it counts one SRAM where release 1.4 counted
two, and it falls by about that much.

The top's outside delays cannot move, because its layout is kept. The bank
therefore reads release 1.4's budget file as it stands, and flat timing in all
eight placements must show every path through the bank ports met. The budgets
count from the mean clock arrival at the port registers, while the top's spine
trees were balanced against release 1.4's bank insertion. The bank's insertion
at its port registers must therefore stay within 20 ps of release 1.4's at SS
and at FF, checked once the bank's tree is built and again on the final bank.
The 20 ps is a third of the smallest cross-boundary hold margin, +61.3 ps at FF
from a bank to the spine in the compact derivative (run compact-2), rounded
down (design review B4). ``make wide-check-insertion`` compares, for each
clock on its own, the mean clock arrival at the bank's port registers (the
registers that end the paths from its data inputs and start the paths to its
data outputs, 183 on ``clk`` and 20 on ``ring_clk``, the same set by name as
release 1.4's) after the tree and on the final bank, at SS and FF. The mean
does not bound a single register, so flat timing of the kept top with the
derivative's bank in all eight placements decides every path through the
ports.

.. list-table:: Release 1.4's mean insertion at the bank's port registers (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - ``clk`` SS
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` FF
   * - after the tree (placement estimates)
     - 237.6
     - 128.9
     - 150.0
     - 81.1
   * - final bank (extracted)
     - 229.6
     - 125.5
     - 144.4
     - 78.5

The derivative's registers do not stand where release 1.4's did, so its trees
come out differently. With the tree builder's own clustering, ``clk`` came 51
ps late at SS after the tree, in clusters of about 31 sinks where release
1.4's had 13, and ``ring_clk``, whose registers now stand near its port, came
57 ps early (run wide-1). Clusters of at most 20 sinks bring ``clk`` within a
few picoseconds, and two ``BUFx4`` at the root of ``ring_clk`` add the delay
that its shorter tree lacks. Every sink of a clock moves by the same pad, so no
path inside the bank changes.

The top's layout is release 1.4's and does not change. It is signed off again
with the derivative bank's views (LEF, Liberty at SS, TT and FF, netlist and
SPEF), and its GDS is merged with the derivative bank's. Its ``frozen`` check
keeps ports, pins, pin order, outline, netlist and base layers against release
1.4's routed DEF of the top, but the check stops when its start is the final
layout's own bytes, so it is pending with ``make wide-kept-top`` in its place
(see Status). This holds only while the bank's abstract keeps
release 1.4's outline, pins and M5 supply pins. ``make wide-kept-top`` checks
that the top's routed DEF and netlist are release 1.4's bytes, that the merged
GDS equals release 1.4's outside the bank cell, and that the bank's abstract
keeps the outline, every signal pin's shape and every M5 supply strap's layer,
x, width and top end. The straps' lowest ends follow the rows under them, so
they may move by up to 0.1 um (14 nm in the derivative). The bank's own
``frozen`` check keeps its ports, pins, pin order and outline, and reads
release 1.4's routed DEF with ``fakeram_256x128`` named as a macro of the
configuration that is not placed.

If the bank cannot keep its budgets or its insertion after three different,
well-founded attempts, the top is laid out again with the spare variant's
scripts as a new top layout. A new layout changes the
top's netlist and base layers, so its ``frozen`` check keeps ports, pins, pin
order and outline only, and its run record states the reason.

The core-reset mend
===================

Release 1.6 is release 1.5 with one change of the top: each ready output is
its flag gated by the core reset synchronizer's output (see `Resets`_). The
change is ``eco2/rtl.patch``, applied after release 1.1's two patches and the
wide-bucket derivative's, and it touches no bank file and no file of the
bench. Releases 1.0 to 1.5 stay as they are.

The change is made on release 1.4's routed top (the top of release 1.5) as a
metal-only change on its spare cells (see `Metal-only changes`_), by
``flow/rru_top/eco2.tcl`` in the flow variant ``eco2``. For each ready port it
follows the port's hold and output buffers back to the flag's inverter and
puts a spare NAND2 and a spare INV between the two, the NAND2 taking the flag
and a copy of the synchronizer's output from its buffer tree. The copy is the
one with the fewest buffers before it among those driven within 60 um of the
NAND2, so that the ready falls soon after ``rst_n``. The four flag registers
take the RTL's new names in place. Only the nets that change are routed
again, and the final report and GDS merge run as in release 1.5, around
release 1.5's bank.

.. list-table:: Targets of release 1.6
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - function and testbench
     - the locked bench on the mended tree, every ready low at the first
       ``clk`` edge of a core reset
   * - limits, outline, pins, bank
     - the wide-bucket derivative's limits files; release 1.5's bank as it
       stands, signed off again with the mended bench (``rru_bank_eco2``)
   * - the change
     - metal layers only: ``frozen`` keeps ports, pins, pin order, outline,
       placement, base layers and the clock tree against release 1.4's
       routed DEF, the four renamed flag registers excepted from placement
       and clock tree
   * - delay from ``rst_n`` to the ready pins
     - within the constraints' bound of one period less each ready's output
       delay, timed with clear arcs on (``make eco2-reset-paths``), which
       fails on release 1.4's top
   * - checks
     - sign-off of ``rru_bank_eco2`` and ``rru_top_eco2``, and the top's
       views, scan shift and four-state reset check on the changed netlist

The port registers' reset
--------------------------

Releases 1.7 and 1.8 add the second half of the mend. In release 1.6 the
registers that take a transfer at a port were still cleared by the
synchronizer's output at the first edge, and at SS that clear could reach
them for an assertion some 440 ps before the edge, where a requester could
still take the ready as high until some 1,060 ps before it (run release-1.7,
bad input). The change is ``eco3/rtl.patch``, applied after release 1.6's:
the three port blocks and the release request's valid, buffer and busy
registers take ``core_rst_n``; the ready flags, the grant and the lookup
response keep the synchronizer's output. It touches no bank file and no file
of the bench.

It is made on release 1.6's routed top as a metal-only change on its spare
cells, by ``flow/rru_top/eco3.tcl`` in the flow variant ``eco3``. On the
synchronizer's buffer tree it finds every gate input whose gate reaches only
the registers above (145: an AND2 for each of 140 data bits, an AND3 for each
of three valids, and the release's AND3 and AO32), fails on any gate that
reaches them and other logic but the release's shared terms, and moves each
input to a copy of ``core_rst_n`` made by a spare BUF at its edge, at most 24
inputs to a BUF, each BUF fed from the copy of ``core_rst_n`` nearest to it.
The release's busy term also feeds the ready flag's NOR2; that input takes
the busy term from a spare AOI22 and INV instead, built from the same four
signals without the reset, so that the flag keeps its function. No cell moves
and no register is renamed. Only the nets that change are routed again.

Release 1.7 finishes the changed top around release 1.5's bank, as release
1.6 did. Release 1.8 finishes the same changed database (flow variant
``plan``) around release 1.4's bank, so that release 1.1's RTL, with the
requirements' memory plan of two 256x128 bucket SRAMs a bank, has the mend.
Its top is release 1.4's routed top with both metal-only changes.

.. list-table:: Targets of releases 1.7 and 1.8
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - function and testbench
     - the locked bench on each mended tree with no pending row, every ready
       low at the first ``clk`` edge of a core reset
   * - limits, outline, pins, bank
     - release 1.7: the wide-bucket derivative's limits files and release
       1.5's bank as it stands (``rru_bank_eco3``); release 1.8: release
       1.3's limits files and release 1.4's bank as it stands
       (``rru_bank_plan``), each signed off again with the mended bench
   * - the change
     - metal layers only: ``frozen`` keeps ports, pins, pin order, outline,
       placement, base layers and the clock tree, release 1.7 against
       release 1.6's routed DEF, release 1.8 against release 1.4's with the
       four renamed flag registers excepted from placement and clock tree
   * - reset window
     - for every assertion time, at SS and FF, a port's registers can be
       cleared at an edge only where a requester surely sees its ready low
       there (``make reset-window``), which fails on release 1.6's top
   * - checks
     - sign-off of the four configurations; the tops' views, scan shift and
       four-state reset check on the changed netlist with each release's
       bank; flat timing and the tap report of each release

The slot request mend
=====================

Releases 1.9 and 1.10 add the starved rule to the bank's slot requests (see
`Contention and stalls`_). The change is ``eco4/rtl.patch``, applied to the
trees of releases 1.7 and 1.8: the slot unit gains the starved rule, the
queue counts its operations whose read has not started, and the bank passes
that count and its input register's lookup flag to the slot unit. It touches
no top file and no file of the bench, and both trees end with the same slot
unit and queue. Releases 1.0 to 1.8 stay as they are.

The change adds registers, so each bank is laid out again rather than
changed on its spare cells. Release 1.9's bank runs release 1.5's settings
(flow variant ``eco4``) and release 1.10's runs release 1.4's (flow variant
``plan4``), each in its release's die and core with the pins copied from it,
so that the abstract is the same and the tops of releases 1.7 and 1.8 stay as
they are. Their changed database is finished around each new bank, as release
1.8's was around release 1.4's bank.

.. list-table:: Targets of releases 1.9 and 1.10
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - hot bank, every lookup to it, inserts and deletes at most 12% of the
       updates
     - at least 0.75 lookups and 0.9 updates per cycle in every 5,000-cycle
       window, evenly spaced at 10, 11, 11.5 and 12% and drawn at random at
       12% (``make hot-share``), which fails on releases 1.7 and 1.8
   * - uniform traffic and latency
     - no fewer lookups or updates than releases 1.7 and 1.8 with the same
       stimulus, and every lookup returned after 12 cycles; the locked
       bench's ``workload`` run at 1.0 and 1.0 per cycle
   * - function and testbench
     - the locked bench, coverage and mutants on each mended tree, with no
       pending row
   * - limits, outline, pins
     - release 1.9: the wide-bucket derivative's limits files; release 1.10:
       release 1.3's; ``frozen`` keeps ports, pins, pin order and outline
       against the bank it replaces; the tops keep the frozen checks of
       releases 1.7 and 1.8
   * - clock insertion at the bank's port registers
     - within 20 ps of release 1.4's at SS and FF, as for the wide-bucket
       derivative, since the tops' trees were balanced against it
   * - checks
     - sign-off of the four configurations; the banks' scan shift, views,
       Liberty views against the layout, hold cells and SLVT share; the tops'
       views, scan shift and four-state reset check with each new bank; flat
       timing and the tap report of each release

Status
======

Release 1.0 is signed off at both levels (SIGNOFF PASS on ``rru_bank`` and
``rru_top``, with flat timing and the tap report, run release-1), and release
1.0.1 repeated it from a clean checkout (run release-1.0.1). Release 1.1, the
bank's functional ECO, is signed off in its own configurations
``rru_bank_eco1`` and ``rru_top_eco1`` (run eco-1). The 1 GHz grade, release
1.2, is signed off in ``rru_bank_1ghz`` and ``rru_top_1ghz`` (run
release-1.2). The full-stash window is proved for the RTL of releases 1.1 to
1.4, and a dropped all-ones insert is proved to leave the queue inside it
(run window-1). Release 1.5, the wide-bucket derivative, is signed off in
``rru_bank_wide``, and ``rru_top_wide`` passes every check but ``frozen``,
which cannot compare a top kept byte for byte with itself and is pending with
``make wide-kept-top`` in its place (run release-1.5). The locked bench now
also judges every ready at the first ``clk`` edge of a core reset, which the
top of every release up to 1.5 fails, so each of their configurations has
rows on the pending list. Release 1.6, the ready outputs' half of the
core-reset mend, is signed off in ``rru_bank_eco2`` and ``rru_top_eco2`` (run
release-1.6), and fails the reset window, which is on the pending list as
well. Releases 1.7 (the wide-bucket derivative) and 1.8 (release 1.1's RTL)
have the whole mend and are signed off in ``rru_bank_eco3``,
``rru_top_eco3``, ``rru_bank_plan`` and ``rru_top_plan`` (run release-1.7).
Releases 1.9 (the wide-bucket derivative) and 1.10 (release 1.1's RTL) have
the slot request mend, with each bank laid out again, and are signed off in
``rru_bank_eco4``, ``rru_top_eco4``, ``rru_bank_plan4`` and
``rru_top_plan4`` (run release-1.9); the full-stash window is proved for
them, and the dropped all-ones insert's own wait of 64 cycles breaks and is
on the pending list. Releases 1.1 to 1.8 miss the interface's hot-bank
lookup rate. The README keeps the table of targets against results.

The cell counts, the bank size, the die size, the hold-cell cost, the
high-water margin and the hot-bank rates above are measured or derived from
measurements, and they replace the plan's estimates. Every timing, power and
IR figure on a path through an SRAM or regfile is still an estimate, because
the macro views are typical only.
