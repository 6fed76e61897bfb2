signoff-2: the first whole make signoff from a clean checkout
==============================================================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit d8da274
with an empty ``build/``, 8 layout threads, from 22:22 to 23:23 (61 minutes).
It is the first run with the new supply grid (design review R20), the top's
global-route repair held to limit misses (R21), the bank port budgets from
flat timing and the bench's ring input from a module variable (R23).

Both levels passed::

    SIGNOFF PASS rru_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and every project check of the target passed (scan shift on 18 chains, the
four-state reset checks, SLVT share, hold-cell area, channels, flat timing,
the tap report, the placed-design check of the top and its bad inputs, and
the gate-level runs with the banks as netlists).

.. list-table::
   :header-rows: 1

   * - Figure
     - rru_bank
     - rru_top
   * - setup slack, worst mode and corner
     - +31.1 ps
     - +138.9 ps
   * - hold slack, worst mode and corner
     - +14.4 ps
     - +9.3 ps
   * - static drop (share 1.5%)
     - 0.43%
     - 1.31% (9.15 mV)
   * - power
     - 37.8 mW
     - 307.1 mW
   * - placed cells (logic cells)
     - 16,473 (13,274)
     - 6,641 (3,779)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - mutants caught, all and control
     - 93.3% and 90%
     - 90% and 75%

Flat timing of both levels (``make flat-timing``): setup +33.9 ps at SS, on a
stash clock gate's enable inside bank 3, and hold +9.3 ps at FF. The tap
report: spread 1.2 ps at SS and 1.1 ps at FF, insertion 428.4 ps, skew across
both levels 31.2 ps at SS and 20.3 ps at FF, hold between taps and the spine
+52.6 ps or more at FF.

Global-route repair at the top
------------------------------

The top's global routes broke no slew, load or fanout limit
(``slew, capacitance and fanout misses on the global routes: 0``), so the
repair that had put 2,961 buffers into the spine against crosstalk did not
run. The nets it had buffered were 2,046 nets in the spine and channels, of
which 1,586 reach no bank. Their buffers stood in the spine, not over the
banks; 493 nets had global routes that touch a bank's area on M6 or M7, within
a gcell of its edge.

.. list-table::
   :header-rows: 1

   * - Top
     - top-route-2
     - this run
   * - buffers from repair on the global routes
     - 2,961 (2,737 ``load_slew`` left in the final layout)
     - 0 (170 ``load_slew`` from placement)
   * - placed top cells
     - 9,663
     - 6,641
   * - setup at global route after repair (flow)
     - +97.5 ps
     - +93.5 ps
   * - setup, sign-off
     - +140.6 ps
     - +138.9 ps
   * - hold, sign-off
     - +13.9 ps
     - +9.3 ps

What came out of it
-------------------

The bank's flow reported -103.4 ps of setup after routing while its sign-off
passed: in layout mode every ``scan_en`` endpoint took chain 0's functional
budget of 875 ps, which comes from paths that functional mode switches off.
Repair chased it through the bank. Sign-off gave the bank +31.1 ps of setup,
against +110.9 ps in bank-signoff-1, which had 470 ps budgets on every port;
how much of the loss is the chase and how much the larger update and chain
budgets was not measured. Layout now keeps 40% of the period on those ports
(design review R22). A bank laid out with that change in a scratch checkout
reached +85.4 ps of setup in the flow's own timing after routing, and the
next whole run is made with it.
