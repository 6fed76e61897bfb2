Kilwinning-RRU integration notes
================================

Kilwinning-RRU is delivered as one hard block, ``rru_top``, with eight
hardened banks (``rru_bank``, instances ``u_bank_0`` to ``u_bank_7``) inside
it. With the signed-off bank of 107.41 x 107.46 um the block is 461.65 x
237.06 um in ASAP7, as derived in "Kilwinning-RRU specification, Die size". It
runs on ``clk`` at 850 MHz and on ``ring_clk`` at 100 MHz. The lookup ports
are on the west edge, the staging manager's ports on the east edge, and the
clocks, resets, configuration ring and scan ports at the middle of the south
edge. The ports and their behavior are specified in "Kilwinning-RRU
interface", and the design in "Kilwinning-RRU specification".

Pins
----

Coordinates count from the lower left corner of the block. West and east pins
lie in the band of the spine between the two bank rows, so that their wires
reach the port registers without crossing a bank. The south pins stand in
front of the channel between banks 1 and 2, through which their wires rise to
the spine.

.. list-table:: Pins of ``rru_top``
   :header-rows: 1
   :widths: 10 44 14 10 22

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span (um)
   * - west
     - ``lkup_req_*``, ``lkup_rsp_*``
     - M4, M6
     - 101
     - y 110.5 to 126.4
   * - east
     - ``upd_*``, ``rdc_*``, ``rls_req_*``, ``rls_gnt_*``
     - M4, M6
     - 117
     - y 110.5 to 126.4
   * - south
     - ``clk``
     - M7
     - 1
     - x 230.72 to 230.88
   * - south
     - ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 56
     - x 226.9 to 234.7
   * - over the die
     - ``VDD``, ``VSS``
     - M9
     - straps
     - full height

The ``clk`` pin is 0.16 um wide, the width of the trunk behind it, because the
kit allows only the widths of its table on M7. The spans are those of the
current layout's LEF abstract, which the views check holds to the edges and
layers above.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Clock
     - Pin
     - Period
     - Inside the block
   * - ``clk``
     - south, M7
     - 1,176 ps (850 MHz), 10 ns in ``shift``
     - H-tree to four column taps, then the banks' own trees and the spine's
       local trees
   * - ``ring_clk``
     - south, M5
     - 10 ns (100 MHz), asynchronous to ``clk``
     - an ordinary tree to the ring and scan flops of the top and the banks

``clk`` rises on M7 in the channel between banks 1 and 2 to the middle of the
spine, 118 um up, and splits on M6 into an H-tree: west and east to the half
points (115 um each way), then to the four column points above the bank pairs
(58 um each way). Each column point is a tap that drives the clock pins of the
two banks of its column, at the middle of their spine edges 8 um to the north
and south, and the local tree of the spine registers in that column. The
spine's local trees are balanced against the banks' insertion as their Liberty
views give it.

In the layout of run release-1 the clock arrived at the eight bank taps within
140.0 to 141.4 ps at SS (95.2 to 96.3 ps at FF, early arrivals), a spread of
1.5 ps at SS and 1.1 ps at FF against the limit of 25 ps. The insertion from
the ``clk`` pin to any register or macro clock pin of either level was
453.5 ps at SS and 270.7 ps at FF (limit 595 ps), and the skew across both
levels 27.0 ps and 24.4 ps (limit 100 ps). The bank registers are 242.7 to
268.4 ps after their tap at SS, and the spine registers 395.2 to 421.7 ps
after the pin. The top's Liberty views carry the insertion as the clock tree
delay of ``clk``.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every
functional port is registered at its edge and has no path to an output, but
``rst_n``, which reaches the four readies through the core reset
synchronizer's clear from release 1.6 on (see `Resets`_ below). The
scan ports run straight to the ends of the chains. The chip must drive each
input with at least the strength of ``BUFx2_ASAP7_75t_R`` and load each output
with no more than 5 fF, or the budgets change.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Edge
     - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - west
     - ``lkup_req_*``, ``lkup_rsp_*``
     - 530
     - 530
   * - east
     - ``upd_*``, ``rdc_*``, ``rls_req_*``
     - 640
     - 470
   * - east
     - ``rls_gnt_*``
     -
     - 470
   * - south
     - ``ring_in``, ``ring_out`` (``ring_clk``)
     - 5,000
     - 5,000
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 530 in ``func``, 5,000 in ``shift``
     - 530 in ``func``, 5,000 in ``shift``

Minimum input delay is 0 on every port. Setup uncertainty is 35 ps and hold
uncertainty 8 ps. In ``func``, ``rst_n`` and ``ring_rst_n`` carry no input
delay. Each is bounded to one period of its own clock and has no hold check.
In the SDC views each budget names its reference register
(``-reference_pin``), the one whose clock arrival lies nearest the mean.

Bank port budgets
~~~~~~~~~~~~~~~~~

Inside the block every bank port is registered in the bank. Its other end is
a register in the spine column above the bank, a register in the neighbour
bank across a channel (release chain and ring), or a port of the block (scan).
The bank's constraints give each interface its input or output delays for each
mode, and ``make port-budgets`` sets them from flat timing of the assembly and
writes them into ``constraints/rru_bank.budgets.sdc``, which the bank's
constraints read. Layout takes the ``func`` budgets.

For every pin of every bank, the flat timing takes the worst path through it
and measures the outside part from the mean clock arrival at that bank's
registers, which is what the bank's own delays count from. For an input this
is the arrival at the first cell inside the bank, so the boundary wire counts
outside. For an output it is the time from the required time at the last cell
inside the bank to the capture edge. Of the eight placements at SS and FF, the
largest outside delay gives ``-max`` and the smallest gives ``-min``:

* ``-max`` is the largest outside delay plus 50 ps, rounded up to 5 ps,
* ``-min`` is the smallest outside delay less 25 ps, rounded down to 5 ps.

The setup margin is for the top's final layout. The specification lets the
tap spread grow to 25 ps (it is 1.5 ps now), and we allow as much again for
boundary wires and repeaters that are routed anew. The hold margin covers the
same growth of the tap spread. Where the bank's sign-off configuration asks
for more, its port limits are written instead: ``-max`` is at least 470 ps on
``clk`` and 4,000 ps on ``ring_clk`` in ``func`` and 4,000 ps in ``shift``, and
``-min`` is at most 0. The target fails when a budget and the bank's own path
from the pin to its register (or from its register to the pin) do not fit in
the period, and the smallest setup room left is 65.9 ps, at ``scan_out[0]`` in
``func``. It also reads the bank's constraints back in each mode and checks
that every port gets its budget.

For example, the update pins of ``u_bank_4`` see 450.0 ps at SS: the spine
registers' clock arrives about 20 ps after a bank's mean (410 to 418 ps against
393 ps), and the rest is the register's clock to output (about 100 ps) and the
buffers that carry the column's data to both of its banks (about 250 ps). This
gives 500 ps, 30 ps over the starting budget of 470 ps. The outputs' ``-min``
goes below 0 for the same reason. A spine register that captures late needs
the bank's outputs to hold their value for up to 50 ps after the bank's mean
clock arrival.

.. list-table:: Bank port budgets in ``func`` and the flat slack over all
   placements, both modes and both corners (ps)
   :header-rows: 1
   :widths: 20 14 8 8 12 10 14 10

   * - Port
     - Interface
     - ``-max``
     - ``-min``
     - Worst placement, setup
     - Setup slack
     - Worst placement, hold
     - Hold slack
   * - ``lkup_valid``
     - lookup
     - 470
     - 0
     - u_bank_1
     - 675.8
     - u_bank_5
     - 96.8
   * - ``lkup_bucket``
     - lookup
     - 470
     - 0
     - u_bank_0
     - 637.4
     - u_bank_1
     - 79.9
   * - ``lkup_key``
     - lookup
     - 470
     - 0
     - u_bank_0
     - 648.8
     - u_bank_6
     - 75.5
   * - ``rslt_kind``
     - result
     - 470
     - -25
     - u_bank_3
     - 752.6
     - u_bank_5
     - 63.8
   * - ``rslt_buf``
     - result
     - 470
     - -25
     - u_bank_3
     - 748.1
     - u_bank_0
     - 60.6
   * - ``rslt_page``
     - result
     - 470
     - -25
     - u_bank_4
     - 772.2
     - u_bank_7
     - 62.1
   * - ``rslt_slc``
     - result
     - 470
     - -25
     - u_bank_1
     - 592.7
     - u_bank_6
     - 65.1
   * - ``upd_valid``
     - update
     - 500
     - 0
     - u_bank_7
     - 721.3
     - u_bank_5
     - 87.2
   * - ``upd_data``
     - update
     - 500
     - 0
     - u_bank_4
     - 572.5
     - u_bank_5
     - 78.4
   * - ``dec_valid``
     - update
     - 500
     - 0
     - u_bank_6
     - 578.1
     - u_bank_1
     - 97.3
   * - ``dec_buf``
     - update
     - 500
     - 0
     - u_bank_1
     - 598.8
     - u_bank_0
     - 87.8
   * - ``upd_credit``
     - credit
     - 470
     - -15
     - u_bank_1
     - 573.4
     - u_bank_5
     - 61.9
   * - ``dec_credit``
     - credit
     - 470
     - -15
     - u_bank_1
     - 649.2
     - u_bank_2
     - 60.6
   * - ``core_rst_n``
     - reset
     - 470
     - 0
     - u_bank_7
     - 700.5
     - u_bank_0
     - 89.0
   * - ``cnt_high``
     - status
     - 470
     - -50
     - u_bank_2
     - 650.8
     - u_bank_0
     - 65.2
   * - ``slot_req``
     - status
     - 470
     - -50
     - u_bank_3
     - 706.4
     - u_bank_0
     - 65.0
   * - ``init_done``
     - status
     - 470
     - -50
     - u_bank_4
     - 487.3
     - u_bank_0 (SS)
     - 151.7
   * - ``chain_in_valid``
     - chain_in
     - 540
     - 0
     - u_bank_4
     - 693.5
     - u_bank_5
     - 91.6
   * - ``chain_in_buf``
     - chain_in
     - 540
     - 0
     - u_bank_4
     - 531.0
     - u_bank_3
     - 89.8
   * - ``chain_out_valid``
     - chain_out
     - 470
     - -35
     - u_bank_0
     - 693.5
     - u_bank_7
     - 67.4
   * - ``chain_out_buf``
     - chain_out
     - 470
     - -35
     - u_bank_0
     - 531.0
     - u_bank_7 (SS)
     - 73.8
   * - ``ring_in``
     - ring_in
     - 4,000
     - 0
     - u_bank_3
     - 9,263.3
     - u_bank_1
     - 95.4
   * - ``ring_rst_n``
     - ring_in
     - 4,000
     - 0
     - u_bank_7
     - 9,120.6
     - u_bank_1
     - 164.1
   * - ``ring_out``
     - ring_out
     - 4,000
     - 0
     - u_bank_0
     - 9,281.0
     - u_bank_2
     - 95.4
   * - ``scan_en``
     - scan_in
     - 875
     - 0
     - no path
     -
     - no path
     -
   * - ``scan_in[0]``
     - scan_in
     - 875
     - 0
     - u_bank_4
     - 211.3
     - u_bank_2
     - 53.7
   * - ``scan_out[0]``
     - scan_out
     - 855
     - 0
     - u_bank_4
     - 144.3
     - u_bank_2
     - 119.5
   * - ``scan_in[1]``
     - ring_scan_in
     - 4,000
     - 0
     - u_bank_7
     - 4,347.0
     - u_bank_2
     - 32.0
   * - ``scan_out[1]``
     - ring_scan_out
     - 4,000
     - 0
     - u_bank_0
     - 4,209.9
     - u_bank_5
     - 127.4

The worst placement has the largest outside delay for setup and the smallest
for hold, at SS for setup and at FF for hold unless marked. In ``shift``, every
port but the scan ports gets 4,000 ps and the same ``-min`` as in ``func``, and
the scan ports get 5,345 ps (``scan_en``, ``scan_in[0]``), 5,325 ps
(``scan_out[0]``), 5,595 ps (``scan_in[1]``) and 5,625 ps (``scan_out[1]``).

The scan ports connect straight to ports of the block, so their outside delay
holds the block's own port budget of 530 ps in ``func`` and 5,000 ps in
``shift``. That does not fit in the starting budgets of 470 and 4,000 ps, and
the scan budgets are set above them. ``scan_en`` is held by case analysis in
both modes, so no path passes it, and it takes the budget of ``scan_in[0]``.

These figures come from the routed top of run top-route-2 with the flow's
extraction and the signed-off bank with sign-off's extraction (run flat-2).
The bank of release-1 was laid out and signed off against these budgets, and
the flat timing of release-1 met setup and hold on every path across the
boundary in all eight placements, both modes and both corners (the section
"Flat timing and the tap report" below). ``make port-budgets`` sets them
again in one command, and the bank must then be signed off against the
budgets it writes.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. They can be
asserted at any time, without reference to a clock, and each is released
through a reset synchronizer on its own clock. A core reset takes effect at
the first ``clk`` edge after its assertion. The four ready outputs are low from
the assertion: each ready is its flag gated by the output of the core reset
synchronizer, which the assertion clears at once. With the constraints' output
delays and setup uncertainty, a requester surely sees a ready low at a ``clk``
edge when ``rst_n`` fell at least this long before it (``make reset-window``,
run release-1.7, releases 1.7 and 1.8):

.. list-table:: Least time from ``rst_n`` falling to a ``clk`` edge at which a
   requester surely sees the ready low
   :header-rows: 1
   :widths: 34 33 33

   * - Ready
     - SS (ps)
     - FF (ps)
   * - ``lkup_req_ready``
     - 1,061.2
     - 819.0
   * - ``upd_ready``
     - 1,006.4
     - 768.2
   * - ``rdc_ready``
     - 1,027.8
     - 777.0
   * - ``rls_req_ready``
     - 1,037.8
     - 782.2

Where ``rst_n`` falls later, a requester may still take a ready as high at
that edge. In releases 1.7 and 1.8 the registers that take the transfer are
cleared only at the edge after it, so the transfer is taken and then lost with
the work in flight, as are transfers accepted before the assertion; a transfer
that the requester does not count as accepted is never lost, and none offered
at a later edge is accepted. In release 1.6 those registers are cleared at the
first edge, so a transfer that the requester counts as accepted there can
vanish without having been taken (see "Release 1.6" below). Releases 1.0 to
1.5 keep the ready flags on the pins, so there the readies are still high at
that edge and a transfer offered at it is accepted and then lost. Each reset
reaches the banks' logic through registers, at the fourth
``clk`` edge or the third ``ring_clk`` edge after the assertion, so each clock
must run for at least four edges after its reset is asserted.

At power-up we expect this order:

#. Assert both resets with both clocks running, for at least four edges of
   each.
#. Release ``ring_rst_n`` and write the hash seed over the ring. A command may
   start from the fourth ``ring_clk`` edge after ``ring_rst_n`` is released.
   The core copies the seed only during the clear after a core reset, so a
   seed written later takes effect at the next core reset.
#. Release ``rst_n``. The banks clear their memories, and every ready output
   stays low for at least 256 cycles. In the RTL, with ``ring_clk`` at 100 MHz,
   the readies are loaded high at the 264th ``clk`` edge after the release, so
   the first transfer is accepted at the 265th, which the ``core_reset``
   testbench run checks. ``ring_clk`` must run, and ``ring_rst_n`` be
   released, until then, because the clear waits for the seed to cross from
   the ring.

A core reset alone clears every entry, descriptor and count, and the ring
keeps its registers. The host read pipeline must be drained before it, and the
staging manager must send its state again after it, because counts and entries
do not survive. A read complete for a zero count is dropped and sets the
bank's ``dec_zero`` bit. A ring reset alone
leaves the core running with the seed it last copied. In ``shift`` both reset
ports must be held deasserted.

Configuration ring
------------------

The ring is a chain of 8-bit registers on ``ring_clk``, entered at ``ring_in``
and left at ``ring_out``. It runs from the top's node through banks 3, 2, 1
and 0, then banks 4, 5, 6 and 7, to the top's output register. A byte on
``ring_in`` at edge k appears on ``ring_out`` after edge k+9. A command is
three bytes (header, address, data), and the header's hop count names the
node: 0 for the top, 1 to 4 for banks 3, 2, 1 and 0, and 5 to 8 for banks 4
to 7. The byte formats are in "Kilwinning-RRU interface, Configuration ring".

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 14 16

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

The status bits and counters live on ``clk``, are cleared only by a core reset
and reach their ring copies within about 40 ring cycles.

Scan chains
-----------

There are 18 chains, stitched by location during layout. No chain mixes the
two clocks, and the reset synchronizer flops are on none. The scan flop has
only an inverting output, so a chain with an odd number of flops ends in an
inverter, and every chain passes its data from ``scan_in`` to ``scan_out``
unchanged. Shift runs at 100 MHz on both clocks with ``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - Chain
     - Clock
     - Flops
     - Length
   * - 2b (0, 2, ... 14)
     - ``clk``
     - core flops of bank b (``u_bank_b`` chain 0)
     - 4,165
   * - 2b+1 (1, 3, ... 15)
     - ``ring_clk``
     - ring flops of bank b (``u_bank_b`` chain 1)
     - 48
   * - 16
     - ``clk``
     - core flops of the top
     - 1,390
   * - 17
     - ``ring_clk``
     - ring flops of the top
     - 110

The lengths are those of the stitching reports of the layouts of run
release-1, which the views come from (the same as in runs bank-route-3 and
top-route-2). A full load therefore takes 4,165
shifts, 41.7 us at 100 MHz. ``make check-scan`` shifts a pattern through every
chain of the placed bank and reports where it comes out, and ``make
check-scan-top`` does the same for the placed top with the bank's netlist.
``make check-scan-final`` and ``make check-scan-top-final`` shift through the
final netlists, with the clock tree, hold cells and repair that a tester sees,
and run in ``make signoff``.

Power
-----

The block's supply pins are the M9 straps of the top, 1.6 um wide, VDD and VSS
alternating across the die and running over its full height. The LEF abstract
gives their positions, and its ``VDD`` and ``VSS`` pins have shapes on M9
only. The ends of the top's M1, M2 and M8 rails at the die edge are left out of
the pins and lie under the obstruction of those layers, so that a router at
the next level cannot join them. ``make check-views`` fails a supply pin shape
on any layer other than M9 at the top and M5 in the bank. The straps drop to the top's M8 straps and through M5 to M8 via
stacks to the banks' M5 supply pins.

The static IR drop limit of 3% of the supply per rail is measured from the M9
straps and spent inside the block. Any drop in the chip's grid up to the
straps comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 40 24

   * - Level
     - Share
     - Static drop
     - Run
   * - banks
     - 1.5%
     - 0.45% (3.1 mV)
     - release-1
   * - top
     - 1.5%
     - 1.13% on VDD (7.9 mV), 1.31% on VSS (9.2 mV)
     - release-1

The top's analysis takes each bank's current in at the middle row of the
bank's M5 pins, and the top's M8 straps run in a VDD and VSS pair along that
row of each bank row (design review R20). A chip grid that feeds the block
should keep the M9 straps as they are and join them from above. The bank draws
37.8 mW on the activity of the sustained workload, and the whole block
307.7 mW (run release-1). Both rest on the typical-only views of the 40 SRAMs,
which are taken at 108 mW in all, so they are estimates.

Keep-outs and routing layers
----------------------------

The top routes its signals on M2 to M7, and on M6 and M7 over the banks, which
route on M1 to M5. The top's supply uses M1 and M2 rails and M5 stripes in
the spine and the channels, and M8 and M9 straps over the whole die. The LEF
abstract therefore blocks M1 to M9 over the whole block, and only the pins
stay open. The chip cannot route across the block on any metal layer, and it
reaches the signal pins from outside the edges.

Hand-off views
--------------

``make views`` writes every view from each level's final layout and then
checks them. Where a level has no final layout in ``build/flow/`` yet, it lays
that level out first, so the target works from a clean checkout. A layout
that is there is taken as it stands. After a change to the RTL or to the
layout scripts, ``make bank-final`` or ``make top-gds`` lays the levels out
again, and ``make views`` then follows. A view is written again only when the
content of its inputs changes (the layout's database, the cell libraries, the
constraints and the script that writes it), and a view that comes out the same
keeps its file and date. On a built tree with every view current, ``make
views`` took 76 s, nearly all of it in the checks. The top's views are in
``build/views/rru_top/``.

.. list-table:: Views of ``rru_top`` in ``build/views/rru_top/``
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Contents
   * - GDS
     - ``rru_top.gds``
     - the finished layout with the eight banks merged
   * - LEF
     - ``rru_top.lef``
     - abstract with the signal pins on their edges, M9 supply pins, and every
       layer blocked over the die
   * - Liberty
     - ``rru_top_SS.lib``, ``rru_top_TT.lib``, ``rru_top_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), the banks by their own views of the same corner
   * - netlist
     - ``rru_top.v``
     - final, with scan, the banks as instances of ``rru_bank``
   * - SPEF
     - ``rru_top_SS.spef``, ``rru_top_TT.spef``, ``rru_top_FF.spef``
     - extraction of the top's own nets at each corner
   * - SDC
     - ``rru_top.func.sdc``, ``rru_top.shift.sdc``
     - the constraints of each mode as the timer reads them

``build/views/rru_bank/`` holds the same views of the bank (``rru_bank.gds``,
``rru_bank.lef`` with M5 supply pins, ``rru_bank_{SS,TT,FF}.lib``,
``rru_bank.v``, ``rru_bank_{SS,TT,FF}.spef``, ``rru_bank.func.sdc`` and
``rru_bank.shift.sdc``), and besides them the flow's own DEF, SPEF and
constraints (``rru_bank.def``, ``rru_bank.spef``, ``rru_bank.sdc``), which
sign-off, the tap report and flat timing read. ``make bank-views`` builds the
bank's alone. For flat timing of the assembly, read the top's netlist with the
bank's, and each bank's SPEF with ``read_spef -path u_bank_<b>``.

Each Liberty view is written in a session with only its corner loaded. With
several corners loaded, the fast view would get the slow clock-to-output and
hide hold misses at the chip level. The views are written from the layout's
constraints without their driving cells, keep the 5% derates, which the model
folds into the setup and hold arcs of the inputs, and leave the derates out of
the clock-to-output arcs, so the chip derates those as its own cells. The model
leaves out exceptions given with ``-to`` or ``-through``, which in both levels
are the bounds on the clock crossings. Only ``scan_en`` has paths across them,
into the ``ring_clk`` flops, so the views give it arcs against ``ring_clk``
that no mode times, since ``scan_en`` is held constant in each. The bank's
Liberty views are written from the flow's own extraction, the top's from its
SPEF view of the same corner.

Each SPEF view is extracted in a session of its own, with the cell libraries
of its corner, as the flow's final report extracts. The kit's extraction rules
hold a single model, which the flow uses for every corner, so the three files
carry the same resistance and capacitance and differ at most in how a few nets
are split into nodes. The SDC views are read in each mode from the committed
constraints, with the clocks propagated, and written out whole. They need
neither the sign-off script that the source constraints call nor a clock tree
of their own.

The checks run in OpenSTA, one step a session, and any miss fails the target:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Passes when
   * - LEF
     - every port of the netlist has a pin on its planned edge and layer (the
       tables above for the top, the spine edge on M5 and the chain and ring
       pins on M4 for the bank), no other signal pin is there, and ``VDD`` and
       ``VSS`` have shapes on the supply layer
   * - Liberty
     - each corner's view reads alone, has every port of the netlist in its
       direction, and has arcs from its clock at every port that the ``func``
       SDC times against that clock (inputs that the netlist leaves unread,
       ``upd_data[77:75]``, aside); and every output's clock to output at FF,
       timed from the view's own clock tree, is below the same output's at SS
   * - netlist and SPEF
     - the netlist links with the corner's libraries, each SPEF reads, and it
       leaves no driver unannotated that the flow's own SPEF annotates
   * - SDC
     - each mode reads on the netlist, defines both clocks, and gives every port
       other than the clocks a delay or a bound from the port
   * - top against bank
     - the top was laid out with the bank's present LEF and Liberty views

``make check-views-fault`` runs the Liberty checks on two bad FF views of the
bank, which must fail: one cut off halfway, which does not read, and the SS
view under the FF library's name, whose clock to output is not below SS's. The
GDS views are copies of the flow's merged GDS and are checked only for being
there. Their DRC and LVS are sign-off's.

Bank timing views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is timed with the bank's Liberty views as they are written, and
sign-off never compares them with the bank's layout. ``make
check-bank-liberty`` does, for the SS and FF views. Each view is read alone,
with one instance in a small wrapper. The bank's final netlist is timed with
its SPEF view of the same corner and its own constraints, in ``func`` for every
port but the scan ports and in ``shift`` for those. In ``shift`` we lift the
case analysis on ``scan_en``, because the views were written with ``scan_en``
free and its arcs exist only then. Both sides are timed the way the views were
written: an ideal ramp at every port, no clock uncertainty, data leaving the
port at the clock edge, and the 5% derates kept for setup and hold but left
out of the clock to output.

For each input the check takes the setup and hold against each clock, and for
each output the late and early clock to output, counted from the clock edge at
the clock port. A view is optimistic where it gives a smaller setup, hold or
late clock to output than the layout, or a larger early clock to output, which
the top's hold checks use. The check prints one row for each port group and
corner, with the pin and arc of least margin. It prints a ``MISS`` line for
every arc that is optimistic by more than the tolerance, for an arc that one
side has and the other lacks, and for a group with no pins, and it fails on a
view or session that does not read. ``make views`` runs it after the view
checks. ``make check-bank-liberty-fault`` gives it an SS view in which the
clock to output of ``slot_req`` is 30 ps smaller, and it must fail there.

The comparison runs at one set of conditions per corner. The slews are index
points of the views' setup and hold tables, chosen near what the top presents
to the bank pins in its present views, and the load is that of the bank's
constraints.

.. list-table:: Conditions of the comparison and what the top presents
   :header-rows: 1
   :widths: 10 18 18 22 32

   * - Corner
     - Clock slew (ps)
     - Data slew (ps)
     - Output load (fF)
     - At the bank pins in the top
   * - SS
     - 20
     - 40
     - 5 beyond the pin
     - clocks 16.9 to 19.7 ps, data 17.1 to 81.4 ps, 1.0 to 15.1 fF in all
   * - FF
     - 10
     - 20
     - 5 beyond the pin
     - clocks 8.7 to 10.2 ps, data 8.9 to 41.5 ps, 1.1 to 15.2 fF in all

The tolerance is 2 ps. At index points the setup and hold tables are read
without interpolation, but the top reads every table between its points, and
the clock-to-output tables have clock slew points at 0, 40 and 80 ps only. A
quadratic through three neighbouring points of each table estimates what
linear interpolation misses at the top's conditions. At SS this is at most
0.53 ps on the clock slew axis of a clock to output (``rslt_slc[9]``), 0.29 ps
on its load axis at 5 fF (``rslt_slc[14]``) and 0.37 ps on the data slew axis
of a setup or hold (``lkup_valid`` at 60 ps), and at FF half of that or less. A
clock to output can take the first two together, 0.8 ps. We allow a little
over twice that, since the curvature itself comes from the tables' few points.
The views round their values to 0.01 ps.

The derates need no allowance of their own, because the layout is timed with
them where the view holds them. Timed with its 5% late derate, the layout's
clock to output at SS comes out 21.1 to 34.1 ps above the view (at
``upd_credit`` and ``init_done``, 5% of 423 and 690 ps), which is what the
top's own derate on the bank's arcs covers. The SPEF views carry the same
resistance and capacitance as the flow's SPEF that the Liberty views were
written from, so they need none either.

In the first run of the check, every group passed at both corners. The largest
optimism was 0.66 ps at SS and 0.34 ps at FF, both on the late clock to output
of ``rslt_slc[14]``, and the largest difference the other way 1.04 ps, on the
early clock to output of ``rslt_slc[26]`` at SS. The setup and hold arcs agreed
within 0.1 ps of optimism.

Flat timing and the tap report
------------------------------

``make flat-timing`` times the top with its eight banks in one session per
mode (``func``, ``shift``) and corner (SS, FF), from each level's netlist and
parasitics, and fails on a missing input or report section, on negative slack
or on a missed clock target. Each report lists every path through a bank port,
which is what the bank port budgets are set from. ``make tap-report`` reads the
same sessions and gives the arrival at each bank's clock tap, the insertion and
skew across both levels, and the hold slack between taps and between the taps
and the spine. ``make flat-faults`` runs both on bad inputs, which must fail.

Run release-1 timed the final top with its final banks, both with sign-off's
extraction. Every placement met setup and hold in both modes and corners, with
+94.6 ps of setup at SS and +13.9 ps of hold at FF in ``func``. Across the
bank boundary the worst setup slack was +517.8 ps (bank to spine) and the worst
hold slack +54.7 ps at FF (bank to spine), and the tap report read a spread of
1.5 ps, an insertion of 453.5 ps and a skew of 27.0 ps at SS
(runs/release-1.rst).

Staging manager and host read pipeline
--------------------------------------

The staging manager must keep these rules:

* Take a buffer out of the retained state with a wordline state update before
  it sends the release request for that buffer. A release that arrives first
  is not an error, but it waits in bank 3 until the state update has been
  applied, and it holds the release port meanwhile.
* Send one release at a time. ``rls_req_ready`` is low while a release is in
  progress, and the grant (``rls_gnt_valid``) ends it.
* Give every delete the buffer and page of the copy it removes. A delete whose
  buffer or page does not match the stored entry changes nothing.
* After a core reset, send the inserts and wordline states again.

An insert that finds the stash full is dropped and sets the bank's
``stash_full`` bit, which the ring reads. For 64 cycles after such an insert a
lookup of its key may still return the dropped entry ("Kilwinning-RRU
interface, Order").

The host read pipeline must send one read complete, with ``rdc_bank`` and
``rdc_buf`` copied from the result, for every result of kind retained slot,
and none for other kinds. Results have no back-pressure. A release whose reads
never complete waits indefinitely.

``lkup_req_ready`` falls during the clear, while any read reference count is
at 240 or more, and for single cycles when a bank needs time for its updates.
In these cases the rate of one lookup per cycle is not kept. An accepted
lookup always returns after 12 cycles.

Release 1.1
-----------

Release 1.1 is release 1.0 with a functional ECO of the bank. A bank now
requests free lookup cycles by occupancy while four or more inserts and
deletes wait and none leaves at that edge, where release 1.0 waited for
five ("Kilwinning-RRU interface, Lookup stalls"). At the block's ports this
shows only as a different pattern of single low cycles of ``lkup_req_ready``
while a bank is busy. Under one hot bank the block then accepts at least 0.9
updates and 0.75 lookups per cycle, as long as that bank receives at most
about 12% of all updates as inserts and deletes, and a burst of six or more
inserts to one bank under uniform traffic can cost one lookup.

The layouts are release 1.0's but for the bank's ECO. Its pins, pin order,
outline, macros, supply grid, clock tree and every cell of release 1.0 stay
where they were (sign-off's ``frozen`` check, run eco-1): 62 cells were added
and 49 removed in the slot and occupancy logic. The top's own database did
not change. Integration takes the ECO bank's views from
``build/views/rru_bank_eco1/`` and the top's merged GDS from
``build/eco/top/rru_top.gds``. The top's LEF, netlist, SPEF and SDC views are
those of release 1.0, since they come from the top's unchanged database, and
its Liberty views now come from ``build/views/rru_top_eco1/``, timed with the
ECO bank (``make eco-top-views``), and differ from release 1.0's by at most
0.2 ps on the scan ports.

The bank's port budgets are release 1.0's. Flat timing of the top with eight
ECO banks met setup and hold in every mode and corner (+93.7 ps of setup at
SS and +13.9 ps of hold at FF in ``func``), the tap report read the same
spread, insertion and skew as release 1.0, and the ECO bank's Liberty views
agree with its layout within 0.73 ps (run eco-1). Budgets derived again from
that flat timing differ from those derived from release 1.0.1's by 5 ps on
``scan_in`` alone.

The 1 GHz grade
---------------

Release 1.2 is a speed grade of release 1.1: the same function, die, pins and
supply pins, with ``clk`` at 1.000 ns. It drops into the floorplan of the
release, since both levels keep release 1.0's outlines, pin positions and pin
order (sign-off's ``frozen``, run release-1.2). What differs for
integration:

* Clocks: ``clk`` is 1.000 ns in ``func``. ``ring_clk`` and scan shift stay at
  10 ns, uncertainty at 35 ps setup and 8 ps hold. The block's port budgets
  are the release's in picoseconds (530, 640 and 470 ps, 5 ns on the ring),
  so the chip's side of each port keeps its time and the block's side gives
  up the 176 ps. The core-to-ring crossings are bounded to one core period,
  now 1.000 ns.
* Threshold mix: synthesis maps to LVT and RVT as before, and layout repair
  took SLVT where the slow corner needed it: 0.7% of the bank's cells and
  4.9% of the top's (run release-1.2), against the specification's 32%.
  SLVT costs 14 uW of the block's leakage at TT.
* Power and drop: 362.0 mW for the block at the workload's activity at TT,
  44.5 mW a bank, 17.7% above release 1.1's 307.7 mW. The SRAM powers for the
  drop analysis are 4.7, 2.35 and 1.76 mW, estimates at the same accesses per
  cycle. The 3% per rail is shared as 1.0% for the bank and 2.0% for the top,
  and the grade reads 0.48% and 1.54%. A chip grid built for the release's
  supply pins fits the grade.
* Clock tree: insertion 419.9 ps at SS, tap spread 2.4 ps and skew 32.5 ps
  (``make grade-tap-report``).
* Bank port budgets: ``constraints/rru_bank_1ghz.budgets.sdc``, derived from
  the grade's flat timing. Flat timing of both levels with sign-off's
  extraction meets setup by 30.3 ps and hold by 14.3 ps in every mode and
  corner, and every placement stays within the budgets.

The grade's views are in ``build/views/rru_bank_1ghz/`` and
``build/views/rru_top_1ghz/`` (``make grade-bank-views grade-top-views``),
with the same files as the release's; the top's GDS there has the grade's
banks merged. Use them as a set: the grade's top Liberty views were timed with the grade's banks, and the
release's views must not be mixed with them.

The compact derivative
----------------------

Release 1.3 is release 1.1 laid out again in a smaller slot: the same
function, clocks, port budgets at the block's pins and supply layers, with
the bank at 70% utilization ("Kilwinning-RRU specification, The compact
derivative"). The chip connects to the same pins in the same order, but the
block is smaller and the pins stand elsewhere. What differs for integration:

* Outline: the die is 416.502 x 214.380 um (89,290 um², against 461.646 x
  237.060 um), aspect ratio 1.94. Each bank is 96.120 x 96.120 um (9,239 um²)
  instead of 107.406 x 107.460 um, and the channels and the spine keep their
  widths (8 and 16 um).
* Pins: every signal pin keeps its layer, shape, edge and its order along
  the edge (sign-off's ``frozen``, ports and pin order against release 1.0's
  routed DEF). West and east pins are 11.348 um lower, with the spine. East
  pins stand on the new east edge, 45.144 um west of the release's. South
  pins, clocks, resets, ring and scan, are 22.576 um further west, in front of
  the channel between banks 1 and 2, and ``clk`` stays at the middle of that
  channel on M7. A pin that the offset would have left within 24 nm of the
  spine's ends was moved inward by whole tracks. The supply pins are the M9
  straps of the smaller die at the same pitch.
* Drop: the 3% per rail is shared as 1.0% for the bank and 2.0% for the top,
  as in the 1 GHz grade, because each bank's current now reaches it through
  35 M5 straps per net instead of 39. The derivative reads 0.31% in the bank
  and 1.43% in the top (run release-1.3), at 37.9 mW a bank and 308.1 mW for
  the block, both estimates on the SRAMs' typical-only views.
* Clock tree: insertion 432.4 ps at SS, tap spread 3.8 ps and skew 40.7 ps
  (``make compact-tap-report``). Flat timing of both levels with sign-off's
  extraction meets setup by 87.1 ps and hold by 10.0 ps in every mode and
  corner.
* Bank port budgets: ``constraints/rru_bank_compact.budgets.sdc``. They differ
  from the release's in ``chain_in`` (780 ps, set from what ``chain_out``
  allows a neighbour), update (580 ps), ``chain_out`` (-65 ps), and the
  ``-min`` of result, status and credit, and every placement of the
  derivative's assembly stays within them (``make compact-port-budgets``).

The derivative's views are in ``build/views/rru_bank_compact/`` and
``build/views/rru_top_compact/`` (``make compact-bank-views
compact-top-views``), with the same files as the release's. Use them as a
set, and never with another release's views.

Spare cells
-----------

Release 1.4 is release 1.3 with groups of spare cells at both levels, so that
a fix after tape-out can be made on the metal layers alone ("Kilwinning-RRU
specification, Spare cells"). For integration it is release 1.3: the same
die and bank outlines, the same pins in the same places and order (sign-off's
``frozen`` check of ports, pins, pin order and outline against release 1.3's
routed DEF passed at both levels), the same supply pins, clocks, port budgets
and views. What differs:

* Cells: 23 groups of 22 cells in each bank (62.0 um²) and 14 in the top
  (37.8 um²), FIRM and dont_touch, named ``spare_g<NN>_<cell>``. Every input
  is tied low through the group's own ``TIELOx1`` cells, every output but the
  clock gate's is open, and the flops are off the scan chains.
* Timing (run release-1.4): bank +53.0 ps setup and +10.5 ps hold in sign-off,
  top +143.8 ps and +12.6 ps, flat timing +52.2 ps and +10.4 ps, against
  +18.8/+10.1, +142.3/+15.2 and +87.1/+10.0 ps in release 1.3. The taps spread
  2.1 ps at SS, insertion is 431.3 ps and skew 42.0 ps.
* Power and drop (estimates on the SRAMs' typical-only views): 37.96 mW a
  bank and 308.8 mW for the block, drop 0.31% and 1.43% at worst.

The views are in ``build/views/rru_bank_spare/`` and
``build/views/rru_top_spare/`` (``make COMPACT_VARIANT=spare
compact-bank-views compact-top-views``, or ``make spare``), with the same files
as release 1.3's. Use them as a set.

Spare map
~~~~~~~~~

Each group is listed with its place, the clock of its gate, the centre of its
cells and the leaf of the clock tree that drives its gate. A place names the
register sets whose centre register lies within 10 um of the group, so a grid
group beside a set carries the set's name too; a ring node's own group is the
one on ``ring_clk``. The tables were written by ``make spare-map``
(``flow/common/check_spares.tcl``) from the routed databases of run
release-1.4.

.. include:: spare_map/rru_bank.rst

.. include:: spare_map/rru_top.rst

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change is made on this release's routed database and leaves
every base layer as it is: the same cells in the same places, fill included,
which sign-off's ``frozen`` check with ``base_layers`` holds against this
release's routed DEF. Only wires and vias change. A fix takes the groups
nearest to the logic it changes, from the spare map.

* Gates: an input of a spare gate is cut from its group's tie net
  (``spare_g<NN>_low<k>``) and wired to its new signal, and the gate's open
  output is wired to its loads. The net that used to drive those loads is cut
  there. An input that the fix does not use stays on its tie.
* Flops: a spare flop's D comes off the tie and takes the new data. Its clock
  is there already, through the group's clock gate, which the tree builder
  balanced with the registers around it (``make spare-clock-report``: at SS
  the bank's spare flops see 243.3 to 266.1 ps against 235.8 to 266.8 ps for
  the other registers on ``clk``). To clock it, the gate's ENA is rewired
  from the tie to the fix's enable, or to a logic one, which one of the
  group's inverters on the tie net gives. SE stays on the tie. The flop has
  only QN, so the fix takes the complement of its state, as the sizing case
  in the specification shows.
* Scan: the spare flops stay off the chains, so a fix that uses one does not
  change the chain lengths that the scan shift check expects. A fix that
  stitches one in must say so in its own record.
* Clocks: never move a clock gate's CLK to another net; a ring node's groups
  are the only ones on ``ring_clk``.

What differs from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells raise the bank's utilization at global placement from
70.62% to 71.32% (70.62% without them, as release 1.3 counts it) and its row
density from 55.46% to 56.77%. The bank's clock tree has 396 buffers on seven
levels against 252 on six, because the leaves now meet the tree builder's
slew target (38.2 ps at the worst register against 46.1 ps); the spare gates
themselves cost three buffers. The bank's hold repair on the extracted routes
mends only the ends that miss, where release 1.3's pads all ends near the
margin; it added one hold cell. The bank's worst internal path ends at
``u_count.high_counts[8]`` and meets setup by 53.0 ps. The bank's Liberty
views differ from release 1.3's by the new timing of its layout, and the top
is timed against them.

Wide-bucket derivative (release 1.5)
------------------------------------

Release 1.5 is release 1.4 for a memory set with a 256-word by 256-bit SRAM,
``fakeram7_256x256``, so each bank holds one bucket SRAM where release 1.4 had
two ``fakeram_256x128`` ("Kilwinning-RRU specification, The wide-bucket
derivative"). For integration it is release 1.4. The top's routed DEF and
netlist are release 1.4's bytes, and its GDS differs only inside the bank
cell (``make wide-kept-top``). The bank keeps its outline, every signal pin's
shape, edge and order (sign-off's ``frozen`` check against release 1.4's
routed DEF), and its 35 M5 straps a net at the same x and width, whose lowest
ends moved by up to 14 nm. The budget file is release 1.4's, and the mean
clock arrival at the bank's port registers is within 2.6 ps of release 1.4's
at SS and FF on both clocks (run release-1.5). What differs:

* Memories: four a bank and 32 in the unit. Each bank holds
  ``u_ram.u_macro`` (``fakeram7_256x256``, 33.25 x 84.00 um, in the
  south-west corner of the bank's core at (1.10, 1.08) um, mirrored so its
  pins face east), ``u_desc.g_regfile[0].u_regfile.u_macro`` and
  ``u_desc.g_regfile[1].u_regfile.u_macro`` (``fakeregfile_128x64``) and
  ``u_count.u_regfile.u_macro`` (``fakeregfile_64x64``), the regfiles along
  the south edge against the east core edge. A memory test plan lists the
  256 x 256 array in place of the two 256 x 128 halves, with the same
  addresses (one bucket a word, ways 0 to 7 from bit 0 up).
* Timing (run release-1.5): bank +42.1 ps setup and +9.8 ps hold in
  sign-off, top +143.8 ps and +12.6 ps (release 1.4's), flat timing +83.4 ps
  and +9.9 ps. The bank's macro checks are timed at 55 ps.
* Power and drop (estimates on typical-only views): 35.8 mW a bank and 291.2
  mW for the block at the workload's activity, drop 0.42% in the bank and
  1.35% at the top at worst.
* Spares: 23 groups a bank, as in release 1.4, on the new placement. The
  bank's spare map of release 1.5 follows, written by ``make SPARE_VARIANT=wide
  spare-map`` from the routed database of run release-1.5. The top's groups
  are release 1.4's, in the map above.

.. include:: spare_map/wide/rru_bank.rst

The bank's views are in ``build/views/rru_bank_wide/`` and the top's in
``build/views/rru_top_wide/`` (``make wide``), with the same files as release
1.4's.

Release 1.6
-----------

Release 1.6 is release 1.5 with the first half of the core-reset mend of the
top (the second half is in releases 1.7 and 1.8 below): each of the four ready
outputs is its flag gated by the output of the core reset
synchronizer ("Kilwinning-RRU specification, Resets"), so the readies are low
from the assertion of ``rst_n``. The bank is release 1.5's, its views the same
files. The top is release 1.4's routed top changed on the metal layers alone:
every cell keeps its place and master, and sign-off's ``frozen`` check holds
ports, pins, pin order, outline, placement, base layers and the clock tree
against release 1.4's routed DEF. The change took eight spare cells and routed
19 nets again:

.. list-table:: Spare cells that release 1.6 uses
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - NAND2 (flag, copy of the synchronizer's output)
     - INV (to the port's hold and output buffers)
   * - ``lkup_req_ready``
     - ``spare_g00_nand20``
     - ``spare_g00_inv1``
   * - ``upd_ready``
     - ``spare_g12_nand23``
     - ``spare_g12_inv1``
   * - ``rdc_ready``
     - ``spare_g12_nand22``
     - ``spare_g12_inv0``
   * - ``rls_req_ready``
     - ``spare_g12_nand21``
     - ``spare_g01_inv1``

Every other spare of the top's map above is still free, with its inputs tied
low. The four flag registers now carry the mended RTL's names
(``lkup_ready_flag``, ``upd_ready_flag``, ``rdc_ready_flag`` and
``rls_ready_flag``, each with the suffix ``$_SDFF_PP0_``) in the same places.

``rst_n`` reaches the ready pins through the synchronizer's asynchronous
clear, which sign-off's timing does not follow. ``make eco2-reset-paths``
times these paths with clear arcs on (run release-1.6). The readies fall at
most 531.7 ps after ``rst_n`` at SS (``rls_req_ready``; 496.0 ps for
``lkup_req_ready``) and 276.7 ps at FF, within the constraints' bound of one
period from ``rst_n`` less each ready's output delay, with 115.0 ps to spare.
The registers that take the transfers are cleared by paths of 653.1 to 730.6
ps at SS. A requester can still take a ready as high at an edge for which
those registers are already cleared: ``make reset-window`` finds, at SS, that
the lookup port's registers may be cleared for ``rst_n`` falling more than
443.5 ps before the edge while ``lkup_req_ready`` is surely low only from
1,061.0 ps, and likewise at the three other ports and at FF (run
release-1.7, bad input). A transfer counted as accepted in that span is lost.
Release 1.6 keeps this fault, and its row ``reset_window:rru_top_eco2``
stands in ``signoff/pending``; releases 1.7 and 1.8 mend it. The testbench,
which runs the RTL without delays, judges the readies at the first edge after
any assertion.

* Timing: the changed top met setup by +142.6 ps and hold by +12.6 ps in
  sign-off (run release-1.6); the bank's figures are release 1.5's.
* Views: the top's are in ``build/views/rru_top_eco2/`` (``make eco2``), the
  bank's in ``build/views/rru_bank_wide/``.

Releases 1.7 and 1.8
--------------------

Releases 1.7 and 1.8 have the whole core-reset mend: the ready outputs gated
as in release 1.6, and the registers that take a transfer at a port (the
lookup, update and read-complete port registers and the release request's
valid, buffer and busy registers) reset one edge later, from ``core_rst_n``
("Kilwinning-RRU specification, Resets"). Release 1.7 is the wide-bucket
derivative: release 1.5's bank as it stands. Release 1.8 is release 1.1's RTL
with the requirements' memory plan: release 1.4's bank as it stands. Both
have the same top, release 1.6's routed top changed again on the metal layers
alone. Against release 1.6 every cell keeps its place, master and name; against
release 1.4 the four ready flag registers carry their new names. 145 gate
inputs moved from the synchronizer's tree to ``core_rst_n``, and 30 nets were
routed again. The change took nine spare cells:

.. list-table:: Spare cells that releases 1.7 and 1.8 use
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Use
   * - ``spare_g00_buf0``, ``spare_g00_buf1``
     - ``core_rst_n`` to the lookup port's registers (22 and 21 gate inputs)
   * - ``spare_g12_buf1``, ``spare_g12_buf0``, ``spare_g01_buf1``,
       ``spare_g01_buf0``, ``spare_g03_buf1``
     - ``core_rst_n`` to the update, read-complete and release registers
       (21, 21, 21, 21 and 18 gate inputs)
   * - ``spare_g12_aoi22``, ``spare_g03_inv1``
     - the release's busy term without the reset, to the ready flag's NOR2

With release 1.6's eight, seventeen spares of the top's map are in use, and
every other one is still free with its inputs tied low.

* Reset window: at SS and FF, no register that takes a transfer can be
  cleared at an edge at which its ready can still be taken as high; the
  earliest such clear needs ``rst_n`` to fall at least 534.9 ps (SS) and
  579.2 ps (FF) more before the edge than the ready needs (run release-1.7).
* Timing: the changed top met setup by +104.6 ps and hold by +12.6 ps in
  sign-off, around either bank (release 1.6: +142.6 ps); the worst setup path
  is the release request's valid into ``release_busy``, whose hold buffer now
  also drives the spare AOI22. Flat timing of all eight placements passed
  (release 1.7: setup +83.4 ps, hold +10.0 ps; release 1.8: +52.2 ps,
  +10.4 ps), and so did the tap report. The banks' figures are release 1.5's
  and release 1.4's.
* Power and drop: 291.2 mW and 1.35% for release 1.7, 308.8 mW and 1.43% for
  release 1.8 (typical-only macro views, estimates).
* Views: ``build/views/rru_top_eco3/`` and ``build/views/rru_top_plan/``
  (``make eco3``), the banks' in ``build/views/rru_bank_wide/`` and
  ``build/views/rru_bank_spare/``.

Releases 1.9 and 1.10
---------------------

Releases 1.9 and 1.10 change only the bank's slot requests. A starved bank,
one whose input register has held a lookup or one of its own gaps for 16
cycles running, asks for a pair of gaps for each insert or delete whose read
has not started, and no other requests for them ("Kilwinning-RRU interface,
Lookup stalls"). At the block's ports this shows as a pattern of single low
cycles of ``lkup_req_ready`` under one hot bank, two for each insert or
delete there. With every lookup going to one bank and at most 12% of the
updates going to it as inserts and deletes, the block accepts at least 0.75
lookups and 0.9 updates per cycle. Under uniform traffic, and at any bank that
still sees free cycles of its own, the slot requests are those of releases
1.1 to 1.8, so the uniform workload keeps 1.0 lookups and 1.0 updates per
cycle and every lookup still returns after 12 cycles.

Release 1.9 is release 1.7 with the mend, and release 1.10 is release 1.8
with it. Each bank is laid out again in the die, core and pins of the bank it
replaces, so its LEF abstract is the same file as before (release 1.5's and
release 1.4's), and the tops of releases 1.7 and 1.8 stay as they are, with
their routed DEF, netlist and SPEF. Only the tops' merged GDS and Liberty
views change. Release 1.9's bank had one net routed again after the flow, off
the edge of a regfile's M4 obstruction (``flow/rru_bank/macro_edge_route.tcl``).

* Banks: release 1.9's met setup by +16.4 ps and hold by +10.7 ps in
  sign-off (release 1.5's: +42.1 ps and +9.8 ps), release 1.10's by +19.2 ps
  and +10.3 ps (release 1.4's: +53.0 ps and +10.5 ps), at 73.5% utilization
  in the same die. Their port registers' clock insertion stays within 12.3
  ps of release 1.4's bank on ``clk`` and 14.6 ps on ``ring_clk`` at SS and
  FF, which the tops' trees were balanced against. Release 1.9's bank takes
  no pad at the root of ``ring_clk`` and release 1.10's one.
* Power and drop of the banks: 35.8 mW and 0.42% (release 1.9), 38.1 mW and
  0.31% (release 1.10), at the workload's activity (typical-only macro
  views, estimates).
* Tops: release 1.9's met setup by +104.7 ps and hold by +12.6 ps in
  sign-off, release 1.10's the same, as releases 1.7 and 1.8 did. Drop 1.35%
  and 1.44%, power of the block 291.5 mW and 310.1 mW. Flat timing of all
  eight placements passed (release 1.10: setup +84.7 ps, hold +7.1 ps;
  release 1.9: setup +54.5 ps, hold +10.7 ps), and so did the tap report.
* Views: ``build/views/rru_bank_eco4/`` and ``build/views/rru_top_eco4/``
  (release 1.9), ``build/views/rru_bank_plan4/`` and
  ``build/views/rru_top_plan4/`` (release 1.10), from ``make eco4``. The
  spare groups of the new banks are placed as in releases 1.4 and 1.5, but
  their maps were not written again and the spare checks were not run on
  them.

What was not checked
--------------------

* Both levels are signed off in releases 1.0, 1.0.1 and 1.1 (runs
  release-1, release-1.0.1 and eco-1).
* Under release 1.0's rule the hot-bank update rate falls below 0.9 per cycle
  on six of the sixteen streams of release 1.1's bench (0.8787 at the
  lowest). Release 1.1 keeps 0.935 or more.
* The view checks judge the form of each view and its agreement with the
  netlist, the pin plan and the other corners, and the bank's Liberty views
  against the bank's own timing of its layout. They do not judge the Liberty
  views against flat timing of the assembly, nor the SPEF views against
  sign-off's extraction.
* The obstructions of the LEF abstracts are as the layout tool writes them and
  are not checked against the layout.
* Every timing, power and IR figure on a path through an SRAM or regfile rests
  on their typical-only views and is an estimate.
