Top route, run 1
================

The first runs of the top past placement: the clk H-tree, repair at SS and FF,
global and detailed route, fill and the GDS merged with the bank's. The banks
came from the bank's hand-off views (LEF abstract, SS and FF Liberty, GDS), the
top RTL was that of commit 517a1e8, and every run used 6 threads. Each step
below was one ``make top-final`` and ``make top-taps``, and each decided the
next change to the scripts. All of it is in commit e2528ad.

The tree
--------

``clock_tree.tcl`` finds the clock pins of the eight banks and the clk pin, and
places the buffers on sites that ``clock_sites.tcl`` reserved after the taps:

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Point
     - Place (um)
     - Buffer
     - Drives
   * - root
     - 230.8, 0.8 (channel, above the pin)
     - BUFx16f
     - M7 rise to the centre, 118 um
   * - centre
     - 230.8, 118.5
     - two BUFx16f
     - M6 branches to the half points, 115 um each
   * - half points
     - 115.4 and 346.2
     - two BUFx12f each
     - M6 branches to the column points, 58 um each
   * - column points
     - 57.7, 173.1, 288.5, 403.9
     - BUFx8
     - the clock pins of banks c and c+4, and the local tree of the spine
       registers of that column

The tree builder then grows a local tree under each tap, for the 1,392 spine
registers of the column (373, 402, 292 and 325), and balances it against the
two bank pins on the same net by the insertion delay of the bank's Liberty view
(its ``max_clock_tree_path``, 279 to 293 ps at SS for clock slews up to 40 ps). ring_clk gets an ordinary
tree. In the first placements of the tree (placement estimates) the taps lay
within 0.8 ps of each other.

What each run changed
---------------------

**Port budgets after the tree.** The constraints count port budgets from the
mean clock arrival, which the tree moved from 0 to about 426 ps. scan_en, free
in synthesis and layout, then missed its 530 ps budget into every bank by up to
253 ps, and its path into the banks' ring_clk flops fell under the 1,176 ps
crossing bound::

    u_bank_7/scan_en (rru_bank)           961.3 1215.1 -253.8 (VIOLATED)

No mode has that path: sign-off holds scan_en at 0 in ``func`` and at 1 in
``shift``. Its setup is now left out of synthesis and layout timing, and the
tree then repaired to +104.2 ps.

**Double width is not a width of the kit.** The trunk had a rule of twice the
width and twice the spacing. The technology's width table allows only 0.032,
0.16, 0.288 um and so on on M6 and M7, so the router drew 678 um of the trunk at
the minimum width, and the clk pin at 0.064 um broke the table::

    violation type: Width Table   srcs: net:clk   bbox = (230.7680, 0.0000) - (230.8320, 0.5120) on Layer M7

The trunk and the pin now take 0.16 um.

**Unequal branches.** With that, the route was clean, but the taps of banks 0,
1, 4 and 5 came up to 20 ps after those of banks 2, 3, 6 and 7 (spread 19.8 ps
at SS). The west spine branch and the branch to column 1 had detoured around
the via stacks of the M8 pair on the spine's middle. Each level of the tree is
now matched in length within 2 um. The lengths then agreed (152 and 150 um, 59
to 61 um), but the spread stayed at 15.6 ps: 26 um of the west branch ran at the
minimum width where the wide rule did not fit between the stacks.

**A lane for the trunk.** Moving the M8 pairs half a pitch off the middle freed
the lane (spread 2.5 ps) but put a pair 0.5 um from the south banks' spine edge,
and 19 nets into bank pins there shorted the bank's obstruction on M5. The pairs
now sit at a 12 um pitch with the two straps of a pair 2 um apart, which keeps
the middle of the spine free and the next pairs 1.4 um inside the banks. That
route had one marker, a wide M7 jog of the east spine branch (Rect Only), and 6
tracks of global-route overflow at the south bank clock pins, where the tap
nets' wide rule crowded the pin access.

**Rules by level.** The rise in the channel keeps 0.16 um on M7, the branches
along the spine are wide on M6 only, and the tap nets keep the rule that the
tree builder gives them. The route was then clean, and the taps came within
1.4 ps at SS.

Results
-------

WNS and TNS are setup at SS, hold is the worst hold slack at FF, both from the
flow's own report of the stage. Overflow is that of the first global route,
over the adjusted capacity. Spread, insertion and skew are from
``flow/rru_top/report_taps.tcl`` at SS, on the routed top with the routed
banks.

.. list-table::
   :header-rows: 1
   :widths: 22 16 9 6 8 12 10 17

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Spread, insertion, skew (ps)
   * - trunk at twice the width
     - detailed route
     - +146.8
     - 0
     - +12.3
     - 0
     - 2
     - not run
   * - trunk at 0.16 um
     - GDS
     - +134.2
     - 0
     - +10.1
     - 9 tracks
     - 0
     - 19.8, 477.4, 51.1
   * - branches matched in length
     - GDS
     - +124.5
     - 0
     - +10.1
     - not kept
     - 0
     - 15.6, 484.6, 47.2
   * - M8 pairs off the middle
     - detailed route
     - +134.6
     - 0
     - +16.4
     - not kept
     - 19 shorts
     - 2.5, 450.1, 36.5
   * - 2 um between the straps of a pair
     - GDS
     - +140.0
     - 0
     - +12.2
     - 6 tracks
     - 1
     - 2.4, 452.8, 44.4
   * - rules by level
     - GDS
     - +136.5
     - 0
     - +12.1
     - 3 tracks
     - 0
     - 1.4, 452.8, 42.0

The design area was 93,800 to 93,900 um² in every run, of which the eight
banks take 92,300 um². The bank views were written again between the second
and the third run, with the same insertion, and the top was laid out again from
its floorplan for them.

Not checked here
----------------

No sign-off check ran on these layouts. Global route left 3 gcell edges one
track over their adjusted capacity in the last run, each with free tracks, and
the detailed router closed them. The
bank paths rest on the bank's Liberty views, whose SRAM arcs are typical only,
so the slack through the banks is an estimate. ``runs/top-route-2.rst`` takes
the last layout to sign-off.
