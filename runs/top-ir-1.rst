top-ir-1: where the top's static drop is taken, and the grid that fixes it
==========================================================================

Layout: the routed top of runs/top-route-2.rst (build/flow/rru_top/.../6_final.def) with the
banks of runs/bank-signoff-1.rst. Each variant below rebuilds only the supply grid on that layout
(a scratch session of the router reads the DEF, deletes VDD and VSS, runs pdngen with the variant and
writes a DEF), and `signoff run ... --only ir` judges it with each bank at its own run's 37.84 mW.
Signal routes were not redone for the variants, so the variants say nothing about DRC.

Cause
-----

The analysis gives each bank one node, on M1 at the bank's centre, and takes the bank's whole
current in at the middle row of each of the bank's M5 supply pins. ``VDD.current.csv`` shows it
on every pin of bank 3: the current runs on M5 from that row to the nearest stack above and below
and nowhere else::

    M5,401.0640,48.6150,M5,401.0640,56.7540,9.626e-04
    M5,401.0640,56.7540,M5,401.0640,60.3030,1.786e-03
    M5,401.0640,36.3030,M5,401.0640,36.6150,6.945e-05

With 20 pins a net, each pin took 2.7 mA at y = 56.754 um. The nearest VDD stack stood 3.55 um
away, on a 0.12 um pin (13.7 ohm at 0.463 ohm a square), which alone takes about 29 mV of the
37.5 mV. The rest is the 8-cut stack (about 3.5 ohm) and the M8 run between M9 straps 21.6 um
apart, each carrying the bank's current from a few points instead of from the whole strap.

A bank draws its current along the whole strap in silicon, so the concentrated entry is the
analysis' model. It is still metal that carries the drop, and a change of the metal moves it,
so the grid was changed rather than the row turned into a fault of the tool.

Fix
---

* Bank: M5 supply straps at 2.688 um instead of 5.376 um (40 pins a net), which halves each
  pin's share.
* Top: a VDD and a VSS strap of M8 along the middle row of each bank row, 0.5 um apart (the
  rules' spacing for wires this long; 0.2 um drew PDN-9521), repeated at 11.22 um, so that the
  stacks stand where the analysis puts the current. M9 straps at 10.8 um instead of 21.6 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - as routed (runs/top-route-2.rst)
     - 5.36% at u_bank_3
     - 5.73% at u_bank_7
   * - top only: M8 pairs on the middle rows (0.2 um apart), M9 at 10.8 um
     - 1.88% at u_bank_6
     - 2.24% at u_bank_1
   * - the same with the bank's straps at 2.688 um
     - 1.02% at u_bank_4
     - 1.23% at u_bank_3
   * - the same with the pairs 0.5 um apart (committed)
     - 1.13% at u_bank_3
     - 1.31% at u_bank_3

The limit is the top's 1.5% share. The committed grid leaves 0.19 points on VSS. It is judged
again on the rebuilt top in the whole sign-off run.

Noticed
-------

Run with ``--out`` outside ``build/signoff/``, the top's power check found no bank run beside
it and gave each bank 0 W, with no message, and ir then passed at 0.41%. Every figure above
comes from a copy of the configuration that sets ``macro_mw.rru_bank = 37.84`` under
``[power]``; ``make signoff`` writes both levels' runs under ``build/signoff/``, where the bank's
own figure is used.
