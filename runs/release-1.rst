release-1: whole sign-off of release 1.0 from a clean checkout
===============================================================

A fresh clone of commit cebe781 with an empty ``build/`` ran
``make signoff SIGNOFF_RECORD=--record`` on 8 layout threads, from 23:07 to
23:58 (51 minutes): both levels to GDS, every hand-off view with its checks,
``signoff`` on the bank and on the top, and the project's own checks. The
record it wrote to ``runs/signoff.csv`` was committed in the clone as
6200331, and ``signoff run ... --release`` then ran on each level of
that commit. This layout differs from run signoff-2 by the bank's layout
budgets of scan chain 0 (design review R22) and the bench's ``slots`` run.

Verdicts::

    SIGNOFF PASS rru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff exit 0

and the release runs at commit 6200331, from 00:08 to 00:40::

    SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``levels`` (1 of 1), ``goals`` (4 of 4, outline and update rate) and
``record`` (25 of 25) passing at the top.

Release summary
---------------

Release 1.0 is the first release of both levels. RTL freeze was declared at
commit 517a1e8, and the RTL has not changed since. The closure changed the
bank's and the top's supply grids, the bank's port budgets and the top's
repair on its global routes (design review R20 to R22), and the outline is
fixed in the scripts. ``make signoff`` rebuilds these layouts from the frozen
RTL and scripts and signs off both levels with the project's own checks.

The first estimates were 24,000 cells a bank and 15,000 in the top, about
207,000 placed cells in all. The design is far smaller, and ``STASH_ENTRIES``
stands at 48, the accepted value nearest the estimate. No logic was added to
reach a size.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - After synthesis
     - Placed (no fill, decap or tap)
   * - bank
     - 24,000
     - 13,274
     - 17,045
   * - top's own logic
     - 15,000
     - 3,779
     - 6,600
   * - both levels
     - 207,000
     - 109,971
     - 142,960

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rru_bank
     - rru_top
   * - setup slack, worst mode and corner
     - +37.4 ps
     - +143.4 ps
   * - hold slack, worst mode and corner
     - +13.9 ps
     - +15.7 ps
   * - static drop (share 1.5%)
     - 0.45% (3.1 mV)
     - 1.13% on VDD, 1.31% on VSS (9.2 mV)
   * - power at the workload's activity
     - 37.8 mW
     - 307.7 mW, banks included
   * - placed cells (logic cells)
     - 17,045 (13,274)
     - 6,600 (3,779)
   * - die
     - 107.41 x 107.46 um, 58.2% utilization
     - 461.65 x 237.06 um
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - mutants caught, all and control
     - 93.3% and 90%
     - 93.3% and 80%
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%

The bench gave 1.0 lookups and 1.0 updates per cycle on the sustained
workload, a lookup latency of 12 cycles, and 0.845 lookups and 0.9412 updates
per cycle with one hot bank.

Project checks
--------------

Every check of the target passed:

* scan shift through all 18 chains (4,165 and 48 flops a bank, 1,390 and 110
  at the top), 256 of 256 bits intact on each;
* the four-state reset checks on RTL and netlist, SLVT share (0% at both
  levels), hold-cell area (4.93% of the bank's cell area, 5.60% of the top's),
  channels (7.99 to 8.03 um);
* the top's placed-design check in both modes and its bad inputs;
* the gate-level bench runs of both top netlists with the banks as netlists
  (12 of 12 each);
* the views of both levels and their checks.

Flat timing and the tap report
------------------------------

``make flat-timing`` timed both levels flat with sign-off's extraction, at
commit cebe781 (excerpt)::

    mode   corner check        WNS         TNS
    func   SS     setup       94.6         0.0
    func   SS     hold        37.4         0.0
    func   FF     setup      342.6         0.0
    func   FF     hold        13.9         0.0
    shift  SS     setup      929.5         0.0
    shift  FF     hold        13.9         0.0

    group                        check   func SS  func FF
    inside a bank                setup     123.9    496.3
    inside a bank                hold       37.4     13.9
    inside the spine             setup     172.6    657.9
    spine to bank                hold      177.2     67.4
    bank to spine                setup     517.8    820.4
    bank to spine                hold      125.0     54.7
    bank to bank, release chain  hold      270.0    115.6
    bank to bank, ring           hold      232.1    103.2
    port to register             hold       52.3     15.0

Every placement met setup and hold across the boundary in both modes and
corners; the worst hold into or out of a bank was +49.7 ps at FF (into
``u_bank_2``). The whole summary is in release-1-flat.txt and the whole tap
report, with every tap's arrival and the hold between each pair of taps and
the spine, in release-1-taps.rst. The tap report (excerpt)::

    tap arrival spread         25 ps  SS     1.5        ok
    insertion                  595 ps SS     453.5      ok
    skew                       100 ps SS     27.0       ok
    tap arrival spread         25 ps  FF     1.1        ok
    insertion                  595 ps FF     270.7      ok
    skew                       100 ps FF     24.4       ok
    hold bank to spine (func)  0 ps   FF     54.7       ok

Not checked
-----------

The SRAM and regfile views are typical only, so every figure on a path
through them, and the power and drop, are estimates. The hot-bank run passes
on the seed that sign-off runs; three other seeds missed the bench's 0.9
bound (README, Open items).
