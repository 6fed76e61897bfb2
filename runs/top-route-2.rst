Top route, run 2
================

The first whole sign-off runs of the top, and the changes that they decided:
names of the clock tree's buffers, the via stacks of the supply grid, and the
balance of the spine's local trees. The layout is that of ``runs/top-route-1.rst``
until the changes below, with the RTL of commit 517a1e8, the bank's views of its
48-entry layout and 6 threads. Sign-off ran on a copy of
``signoff/rru_top.toml`` whose ``[files]`` name the finished top
(``6_final.def`` and ``6_final.gds``).

.. image:: top-route-2.png
   :width: 600

.. image:: top-route-2-clock.png
   :width: 600

The second picture shows only the clock wires on M6 and M7: the rise from the
clk pin in the channel between banks 1 and 2, the branches along the spine,
and the drops to the bank pins, with the ring_clk tree beside them.

Causes and fixes
----------------

**A buffer and a wire of one name.** The first run stopped nine checks at
reading the netlist, because the tap buffer and its net were both called
``clock_tap_0``::

    ERROR rtl  ... final.v:18080: ERROR: Cannot add cell `\clock_tap_0' because a signal with
    the same name was already created at final.v:4518.7-4518.18!

The buffers are now ``clock_buffer_*`` and the nets keep their names. The run
was stopped in its DRC, after 47 of 226 windows had shown 301 markers of
``M6.W.2`` (an M6 shape taller than 640 nm) and 100 of ``V7.M7.EN.1``, all in
the M5 to M8 stacks of the supply grid, whose M6 pads were as tall as the
1.6 um M8 straps.

**Stacks of six rows.** The stacks were then cut to six rows of cuts, and the
second run, on that layout, passed DRC on 226 windows with no marker beyond
those of stock blocks, but read a static drop of 5%::

    FAIL  ir   0 of 2 items passed, 630 s
            fail drop/VDD: 5.0336 % (at most 1.5), 35.2 mV at u_bank_3 (403.752, 56.754)
            fail drop/VSS: 4.9944 % (at most 1.5), 35 mV at u_bank_7 (404.256, 180.193)

We compared stack variants with ``--only ir``. Two of those runs fell in the
time when the bank's own sign-off run was being written again, found no bank
power, and read 0.33% (full stacks under 1.6 um straps) and 0.41% (two 0.6 um
straps a net with full stacks), which misled us. The one run that had the bank
power, with eight rows, read 4.8%. The straps are now two of 0.6 um a net with
full stacks, whose M6 pads are 0.6 um tall, which keeps the deck clean and
widens the clock lane to 3.6 um, but the whole run reads 5.4% and 5.7%.

In both layouts the drop is at the one node that sign-off gives each bank, at
its centre. VDD is worst in the south row and VSS in the north row (R180),
whichever way the straps lie, and even the better row reads 14 to 26 mV
(2.0 to 3.7%). The top's straps and stacks moved it by less than 0.7 points,
so the cause lies between the stacks and that node, in the bank's own M5 pins,
and it is left open.

**Local trees apart.** The tree builder balanced each column's local tree
against the bank pins on its tap, but the four trees came out up to 64 ps
apart at SS (351 to 415 ps), which set the skew across both levels at 68.7 ps.
``clock_balance.tcl`` now adds buffers ahead of the roots of each earlier tree
until it reaches the latest one. On the layout with the cut-down stacks it
added 2, 3, 0 and 1 buffers and took the skew to 42.7 ps. On the final layout
the trees came out within 1.5 ps of each other and it added none.

Results
-------

WNS and TNS are setup at SS and hold is the worst hold at FF, from the stage
reports (``report_stage.tcl``) of the final layout; the sign-off row is the
sign-off run's own. Area is the top's own cells, without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 24 10 6 10 12 10 16

   * - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - clock tree, repaired (placement estimate)
     - +72.1
     - 0
     - +9.0
     -
     -
     - 965.7 (6,000 cells)
   * - global route, repaired
     - +79.5
     - 0
     - +10.1
     - 0
     -
     - 1,262.7
   * - final, extracted
     - +137.7
     - 0
     - +15.4
     - 0
     - 0
     - 1,266.0 (9,663 cells)
   * - sign-off
     - +140.6
     - 0
     - +13.9
     - 0
     - 0 (226 windows)
     - 1,266.0 (9,663 cells)

Hold cells are 1,081 (70.2 um², 5.5% of the top's cell area), and no cell is
SLVT. Global route repair also put 2,900 buffers on nets that run over the
banks, for their edge rates, which no limit asks for.

Clock taps
----------

From ``flow/rru_top/report_taps.tcl`` on the routed top with the eight routed
banks (their netlist and SPEF), one corner a session. Arrivals are the mean of
the early and the late arrival with the 5% derates, so the derate itself is
left out of spread and skew. Insertion is the latest late arrival at any
register of either level.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Target
   * - tap arrivals, banks 0 to 7
     - 138.9 to 140.4 ps
     - 83.3 to 84.2 ps
     -
   * - tap arrival spread
     - 1.5 ps
     - 0.9 ps
     - at most 25 ps
   * - bank registers after their tap
     - 247.0 to 277.7 ps
     - 130.7 to 147.3 ps
     -
   * - spine registers, four local trees
     - 409.9 to 417.9 ps
     - 224.8 to 233.1 ps
     -
   * - insertion
     - 450.2 ps
     - 248.9 ps
     - at most 595 ps
   * - skew across both levels
     - 32.3 ps
     - 19.2 ps
     - at most 100 ps

The timer's own skew between connected registers (derates and CRPR in) is
largest inside the banks, from a bank register to the clock pin of a bank
clock gate: 190.6 ps for setup at SS and 53.0 ps for hold at FF. Those are the
bank's own, and the same in its own report.

Sign-off
--------

The whole run on the final layout ended in 62 minutes with 25 checks passed::

    PASS  slack        39 of 39 items passed, 107 s
    PASS  clocks       16 of 16 items passed, 268 s
    PASS  routing      6 of 6 items passed, 342 s
    OPEN  ir           0 of 2 items passed, 631 s
            fail drop/VDD: 5.3587 % (at most 1.5), 37.5 mV at u_bank_3 (403.752, 56.754)
            fail drop/VSS: 5.7276 % (at most 1.5), 40.1 mV at u_bank_7 (404.256, 180.193)
    PASS  lvs          7 of 7 items passed, 704 s
    PASS  drc          3 of 3 items passed, 3690 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rru_top (not signed off): 25 passed; failed: structure, crossings; open: gatesim, ir, record

Its configuration was a copy taken before ``signoff/rru_top.toml`` listed the
unused update bits and the crossings. With the committed configuration,
``--only structure,crossings`` on the same layout passed both (7 and 6 items),
so the layout's open items are those of ``signoff/pending``: the static drop,
the gate-level ring runs and the record.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sign-off figure
     - Final layout
     - Limit
   * - setup slack at SS, TT, FF (``func``)
     - +140.6, +258.2, +320.3 ps
     - 0
   * - hold slack at SS, TT, FF (``func`` and ``shift``)
     - +48.0, +25.3, +13.9 ps
     - 0
   * - clock latency, skew of the top's own registers, port skew
     - 430 ps, 8.2 ps, 3.2 ps
     -
   * - clock slew at the register pins
     - 23.7 ps
     - 60 ps
   * - static drop, VDD and VSS
     - 5.36%, 5.73%
     - 1.5%
   * - power
     - 308.6 mW
     -
   * - DRC markers beyond stock blocks, on 226 of 1,128 windows
     - 0 (93,747 stock)
     - 0
   * - router violations
     - 0
     - 0
   * - top cells, cell area, utilisation
     - 9,663, 1,266.0 um², 85.96%
     -

Run times
---------

On 6 threads, ``make top-final`` from an empty top took about 2.5 min: the
tree 12 s, global route 14 s, detailed route with the routed hold check 7 to
60 s, the GDS merge 14 s. The tap report takes 35 s a corner. A whole
sign-off run took 62 to 66 minutes, an hour of it in DRC.

Not checked
-----------

Flat timing across the levels and the hold slack between taps were not run
here. DRC ran on 226 of the die's 1,128 windows. The slack through the banks
rests on their Liberty views, whose SRAM arcs are typical only, so it is an
estimate.
