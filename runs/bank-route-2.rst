Bank route, run 2
=================

Run 1 ended with +7.3 ps of hold at FF after extraction (+6.5 ps at sign-off),
which leaves too little for the 4 to 6 ps that flat timing of the assembly
takes off hold inside a block. This run looked for the cause and changed the
flow. The RTL was the same as in run 1 apart from small fixes of the same day,
with 32 stash entries.

Cause
-----

We first raised ``HOLD_SLACK_MARGIN`` from 10 to 15 ps. Global route then
reported +15.0 ps at FF after its repair, yet the extracted bank came out at
+7.3 ps again, on the same path: the scan input of the ring chain through its
port buffer, which repair had sized to a delay cell::

    Startpoint: scan_in[1] (input port clocked by ring_clk)
    Endpoint: u_ring_node.ring_out[4]$_DFF_P_
       Cap   Slew  Delay   Time   Description
       4.1   35.6   23.6   52.3 v input65/Y (HB1xp67_ASAP7_75t_R)
                               7.3   slack (MET)

The same path timed on the global routes gave 6.6 fF and 31.0 ps at that
cell, and +18.7 ps of slack. The estimate gives short nets more capacitance
than extraction finds, so a path that hold repair leaves just past its margin
on estimated wires can lose several ps once routed. A larger margin only adds
hold cells everywhere (884 to 1,111) and does not reach such a path.

Fix
---

The detailed route stage now extracts the routed bank (``drt_post.tcl``). If
any endpoint is under ``ROUTE_HOLD_MARGIN`` at either corner, hold repair runs
with the HB cells freed, the nets of new, resized and moved cells lose their
wires, and the router completes them incrementally. We tried two margins on
the routed bank of the 15 ps run::

    margin 15: [INFO RSZ-0046] Found 13 endpoints with hold violations.
               Hold repair on the routes: 625 cells added, 1412 nets routed again
    margin 10: [INFO RSZ-0046] Found 1 endpoints with hold violations.
               Hold repair on the routes: 317 cells added, 772 nets routed again

Hold repair also pads endpoints that already meet the margin, so a single
endpoint brought 317 cells. We therefore set both margins to 10 ps. The
earlier stages repair to 10 ps on estimates, and the routed check adds cells
only when extraction finds an endpoint under 10 ps. Both routed repairs
finished with no router violation.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 10 6 10 16 6 22

   * - Run and stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area
   * - run 1, final (margin 10)
     - +105.1
     - 0
     - +7.3
     - 7 edges, 1 track each
     - 0
     - 2,309 um²
   * - margin 15, final
     - +115.1
     - 0
     - +7.3
     - 5 edges, 1 track each
     - 0
     - 2,325 um²
   * - margin 15, routed check at 15, detailed route
     - +115.4
     - 0
     - +16.9
     - 5 edges, 1 track each
     - 0
     - +0.6% in the check
   * - margin 15, routed check at 10, detailed route
     - +115.4
     - 0
     - +16.0
     - 5 edges, 1 track each
     - 0
     - +0.3% in the check

WNS is setup at SS and hold is at FF, both on extracted parasitics. Overflow is
that of global route after its repair, where every edge over its adjusted
capacity still had free tracks. The two routed checks were run to the end of
detailed route only; the bank of run 3 went through the chosen settings to
sign-off.
