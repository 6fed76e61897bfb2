Kilwinning-RRU integration notes
================================

Kilwinning-RRU is delivered as one hard block, ``rru_top``, of about
484 x 248 um in ASAP7, with eight hardened banks (``rru_bank``) inside it. It
runs on ``clk`` at 850 MHz and on ``ring_clk`` at 100 MHz. The lookup ports
are on the west edge, the staging manager's ports on the east edge, and the
clocks, resets, configuration ring and scan ports at the center of the south
edge. The ports and their behavior are specified in "Kilwinning-RRU
interface", and the design in "Kilwinning-RRU specification".

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``rru_top``
     - ``rru_bank``
   * - GDS
     - the block, with the eight banks merged in
     - the bank alone
   * - LEF
     - abstract for chip placement, supply pins on the M9 straps
     - abstract used by the top, supply pins on M5
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
     - the same three corners
   * - netlist
     - final, with scan, banks as instances
     - final, with scan
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each Liberty view is written in a session with only its corner loaded, and
from an SDC without a driving cell, so that the clock port's driver is not
counted into every arc. With several corners loaded, the fast view would get
the slow clock-to-output and hide hold misses at the chip level.

The Makefile target that builds these views is not written yet, and none of
the views exists. We plan to collect them under ``build/handoff/rru_top/`` and
``build/handoff/rru_bank/``. The SDC sources of both levels and both modes are
in ``constraints/``.

Clocks and resets
-----------------

* ``clk`` is the 850 MHz core clock. Inside the block it reaches its registers
  through an H-tree with at most 595 ps of insertion delay, which the Liberty
  views include.
* ``ring_clk`` runs at 100 MHz and has no phase relation to ``clk``. It must
  run whenever a core reset is released, because the clear after the reset
  waits for the hash seed to cross from the ring, and no port becomes ready
  before that.
* In ``shift`` both clocks run at 100 MHz with ``scan_en`` high, and both reset
  ports must be held deasserted.
* ``rst_n`` and ``ring_rst_n`` are active low. They can be asserted at any
  time, without reference to a clock, and their release is synchronized
  inside the block. Every flop other than the synchronizers has a synchronous
  reset, so the clock of each domain must run while its reset is asserted. The
  shortest assertion that reaches every flop is set by the reset pipeline in
  the RTL and is not stated yet.
* After a core reset, every ready output stays low for at least 256 cycles
  while the banks clear their memories.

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

The host read pipeline must send one read complete, with ``rdc_bank`` and
``rdc_buf`` copied from the result, for every result of kind retained slot,
and none for other kinds. Results have no back-pressure. A release whose reads
never complete waits indefinitely.

``lkup_req_ready`` falls during the clear, while any read reference count is
at 240 or more, and for single cycles when a bank needs time for its updates.
In these cases the rate of one lookup per cycle is not kept. An accepted
lookup always returns after 12 cycles.

Scan chains
-----------

There are 18 chains, stitched by location during layout. No chain mixes the
two clocks. The reset synchronizer flops are not on any chain. The scan flop
(``SDFHx1``) has only an inverting output, so a chain can invert its data
between ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 2b (0, 2, ... 14)
     - ``clk``
     - core flops of bank b (``u_bank_b`` chain 0)
   * - 2b+1 (1, 3, ... 15)
     - ``ring_clk``
     - ring flops of bank b (``u_bank_b`` chain 1)
   * - 16
     - ``clk``
     - core flops of the top
   * - 17
     - ``ring_clk``
     - ring flops of the top

The length and inversion of each chain will be listed here once the chains are
stitched. No chain has been stitched yet.

Power
-----

The block's supply pins are the M9 straps of the top, which drop to the banks
through M6 and M7 via stacks. The static IR drop limit of 3% of the supply per
rail is measured from those pins and spent inside the block, 1.5% in the top
and 1.5% in the banks. Any drop in the chip's grid up to the pins comes on top
of it. The 40 SRAMs are taken at 108 mW in all. The cell power will come from
the activity of the sustained workload run and is not known yet.

Status
------

The block is not signed off, and nothing has been built to layout yet. Until
the first sign-off run, every figure in the specification is a plan or an
estimate. The following are open:

* the GDS, LEF, Liberty, netlist and SPEF views of both levels, and the
  Makefile target that builds them,
* the bank port budgets, which are set from flat timing after the first
  routed assembly,
* the timing of the macros, whose views are typical only, so that every
  figure resting on them is an estimate,
* the static IR drop and the total power,
* the scan chain lengths and inversions.
