compact-1: the compact bank at 70%, from the first placement to a clean route
=============================================================================

The compact derivative lays release 1.1's bank out again at 70% utilization
("Kilwinning-RRU specification, The compact derivative"). This record follows
the bank's layouts in the build of commits 899c0bf to 1f5352b, in the order in
which each decided the next change. Every layout ran the stock stages with 8
threads; a bank took under a minute to global route and about two to a routed
database. Each idea was judged at global route, from the router's congestion
report (``congestion.rpt``, summed by 5 um square and direction), the RUDY map
of the placed bank and the stage report of the flow (``report_stage.tcl``).
Slack is the flow's own estimate at global route, at SS for setup and FF for
hold.

The outline came out as planned on the first floorplan::

    Outline: 4213 flops counted as scan flops, cells 2482.4 um2, port buffers 15.2 um2, taps about 74.2 um2, macros 3604.8 um2
    Outline: core 93.960 x 93.960 um for 70% utilization, die 96.120 x 96.120 um

That is 9,239 um² of die against the goal of 9,350. The cells, taps and port
buffers fill 55.5% of the rows that the macros and their halos leave (37.6% in
release 1.0's bank, measured the same way on its global placement).

First placement, release settings
---------------------------------

With the release's settings (placement density 0.60, five ``BUFx2`` of hold
room for each macro input) timing was met at global route, but the router left
72 tracks of overflow, all of it horizontal on M2 and M4 around the count
regfile: over its top edge (x 25 to 35 um, y 25 to 40 um) and in the 1.08 um
margin under it. The count regfile faces east, towards the back of descriptor
0, but the placer had put the count logic west of it (median x 20.7 um against
43.1 um in the release), so its wires to the pins went over or under the
regfile, where M2 and M4 are blocked. The east compare half's read registers
sat in the middle of the bank (median x 50.4 um), 28 um from their SRAM.

.. image:: compact-1-baseline-congestion.png
   :width: 320px

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Change (each on top of the one above)
     - Overflow
     - Tightest area
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
   * - release settings
     - 72
     - 106%
     - +29.6
     - +11.1
     - 163,636
   * - hold room from the release's hold cells, density 0.62, compare registers beside their SRAMs, count logic held in its channel
     - 1,134
     - 132%
     - -8.4
     - +11.2
     - 160,374
   * - count logic held above the regfile and its channel instead
     - 808
     - 133%
     - +59.5
     - +11.5
     - 156,234
   * - count logic left free
     - 21
     - 107%
     - +28.6
     - +12.1
     - 144,604
   * - the same at density 0.60
     - 25
     - 107%
     - +30.2
     - +10.9
     - 139,311
   * - density 0.62, and the gates that feed only one SRAM's write data held with its half
     - 20
     - 102%
     - +39.7
     - +11.6
     - 146,829

Holding the count logic next to its pins made things worse both ways. Inside
the 6.7 um channel the logic and the regfile's 208 pins needed more vertical
tracks than the channel has (M3 and M5 overflow of 550 and 414), and above it
every pin's wire still had to rise through the channel. Left free, with the
compare halves beside their SRAMs, the overflow fell to 21 and the wire length
by 12%. What remained was horizontal, in the band just above the regfiles,
where every east-west wire below their tops has to pass (the regfiles block M2
and M4). The nets there were the held write data (``held_data``, which goes to
both SRAMs) and read registers feeding the merge of the new entry into the
bucket in the middle of the bank. The gates that feed only one SRAM's write
data (456 and 447 of them) were then held with their half. A partial
placement blockage at half density over that band changed nothing in global
placement (the same figures to the track), so it was dropped. The placement
density stays at 0.62, just above the rows' density after repair (60.2% at
global route in the first placement). At 0.60 the overflow was 25 against 21.

Detailed route
--------------

The first detailed route (overflow 20) ended with 440 violations, all on M4,
M5 and V4 along descriptor regfile 0's pin edge::

    [(('Metal Spacing', 'M4'), 132), (('Lef58SpacingEndOfLine', 'M4'), 106), (('Corner Spacing', 'M4'), 53), ...]
    violation type: Metal Spacing  srcs: net:_04536_ net:VDD  bbox = (52.1920, 1.4640) - (52.2130, 1.4880) on Layer M4

The regfiles' pins are 24 nm wide on M4 at the edge, and every fourth pin lies
level with one of the regfile's own M4 supply straps, which starts 24 nm
inside. The channel between the two descriptor regfiles takes both their pin
edges, 424 pins, in 6.7 um of rows, and the router reached many of them by
vias that broke spacing to those straps. The channels are now sized by the
pin edges that open into them: one share each for the west SRAM's, the count
regfile's and the east SRAM's, two for the descriptor pair's (7.09 and
14.18 um). The overflow fell to 11 and the route to 2 violations, both on one
pin, descriptor 1's ``rdata_out[0]``, where an M3 track crossed the pin and
the via's M4 enclosure shorted to the strap at 27 nm. The regfiles were then
moved by up to a track so that no M3 track crosses their pin columns, which
leaves the router planar M4 access from the channel.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Layout
     - Overflow
     - Route
     - Setup, flow (ps)
     - Hold, flow (ps)
   * - regfile channels equal
     - 20
     - 440 violations
     - not run
     - not run
   * - channels by pin edges
     - 11
     - 2 violations
     - not run
     - not run
   * - pin columns clear of M3 tracks
     - 7
     - clean
     - +76.0
     - +8.5
   * - ``chain_in`` at 780 ps (design review D2)
     - 9
     - clean
     - +20.5
     - +7.9

The last layout is the one released. Its worst setup path is the count
update into ``u_count.high_counts[8]`` (+20.5 ps), followed by the stash clock
gate enables and the west SRAM's write data (+39 to +44 ps). The bank ends at
72.7% of its core routed, 59.3% of its rows, with 1,485 hold cells (3.29% of
the cell area) and no SLVT cell. Global route left 9 tracks of overflow on
M2, M4 and M5, each in an area under 103% of what the router can fill, and
the detailed route was clean.

In the released bank (run release-1.3) the compare halves' read registers
stand beside their SRAMs, with medians 3.6 um from the west SRAM's pin edge
(x 21.4 um) and 4.9 um from the east one's (x 73.4 um against 78.32 um),
against 28 um for the east half in the first placement. The count logic,
left free, has its median at x 34.8 um, in the channel its pins face.

.. image:: compact-1-place-congestion.png
   :width: 320px

Not run or left open
--------------------

The drop of both levels was to be checked before routing. Sign-off's drop
check extracts the routed nets, and on the placed bank it stopped ("extraction
found no routed net"), so both drops were first read at the sign-off of the
routed levels. Flat timing, the tap report and the port budgets follow the
top's layout.
