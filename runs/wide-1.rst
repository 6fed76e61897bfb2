wide-1: the wide-bucket bank's first layouts
============================================

These layouts were made in one development build, with the flow variant
``wide`` as each commit named below left it, and read at each stage before
the next change. Each took about a minute and a half from synthesis to the
views (8 threads), sign-off of the bank about four minutes and of the top
about eleven.

Layout 1 (commit ca65dd3) put the SRAM in the south-west corner and the
regfiles against the east edge, with the tree builder's own clustering. It
routed with no violation. Global routing left one gcell edge one track over
its adjusted capacity, with free tracks, where release 1.4 left 11. Sign-off
of the bank passed everything but ``frozen`` and ``record``: ``frozen`` could
not read its start, release 1.4's routed DEF, whose ``fakeram_256x128`` the
configuration did not name::

    ERROR frozen       0 of 1 items passed, 17 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) ...

Naming it as a macro of the configuration that is not placed fixed that
(``frozen`` 4 of 4). The top's sign-off then failed its DRC in a rule that
the bank's sampled windows had not reached::

    FAIL  drc          3 of 4 items passed, 611 s
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (340.14, 192.02) in rru_top, ...

Mapped into the bank, every marker stood on descriptor regfile 0's pin column
(x = 72.375 um), at pins level with the regfile's own M4 straps. A VDD strap
of the core grid (72.30 to 72.42 um) lay over that column, and its via onto
the regfile's strap ended at 72.348 um, 27 nm from the wires into the pins
(design review L1). The other macros' pin columns were clear of the straps.

Layout 2 moved a macro by whole M3 tracks until every strap stood 0.1 um
inside its pin edge or 40 nm outside it (descriptor regfile 0 and the count
regfile 0.36 um west), derated the macros' setup and hold checks to 55 ps, and
kept the write strip above the capture band. The top's DRC then passed in the
same windows. The new port-register insertion check (run by hand here) showed
the trees far from release 1.4's:

.. list-table:: Port-register insertion after the tree, SS (ps)
   :header-rows: 1

   * - Layout
     - ``clk``
     - ``ring_clk``
   * - release 1.4
     - 237.6
     - 150.0
   * - 1
     - 244.2
     - 87.0
   * - 2
     - 288.6 (139 leaf buffers)
     - 92.6
   * - clusters of 13
     - 253.2 (388 leaf buffers)
     - 120.6
   * - clusters of 13, two pads at the ``ring_clk`` root
     - 253.2
     - 158.2
   * - clusters of 10, with the pads
     - 280.7 (552)
     -
   * - clusters of 16, with the pads
     - 266.2 (405)
     -
   * - clusters of 20, with the pads (layout 3)
     - 241.2 (289)
     -
   * - layout 4, as released (run release-1.5)
     - 242.4 (308)
     - 146.3

In layout 2 the tree builder gathered about 31 sinks a leaf, where release
1.4's had 13. Flat timing of layout 1 also missed hold at the top by 18.8 ps
at FF (``ring_in[0]`` into the top's ring node), because the bank's
``ring_clk`` tree, whose registers now stand near its port, was 63 ps early at
SS. Clusters of at most 20 sinks and two ``BUFx4`` at the ``ring_clk`` root
were kept (layout 3, commit 158c41f): sign-off of the bank passed but for the
record, with setup +38.2 ps and hold +9.7 ps, and flat timing passed.

Layout 3 placed 24 spare groups, one more than release 1.4: the queue's
registers gathered about 9 um further west, and its group no longer served
the grid square beside it. Capping the count at 23 left the north-east
corner 27.9 um from a group. Leaving out grid squares already within reach
covered the bank with 20 groups, and filling the farthest sites brought the
count to 23 with the farthest cell 13.89 um from a group (layout 4, commit
ade5a3a), which ``make wide`` then built again from a clean checkout (run
release-1.5). Release 1.4's routed DEFs, bank LEF, Liberty and netlist came
out byte for byte after the spare placement changed, with its new settings
off.

Not kept: clusters of 10, 13 and 16, and the cap at 23 groups.
