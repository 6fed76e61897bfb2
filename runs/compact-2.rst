compact-2: the compact assembly, and the bank's port budgets
=============================================================

The compact top is release 1.1's top around the derivative's banks, in a die
of 416.502 x 214.380 um (89,290 um², goal 90,300) with release 1.0's pins
moved per edge. This record follows the four assemblies laid out in the build
of commits 34fd201 to 4ab6271, each a bank and a top from the floorplan with 8
threads, and what flat timing and the budget check (``make
compact-flat-timing compact-tap-report compact-port-budgets``) found in them.
Flat timing here reads the flow's extraction of both levels.

First top
---------

The pins came over by these offsets, with every edge in release 1.0's order::

    Compact pins: west edge moved by (0.000, -11.348) um
    Compact pins: east edge moved by (-45.144, -11.348) um
    Compact pins: south edge moved by (-22.576, 0.000) um

The placed-design check then failed on two pins, the outermost ones of the west
and east edges, which stood at 115.116 um, 12 nm above the spine's band
(99.144 to 115.104 um). Release 1.0's outermost pins stood 24 nm inside its
band, and the floorplan had moved the north bank row down by 40 nm to put its
pins on the top's tracks. A pin that the offset leaves within 24 nm of its
band's end is now moved inward by whole tracks, and the check passed. The top
routed clean with 2 tracks of global-route overflow, +150.1 ps setup and
+14.7 ps hold by the flow.

Assemblies and budgets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 12 12 24

   * - Bank built with
     - Flat setup (ps)
     - Flat hold (ps)
     - Tap spread SS/FF (ps)
     - Skew SS/FF (ps)
     - Budget check
   * - ``chain_in`` 700 ps (first top)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``chain_in`` 780 ps (design review D2)
     - +20.5
     - +11.7
     - 1.8 / 1.2
     - 52.6 / 27.4
     - credit -min: -17.8 ps at ``u_bank_7/dec_credit`` below -15
   * - credit -min -45 ps
     - +22.3
     - +11.4
     - 4.5 / 3.3
     - 63.9 / 44.7
     - update -max: 525.4 ps at ``u_bank_1/upd_data[30]`` above 500; chain_out -min: -36.3 ps below -35
   * - each group the stricter of committed and derived
     - +81.3
     - +10.2
     - 4.1 / 3.2
     - 40.6 / 25.8
     - every port set within its budgets, every boundary path met

The budgets that the bank started from were release 1.1's, derived from
release 1.0.1's assembly, with ``chain_in`` raised. The top is timed against
the bank's Liberty views, not against these budgets, so each new top used the
slack that the views showed, and a group's outside delay moved by up to 60 ps
from one assembly to the next (update: 462.1 ps in the second, 525.4 ps in the
third). Chasing the last assembly would have gone on, so each group now takes
the stricter of its committed value and the value derived from the third
assembly (largest outside delay plus 50 ps, smallest less 25 ps): update 580
ps, chain_out -65 ps, result -35 ps, status -60 ps, scan_out 900 ps, and
credit keeps -45 ps. ``chain_in`` stays at 780 ps, above the derived 660 ps,
because it must hold for a neighbour that uses its whole ``chain_out`` budget
(design review D3). With these budgets the fourth assembly met them in every
placement::

    func  update        580  495     442.1       dec_buf[8] u_bank_2 SS      0    0       65.7         upd_data[14] u_bank_5 FF     575.9       88.0
    func  chain_in      780  580     528.9       chain_in_buf[6] u_bank_4 SS 0    0       71.3         chain_in_buf[2] u_bank_3 FF  479.1       96.2
    func  chain_out     470  470     283.5       chain_out_valid u_bank_0 SS -65  -45     -16.8        chain_out_buf[3] u_bank_7 FF 479.1       78.2
    Budget cover: every port set within its budgets, and every path through the bank ports met

Flat timing of the fourth assembly by group (ps)::

    group                        check   func SS  func FF shift SS shift FF
    inside a bank                setup      81.3    489.3    974.4   1081.7
    inside a bank                hold       33.5     10.2     33.5     10.2
    inside the spine             setup     166.7    657.6    958.7   1073.7
    inside the spine             hold       39.1     15.6     39.1     15.6
    spine to bank                hold      209.4     88.0    209.4     88.0
    bank to spine                hold      134.6     61.3    134.6     61.3

The clock tree of the smaller die: insertion 424.3 ps at SS (595 ps limit),
tap spread 4.1 ps at SS and 3.2 ps at FF (25 ps), skew 40.6 and 25.8 ps
(100 ps). The reviewers' concern that the top's M8 pairs would sit on the
spine's middle (design review D1) does not apply, since the top's grid script
derives the M8 pitch from the distance between the bank rows' middle rows.

The sign-off of the bank built with ``chain_in`` at 780 ps passed every check
but ``record``, which needs a first run with ``--record``: setup +29.3 ps,
hold +8.8 ps, static drop 0.31% on VDD and 0.25% on VSS (limit 1.0%),
``frozen`` ports and pin order with no change, hot-bank rates 0.935 and
0.7875. The project's own checks of the derivative passed on the fourth
assembly (scan shift through the final netlists, the four-state reset check,
channels 7.99 to 8.04 um, hold cells 3.41% in the bank and 6.82% in the top,
SLVT 0 and 1 cells, utilization 70.62% at global placement, view checks, the
bank's Liberty against its layout, and the bad inputs of the flat checks).

Not run
-------

Flat timing with sign-off's extraction of the bank, and the sign-off of both
levels on the fourth assembly, come with the release build (run release-1.3).
