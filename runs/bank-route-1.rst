Bank route, run 1
=================

The first run of the hash bank past placement: clock tree, repair, global and
detailed route, fill, GDS, the hand-off views, and the first whole sign-off
run. The RTL was at commit c4f5ae3 with 32 stash entries, and the flow had
``HOLD_SLACK_MARGIN`` at 10 ps and no hold check on the routed bank. We ran
``make bank-views``, then ``signoff run`` on a copy of
``signoff/rru_bank.toml`` whose ``[files]`` name the views.

The clock tree was built with the macro clock pins taken off the clock net,
and each pin was then hung on a copy of the nearest leaf buffer of the
register tree. The tree report (placement estimate)::

    [INFO CTS-0010]  Clock net "clk" has 3477 sinks.
    [INFO CTS-0018]     Created 225 clock buffers.
    [INFO CTS-0901]  Latency 220.4 - 227.5 ps, skew 7.1 ps, largest slew at a register 37.7 ps, wire 6273 um
    [INFO CTS-0901]  Latency 69.0 - 70.3 ps, skew 1.3 ps, largest slew at a register 34.3 ps, wire 61 um

Global route left 7 gcell edges one track over their adjusted capacity, all
with free tracks, and detailed route ended with no violation. Sign-off read
the clock at 203 ps of insertion at SS, 15 ps of skew and 9 ps between the
port registers and their mean.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 12 16 10 18

   * - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - clock tree, repaired (placement estimate)
     - +22.4
     - 0
     - +10.0
     -
     -
     - not kept
   * - global route, repaired
     - +101.5
     - 0
     - +11.1
     - 7 edges, 1 track each
     -
     - not kept
   * - final, extracted
     - +105.1
     - 0
     - +7.3
     - 0
     - 0
     - 2,309
   * - sign-off
     - +108.6
     - 0
     - +6.5
     - 0
     - 0
     - 2,309

WNS is setup at SS and hold is at FF, from the stage logs and the final
report. The databases of the first two stages were overwritten by later runs
before their cell area was read. The final bank has 13,634 cells at
57.1% of a 10,449 um² core, 884 of them hold cells (55.1 um², 2.4% of the cell
area), and no SLVT cell.

Sign-off
--------

Twenty checks passed, among them slack, clocks, electrical, routing, drc and
lvs. The failures did not come from the layout::

    ERROR bench        0 of 1 items passed, 64 s
            error run: the bench does not build: %Error: tb/rru_tb.sv:7:10: Import package not found: 'rru_bench_pkg'
    FAIL  crossings    1 of 2 items passed, 116 s
            fail unlisted/func: 26 crossings with no [[crossing]] entry
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rru_bank

Coverage, mutants, gatesim, power and ir failed with the bench, whose package
files were missing from the design description. The crossings are the status
handshake between ``clk`` and ``ring_clk`` (``u_status_sync``), which the
bank's sign-off configuration does not list yet.

The worst hold path at FF is the scan input of the ring chain
(``scan_in[1]`` to ``u_ring_node.ring_out[4]``, +6.5 ps). Flat timing of the
assembly reads hold inside a block 4 to 6 ps worse, so the margin left here is
too thin. Run 2 follows this up.

Run times
---------

Synthesis, floorplan and placement took about a minute, the tree 22 s, global
route with its repair 18 s, detailed route 14 s and the final report 5 s, on 8
threads. The whole sign-off run took 13 min 48 s.
