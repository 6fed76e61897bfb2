eco-1: release 1.1, the functional ECO of the bank on release 1.0's routed database
===================================================================================

Release 1.1 changes one line of the bank's insert and delete queue: occupancy
slot requests go out while four or more operations wait and none leaves at
that edge, where release 1.0 waited for five ("Kilwinning-RRU specification,
Contention and stalls"; run hotbank-1 gives the cause, and design review R24
to R27 the review of the change). The RTL change and the bench change are the
patches ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy of the
tree in ``build/eco/tree/``.

A fresh clone of commit 42b23f8 with an empty ``build/`` ran ``make eco
SIGNOFF_RECORD=--record`` from 03:55 to 05:17 (82 minutes), on a machine that was also
running release 1.0.1's release runs and CI. It rebuilt release 1.0's layouts
from the frozen RTL and scripts, synthesized the patched bank with the
release's script, ran the ECO stage on the routed bank of release 1.0 as the
flow variant ``eco1``, wrote the ECO bank's views, merged the top's GDS with
them, and signed off both ECO configurations and the ECO's own checks. The
record it wrote to ``runs/signoff.csv`` was committed as 602cb06, together
with the fix of the top's frozen table below, and ``signoff run ...
--release`` then ran on both ECO configurations of that commit.

Verdicts::

    SIGNOFF PASS rru_bank_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rru_top_eco1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
    make eco exit 2

The top's ``frozen`` check could not run::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself

The top's database does not change in this ECO, so its final DEF has the
content of release 1.0's, which the configuration named as the start, and
sign-off refuses a start equal to the final layout. The table now starts from
release 1.0's final netlist of the top and keeps ports, netlist, logic and
clock tree, which a netlist start allows. Run alone on the same build, it
passed (4 of 4 items). Every other check of both configurations passed in this
run, and every own check of the ECO passed.

The release runs of commit 602cb06 read the build of that ``make eco`` run,
whose layouts no later commit changed. They ran from 05:23 to 05:57, the two
levels side by side::

    SIGNOFF PASS rru_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

with ``frozen``, ``goals`` (the ECO's hot-bank goals beside the locked
limits) and ``record`` (25 of 25) passing on both, and ``levels`` (1 of 1)
at the top, which read the ECO bank's run.

A second ``make eco``, from a fresh clone of commit 1c5d913 (the README's
commit of release 1.1) with an empty ``build/``, ran from 06:05 to 06:55 (50
minutes, beside a CI run) and passed end to end with the same figures::

    SIGNOFF PASS rru_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    make eco exit 0

The ECO stage
-------------

``scripts/eco_cones.py`` compared the patched bank's synthesized netlist with
the release's, endpoint by endpoint. 22 endpoints changed, all in the slot
and occupancy logic (``u_slots`` and the queue's occupancy term). Their cones
were cut at every net that was proved equal to a net of the routed release,
so that 62 of the 733 gates in the cones were copied in and 463 nets of the
layout were reused. ``flow/rru_bank/eco.tcl`` then put the new gates into the
routed bank of release 1.0, removed the 49 gates that nothing read any more,
placed only the new cells with every other cell locked, routed only the nets
whose pins changed, and put fill back around the new cells. No timing repair
was needed. From the stage's report::

    release                slow: setup WNS 85.0 ps, TNS 0.0 ps, hold WNS 37.6 ps, TNS 0.0 ps
    release                fast: setup WNS 399.0 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
    final                  slow: setup WNS 84.4 ps, TNS 0.0 ps, hold WNS 37.6 ps, TNS 0.0 ps
    final                  fast: setup WNS 399.3 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
    cells_added 62
    cells_removed 49
    cells_resized 0
    cells_moved 0
    nets_rerouted 120

Sign-off's ``frozen`` check compared the ECO bank's DEF with release 1.0's
routed DEF as make rebuilt it, keeping ports, pins, pin order, outline,
placement and the clock tree, with the 49 removed gates listed. It passed (7
of 7 items), and counted 172 nets rerouted where the stage counted 120. The
stage counts the nets it destroyed and routed again; sign-off counts every
net whose wires differ, which includes nets whose routes the router moved
aside around the new cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (release-1.0.1)
     - release 1.1 (eco-1)
   * - cells added, removed, resized, moved
     -
     - 62, 49, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 172
   * - bank setup slack, worst mode and corner
     - +37.4 ps
     - +36.3 ps
   * - bank hold slack, worst mode and corner
     - +13.9 ps
     - +13.9 ps
   * - bank placed cells (logic cells)
     - 17,045 (13,274)
     - 17,058 (13,384)
   * - bank power, static drop
     - 37.8 mW, 0.45%
     - 37.8 mW, 0.45%
   * - bank mutants caught, all and control
     - 93.3% and 90%
     - 93.3% and 95%
   * - top setup and hold slack, worst mode and corner
     - +143.4 ps and +15.7 ps
     - +143.5 ps and +15.7 ps
   * - top power, banks included
     - 307.7 mW
     - 307.7 mW
   * - flat timing, ``func``, setup at SS and hold at FF
     - +94.6 ps and +13.9 ps
     - +93.7 ps and +13.9 ps
   * - tap spread, insertion and skew at SS
     - 1.5 ps, 453.5 ps, 27.0 ps
     - 1.5 ps, 453.5 ps, 27.0 ps

The logic cells of the patched synthesis (13,387) count the whole netlist
that ``equiv`` proves the layout against; the layout itself took only the
changed cones.

Hot-bank rates per stream
-------------------------

The patched ``hotbank`` run drives sixteen traffic streams in one run, each
held to 0.9 updates per cycle in every window and to the stall bound, and
prints the lowest rates. Rates are the lowest of each stream's eight windows
(one for each bank as the hot one), and the stall is the longest run of
``upd_ready`` low. The release 1.0 columns are the same patched bench on
release 1.0's RTL, which ``make eco-bench-released`` runs and which must fail.
The table comes from the bench's own stream lines in RTL simulation (the
Verilator build of the bench, patched tree and a tree with the bench patch
alone).

.. list-table::
   :header-rows: 1

   * - Stream
     - 1.0 updates
     - 1.0 lookups
     - 1.0 stall
     - 1.1 updates
     - 1.1 lookups
     - 1.1 stall
   * - 1
     - 0.9412
     - 0.8450
     - 15
     - 0.9587
     - 0.7950
     - 15
   * - 2
     - 0.9287
     - 0.8250
     - 14
     - 0.9500
     - 0.8150
     - 13
   * - 3
     - **0.8912**
     - 0.8112
     - 17
     - 0.9512
     - 0.8000
     - 13
   * - 4
     - **0.8787**
     - 0.8062
     - 18
     - 0.9525
     - 0.8000
     - 13
   * - 5
     - 0.9175
     - 0.8300
     - 15
     - 0.9587
     - 0.7912
     - 13
   * - 6
     - 0.9262
     - 0.8375
     - 19
     - 0.9512
     - 0.8037
     - 13
   * - 7
     - **0.8862**
     - 0.8087
     - 16
     - 0.9387
     - 0.8125
     - 11
   * - 8
     - **0.8975**
     - 0.8175
     - 14
     - 0.9537
     - 0.8075
     - 12
   * - 9
     - **0.8862**
     - 0.8062
     - 19
     - 0.9562
     - 0.7975
     - 13
   * - 10
     - 0.9262
     - 0.8275
     - 19
     - 0.9350
     - 0.7950
     - 12
   * - 11
     - 0.9162
     - 0.8262
     - 17
     - 0.9612
     - 0.8087
     - 12
   * - 12
     - 0.9187
     - 0.8275
     - 17
     - 0.9500
     - 0.7950
     - 10
   * - 13
     - **0.8962**
     - 0.7950
     - 15
     - 0.9612
     - 0.8125
     - 13
   * - 14
     - 0.9087
     - 0.8175
     - 17
     - 0.9762
     - 0.8062
     - 10
   * - 15
     - 0.9000
     - 0.8162
     - 15
     - 0.9687
     - 0.8137
     - 9
   * - 16
     - 0.9062
     - 0.8175
     - 18
     - 0.9400
     - 0.7875
     - 13

Sign-off's bench of both ECO configurations printed the same lowest rates,
0.935 updates and 0.7875 lookups per cycle with a stall of 15 cycles, and
``goals`` passed on both. The stream numbers are the bench's own: stream 1
repeats the run's seed and each later stream restarts after a core reset
with its own seed, so stream k is not the traffic of a separate run with
``+seed=k`` (run hotbank-1 ran those, and seeds 3, 4, 8 and 14 failed there).
On release 1.0's RTL six streams fell below 0.9, and the ``slots`` run's
burst of eight inserts showed ``lkup_req_ready`` low at edges 14 and 16 where
release 1.1's rule gives 13 and 17. The ``workload`` run on the patched tree
still gave 1.0 lookups and 1.0 updates per cycle and 12 cycles of latency.

Own checks of the ECO
---------------------

All passed in this run (``make eco``):

- ``eco-bank-scan``: both chains of the ECO bank intact (4,165 and 48
  flops), since the patch adds no flop.
- ``eco-check-views``: the ECO bank's LEF, Liberty, SPEF and SDC views, with
  its supply pins on M5 only.
- ``eco-bank-liberty``: the ECO bank's Liberty views against its layout, 0
  misses at a tolerance of 2 ps. ``slot_req``, whose cone changed, reads a
  late clock to output of 506.73 ps in the SS view against 506.72 ps in the
  layout (507.62 ps in release 1.0.1's view).
- ``eco-bank-cells``: hold cells 4.93% of the bank's cell area, SLVT 0%.
- ``eco-flat-timing`` and ``eco-tap-report``: flat timing of the top with
  eight ECO banks, both from sign-off's extraction, met setup and hold in
  every mode and corner (figures above), and the tap report passed.
- ``eco-port-budgets``: the budgets derived again from this flat timing equal
  those that ``scripts/port_budgets.py derive`` gave on the flat sessions of
  run release-1.0.1 (run by hand), but for ``scan_in`` (880 ps against 885 ps
  in ``func``, 5350 against 5355 in ``shift``). Both differ
  from the committed budgets in several groups, because those were derived
  from the layouts of run flat-2, before the last bank and top runs of
  release 1.0. Flat timing meets every boundary path with the committed
  budgets, so they stay as release 1.0 has them.
- ``eco-bench-released``: the patched bench fails release 1.0's RTL, six
  streams below 0.9. ``eco-bench-fault``: it fails the variant that also
  requests at five or more with one leaving, on the burst check.

Views of the ECO top
--------------------

The ECO top's views are in ``build/views/rru_top_eco1/`` (``make
eco-top-views``). The top's own layout did not change in release 1.1, so its
netlist, LEF abstract, SPEF files and SDC files there are byte for byte
release 1.0's. Its GDS is the merge with the ECO bank, and its Liberty views
were timed with the ECO bank's Liberty view at each corner. They differ from
release 1.0's by at most 0.2 ps, on the scan ports whose paths run through the
banks (``make eco-compare-top-views``).

Left open
---------

The ECO stage keeps registers that a patch removes, stops on a new clock gate
and does not add new flops to the scan chain list. Release 1.1 needed none of
these. Its repair with new cells alone was not exercised, since the ECO met
timing without it.

Not run here: the protocol models (``make model``) on release 1.1's rule, and
a case that keeps a dropped insert queued past 64 cycles under release 1.1
(design review, Mutants).
