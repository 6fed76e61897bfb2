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
hardened hash banks around a common top, about 207,000 placed cells and 40
SRAMs in all. What is seen at the ports (bit layouts, order, ring protocol,
resets and bank ports) is specified in "Kilwinning-RRU interface", and this
document does not repeat it.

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
     - ``STASH_ENTRIES`` = 32 (16 to 48 accepted)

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
     - input register, stash and pending-update compares start
   * - 4
     - bank
     - bucket SRAMs capture the address
   * - 5
     - bank
     - 256-bit bucket word registered, stash and pending-update matches
       registered
   * - 6
     - bank
     - eight-way compare and select, descriptor regfile captures the buffer
   * - 7
     - bank
     - descriptor registered, kind decided, count increment sent for a
       retained hit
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
the far bank pair (banks 3 and 7) is about 420 um from the west edge, and the
lookup gets a cycle for that wire apart from the hash at edge 1. Edge 11 gives
the way back the same allowance. Inside the bank the stages are set by the
macros. The bucket SRAM's clock to output is 218 ps and its setup 50 ps in the
typical view. Between edges 5 and 6 the eight-way compare and select must reach
the descriptor regfile's address pins, which we expect to be the bank's longest
path. The compare of ways 0 to 3 is placed beside the west SRAM and that of
ways 4 to 7 beside the east SRAM, so only the match results cross the bank to
the descriptor read.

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
would otherwise fill an empty way in ways 0 to 3 (design review R10).

The rules are the following.

* An insert overwrites the entry with the same key, in a way or in the stash.
  Otherwise it fills the lowest empty way, then the lowest free stash entry.
  With neither free, it is dropped and the bank's sticky ``stash_full`` bit is
  set.
* An insert whose entry would encode all ones (key 0x1FFFFF, buffer 511,
  page 3) cannot go into a way, where it would read as empty. It goes to the
  stash, and a way that holds the same key is emptied in the same update. If
  the stash is full, the insert is dropped, ``stash_full`` is set and the way
  keeps its old entry.
* A delete carries buffer and page as well as the LPN. It removes the entry
  only when key, buffer and page all match. Otherwise nothing changes and the
  bank's delete-miss counter is incremented.

The full match on delete protects a rewritten page. For example, the staging
manager inserts LPN X in buffer 10, page 1, and the host then rewrites X, so X
is inserted again in buffer 20, page 2, which overwrites the entry. A late
delete of the first copy (X, buffer 10, page 1) now finds buffer 20 stored, so
it changes nothing, and lookups of X keep returning buffer 20.

Credits
-------

The top holds a credit counter for each bank's insert and delete queue, and a
bank returns a credit (``upd_credit``) when an entry leaves its queue.
``upd_ready`` is high only while every bank has at least three free credits.
The margin of three comes from the pipeline. The top learns the target bank one
edge after acceptance and charges the credit one edge after that, and
``upd_ready`` is itself a register. So when ``upd_ready`` is computed, up to
two accepted updates are not charged yet, and the update accepted on that
ready value is a third. All three can go to one bank (design review R3). Read
completes use the same rule behind ``rdc_ready``.

Wordline state updates
----------------------

A wordline state update writes state and SLC address into one descriptor in
every bank. It uses the descriptor write port, which nothing else uses after
the clear, so it takes no credit and never waits.

The descriptor read port is used by lookups at edge 6 and by release checks in
free cycles. To keep a read and a write from meeting on one regfile word, a
bank holds descriptor writes in a write buffer of two entries. Writes to the
same 64-bit word merge into one entry. Each cycle the buffer writes one entry
whose word is not being read in that cycle, and a descriptor read takes
pending entries of its word from the buffer. Two entries are enough. They
always hold different words and only one word is read per cycle, so with both
full one of them is written, and the write arriving in that cycle finds a
place. A lookup that reaches the bank at edge k sees the state
updates that reached it before edge k.

Order
=====

A lookup sees exactly the updates accepted at earlier edges and none accepted
at the same or a later edge. For example, if an insert of LPN X is accepted at
edge 100, a lookup of X accepted at edge 100 misses and one accepted at edge
101 hits, even though the insert will not reach the SRAM for several more
cycles. The full rule is in "Kilwinning-RRU interface, Order".

A bank keeps the rule at its own input. Each lookup is compared, at the cycle
of its SRAM read, with the pending inserts and deletes of its bucket and key
and with the stash, and the result of those updates is forwarded into the
lookup's compare at edge 6. The forwarding must cover an update until both of
its SRAM accesses are done, including the stash write and the way write of an
all-ones insert. Since the top gives lookups and updates the same delay, the
rule at the bank gives the rule at the ports.

Counts
======

A retained hit increments its bank's count for the buffer, and a read complete
(routed by ``rdc_bank``) decrements it. The count pipeline reads the word of
eight counts, updates one lane and writes it back two stages later. It takes one
update per cycle, back-to-back updates of one buffer included, by forwarding
the new value from the two stages after the read. When two updates of one word
are two cycles apart, the second one's read meets the first one's write on one
edge, and the model returns X. The forwarded value replaces the read data in
that case, so the X is not used.

Increments have priority, because they come from the fixed-latency lookup
pipeline. A waiting decrement of the same 64-bit word rides along in the
increment's read-modify-write, so the count of a hot buffer does not climb
while its decrements wait. Other decrements wait
in an eight-entry queue and use free cycles. A decrement of a zero count is
dropped and sets the sticky ``dec_zero`` bit.

High-water mark
---------------

A count is 8 bits, and a hot retained page read every cycle would wrap it
before any decrement lands (design review R1). A bank therefore raises
``cnt_high`` while any of its counts is 240 or more, and the top holds
``lkup_req_ready`` low while any bank raises it.

The mark of 240 leaves room for the lookups already in flight. From acceptance
to the count write is about nine edges (increment sent at edge 7, then the
two-stage read-modify-write). The flag then takes three or four edges to reach
``lkup_req_ready`` (the bank's output register, the column register and the
ready register). At one lookup per cycle, at most about 13 more increments of
one buffer can land after it reaches 240, so the count stays at or below 253.
The margin to 255 is 15, which leaves two edges for the final stage counts of
the RTL. The interface states the bound as 15 increments.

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
cycle count once), and the resulting bubble reaches every bank a fixed number
of edges later, through the column register, the ready register and the three
lookup stages. The bank schedules its waiting operation for that cycle. It
requests slots in two cases:

* by age, when its oldest waiting operation has made no progress for eight
  cycles,
* by occupancy, while its insert and delete queue holds five or more
  operations, two slots (the bucket read and write) for each insert or delete.

The occupancy rule was added because age alone is too slow for one hot bank
(design review R14). With age alone, each of the two bucket accesses of an
insert waits eight cycles and then gets its bubble, so a hot bank applies one
insert or delete in 18 cycles. With updates spread evenly over the banks, the
hot bank receives one in eight, and the update port settles at 8/18 = 0.44
updates per cycle. With the occupancy rule the same hot bank asks for two
bubbles per operation, which at one update per cycle is a quarter of the
cycles. The update port then stays close to one per cycle, and lookups fall to
about three in four cycles. These rates are estimates, and the ``hotbank``
testbench run measures them.

``lkup_req_ready`` is therefore low in three cases: during a core reset and the
clear, while any ``cnt_high`` is up, and for each slot request. These are the
contention cases of the requirements. Outside them an offered lookup is
accepted in the cycle it is offered, and an accepted lookup returns after 12
cycles in all cases. Under uniform traffic the queue rarely reaches five, so
the sustained workload should see one lookup per cycle, which the ``workload``
run measures.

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
requests guarantee. When bank 7 passes the token on, the top pulses
``rls_gnt_valid``. A marked buffer never gains a count, so all eight counts are
still zero at the grant.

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

.. include:: protocol_model.rst

Configuration ring
==================

The ring is a chain of 8-bit registers on ``ring_clk``. It runs from the top's
node through banks 3, 2, 1 and 0, then banks 4, 5, 6 and 7, and back to the
top's output register, which is ten ring registers in all. It writes the hash
seed and reads the error bits and counters. Values cross between ``ring_clk``
and ``clk`` through synchronizer wrappers, with a handshake for multi-bit
words. Commands and the register map are in "Kilwinning-RRU interface,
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
present with their outputs tied low. After the floorplan, the flops are swapped
for ``SDFHx1``, and after a first global placement they are stitched by
location. ``SDFHx1`` has only a QN output, so the stitching handles the
inversion along a chain. There are 18 chains, two in each bank and two in the
top, as listed in "Kilwinning-RRU interface, Scan".

Shift runs at 100 MHz on both clocks, with both reset ports held deasserted so
that shifting never clears a flop. No chain mixes ``clk`` and ``ring_clk``, so
no lockup latches are needed. The reset synchronizer flops are kept off the
chains, and no chain ends on the first stage of a synchronizer. Clock gates are
``ICGx1`` behind ``rru_clock_gate``, with ``SE`` on ``scan_en``, and
``scan_en`` is distributed by a buffer tree.

The swap makes each flop 25% larger (0.3645 um² for ``SDFHx1`` against 0.2916
um² for ``DFFHQNx1``), which adds 11 to 13% to the cell area of a bank. The
bank outline is therefore sized with the scan flops in, as derived below.

Floorplan
=========

The die is about 484 x 248 um. Banks 0 to 3 form the south row from west to
east at R0, and banks 4 to 7 the north row at R180, bank 4 above bank 0. Each
bank's spine edge (its north edge in its own frame) faces the spine, a strip
16 um high between the rows that holds the top's logic, with one column of
registers above each bank pair.

Bank size
---------

The bank outline is set from the netlist with scan flops in, so that cells and
macros fill 56% of the core at global placement.

.. list-table:: Bank area at 56% utilization
   :header-rows: 1
   :widths: 50 15 20

   * - Item
     - Count
     - Area (um²)
   * - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 2
     - 2,809
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2
     - 562
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 1
     - 234
   * - macros
     - 5
     - 3,605
   * - standard cells with scan flops (estimate)
     - about 24,000
     - 3,550
   * - cells and macros
     -
     - 7,155
   * - core at 56%
     -
     - 12,780

This gives a bank of about 113 x 113 um. The cell area of 3,550 um² is an
estimate (0.15 um² a cell on average) until the first synthesis with scan. A
core sized from the same netlist without scan (about 3,170 um² of cells) would
be 110 um square, and it would reach 59% once the scan flops are swapped in
(design review R7).

The stash moves the size most. Each entry is 41 flops (valid, bucket and
entry), about 15 um² as scan flops, plus a 29-bit compare of bucket and key.
The planned 32 entries are 1,312 flops, and these alone are about 13% of the
bank's cell area.
Going to 16 or to 48 entries changes the bank side by roughly 2.5 um either
way (estimate).

Die size
--------

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Direction
     - Sum
     - Size (um)
   * - east-west
     - four banks (4 x 113), three 8 um channels, 4 um at each edge
     - 484
   * - north-south
     - two banks (2 x 113), the 16 um spine, 3 um at each edge
     - 248

The ratio is 1.95, close to the 2:1 that the requirements ask for. Channels
between banks are 8 um (at most 10). The banks cover 85% of the die. The top's
15,000 cells, at the bank's average cell size, need about 2,250 um², which is
29% of the spine's 7,744 um². The rest of the spine and the channels hold the
H-tree buffers and the hold cells of the bank ports.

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
pins. The top routes on M1 to M7, using M6 and M7 over the banks. Its supply is
M1 and M2 rails in the spine and channels, with M8 and M9 straps over the die
that drop to the bank pins through M6 and M7 via stacks. The top's supply pins
are its M9 straps.

The static IR drop is limited to 3% of the supply on each rail. The bank's
grid hangs from the top's straps, so a cell in a bank sees the top's drop at
its bank pins plus the bank's own drop. We split the limit into 1.5% for the
top and 1.5% for the bank, which is 10.5 mV each at the typical 0.7 V. The
SRAMs are taken at 4.0 mW (``fakeram_256x128``), 2.0 mW
(``fakeregfile_128x64``) and 1.5 mW (``fakeregfile_64x64``), which is 13.5 mW
and about 19 mA per bank, and 108 mW for the die.

Clocking
========

``clk`` enters at the center of the south edge, rises on M7 up the channel
between banks 1 and 2 to the center of the spine (about 124 um), and splits on
M6 along the spine into a three-level H-tree. The first level splits west and
east, the second reaches the four column points above the bank pairs, and the
third goes north and south to one tap per bank, at the middle of the bank's
spine edge. Every tap is 190 um of tree wire from the spine center. The tree's
buffers are placed by script in the spine and in that channel, with double
width and double spacing.

Each bank builds its own tree from its tap. The spine's registers hang on the
column points through local trees that match the bank's insertion. The macros'
clock pins hang on the register tree, not on a separate macro tree, so that
their arrival matches the flops that drive their inputs. ``ring_clk`` gets an
ordinary tree.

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
and every ready output comes straight from a register. The bank ports have no
locked budget. Both sides of each are registered, and their budgets are set
from flat timing after the first routed assembly.

Hold cells
----------

Hold cells must stay under 10% of the cell area at each level, about 355 um²
in a bank. They are counted by population: macro pins, scan paths, release
chain hops and bank ports. The macros are the largest population.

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
plain buffers, repair puts about five on each pin (design review R8), 3,530
cells of 0.073 um² (257 um², 7% of the bank's cells). That leaves only 3% for
the other populations. We therefore allow the HB delay cells for hold repair.
One ``HB4xp67`` per pin (0.102 um², about 40 ps at FF with a light load) costs
72 um², 2% of the bank's cells.

Threshold voltages
------------------

Synthesis uses LVT and RVT cells. SLVT cells are allowed where timing needs
them, up to 32% of the cells at each level.

Open items
==========

The following figures are estimates and are replaced by measurements as the
flow reaches them.

* The cell counts (24,000 per bank, 15,000 in the top) and the bank cell area
  of 3,550 um², and with them the 113 um bank and the die size.
* All macro timing and power, because the macro views are typical only.
* The 13 in-flight increments against the high-water mark, which depend on the
  final stage counts of the RTL.
* The hot-bank rates (0.44 updates per cycle without the occupancy rule, three
  lookups in four cycles with it).
* The hold-cell cost per macro pin, and the hold cost of scan, chain hops and
  bank ports.
* The cell power for the IR-drop analysis, which comes from the workload run's
  activity.

The following are not settled yet: the bank port budgets (set from flat timing
after the first routed assembly), the number of edges from a bank's slot
request to its bubble (set by the top RTL), and the scan chain lengths.
