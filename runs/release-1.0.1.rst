release-1.0.1: whole sign-off of release 1.0.1 from a clean checkout
=====================================================================

Release 1.0.1 changes what the hand-off and the records check, and nothing in
the RTL or the layout scripts. A fresh clone of commit 31b0434 with an empty
``build/`` ran ``make signoff`` on 8 layout threads, from 02:49 to 03:51 (62
minutes, a busier machine than in run release-1): both levels to GDS, every
hand-off view with its checks, ``signoff`` on the bank and on the top, and the
project's own checks. It ran without ``--record``, so the ``record`` check
held the main figures to those of release-1 within 2%, and it passed on both
levels (25 of 25 items). ``signoff run ... --release`` then ran on each level
of the same commit.

Verdicts::

    SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0

and the release runs of commit 31b0434, from 03:55 to 05:03 beside other
runs on the machine::

    SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``levels`` (1 of 1), ``goals`` (4 of 4) and ``record`` (25 of 25)
passing at the top, and ``record`` (25 of 25) on the bank.
Every project check passed as well, among them the scan shift through the
final netlists and the check of the bank's Liberty views against its layout.

What changed against release 1.0
--------------------------------

- Sign-off inputs. The bank's ``func`` and ``shift`` modes list
  ``constraints/rru_bank.budgets.sdc`` beside ``constraints/rru_bank.sdc``,
  and both design descriptions list every constraints file of their level.
  Both reports of this run hold the budget file among their inputs::

      rru_bank inputs: constraints/rru_bank.budgets.sdc, constraints/rru_bank.sdc
      rru_top inputs:  constraints/rru_top.func.sdc, constraints/rru_top.shift.sdc

  The ``/opt/signoff/sdc.tcl`` script that both levels' constraints source
  lies outside the project and is not among the inputs.
- Supply pins of the abstracts. The top's LEF had VDD and VSS shapes on M1,
  M2 and M8 at the die edge (3,586 in all). They are now left out of the pins
  and lie under the obstruction of those layers. The bank's LEF came out
  byte for byte as before, so the top was not laid out again. The view check
  now fails a supply pin shape off the level's supply layer, and it failed on
  a bank LEF with an M1 piece added to VDD (``check-views-fault``)::

      ok    VDD has pin shapes only on M9        (top, this run)
      ok    VSS has pin shapes only on M9
      MISS  VDD has pin shapes only on M5: M1 1  (bank, the bad LEF)

- Scan shift on the final netlists. ``make check-scan-final`` and ``make
  check-scan-top-final`` shift through every chain of the final netlists, with
  the clock tree, hold cells and repair, and run in ``make signoff``. Both
  passed: 2 chains of the bank (4,165 and 48 flops) and 18 of the top, each
  with 256 of 256 bits intact. The placed runs stay in CI.
- The bank's Liberty views against its layout. ``make check-bank-liberty``
  compares the SS and FF views with the bank's own timing of the final
  netlist and its SPEF views, port group by port group, with a tolerance of
  2 ps ("Kilwinning-RRU integration notes, Bank timing views against the
  layout" derives it). It runs in ``make views`` and ``make signoff`` and
  failed on an SS view whose ``slot_req`` clock to output was made 30 ps
  smaller. This run's table, worst arc of each group (a positive optimism
  means the view is the more optimistic)::

      Corner  Group      Pins  Worst pin         Arc    View (ps)  Layout (ps)  Optimism (ps)
      SS      lookup     30    lkup_key[9]       setup  -53.50     -53.40       +0.10
      SS      result     43    rslt_slc[17]      late   459.58     460.31       +0.73
      SS      update     85    upd_data[25]      setup  -28.99     -28.88       +0.11
      SS      credit     2     upd_credit        late   420.82     420.74       -0.08
      SS      status     3     slot_req          late   507.62     507.61       -0.01
      SS      reset      1     core_rst_n        setup  -72.02     -72.00       +0.02
      SS      chain in   10    chain_in_buf[1]   setup  -13.24     -13.12       +0.12
      SS      chain out  10    chain_out_buf[3]  late   537.88     538.02       +0.14
      SS      ring       17    ring_rst_n        hold   -16.21     -16.21       +0.00
      SS      scan       5     scan_in[1]        setup  85.10      85.12        +0.02
      FF      lookup     30    lkup_valid        hold   83.61      83.65        +0.04
      FF      result     43    rslt_slc[28]      late   238.57     238.89       +0.32
      FF      update     85    dec_valid         hold   84.89      84.94        +0.05
      FF      credit     2     upd_credit        late   213.92     213.91       -0.01
      FF      status     3     init_done         late   356.07     356.13       +0.06
      FF      reset      1     core_rst_n        hold   95.53      95.57        +0.04
      FF      chain in   10    chain_in_valid    hold   61.60      61.66        +0.06
      FF      chain out  10    chain_out_buf[1]  late   264.42     264.45       +0.03
      FF      ring       17    ring_in[0]        hold   -14.45     -14.38       +0.07
      FF      scan       5     scan_en           hold   83.06      83.14        +0.08
      Bank Liberty views against the layout: 0 misses, tolerance 2 ps, pass

- Surviving mutants. ``delete_after_drop`` ends in each bank with a dropped
  all-ones insert queued behind three inserts under a hot bank, which catches
  mutant 99, and ``make check-faults`` builds the bench on two bad RTL copies
  (mutant 99's change, and ``rls_req_ready`` rising during a release). The
  top's draw caught 28 of 30 and 17 of 20 (93.3% and 85%, against 93.3% and
  80% in release-1), the bank's 28 of 30 and 18 of 20 (93.3% and 90%).
  "Kilwinning-RRU design review, Mutants" gives what covers each survivor.

Figures
-------

The layouts are release 1.0's. Every main figure of this run equals that of
run release-1:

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
   * - power at the workload's activity
     - 37.8 mW
     - 307.7 mW, banks included
   * - static drop (share 1.5%)
     - 0.45%
     - 1.31% on VSS, the worse rail
   * - logic cells, placed cells
     - 13,274 and 17,045
     - 3,779 and 6,600
   * - flat timing, ``func``, setup at SS and hold at FF
     - +94.6 ps and +13.9 ps
     -
   * - tap spread, insertion, skew at SS
     - 1.5 ps, 453.5 ps, 27.0 ps
     -
   * - hold cells, share of cell area
     - 4.93%
     - 5.60%
   * - SLVT share
     - 0%
     - 0%

Not run here: the protocol models (``make model``, outside sign-off), and CI,
which ran separately on the later commit named in the README.
