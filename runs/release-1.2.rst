release-1.2: the 1 GHz grade, make grade from a clean checkout and the release runs
===================================================================================

Release 1.2 is the 1 GHz grade of release 1.1 ("Kilwinning-RRU
specification, The 1 GHz grade"): the frozen RTL with ``eco/rtl.patch`` and
release 1.1's bench, laid out again at 1.000 ns in both levels as the flow
variant ``1ghz``, in release 1.0's outlines and with its pins. Run grade-1
records how the grade's settings were found. This run built the grade from
them.

The grade's settings are the flow variant ``1ghz`` (``flow/<level>/grade.mk``
and ``constraints/*_1ghz*.sdc``). The frozen scripts and settings of releases
1.0 and 1.1 did not change, and ``make signoff`` now ends with ``make
grade``. Each level of the grade is judged against a limits file that equals
its level's locked one but for the core period (1.000 ns), the SRAM powers
and the share of the static drop, which ``make check-grade-limits`` checks.

A fresh clone of commit 679d1a0 with an empty ``build/`` ran ``make grade
SIGNOFF_RECORD=--record`` from 09:10 to 10:05 (55 minutes, 8 threads), with a
CI run beside it for 22 of those minutes. It laid out release 1.0's bank and
top (the grade takes their pins and its ``frozen`` check starts from their
DEFs), synthesized the patched tree at 1.000 ns, laid out both levels of the
grade, wrote their views, signed off ``rru_bank_1ghz`` and ``rru_top_1ghz``
and ran the grade's own checks. The record it wrote to ``runs/signoff.csv``
was committed as c291e40, and ``signoff run ... --release`` then ran on both
configurations of that commit in the same build.

Verdicts::

    SIGNOFF PASS rru_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
    make grade exit 2 (grade-flat-faults: "passed a bad input")

Every own check of the grade passed but one bad-input check. The grade's
flat-timing inputs must fail for a top without a layout, and they did not,
because the top's sign-off run now gave its extraction. The bad input now
takes that run away as well (commit 0ae0f8c), and ``make grade-flat-faults``
then failed on each bad input in the same build, as it must. The release runs
are in the section below.

850 MHz against 1 GHz
---------------------

Release 1.1's figures are those of run eco-1 (its sign-off, flat timing and
tap report), with release 1.0's top, and the bank's cell shares of
``eco-bank-cells``. The grade's come from this run. Power is sign-off's, at
TT on the workload's activity at each level's signed-off period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 850 MHz (release 1.1)
     - 1 GHz (release 1.2)
   * - bank setup and hold slack, sign-off
     - +36.3 ps, +13.9 ps
     - +18.0 ps, +6.9 ps
   * - top setup and hold slack, sign-off
     - +143.5 ps, +15.7 ps
     - +13.5 ps, +14.3 ps
   * - flat setup (SS) and hold (FF), every mode
     - +93.7 ps, +13.9 ps
     - +30.3 ps, +14.3 ps
   * - TNS, each level and flat
     - 0
     - 0
   * - SLVT share of cells, bank and top
     - 0%, 0%
     - 0.7% (108), 4.9% (353)
   * - bank cells after synthesis, placed
     - 13,387, 17,058
     - 13,135, 15,603
   * - top's own cells after synthesis, placed
     - 3,783, 6,600
     - 3,772, 7,134
   * - cell area, bank and top
     - 2,787.8 um², 995.2 um²
     - 2,741.6 um², 1,070.0 um²
   * - bank utilization of its core, routed
     - 58.2%
     - 57.8% (56.4% at global placement, bound 60%)
   * - hold cells, share of cell area, bank and top
     - 4.93%, 5.60%
     - 2.25%, 5.71%
   * - clock insertion at SS
     - 453.5 ps
     - 419.9 ps
   * - tap arrival spread, SS and FF
     - 1.5 ps, 1.1 ps
     - 2.4 ps, 2.0 ps
   * - skew across both levels, SS and FF
     - 27.0 ps, 24.4 ps
     - 32.5 ps, 18.8 ps
   * - power, bank
     - 37.84 mW (leakage 0.649, clock 1.426)
     - 44.47 mW (leakage 0.649, clock 1.566)
   * - power, whole block
     - 307.7 mW (top's own leakage 0.001, clock 0.932)
     - 362.0 mW (top's own leakage 0.007, clock 1.152)
   * - static drop, bank and top (limits)
     - 0.45% (1.5%), 1.31% on VSS (1.5%)
     - 0.48% (1.0%), 1.54% (2.0%)
   * - hot bank, lowest of 16 streams, updates and lookups per cycle
     - 0.935, 0.7875
     - 0.935, 0.7875
   * - lookups and updates per cycle, latency
     - 1.0, 1.0, 12 cycles
     - 1.0, 1.0, 12 cycles

Power rose by 17.5% in the bank and 17.7% in the block, about the clock's
1.176. The SRAMs and regfiles carry most of it (38.1 of the bank's 44.5 mW),
at the estimates of the limits file, which scale with the clock. Leakage
barely moved: SLVT is rare, and the grade's bank has fewer cells.

What SLVT costs in leakage (``make grade-slvt-leakage`` on this build, each
level's final database with every SLVT cell swapped in memory for its LVT
twin; standard cells only, the macros' 644.5 uW aside)::

    ok    rru_bank SS: 108 SLVT cells cost 6.479 uW of leakage, 15.2% of the standard cells' 42.650 uW
    ok    rru_bank TT: 108 SLVT cells cost 1.148 uW of leakage, 28.6% of the standard cells' 4.014 uW
    ok    rru_top SS: 353 SLVT cells cost 29.040 uW of leakage, 54.7% of the standard cells' 53.051 uW
    ok    rru_top TT: 353 SLVT cells cost 4.975 uW of leakage, 71.4% of the standard cells' 6.973 uW

TT is the power check's corner. For the whole block at TT that is 8 x 1.15 +
4.98 = 14.2 uW, 0.004% of its 362 mW. The script weights each cell's leakage
states evenly rather than by the workload, so its totals differ from
sign-off's.

Worst paths
-----------

The bank's worst setup endpoints in sign-off (``func``, SS) are the scan
input into the first chain flop (+18.0 ps) and then the write data of the
bucket SRAM ``g_half[0]`` (+49.5 ps and more). The top's are the update
port's inputs into their registers on the east edge (+13.5 ps, ``upd_data``
to ``upd_data_port``), which keep 1,000 - 640 - 35 = 325 ps for the input
buffer and the wire. Hold is tightest on the bank's scan input (+6.9 ps) and
inside the spine (+14.3 ps). Flat timing by group::

    group                        check   func SS  func FF
    inside a bank                setup      47.9    388.2
    inside a bank                hold       50.7     15.5
    inside the spine             setup     101.3    489.5
    inside the spine             hold       40.6     14.3
    spine to bank                setup     450.2    726.3
    bank to spine                setup     404.0    689.9
    bank to bank, release chain  setup     400.2    696.3
    port to register             setup      30.3    173.7
    port to register             hold       46.8     20.5

The group inside the spine had +172.6 ps at 850 MHz (run release-1) and
keeps +101.3 ps. Both levels read sign-off's extraction in this flat timing.

Port budgets
------------

The committed budgets (``constraints/rru_bank_1ghz.budgets.sdc``) were derived
from the grade's flat timing of its third layouts (run grade-1). In this run
every placement's outside delays lie within them, and every path through the
bank ports met (``make grade-port-budgets``: "every port set within its
budgets"). Derived again from this run's flat timing, with the same margins,
the ``func`` budgets are these, against the committed ones::

    set           derived here    committed
    lookup        470 / 0         470 / 0
    result        470 / -25       470 / -25
    update        470 / 0         470 / 0
    credit        470 / -20       470 / -35
    reset         470 / 0         470 / 0
    status        470 / -30       470 / -40
    chain_in      490 / 0         605 / 0
    chain_out     470 / -25       470 / -35
    scan_in       790 / 0         790 / 0
    scan_out      825 / -5        830 / 0

Every committed value is at least as strict for the bank as the one derived
here but the ``-min`` of ``scan_out``: the smallest outside delay there is
about 20 ps, which covers the committed 0 with 20 ps instead of the 25 ps
hold margin. The ``shift`` budgets compare the same way.

Other checks
------------

- Placed design and floorplan in the release's outline: die and core equal to
  release 1.0's in both levels, bank utilization 56.42% at global placement
  (bound 60%), channels 7.99 to 8.03 um; the bad inputs (a grown die, a bank
  filled to 62%, the release's settings) failed as they must.
- Scan shift through the final netlists: 2 bank chains and 18 top chains
  intact (256 of 256 bits each).
- Four-state reset check on the grade's netlists: every control output known
  at every edge.
- Views of both levels checked; the bank's Liberty views agree with its
  layout within +0.54 ps (``rslt_slc[24]``, SS) against a 2 ps tolerance.
- ``frozen``: ports, pins, pin order and outline equal release 1.0's in both
  levels (4 of 4 items each).

Release runs
------------

The first release runs used the build of the run above, at the record commit
c291e40. ``rru_bank_1ghz`` passed (30 checks, ``record`` 25 of 25), and the
top's run was cut off in its DRC check when the machine was replaced, which
also took the build. Both release runs were therefore made again from a new
build.

A fresh clone of commit ca1c67c (the record commit plus documents and the
picture target) with an empty ``build/`` ran ``make grade`` without
``--record`` from 10:35 to 11:23 (48 minutes, 8 threads), with a CI run beside
it for 18 of those minutes. This time ``record`` held every main figure of
both levels to those committed in c291e40, and every own check of the grade
passed, the bad inputs of the flat timing among them::

    SIGNOFF PASS rru_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       25 of 25 items passed          (each level)
    Budget cover: every port set within its budgets, and every path through the bank ports met

Sign-off's slack, power and drop came out equal to those above (bank
+17.971 ps and +6.875 ps, top +13.451 ps and +14.267 ps, 44.47 and 362.03 mW,
0.481% and 1.540%), and the derived budgets equal to the table above.

``signoff run signoff/rru_<level>_1ghz.toml --release`` then ran on both
configurations of ca1c67c in that build, the bank with 4 threads and the top
with 8, side by side, from 11:30 (bank 23 minutes, top 34)::

    SIGNOFF PASS rru_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

    rru_bank_1ghz  frozen 4 of 4, goals 3 of 3, record 25 of 25, drc 3 of 3 (1,272 s)
    rru_top_1ghz   frozen 4 of 4, levels 1 of 1, goals 6 of 6, record 25 of 25, drc 3 of 3 (2,030 s)
    rru_top_1ghz   note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    hot bank       bench_hot_updates_per_cycle=0.935 bench_hot_lookups_per_cycle=0.7875

The mutant draws of the release runs::

    rru_bank_1ghz  all 28 of 30 caught (1 other proved equivalent), control 19 of 20
                   survivors 7 (u_ring_node.address_hit[0] stuck at 1), 22 (fold_insert_entry[4]
                   stuck at 1 in the lookup's pending compare), 106 (entry_valid[1] reset)
    rru_top_1ghz   all 28 of 30, control 16 of 20
                   survivors 13, 29, 93, 99, 102, 109

The top's survivors are those that "Kilwinning-RRU design review, Mutants"
explains. The bank configuration's three (mutants of ``u_bank_0`` under the
top's bench) had not been named in the review before this run. They are listed
there now, and a bench outside the locked files has a case that catches each
on a copy with the mutant (``make check-mutant-cases``), which sign-off's
mutant check does not run.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at ca1c67c in 18
minutes, beside the ``make grade`` above, and at 5a3f80d, which adds the
directed mutant cases, in 16 minutes.

Whole sign-off
--------------

``make signoff`` from a clean clone of 5a3f80d with an empty ``build/``, run
from 12:51 to 14:30 (99 minutes, without ``--record``), rebuilt release 1.0,
release 1.1's ECO on it and the grade, and signed off all six
configurations, each with ``record`` 25 of 25 against the committed figures.
Every own check of the three releases passed, the bad inputs included::

    SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Left open
---------

Under release 1.1's rule, and so in the grade, mutant 99 of the top's draw
survives. No traffic we tried kept a dropped insert queued past the 64-cycle
window (59 cycles at most in 80 hot-bank streams and 760 directed cases), so
what the mutant changes stays within what the interface allows. This rests on
measurement and reading, not on a proof. The testbench is locked from release
1.1 on, so no locked test changed for the grade.

Mutant 106 of the bank configuration shows only from random power-up values,
about one seed in four with this machine's Verilator, so ``make
check-mutant-cases`` tries up to 100 seeds.
