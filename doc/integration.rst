Kilwinning-RRU integration notes
================================

Kilwinning-RRU is delivered as one hard block, ``rru_top``, with eight
hardened banks (``rru_bank``) inside it. With the signed-off bank of 107.41 x
107.46 um the block is 461.65 x 237.06 um in ASAP7, as derived in
"Kilwinning-RRU specification, Die size". It runs on ``clk`` at 850 MHz and on
``ring_clk`` at 100 MHz. The lookup ports are on the west edge, the staging
manager's ports on the east edge, and the clocks, resets, configuration ring
and scan ports at the center of the south edge. The ports and their behavior
are specified in "Kilwinning-RRU interface", and the design in
"Kilwinning-RRU specification".

Hand-off views
--------------

``make bank-views`` builds the bank's views from the RTL and collects them in
``build/views/rru_bank/``. Each view is written again only when the finished
layout is newer. ``make bank-gds`` stops after the GDS.

.. list-table:: Views of ``rru_bank``
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Contents
   * - GDS
     - ``rru_bank.gds``
     - the finished layout, with every pin shape drawn on the metal of its
       layer
   * - LEF
     - ``rru_bank.lef``
     - abstract used by the top, supply pins on M5
   * - Liberty
     - ``rru_bank_SS.lib``, ``rru_bank_TT.lib``, ``rru_bank_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C)
   * - netlist
     - ``rru_bank.v``
     - final, with scan
   * - DEF
     - ``rru_bank.def``
     - final placement and routing
   * - SPEF
     - ``rru_bank.spef``
     - extraction of the finished layout
   * - SDC
     - ``rru_bank.sdc``
     - the bank's constraints, ``func`` and ``shift`` in one file, chosen by
       the ``SIGNOFF_MODE`` variable

Each Liberty view is written in a session with only its corner loaded. With
several corners loaded, the fast view would get the slow clock-to-output and
hide hold misses at the chip level. The views keep the bank's 5% derates,
which the model folds into the setup and hold arcs of the inputs (the hold of
``lkup_valid`` at FF is 82.7 ps with them and 73.0 ps without). The
clock-to-output arcs carry no derate, so the top derates them as its own cells.
The model leaves out exceptions given with ``-to`` or ``-through``. In the bank
these are the bounds on the clock crossings, which no port path passes, so the
views lose nothing by it. The SRAM and regfile arcs inside the bank rest on
typical-only views, so every figure that passes through them is an estimate.

``make views`` builds the bank's views and then the top through routing to
its GDS, merged with the bank's (``make top-gds``). The top's GDS and DEF stay
in the top flow's results folder. Its LEF, Liberty, netlist and SPEF are not
collected as hand-off views yet. The first routed top is recorded in run
top-route-1. The layout targets are listed in the tools notes ("Tools, Make
targets"), and the SDC sources of both levels and both modes are in
``constraints/``.

Clocks and resets
-----------------

* ``clk`` is the 850 MHz core clock. Inside the block it reaches its registers
  through an H-tree with at most 595 ps of insertion delay.
* ``ring_clk`` runs at 100 MHz and has no phase relation to ``clk``. It must
  run whenever a core reset is released, because the clear after the reset
  waits for the hash seed to cross from the ring, and no port becomes ready
  before that.
* In ``shift`` both clocks run at 100 MHz with ``scan_en`` high, and both reset
  ports must be held deasserted.
* ``rst_n`` and ``ring_rst_n`` are active low. They can be asserted at any
  time, without reference to a clock, and their release is synchronized
  inside the block. A core reset takes effect at the first ``clk`` edge after
  its assertion, and a transfer offered at that edge is lost. Each reset
  reaches the banks' logic through registers, at the fourth ``clk`` edge or
  the third ``ring_clk`` edge after the assertion, so each clock must run for
  at least four edges after its reset is asserted.
* After a core reset every ready output stays low for at least 256 cycles
  while the banks clear their memories. In the RTL the four readies rise
  exactly 265 ``clk`` edges after the release, which the ``core_reset``
  testbench run checks.

A core reset alone clears every entry, descriptor and count, and the ring
keeps its registers. The host read pipeline must be drained before it, and the
staging manager must send its state again after it, because counts and
entries do not survive. A read complete that still arrives for a read from
before the reset is dropped and sets the bank's ``dec_zero`` bit, which the
ring reads. A ring reset alone leaves the core running with the seed it last
copied.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every port is
registered at its edge and has no path to an output. The chip must drive each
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
uncertainty 8 ps.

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

These figures come from the routed top with the flow's extraction and the
signed-off bank with sign-off's extraction (run flat-2). The top's final layout
will change them: ``make port-budgets`` sets them again in one command, and the
bank must then be signed off against the budgets it writes.

Flat timing and the tap report
------------------------------

``make flat-timing`` times the top with its eight banks in one session per
mode (``func``, ``shift``) and corner (SS, FF), from each level's netlist and
parasitics. A level's netlist and SPEF are taken only as a pair written by one
run, and sign-off's extraction is preferred when a finished sign-off run is
newer than the flow's final layout. A top that is not routed yet is timed
with estimated parasitics. The banks' SRAMs and regfiles get the 10% derates
of the bank's own constraints, since their views are typical only. Besides
slack and the worst paths, each report lists every path through a bank port,
which is what the bank port budgets are set from. The check fails on a missing
input or report section, on negative slack, or on a missed clock target.

``make tap-report`` reads the same sessions and gives the arrival at each
bank's clock tap, the insertion and skew across both levels, and the hold
slack between taps and between the taps and the spine. It holds them to a tap
spread of 25 ps, an insertion of 595 ps and a skew of 100 ps. ``make
top-taps`` gives the same clock figures at SS and FF on the routed top with
the routed banks, without the flat sessions. On the first routed top it read a spread of 1.4 ps, an insertion of 452.8 ps and
a skew of 42.0 ps at SS (run top-route-1).

``make flat-faults`` runs both on bad inputs, which must fail: the bank's
parasitics missing, bank 5 removed from the top's netlist, the shift clocks
at 1 GHz, a report without its boundary section and one tap moved 40 ps late.
No flat timing or tap report of the routed assembly is recorded yet.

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
In these cases the rate of one lookup per cycle is not kept. With every lookup
sent to one bank the testbench measured 0.8412 lookups per cycle (run
bank-signoff-1). An accepted lookup always returns after 12 cycles.

Scan chains
-----------

There are 18 chains, stitched by location during layout. No chain mixes the
two clocks, and the reset synchronizer flops are not on any chain. The scan
flop has only an inverting output, so a chain with an odd number of flops ends
in an inverter, and every chain passes its data from ``scan_in`` to
``scan_out`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - Chain
     - Clock
     - Flops
     - Length
   * - 2b (0, 2, ... 14)
     - ``clk``
     - core flops of bank b (``u_bank_b`` chain 0)
     - 3,239 in the 32-entry bank (run bank-place-1)
   * - 2b+1 (1, 3, ... 15)
     - ``ring_clk``
     - ring flops of bank b (``u_bank_b`` chain 1)
     - 48 in the 32-entry bank (run bank-place-1)
   * - 16
     - ``clk``
     - core flops of the top
     - 1,390 (run top-place-1)
   * - 17
     - ``ring_clk``
     - ring flops of the top
     - 110 (run top-place-1)

The chain lengths of the signed-off 48-entry bank are not recorded yet.
``make check-scan`` shifts a pattern through every chain of the bank at
100 MHz and reports where it comes out, and ``make check-scan-top`` does the
same for the top with the bank's netlist.

Power
-----

The block's supply pins are the M9 straps of the top, which drop to the banks
through M6 and M7 via stacks. The static IR drop limit of 3% of the supply per
rail is measured from those pins and spent inside the block, 1.5% in the top
and 1.5% in the banks. Any drop in the chip's grid up to the pins comes on top
of it. The 40 SRAMs are taken at 108 mW in all. The signed-off bank draws
37.8 mW on the activity of the sustained workload, with a static drop of
0.80% (runs bank-route-3 and bank-signoff-1), both estimates because of the
typical-only SRAM views. The top's power and drop are not known yet.

Status
------

The bank is signed off. Run bank-signoff-1 gave SIGNOFF PASS with 27 checks
passed, +110.9 ps of setup slack and +10.6 ps of hold slack, on the layout of
run bank-route-3. Its DRC ran on 36 of the die's 121 windows of 10 um, as the
sign-off command does for a die of this size.

The top is routed to GDS, with +136.5 ps of setup slack at SS and +12.1 ps of
hold slack at FF in the flow's own report (run top-route-1). No sign-off check
has run on it. The block as a whole is not signed off. The following are open:

* the top's sign-off, and its LEF, Liberty, netlist and SPEF as hand-off
  views,
* flat timing of the routed assembly and the tap report,
* the bank port budgets, to be set again from flat timing,
* the top's static IR drop and power,
* the chain lengths of the 48-entry bank, and a scan shift run on the final
  netlists of both levels.
