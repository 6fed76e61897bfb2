Bank route, run 3
=================

The bank with 48 stash entries (RTL at commit 517a1e8) taken through the flow
of run 2 to GDS, its hand-off views, and the second whole sign-off run. The
outline follows the netlist, so the core grew from 102 to 105 um on a side.
Both hold margins were 10 ps.

.. image:: bank-route-3.png
   :width: 400

The bucket SRAMs stand on the west and east edges and the three regfiles along
the south edge. The picture leaves out M1 to M3, so the wiring shown is on M4
(horizontal) and M5 (vertical), with the M5 supply straps over the whole bank.

Clock tree
----------

::

    [INFO CTS-0010]  Clock net "clk" has 4165 sinks.
    [INFO CTS-0018]     Created 454 clock buffers.
    [INFO CTS-0901]  Latency 274.2 - 281.9 ps, skew 7.7 ps, largest slew at a register 37.3 ps, wire 9144 um
    [INFO CTS-0901]  Latency 81.4 - 81.8 ps, skew 0.4 ps, largest slew at a register 21.5 ps, wire 56 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 136.4 ps before its last register.

The 48 stash clock gates sit high in the tree, so their enables have 136 ps
less time than a flop's D input. The worst setup endpoint of the finished bank
is such an enable (``u_stash.g_entry[32].u_gate.u_cell/ENA``, +103.2 ps), and
the next ones are write data of the east bucket SRAM. Sign-off read 257 ps of
insertion at SS, 17 ps of skew, 9 ps between the port registers and their
mean, and at most 23 ps of clock slew.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 10 6 10 10 6 16

   * - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - clock tree, repaired (placement estimate)
     - +91.2
     - 0
     - +10.0
     -
     -
     - 2,708
   * - global route, repaired
     - +65.7
     - 0
     - +11.0
     - 0
     -
     - 2,750
   * - detailed route, extracted
     - +103.2
     - 0
     - +10.2
     - 0
     - 0
     - 2,750
   * - sign-off
     - +110.9
     - 0
     - +10.6
     - 0
     - 0
     - 2,750

WNS is setup at SS and hold is at FF. The routed hold check found no endpoint
under 10 ps and changed nothing. The worst hold path at sign-off is a scan
shift hop between two count registers (``u_count.last_data[9]`` to
``u_count.last_data[15]/SI``).

.. list-table:: The finished bank
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die, core
     - 107.41 x 107.46 um, 11,082 um² core
   * - standard cells
     - 16,346, 2,749.8 um²
   * - utilization (cells, taps and macros)
     - 57.8%
   * - hold cells
     - 1,566, 97.4 um², 3.5% of the cell area (limit 10%)
   * - SLVT cells
     - none (limit 32%)
   * - wire
     - 116,400 um on M2 to M5, 163,592 vias
   * - power, static IR drop
     - 37.8 mW, 5.6 mV (0.80%, limit 1.5%)

The project's hold-cell check splits the 97.4 um² into macro pins (1.10% of
the cell area), scan paths (1.82%), bank ports (0.39%), the release chain
(0.02%) and other paths (0.21%).

Sign-off
--------

Twenty-six checks passed, bench, coverage, gatesim, mutants, power and ir
among them, since the design description now has the bench's package files.
Two failed::

    FAIL  crossings    1 of 2 items passed, 91 s
            fail unlisted/func: 26 crossings with no [[crossing]] entry: u_status_sync.acknowledge (ring_clk)
            to u_status_sync.u_acknowledge_sync.meta (clk), u_status_sync.held[9] (clk) to
            u_status_sync.dst_data[9] (ring_clk), u_status_sync.request (clk) to u_status_sync.u_request_sync.meta (ring_clk).
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rru_bank: run once with --record, and commit it

Both need entries of the sign-off configuration and are not faults of the
layout: the status handshake (request and acknowledge into two-flop
synchronizers, and the held word that the synchronized request qualifies) is
not listed yet, and no run has been recorded with ``--record``. The slack,
power and IR figures on paths through the SRAMs and regfiles are estimates,
because their views are typical only. DRC ran on 36 of the die's 121 windows.

Run times
---------

From the RTL to the views, ``make bank-views`` took 3 min on 8 threads:
placement about 30 s, the tree 22 s, global route 18 s, detailed route with
the routed hold check 14 s, the final report 5 s, the GDS merge 7 s, and the
LEF and three Liberty views about 40 s. The whole sign-off run took 18 min
30 s.
