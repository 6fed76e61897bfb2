release-1.5: the wide-bucket derivative
=======================================

``make wide SIGNOFF_RECORD=--record`` ran from a clean checkout of commit
632ad15 with an empty ``build/`` in 32 minutes 31 seconds (8 threads for
layout). It built releases 1.0, 1.3 and 1.4 again, the derivative's bank from
synthesis of its tree (release 1.0's RTL, release 1.1's two patches,
``wide/rtl.patch``), and release 1.4's top with its GDS merged around the
derivative's bank, then signed off both configurations and ran every own
check of the derivative. The locked limits' rsync changed nothing. The record
is commit 240a458::

    SIGNOFF PASS rru_bank_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rru_top_wide (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The top's ``frozen`` check stops when its start is the final layout's own
bytes, which it is here, since release 1.5 keeps release 1.4's routed top. It
stands on the pending list with a reason that starts with ``tool:``, and
``make wide-kept-top`` stands in::

    ok   6_final.def: the same bytes
    ok   6_final.v: the same bytes
    ok   merged GDS outside the bank: 24 cells compared, 0 differ
    ok   abstract outline: ('96.12', '96.12') and ('96.12', '96.12')
    ok   abstract signal pins: 208 pins, the same shapes
    ok   abstract supply pins: 70 shapes, same layer, x, width and top end, lowest ends within 14 nm
    Kept top checks: 0 failed

That is how the bank's abstract was checked against release 1.4's: the
outline and every signal pin are the same, and the 35 M5 straps a net keep
their layer, x, width and top end. The lowest ends of some straps moved by 14
nm, where the rows under them now end at another macro. The top's own
sign-off then read the new abstract and views (DRC, LVS, drop, slack and
``levels`` passed), and flat timing of all eight placements met every path
through the bank ports.

``signoff run --release`` at commit 240a458 in the same build::

    SIGNOFF PASS rru_bank_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rru_top_wide (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The bank passed every bar with ``record`` at 25 of 25 (5 minutes 19
seconds). The top passed every check but ``frozen`` (``record`` 25 of 25,
``levels`` on the bank's run), and the release bars admit no open item, so
release 1.5's top is not released by sign-off's own bar: its one failure is
the pending ``tool:`` row above (11 minutes 50 seconds).

.. image:: release-1.5-bank.png

The routed bank: the bucket SRAM (blue), the regfiles (green), the SRAM's
channel framed in orange with the 256 capture flops, and the spare groups in
red.

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - Release 1.5
   * - macros, a bank and in the unit
     - 5 and 40
     - 4 and 32
   * - macro area, a bank
     - 3,604.8 um²
     - 3,588.9 um²
   * - bank cells after synthesis, registers
     - 13,387, 4,213
     - 13,552, 4,340
   * - bank cell area (sign-off)
     - 2,837.2 um²
     - 2,828.0 um²
   * - bank utilization at global placement, without and with spares
     - 70.62% and 71.32%
     - 70.70% and 71.41% (at most 72.0%)
   * - row density at the pin edge (placed)
     - not measured (two pin edges)
     - SRAM channel 25.1% of 393.6 um², 12 um strip above the regfiles 39.5% of 547.8 um²
   * - global-route overflow of the bank, after repair
     - 11 edges, one track each, with free tracks
     - 3 edges, one track each, with free tracks
   * - router violations, bank and top
     - 0 and 0
     - 0 and 0
   * - bank setup, worst mode and corner
     - +53.0 ps
     - +42.1 ps (``update_valid`` to ``scan_out[0]``, SS)
   * - bank hold
     - +10.5 ps
     - +9.8 ps (``upd_data[45]``, FF)
   * - top setup and hold
     - +143.8 ps, +12.6 ps
     - +143.8 ps (``upd_data[43]``), +12.6 ps (``ring_in[0]``)
   * - flat timing, setup (SS) and hold (FF)
     - +52.2 ps, +10.4 ps
     - +83.4 ps, +9.9 ps
   * - capture (SRAM output to ``bucket_word``), setup SS and hold FF
     - +828.3 ps, +166.4 ps
     - +824.9 ps, +169.1 ps
   * - compare (``bucket_word`` to the descriptor read address)
     - +168.8 ps, +50.9 ps
     - +254.8 ps, +74.6 ps
   * - write data (into ``wd_in``)
     - +70.1 ps, +23.3 ps
     - +72.3 ps, +24.3 ps
   * - ports, in and out (setup SS, hold FF)
     - +63.0 / +62.2 ps, +9.8 / +36.4 ps
     - +51.1 / +33.1 ps, +9.9 / +41.5 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold cells, bank and top
     - 3.34% and 7.03%
     - 1.93% and 7.03%
   * - hold cells on the bucket SRAM's inputs (``wd_in``, others)
     - 85 and 12 (two SRAMs)
     - 259 and 9
   * - port-register insertion, ``clk`` SS and FF (final)
     - 229.6 ps, 125.5 ps
     - 232.0 ps, 122.8 ps
   * - port-register insertion, ``ring_clk`` SS and FF (final)
     - 144.4 ps, 78.5 ps
     - 144.3 ps, 78.4 ps
   * - static drop, bank (VDD, VSS)
     - 0.31%, 0.25%
     - 0.42%, 0.39% (at most 1.0%)
   * - static drop, top (VDD, VSS)
     - 1.26%, 1.43%
     - 1.19%, 1.35% (at most 2.0%)
   * - power at the workload's activity, TT
     - bank 38.0 mW, block 308.8 mW
     - bank 35.8 mW, block 291.2 mW
   * - tap spread, insertion, skew at SS
     - 2.1, 431.3, 42.0 ps
     - 2.1, 430.7, 36.0 ps
   * - spare groups, bank and top
     - 23 and 14
     - 23 and 14 (every spare check passed)
   * - hot bank, lowest of 16 streams
     - 0.935 updates, 0.7875 lookups
     - 0.935, 0.7875
   * - full-stash window
     - at most 52 cycles, proved
     - at most 52 cycles, proved on the derivative's tree

The path classes come from ``make wide-path-classes`` on the views of both
releases (the project's own timing of the final netlists with their SPEF,
func mode). The overflow and the router come from the flow's logs.

The bank's worst setup is now the output budget at the end of scan chain 0
(``update_valid`` to ``scan_out[0]``), 29 ps tighter than release 1.4's worst
port path, and its worst hold an input register of the update port, as in
release 1.4. The compare gained 86 ps at SS. The eight ways' compare now
stands between one capture band and the descriptor regfiles, and the
east-west wiring between two halves is gone, which we read from the placement
and did not trace path by path. The write data keeps its slack, though the
held row and the write select now drive 256 bits. The macros' checks are
derated to 55 ps, and the hold repair put 259 cells on ``wd_in`` where
release 1.4 put 85, more than the 197 that the hold room was sized for
(design review V11). The bank's hold cells fell from 3.34% to 1.93% of its
cell area even so.

The bank's power fell by 2.2 mW because its Liberty-based figure counts one
SRAM's tables where release 1.4 counted two. The drop reads the locked 8.0 mW
for the SRAM in one corner, and the bank's rose from 0.31% to 0.42%, at the
count regfile beside it. The top's fell with the banks' power.

Own checks in the same build, each with its bad inputs (``make wide`` runs
them): placed design and floorplan in release 1.4's outline, the macros'
derate, the port-register insertion after the tree and on the final bank,
scan shift through every chain of both final netlists (2 in the bank, 18 in
the top), the four-state reset check, channels (7.99 to 8.04 um), hold cells,
SLVT (none), views and the bank's Liberty against its layout, flat timing in
every mode and corner with the tap report and cross-tap hold, the port
budgets of all eight placements read back, the kept top, the spare checks
and the spare map, and the picture above.

The whole ``make signoff`` was not run in the release build. Its parts ran:
releases 1.0, 1.3 and 1.4 rebuilt inside ``make wide``, and release 1.4's
routed DEFs, bank LEF, Liberty and netlist came out byte for byte after the
spare placement gained the derivative's two settings (run wide-1). It ran
whole later; see "Whole sign-off" below.

Rebuilt on a new machine
------------------------

The build above was lost with its machine. ``make wide`` ran again from a
clean checkout of f3ef44a with an empty ``build/`` in 54 minutes 15 seconds,
beside ``make row-property`` (run row-1) and CI on the same 15 cores, and
ended with exit 0. The locked limits' rsync changed nothing. Sign-off was now
version 1.6d::

    SIGNOFF PASS rru_bank_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rru_top_wide (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``record`` now runs without ``--record`` and passed on both levels against
the rows of 240a458 in ``runs/signoff.csv``. The top's ``frozen`` check was
tried again under 1.6d and stops as before::

    OPEN  frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself

so the ``tool:`` row of ``signoff/pending`` stands, and ``make wide-kept-top``
passed again with its three bad inputs failing. The bank picture that
``make wide`` drew is byte for byte the committed ``release-1.5-bank.png``.
Every own check of ``make wide`` passed, and each bad input failed.

Trial route of the placed bank (``make wide-route-placed``, at 4070a67 in the
same build, 8 threads): the router's global and detailed route of the bank as
placed, before the clock tree, with the platform's layers and adjustment and
no repair. The global route left 3 gcell edges over their adjusted capacity
by one track each, all with free tracks, and its tightest area, (45.6, 42.2)
to (47.9, 44.5) um, at 103% of what detailed routing can fill (the router's
log lines are in the tools' README, "Log excerpts"). The trial route's own
report::

    Region channel: x 34.35 to 48.16 um, y 1.08 to 34.70 um
    Region strip: x 34.35 to 46.35 um, y 34.70 to 85.10 um
    Global route overflowing cells: 3 in all, 0 in the SRAM channel, 0 in the strip
    Router violations: 0 in all, 0 in the SRAM channel, 0 in the strip

At the SRAM's pin edge the placed bank routes clean: no overflowing cell and
no router violation in its channel or in the strip above the regfiles. The
three edges one track over are elsewhere: two beside the north pins at x 31.4
um (``ring_out[7]`` and ``clk`` among their nets) and one at (73.0, 34.2) um
on the descriptor regfiles' top edge. So the global route is not free of overflow,
at placement as after repair, though every edge keeps free tracks and the
detailed route is clean. This trial route was run after the release build,
not before its clock tree was settled as the plan asked; the placement it
reads is the release's own.

The three edges were read on a new machine, in a build of their own from a
clean checkout of 5b536f6 (``make wide-bank-place`` at 4 threads, then ``make
wide-route-placed`` at 4 threads), which gave the same report as above. The two
horizontal edges lie at x 31.35 to 31.92 um, y 92.91 to 94.62 um, in the rows
under release 1.4's north pins of the update and lookup ports (between x 26
and 37 um, 98 pins on M5 at a 0.096 um pitch, from ``upd_valid`` at 27.66 um
to ``lkup_key[8]`` at 36.97 um), with a capacity of 11 and 13 tracks and a use of 12 and 14;
their nets are the port nets of ``upd_data`` and ``lkup_*``, ``clk`` and
``ring_out[7]``. The vertical edge at x 72.96 to 73.53 um, y 34.20 to 34.77 um
lies on the regfiles' top edge (capacity 21, use 22). The router ends its
rounds of rerouting once every edge left over has free tracks: it stopped
after its sixth round, and a copy of the trial route's script that asked for
up to 100 rounds (not committed) stopped at the same round with the same three
edges. The two horizontal edges are the crossings of the pair of M5 supply straps at
x 31.79 to 32.10 um (VSS and VDD, release 1.4's supply pins), whose via stacks
down to every rail take horizontal tracks from the gcells beside them; the
port nets of the pin run cross the straps there. One trial in the same build
(not committed) put a hard placement blockage under the pin run (x 27.5 to
37.0 um, y 92.9 um to the core's top): the crowding moved 4 to 8 um south, to
the crossings of the same pair and of the pair at x 34.48 to 34.79 um, with 5
edges one track over, so it was not taken. What limits the figure is the port
nets crossing those via stacks under release 1.4's pins and supply pins, which
the release keeps; the overflow stays on the README's list of open items.

``signoff run --release`` at 4070a67 in the same build (signoff 1.6d), each
with its own ``--out``::

    SIGNOFF PASS rru_bank_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rru_top_wide (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The bank passed with ``goals`` 3 of 3 and ``record`` 25 of 25 (10 minutes 24
seconds); the top passed ``levels``, ``goals`` 6 of 6 and ``record`` 25 of 25,
and failed ``frozen`` alone, the pending ``tool:`` row (26 minutes 13
seconds, beside CI). CI (``.ci/run`` on a clean clone of 4070a67 with an empty
HOME) passed in 45 minutes 11 seconds while ``make wide``, the release runs and
``make row-property`` shared the machine; alone it took 12 to 21 minutes
before.

Whole sign-off
--------------

``make signoff`` (``SIGNOFF_RECORD`` empty, 8 threads for layout) ran from a
clean checkout of 5b536f6 with an empty ``build/`` on the new machine, under
signoff 1.6d, from 19:21 to 00:11 (290 minutes 13 seconds; CI and the trial
route's reading above shared the machine in its first hour), and ended with
exit 0. It rebuilt releases 1.0 to 1.5 and gave::

    SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rru_top_wide (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``record`` passed 25 of 25 on all twelve configurations against the committed
rows of ``runs/signoff.csv``. The top of release 1.5 stopped on ``frozen`` as
before (the ``tool:`` row), and ``make wide-kept-top`` passed. Every own check
of every release passed with its bad inputs failing, among them ``make
window-property`` (26 of 26 jobs as expected) and ``make row-property`` (13 of
13). The pictures of release 1.4's levels and of release 1.5's bank came out
byte for byte as committed, and the trial route of the placed bank gave the
report above. The run took twice the 141 minutes of run release-1.4's whole
sign-off, for two more configurations, the window and row properties and the
derivative's checks, all run one after another.
