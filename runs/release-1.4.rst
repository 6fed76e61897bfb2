release-1.4: spare cells in release 1.3's outline and pins
==========================================================

Release 1.4 is release 1.3 laid out again with groups of spare cells at both
levels, in the same outline and with the same pins, so that a later fix can
rewire spares on the metal layers alone ("Kilwinning-RRU specification,
Spare cells"). The layouts were settled in run spare-1. This record holds the
build that made the release's figures and the release runs.

Build and record
----------------

A first release build, ``make spare SIGNOFF_RECORD=--record`` from a clean
checkout of 8cd14ff with an empty ``build/`` (33 minutes, 8 threads), passed
sign-off on both levels and every own check, but the top's hold came out at
+7.3 ps (``ring_in[7]`` into the ring node) against +15.2 ps in release 1.3.
The spare variant had limited the top's hold repair on the extracted routes to
the ends that miss, as the bank's; the top now keeps release 1.3's repair,
which pads the ends near its margin with a few dozen cells. That build's
record was committed (289de94) and then replaced.

``make spare SIGNOFF_RECORD=--record`` then ran from a clean checkout of
8013855 with an empty ``build/`` in 27 minutes (8 threads). It rebuilt
release 1.0's and release 1.3's levels, which give the spare variant its
netlists and its ``frozen`` start, both levels of the spare variant with their
views, sign-off of both configurations, the derivative's own checks on the new
layouts, the spare checks with their bad inputs, the clock report and the
pictures::

    SIGNOFF PASS rru_bank_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    Budget cover: every port set within its budgets, and every path through the bank ports met
    Spare summary: 23 groups, 506 cells, 62.04 um2; standard cells 2823.81 um2 without spares, 2885.85 um2 with them (fill left out)
    Spare summary: 14 groups, 308 cells, 37.76 um2; standard cells 1256.46 um2 without spares, 1294.22 um2 with them (fill left out)
    The spare check failed on each bad input, the spare bank's utilization with its groups counted, and scan shift with a spare flop renamed

Its main figures were committed as 4eba1b7, the record commit of release 1.4.
Release 1.0's and release 1.3's levels came out byte for byte as in the whole
``make signoff`` of 903d0c2 (DEF of both levels of both releases, and release
1.3's bank LEF, Liberty and netlist). Their scripts, constraints and settings
did not change; the shared checks and repair gained options that the spare
variant alone sets.

Release runs
------------

``signoff run --release`` then ran on both configurations at the record
commit 4eba1b7, in the same build, one after the other (5 minutes for the bank
and 11 for the top)::

    PASS  frozen       4 of 4 items passed, 40 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rru_bank_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 27 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rru_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` held ports, pins, pin order and outline against release 1.3's
routed DEF of each level with no change. Equivalence proved all 4,213 of the
bank's and 1,504 of the top's registers equal to release 1.3's synthesized
netlists, with the spare flops in the final netlists. The mutant draws left
the same survivors as release 1.3's: 7, 22 and 106 in the bank's
configuration, which ``make check-mutant-cases`` catches, and 13, 29, 93, 99,
102 and 109 in the top's, which the design review lists. ``.ci/run`` passed
on a clean clone of 8cd14ff with an empty HOME in 16 minutes, beside the
first release build.

Whole sign-off
--------------

``make signoff`` then ran from a clean checkout of 1b8c059 with an empty
``build/`` in 141 minutes (8 threads). It rebuilt releases 1.0 to 1.4 and gave
SIGNOFF PASS on all ten configurations (rru_bank 29, rru_top 30,
rru_bank_eco1 30, rru_top_eco1 31, rru_bank_1ghz 30, rru_top_1ghz 31,
rru_bank_compact 30, rru_top_compact 31, rru_bank_spare 30, rru_top_spare 31
checks), ``record`` 25 of 25 on each, and every own check with its bad
inputs. Release 1.4's routed DEFs came out byte for byte as in the release
build above.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from its layouts in the same build, which are those
of run release-1.3. Every figure is sign-off's unless marked "flow" (the
flow's own reports) or named by its check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3
     - Release 1.4
   * - spare groups, cells and area, bank
     - none
     - 23 groups, 506 cells, 62.0 um²
   * - spare groups, cells and area, top
     - none
     - 14 groups, 308 cells, 37.8 um²
   * - bank utilization at global placement, without and with spares
     - 70.62%
     - 70.62% and 71.32%
   * - bank utilization routed, without and with spares (flow)
     - 72.76%
     - 72.82% and 73.52%
   * - bank row density, global placement and routed, with spares (flow)
     - 55.46% and 59.44%
     - 56.77% and 60.86%
   * - global-route overflow, bank and top (flow)
     - 7 and 2 edges, one track each
     - 11 and 1 edges, one track each
   * - bank setup and hold, worst mode and corner
     - +18.8 ps (``scan_in[0]``), +10.1 ps
     - +53.0 ps (count regfile into ``high_counts[8]``), +10.5 ps
   * - top setup and hold
     - +142.3 ps, +15.2 ps
     - +143.8 ps (``upd_data[43]``), +12.6 ps (``ring_in[0]``)
   * - flat timing, setup (SS) and hold (FF), ``make compact-flat-timing``
     - +87.1 ps, +10.0 ps
     - +52.2 ps, +10.4 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold cells, bank and top, ``check-hold-cells``
     - 3.41% and 6.82%
     - 3.34% and 7.03%
   * - bank hold cells within 10 um of the macro pins (flow)
     - 605 of 1,534
     - 619 of 1,550
   * - SLVT cells, bank and top
     - 0 and 1
     - 0 and 0
   * - bank clock tree (flow)
     - 252 buffers, 6 levels, 46.1 ps worst slew at a register
     - 396 buffers, 7 levels, 38.2 ps
   * - insertion, tap spread and skew at SS, ``tap-report``
     - 432.4, 3.8 and 40.7 ps
     - 431.3, 2.1 and 42.0 ps
   * - static drop, bank (VDD, VSS)
     - 0.31%, 0.25%
     - 0.31%, 0.25%
   * - static drop, top (VDD, VSS)
     - 1.26%, 1.43%
     - 1.26%, 1.43%
   * - power at the workload's activity, TT, bank and block
     - 37.9 mW, 308.1 mW
     - 38.0 mW, 308.8 mW
   * - hot bank, lowest of 16 streams, updates and lookups
     - 0.935, 0.7875
     - 0.935, 0.7875

The spares add 0.70 points to the bank's utilization and 1.31 points to its row
density, which the router absorbed with four more overflow edges of one track
and a clean detailed route. The RUDY maps of the two placed banks
(``flow/common/picture.tcl`` on ``3_place.def``) show the same pattern, and
the overflow edges of both lie in the same place, at x 47 to 50 um and y 34
to 47 um, where the channel between the descriptor regfiles opens above
regfile 0's pin edge. The bank's setup improved because its tightest
sign-off item, the scan input into the first chain flop, moved from +18.8 to
+34.7 ps in run spare-3 and is no longer the worst; its worst path now runs
from the count regfile into ``high_counts[8]``. Flat timing's worst internal
bank path fell from +87.1 to +52.2 ps on the same class of path, with the
bank's tree one level deeper. The spare flops are clocked within the spread of
their clock's registers at both levels (``make spare-clock-report``: at SS
243.3 to 266.1 ps against 235.8 to 266.8 ps in the bank, 400.9 to 418.3 ps
against a mean of 411.8 ps on the top's ``clk``).

.. image:: release-1.4-bank-spares.png
   :width: 320px

.. image:: release-1.4-spares.png
   :width: 640px

The pictures mark each group's cells in red with a frame, on the routed bank
and top (``make spare-pictures``).

Not checked
-----------

The drop was read on the routed levels only, as in release 1.3, and every
figure on a path through an SRAM or regfile rests on their typical-only views.
The spares' use was shown on paper only: the sizing case is mapped gate by
gate in the specification, and no metal-only change was made on this release.
