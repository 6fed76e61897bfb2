Top placement, run 1
====================

The first placement of the top, with the eight banks taken from the bank's
hand-off views (LEF abstract and SS Liberty of the routed bank, as the bank
flow wrote them just before this run). The top RTL is that of commit a9c3bc9
and the scripts those of commit 47e0497. We ran ``make top-synth top-place
top-report top-place-picture top-check top-equiv`` with ``FLOW_THREADS=4``,
with ``tools/top.mk`` included after ``tools/flow.mk``. Timing is at SS in
the ``func`` mode with ideal clocks, 5% derates and 35 ps of setup
uncertainty, on the database after global placement.

.. image:: top-place-1.png
   :width: 600

.. image:: top-place-1-spine.png
   :width: 600

The second picture is the middle third of the die, with the channel between
banks 1 and 2 at its centre.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 12 20 10 12

   * - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - detailed placement (timing at global placement)
     - +52.7
     - 0
     - +40.8 (ideal clocks)
     - 5 global-route edges over their adjusted capacity by 5 tracks in all, each with free tracks
     - not run
     - 88,390

The area is the eight banks (87,165 um²) and the top's cells and taps
(1,225 um²). The die follows the bank outline, which is 104.274 x 104.49 um
now instead of the planned 113 um.

.. list-table:: Plan against this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - This run
   * - die
     - 484 x 248 um
     - 449.118 x 231.12 um (ratio 1.94)
   * - channels between banks, spine
     - 8 um, 16 um
     - 8.0 um, 15.97 um
   * - top cells after synthesis
     - about 15,000
     - 3,793, of which 1,504 registers
   * - top cells at global placement
     -
     - 6,207 (973.8 um²), 2,727 of them in the spine
   * - spine utilization
     - 29% (estimate)
     - 6.4%
   * - worst slack at global placement
     - no worse than -59 ps
     - +52.7 ps

Port registers
--------------

A first placement without guide regions for the port registers, on an earlier
set of bank views of the same size, met timing with more to spare, but it pulled
registers away from their pins. Of the
staging port registers, 20 bits of ``upd_data_port`` sat in the channel
between banks 1 and 2, about 225 um from their east pins, and 16 bits of
``lkup_lpn_port`` sat there too, next to the core's copy of the hash seed,
which both hashes read. That breaks the plan's rule that every port is
registered at its edge. ``floorplan.tcl`` now finds each west and east port
register by connectivity from its port and groups it into a region that
covers the last 20 um of the spine on its side. The groups steer global
placement only and are released before detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without port regions
     - With port regions
   * - WNS, TNS (ps)
     - +123.2, 0
     - +52.7, 0
   * - west port registers, distance from the west edge
     - up to about 225 um
     - 101 within 18.1 um
   * - east port registers, distance from the east edge
     - up to about 225 um
     - 104 within 16.6 um
   * - hold at ideal clocks (ps)
     - +43.4
     - +40.8

Two earlier placements with the port regions, on those earlier bank views,
read -6.2 and -0.4 ps, so the worst slack moves by about 60 ps between
runs. A rebuild from an empty build folder on the same views read +52.5 ps,
with hold at +41.3 ps. The worst paths
are of two kinds. One is the scan output of a corner bank, which crosses half
the die to the south centre against the 530 ps output budget::

    scan_out[0] (output)                  611.00  558.34   52.66 (MET)
    scan_out[14] (output)                 611.00  530.60   80.40 (MET)

The other runs from the core's seed register through the update hash into a
credit counter (-0.4 ps in one of the earlier placements). The seed registers
sit at the die centre beside the seed synchronizer, while the two hashes that
read them sit at the west and east ends, so one side always pays about 225 um
of wire. A copy of the seed at each hash would remove that wire.

Checks
------

* ``top-equiv``: the placed netlist is equivalent to the RTL with ``scan_en``
  at 0.
* Scan: chain 16 has 1,390 flops on ``clk`` and chain 17 has 110 on
  ``ring_clk``, both even, so each passes its input through unchanged. We
  traced both from ``scan_in`` to ``scan_out`` in the placed database. Neither
  ends on a synchronizer's first stage.
* Sign-off's early run on ``3_place.def`` passed lock, placement (taps),
  exceptions, constrained and sdc in both modes. It was made with the bank
  named under ``[[macro]]`` (its LEF, GDS and three Liberty views), which
  ``signoff/rru_top.toml`` does not have yet. Without that entry the run
  stops at reading the DEF.
* ``top-check`` fails on two items. The check allows macros at R0 and MY only,
  and the north banks stand at R180 by design. Its check_setup item counts
  ``rst_n`` and ``ring_rst_n`` as inputs without a delay, while they are
  bounded by ``set_max_delay`` on purpose, which sign-off's constrained check
  accepts. The same check passes every item in ``shift`` but the
  orientation.

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step (4 threads)
     - Wall time
   * - synthesis and equivalence reference
     - 4 s
   * - floorplan to detailed placement, DEF and netlist
     - about 50 s (global placement 15 s)
   * - placed report with a global route
     - 5 s
   * - equivalence
     - about 10 s
   * - sign-off's early run
     - 41 s

Not run or not checked
----------------------

The clock tree, hold repair, routing and the FF corner were not run. The
H-tree is later work. Its trunk will rise on M7 from the ``clk`` pin at
(224.528, 0) up the channel between banks 1 and 2 to the spine centre at
y = 115.5 um, split on M6 to x = 112.3 and 336.7 um, then to the four column
points at x of about 56, 168, 281 and 393 um, and drop north and south to the
bank clock pins on the spine edges (y = 107.47 and 123.53 um). That channel
now also holds the ring and seed logic and some of the spine's control, so
the tree's buffer sites must be reserved there before the next placement. The
static IR drop of the M8 and M9 grid was not analysed, and the shift mode was
not timed beyond the placed checks. The bank paths rest on the bank's own SS
view, whose SRAM arcs are typical only, so they are estimates.
