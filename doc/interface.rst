Kilwinning-RRU interface
========================

The unit answers host lookups with the current location of a staged logical
page, applies staging updates, keeps read reference counts and grants buffer
releases. Every top port is registered at its edge, and the four ready
outputs are their registered flags gated by the core reset synchronizer's
output (see `Resets`_). All signals on ``clk`` are
sampled on its rising edge. In the timing statements below, edge 0 is the
rising edge at which a request is accepted (``valid`` and ``ready`` both high),
and "visible after edge n" means the output register is loaded at edge n, so a
receiver samples it at edge n+1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, asserted asynchronously
   * - ``lkup_req_valid``, ``lkup_req_ready``
     - in, out
     - 1, 1
     - clk
     - lookup handshake
   * - ``lkup_req_lpn``
     - in
     - 32
     - clk
     - logical page number
   * - ``lkup_req_tag``
     - in
     - 10
     - clk
     - host tag, returned in the result
   * - ``lkup_rsp_valid``
     - out
     - 1
     - clk
     - result valid for one cycle, no back-pressure
   * - ``lkup_rsp_data``
     - out
     - 56
     - clk
     - result, see `Lookup result`_
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1, 1
     - clk
     - staging update handshake
   * - ``upd_data``
     - in
     - 80
     - clk
     - update, see `Updates`_
   * - ``rdc_valid``, ``rdc_ready``
     - in, out
     - 1, 1
     - clk
     - read complete handshake
   * - ``rdc_bank``, ``rdc_buf``
     - in
     - 3, 9
     - clk
     - bank and buffer taken from the finished read's result
   * - ``rls_req_valid``, ``rls_req_ready``
     - in, out
     - 1, 1
     - clk
     - release request handshake
   * - ``rls_req_buf``
     - in
     - 9
     - clk
     - buffer to release
   * - ``rls_gnt_valid``, ``rls_gnt_buf``
     - out
     - 1, 9
     - clk
     - release granted, one-cycle pulse, no back-pressure
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - ring_clk
     - configuration ring, see `Configuration ring`_
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     -
     - scan chains, see `Scan`_

Lookups
-------

A lookup is accepted at an edge where ``lkup_req_valid`` and ``lkup_req_ready``
are both high. Its result is visible after edge 12 (``LOOKUP_LATENCY`` = 12)
with ``lkup_rsp_valid`` high for exactly one cycle. Results leave in
acceptance order, one per accepted lookup, and nothing can hold them back.

The LPN is hashed with the current seed ``S`` (32 bits, see `Hash seed`_)::

    x0 = lpn ^ S
    x1 = x0 ^ (x0 << 13)
    x2 = x1 ^ (x1 >> 17)
    h  = x2 ^ (x2 << 5)
    bank = h[2:0]   bucket = h[10:3]   key = h[31:11]

All shifts are logical on 32 bits. Every step is invertible, so bank, bucket
and key identify the LPN exactly.

The lookup finds the entry for its key in the bank's bucket or stash, as left
by every update accepted before it (see `Order`_). The result is:

.. list-table::
   :header-rows: 1

   * - Entry found
     - Descriptor state of its buffer
     - ``kind``
     - Fields
     - Count
   * - no
     - any
     - 0 (miss)
     - buffer, page and SLC address all 0
     - unchanged
   * - yes
     - 1 (retained)
     - 1 (retained slot)
     - buffer and page; SLC address 0
     - incremented
   * - yes
     - 2 (SLC copy)
     - 2 (SLC copy)
     - buffer, page, the descriptor's SLC address
     - unchanged
   * - yes
     - 0 (empty) or 3 (done)
     - 0 (miss)
     - buffer, page and SLC address all 0
     - unchanged

Kind 3 never appears.

Lookup result
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``lkup_rsp_data`` bits
     - Field
   * - 9:0
     - tag, as accepted
   * - 11:10
     - kind
   * - 14:12
     - bank, the hashed bank, in every result
   * - 23:15
     - buffer
   * - 25:24
     - page
   * - 55:26
     - SLC address

``lkup_rsp_data`` is 0 in every cycle where ``lkup_rsp_valid`` is low.

Updates
-------

.. list-table::
   :header-rows: 1

   * - ``upd_data`` bits
     - Field
   * - 79:78
     - operation: 0 insert, 1 delete, 2 wordline state, 3 reserved
   * - 77:75
     - unused, ignored
   * - 74:45
     - SLC address (wordline state)
   * - 44:43
     - state (wordline state): 0 empty, 1 retained, 2 SLC copy, 3 done
   * - 42:41
     - page (insert, delete)
   * - 40:32
     - buffer (all three)
   * - 31:0
     - LPN (insert, delete)

An entry is the 32-bit word {key[20:0], buffer[8:0], page[1:0]} (key in bits
31:11). The all-ones word marks an empty way.

Insert
  If the key is stored in the bucket's ways or in the stash, that entry is
  overwritten in place. Otherwise the entry goes to the lowest-numbered empty
  way, else to the lowest free stash entry. With no way and no stash entry
  free, the insert is dropped and the bank's ``stash_full`` error bit is set.
  An entry whose word would be all ones (key 0x1FFFFF, buffer 511, page 3)
  never goes into a way. It is written to the stash, and a way holding the
  same key is emptied in the same update. If the stash is full, the insert
  is dropped and ``stash_full`` is set, and the way keeps its old entry.

Delete
  Removes the entry for the key only when its buffer and page equal those of
  the delete. Otherwise nothing changes and the bank's delete-miss counter
  (8 bits, saturating) is incremented. This keeps a delete for an older copy
  from removing a rewritten page.

Wordline state
  Writes state and SLC address into the descriptor of the buffer in every
  bank. It takes no credit. A buffer must not be set retained while a release
  of it is in progress (see `Release`_).

Reserved
  Dropped. The top's ``bad_op`` error bit is set.

``upd_ready`` is high only while each bank's insert and delete queue (eight
entries) has at least three free places, and never while the unit is in reset
or clearing. A hot bank therefore slows the port only when its queue fills.

Order
-----

A lookup accepted at edge n sees exactly the updates accepted at edges before
n, applied in acceptance order, and none accepted at edge n or later. This
holds for lookups and updates of one LPN in the same cycle (the lookup does
not see the update) and in adjacent cycles (a lookup one cycle after the
update sees it), and for two updates to one bucket (applied in acceptance
order). Inserts and deletes of different LPNs commute, except through the
stash (an earlier insert can take its last free entry), so their order of
application inside a bank is not visible.

A full stash is an error state, flagged by ``stash_full``, and the rule is
looser there. A bank cannot tell, at the time of a lookup, whether an insert
still waiting in its queue will find a free stash entry while other operations
that take or free stash entries wait ahead of it. It forwards the queued
updates of the key in order, with the insert counted as stored. Take an
insert of key K that is dropped, accepted at edge a, and a lookup of K
accepted at edge n, later than a and at most 64 cycles after it. The lookup
may return either of two results:

- the result that the order rule gives, with the insert dropped,
- the result that the order rule would give if the insert had been stored,
  with the updates of K accepted after it and before n applied on top in
  acceptance order.

Every other lookup, and every lookup of K after edge a+64, follows the order
rule exactly. The state that the bank stores is always the one with the
insert dropped.

For example, with one stash entry free, inserts of keys A and B that both
need the stash arrive back to back. B is dropped, and a lookup of B in the
next few cycles can still return B's entry. In a second example the
all-ones key of a bucket is stored in a way with buffer D and page Q, and the
stash is full. An all-ones insert of that key (buffer 511, page 3) is dropped,
and a delete of the same word follows it. Without the insert the delete finds
(D, Q), does not match, and counts a delete miss. With the insert it removes
the entry. A lookup of the key between the two may return (D, Q) or
(511, 3), a lookup after the delete may return (D, Q) or a miss, and once the
window has passed every lookup returns (D, Q).

Counts and read completes
-------------------------

Each bank keeps an 8-bit read reference count for each of the 512 buffers. A
lookup with kind retained increments the count of its bank and buffer. A read
complete accepted with (``rdc_bank``, ``rdc_buf``) decrements that count. A
decrement of a zero count is dropped and sets the bank's ``dec_zero`` error
bit. An increment and a decrement of one buffer in one cycle both take effect,
and so does any sequence of back-to-back increments and decrements.

``rdc_ready`` is high only while each bank's decrement queue (eight entries)
has at least three free places, and never in reset or clearing.

When any count reaches 240, ``lkup_req_ready`` is held low until every count
is below 240 again. The lookups already accepted can raise a count by at most
15 more, so a count never wraps.

Lookup stalls
-------------

``lkup_req_ready`` is low:

- during a core reset and the clear that follows it,
- while any count is at 240 or more,
- for one cycle for each slot request of a bank.

A bank requests slots by age and by occupancy. It requests a slot when the
oldest operation in its queues (insert, delete, decrement or release check)
has made no progress for eight cycles, and requests the slots that an insert
or delete needs (a read and a write of its bucket) while its insert and
delete queue holds four or more operations and none leaves the queue at that
edge. A bank is starved once its input register has held a lookup or one of
its own requested gaps for 16 cycles running. A starved bank makes neither of
those requests. It requests two slots two cycles apart for each queued insert
or delete whose read has not started, beyond the pairs it has already
requested, and starts such pairs at least four cycles apart. Decrements and
release checks of a starved bank keep their request by age. This is the rule
of releases 1.9 and 1.10. Releases 1.1 to 1.8 have no starved rule, and
release 1.0 requested by occupancy only from five or more operations, whether
or not one left.

While every lookup goes to one bank and an update is offered every cycle,
with at most 12% of all updates going to that bank as inserts and deletes,
lookups are accepted at 0.75 per cycle or more and updates at 0.9 per cycle
or more. Each insert or delete there takes two cycles without a lookup at
that bank, so with a share f of the updates and an update rate U, lookups
can't exceed 1 - 2fU per cycle. A starved bank reaches that rate (0.78 at 11%
and 0.76 at 12% with every update accepted). Above 13.9% the two rates can't
both hold. Releases 1.1 to 1.8
miss the lookup rate from about 11%: with the inserts and deletes evenly
spaced they accept 0.7096 lookups per cycle at 11% and 0.6800 at 12%.

Outside these cases ``lkup_req_ready`` is high, and the latency is exactly 12
cycles.

Release
-------

``rls_req_ready`` is high when no release is in progress and the unit is out
of reset and clearing. An accepted release sends a token through the banks in
the order 3, 2, 1, 0, 4, 5, 6, 7. A bank passes the token on once its
descriptor for the buffer has a state other than retained, every increment
from a lookup that read that descriptor while it was retained has been
applied, and its count for the buffer is zero. When bank 7 passes it,
``rls_gnt_valid`` pulses with ``rls_gnt_buf``. Only one release is in progress
at a time. ``rls_req_ready`` is high again in the cycle in which
``rls_gnt_valid`` pulses.

The staging manager must take the buffer out of the retained state with a
wordline state update before it sends the release. A release that arrives
first waits in bank 3 until the state update has been applied. A release whose
counts never reach zero waits without end. A grant changes no state.

From the edge at which its release request is accepted until its grant, a
buffer must not be set retained by a wordline state update. The unit's
behaviour is undefined if the staging manager breaks this rule. A state update
accepted after the release can reach a bank after the token has left it, so
no bank can see the violation, and a grant can then come while the host still
holds a retained read of the buffer. Setting the buffer retained again after
the grant is allowed.

Configuration ring
------------------

The ring is a chain of 8-bit registers on ``ring_clk``: the top's node, banks
3, 2, 1 and 0, banks 4, 5, 6 and 7, and the top's output register. A byte on
``ring_in`` at edge k passes ten registers and appears on ``ring_out``
after edge k+9. Each node passes every byte on, changed only as below. The
data byte of a write passes unchanged.

A command is three bytes on consecutive cycles: header, address, data.
Commands may follow one another with no idle byte between them. Bytes with bit
7 clear outside a command are idle bytes. A command may start from the fourth
``ring_clk`` edge after ``ring_rst_n`` is released.

.. list-table::
   :header-rows: 1

   * - Header bit
     - Meaning
   * - 7
     - 1, start of a command
   * - 6
     - 1 write, 0 read
   * - 5
     - served: set by the node that took the command
   * - 4
     - 0
   * - 3:0
     - hop count of the target node: top 0, bank 3 1, bank 2 2, bank 1 3,
       bank 0 4, bank 4 5, bank 5 6, bank 6 7, bank 7 8

A node serves a command whose hop count is 0 when the header reaches it. It
sets bit 5, and for a read it replaces the data byte with the register's
value. Every node passes the header with the hop count decreased by one
(modulo 16), so the header leaves the ring with hop count (original - 9)
modulo 16. A write to a read-only or missing register changes nothing, and a
read of a missing register returns 0.

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - Register
     - Access
     - Reset value
   * - top
     - 0 to 3
     - hash seed, bytes 0 (bits 7:0) to 3 (bits 31:24)
     - read, write
     - 0
   * - top
     - 4
     - status: bit 0 ``bad_op``
     - read
     - 0
   * - bank
     - 0
     - status: bit 0 ``stash_full``, bit 1 ``dec_zero``
     - read
     - 0
   * - bank
     - 1
     - delete-miss counter
     - read
     - 0
   * - bank
     - 2
     - stash entries in use
     - read
     - 0

Status bits and counters live on ``clk`` and are cleared only by a core reset.
Their ring copies follow them within about 40 ring cycles.

Hash seed
~~~~~~~~~

The seed registers live on ``ring_clk``. The core copies the seed only during
the clear after a core reset, from a transfer that starts after the reset
ends, so a seed written at any other time takes effect at the next core reset
and never changes the hash under stored entries. A seed written during the
clear can be copied with only some of its bytes new. ``ring_clk`` must run,
and ``ring_rst_n`` be released, for the clear to finish.

Resets
------

Both reset ports are asserted asynchronously and released through reset
synchronizers. In ``shift`` mode both are held deasserted.

Core reset alone (``rst_n``)
  Every entry, stash entry, descriptor, count, queue, credit, error bit and
  counter returns to its empty or zero value, and lookups in flight are lost
  (no ``lkup_rsp_valid`` for them). ``lkup_req_ready``, ``upd_ready``,
  ``rdc_ready`` and ``rls_req_ready`` are low from the assertion, once it
  has passed the core reset synchronizer's clear to the pins, and stay low
  until the clear has written all 256 bucket rows and the seed has been
  copied, which takes at least 256 cycles after the release. A requester
  surely sees them low at a ``clk`` edge when ``rst_n`` fell at least the
  time given in "Kilwinning-RRU integration notes, Resets" before it. Where
  ``rst_n`` falls later, a requester may still take a ready as high at that
  first edge: the registers that take the transfer at that port are cleared
  only at the edge after it, so they hold the transfer, which is then lost
  with the lookups in flight (no result, no effect of the update or read
  complete, no grant). A transfer that is not accepted stays with its
  requester, which offers it again once its ready is high. With
  ``ring_clk`` at 100 MHz the seed copy ends inside the clear, and the
  readies are loaded high at the 264th ``clk`` edge after the release, so the
  first transfer is accepted at the 265th. ``lkup_rsp_valid`` and
  ``rls_gnt_valid`` are registers with a synchronous reset: a result or grant
  loaded at the edge before the assertion still shows until the first edge
  after it, and from then on both are low until the clear ends. The ring keeps
  its registers. The host read pipeline must be drained and the staging state
  sent again, because counts do not survive. A read complete for a zero count
  after the reset is dropped and sets ``dec_zero``.

Ring reset alone (``ring_rst_n``)
  The ring's registers (seed bytes, node state, ``ring_out``) return to 0. The
  core keeps the seed that it last copied, and lookups and updates go on. A
  ring reset during the clear leaves the core's seed undefined until the next
  core reset.

First cycle after a reset
  A request offered in the first cycle in which its ready is high is accepted
  and handled like any other.

Scan
----

In the RTL the scan outputs are tied low and every flop is plain. Scan flops
are swapped in and stitched during layout. Chains never mix clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 2b
     - clk
     - bank b core flops (``u_bank_b`` chain 0)
   * - 2b+1
     - ring_clk
     - bank b ring flops (``u_bank_b`` chain 1)
   * - 16
     - clk
     - top core flops
   * - 17
     - ring_clk
     - top ring flops

The reset synchronizer flops are kept off the chains.

Bank ports
----------

The bank (``rru_bank``, instances ``u_bank_0`` to ``u_bank_7``) has no
parameter override and no bank number. Every input is registered inside the
bank and every output comes from a register. Every spine-to-bank signal is
registered in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset, active low, registered in the top
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous ring reset, active low, registered in the top on ``ring_clk``
   * - ``lkup_valid``, ``lkup_bucket``, ``lkup_key``
     - in
     - 1, 8, 21
     - lookup
   * - ``rslt_kind``, ``rslt_buf``, ``rslt_page``, ``rslt_slc``
     - out
     - 2, 9, 2, 30
     - result, loaded 5 edges after the lookup's input register; 0 when
       there is none
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 74
     - update: {op[1:0], slc[29:0], state[1:0], page[1:0], buf[8:0], key[20:0],
       bucket[7:0]}, op 0 insert, 1 delete, 2 wordline state
   * - ``upd_credit``
     - out
     - 1
     - one-cycle pulse when an insert or delete leaves the queue
   * - ``dec_valid``, ``dec_buf``
     - in
     - 1, 9
     - count decrement
   * - ``dec_credit``
     - out
     - 1
     - one-cycle pulse when a decrement leaves the queue
   * - ``cnt_high``
     - out
     - 1
     - some count is 240 or more
   * - ``slot_req``
     - out
     - 1
     - one-cycle pulse for each lookup slot that the bank needs
   * - ``init_done``
     - out
     - 1
     - the bank's clear has finished
   * - ``chain_in_valid``, ``chain_in_buf``
     - in
     - 1, 9
     - release token from the previous bank (bank 3: from the top)
   * - ``chain_out_valid``, ``chain_out_buf``
     - out
     - 1, 9
     - release token to the next bank (bank 7: to the top)
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - configuration ring on ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; chain 0 on ``clk``, chain 1 on ``ring_clk``

A bank applies the order rule at its own input: a lookup registered at its
input at edge k sees every update registered there before edge k and none
registered at edge k or later. The top gives lookups and updates the same
delay, so the rule at the ports follows.
