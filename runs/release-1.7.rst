release-1.7: the port registers' reset (releases 1.7 and 1.8)
==============================================================

Release 1.6 gated each ready output with the core reset synchronizer's output,
so the readies fall from the assertion of ``rst_n``. Its port registers were
still cleared by the same output at the first ``clk`` edge after the
assertion. Timed on release 1.6's routed top, that clear reaches them sooner
than a ready's fall reaches a requester within the constraints' output delay:
for ``rst_n`` falling late in a cycle, a requester can take a ready as high at
an edge at which the register that should take its transfer is cleared, and
the transfer it counts as accepted is lost. The locked bench, which runs
without delays, cannot see this. Release 1.1's RTL, with the requirements'
memory plan, had no release with any part of the mend.

Releases 1.7 and 1.8 reset the registers that take a transfer at a port (the
lookup, update and read-complete port registers, and the release request's
valid, buffer and busy registers) one edge later, from ``core_rst_n``
(``eco3/rtl.patch``, after release 1.6's patch). The change is made on release
1.6's routed top as a metal-only change on its spare cells
(``flow/rru_top/eco3.tcl``, flow variant ``eco3``). Release 1.7 finishes it
around release 1.5's bank; release 1.8 finishes the same changed database
around release 1.4's bank (flow variant ``plan``), on release 1.1's RTL.

Test first
----------

``make reset-window`` (``scripts/reset_window.tcl``) was written before the
mend and run on release 1.6's top, its bad input. At SS::

    MISS  SS lkup_req_ready: for rst_n falling 443.5 to 1061.0 ps before an edge, lkup_lpn_port[24]$_SDFF_PP0_ can be cleared at the edge while the ready can still be taken as high
    MISS  SS upd_ready: for rst_n falling 453.0 to 1005.9 ps before an edge, upd_data_port[17]$_SDFF_PP0_ can be cleared at the edge while the ready can still be taken as high
    MISS  SS rdc_ready: for rst_n falling 498.7 to 1027.4 ps before an edge, rdc_buf_port[4]$_SDFF_PP0_ can be cleared at the edge while the ready can still be taken as high
    MISS  SS rls_req_ready: for rst_n falling 487.7 to 1036.7 ps before an edge, release_buf[0]$_SDFF_PP0_ can be cleared at the edge while the ready can still be taken as high

The release build below ran it at SS; in the session's own build the same
check at FF gave 212.2 to 818.9 ps (lookup), 227.7 to 767.9, 250.3 to 776.8
and 246.4 to 781.7 ps. The first figure of each span is where a clear may be
captured (the end of the register's hold window), the second where the ready
is surely seen low. Release 1.6 keeps this fault: its row
``reset_window:rru_top_eco2`` stands in ``signoff/pending``, and ``make
reset-window`` requires it there and requires the check to miss at all four
ports of release 1.6's top. Release 1.1's RTL had no release with either
half of the mend: its configurations fail six bench runs each (their rows in
``signoff/pending``, run release-1.6).

Release build
-------------

``make eco3 SIGNOFF_RECORD=--record`` ran from a clean checkout of commit
fbe1f70 with an empty ``build/`` in 46 minutes 44 seconds, exit 0 (8 threads
for layout, signoff 1.6d, with CI running beside it for its first 17
minutes). It built releases 1.0, 1.3, 1.4, 1.5 and 1.6 again, made the
change, wrote both tops' views, signed off the four configurations and ran
the releases' own checks. The routed DEF of the changed top is byte for byte
the one that the session's own build had made. The record is commit
997ceea::

    SIGNOFF PASS rru_bank_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rru_bank_plan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top_plan: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` at commit 997ceea in the same build, each bank
before its top, the two releases side by side::

    SIGNOFF PASS rru_bank_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_plan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_plan: 31 passed; not applicable: antenna, rebuilt, faults

Each passed ``record`` with 25 of 25 items. The banks took 7 minutes 52
seconds and 7 minutes 34 seconds, the tops 18 minutes 59 seconds and 18
minutes 29 seconds.

A first release build, from commit c4f8d5d, signed off ``rru_bank_eco3`` and
``rru_top_eco3`` but failed ``rru_bank_plan``: ``make eco3`` never made
release 1.8's tree, which the session's own build had made by hand, so
design, bench and every check that reads the tree found no files. ``plan-top``
now makes the tree first (commit 4f4438a).

The change
----------

The change list that the stage writes (the 145 lines of moved gate inputs
left out)::

    release: _06553_/B from spare_g12_aoi22 and spare_g03_inv1 (AOI22x1_ASAP7_75t_L, INVx1_ASAP7_75t_L), in place of _06552_'s output
    eco3_core_rst_n_west_0: spare_g00_buf0 (BUFx2_ASAP7_75t_L) from net1910, 66.4 um from its driver, to 22 gate inputs
    eco3_core_rst_n_west_1: spare_g00_buf1 (BUFx2_ASAP7_75t_L) from net1910, 66.2 um from its driver, to 21 gate inputs
    eco3_core_rst_n_east_0: spare_g12_buf1 (BUFx2_ASAP7_75t_L) from net1939, 65.0 um from its driver, to 21 gate inputs
    eco3_core_rst_n_east_1: spare_g12_buf0 (BUFx2_ASAP7_75t_L) from net1939, 64.7 um from its driver, to 21 gate inputs
    eco3_core_rst_n_east_2: spare_g01_buf1 (BUFx2_ASAP7_75t_L) from net1939, 64.6 um from its driver, to 21 gate inputs
    eco3_core_rst_n_east_3: spare_g01_buf0 (BUFx2_ASAP7_75t_L) from net1939, 64.3 um from its driver, to 21 gate inputs
    eco3_core_rst_n_east_4: spare_g03_buf1 (BUFx2_ASAP7_75t_L) from net1939, 62.3 um from its driver, to 18 gate inputs

On release 1.6's top the synchronizer's buffer tree has 218 gate inputs (read
in the session's own build). 145 reach
only the 145 registers that take transfers: 140 AND2s of data bits, the AND3s
of the three port valids, and the release's AND3 (request accepted) and AO32
(busy next). The AO32's output also feeds the NOR2 in front of
``rls_ready_flag``; that NOR2 input now takes the busy term from a spare AOI22
of the same four signals and a spare INV, so the flag keeps its function
(sign-off's ``equiv`` and ``rtl`` passed on the result). The other 73 inputs
(the response outputs, the grant, the ready flags, ``core_rst_n`` itself and
release 1.6's four NAND2s) stay. Nine spares were taken, 30 nets lost their
wires and were routed again, and the route ended with no marker. ``frozen``
passed 7 of 7 items against release 1.6's routed DEF (release 1.7) and 8 of 8
against release 1.4's with the four renamed flag registers allowed (release
1.8). Its figures: release 1.7 against release 1.6, 0 cells added, removed,
resized or moved and 31 nets routed again; release 1.8 against release 1.4, 4
added and 4 removed (the flag renames of release 1.6), 0 resized, 0 moved,
50 nets routed again.

.. image:: release-1.7-west.png

.. image:: release-1.7-east.png

The west edge (lookup port) and the east edge (update, read-complete and
release ports): cells in grey, spare cells in pink, the spares that the change
took in red, the gates whose reset input moved in blue, the ready pins in
black.

Reset window
------------

``make reset-window`` on the changed top, with each release's views (the two
tops' netlists and SPEF are the same)::

    window SS lkup_req_ready ready low for t >=  1061.2 ps; first register clear for t >  1596.1 ps (lkup_lpn_port[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +534.9 ps
    window SS upd_ready      ready low for t >=  1006.4 ps; first register clear for t >  1596.1 ps (upd_data_port[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +589.6 ps
    window SS rdc_ready      ready low for t >=  1027.8 ps; first register clear for t >  1596.1 ps (rdc_bank_port[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +568.3 ps
    window SS rls_req_ready  ready low for t >=  1037.8 ps; first register clear for t >  1596.1 ps (release_buf[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +558.3 ps
    window FF lkup_req_ready ready low for t >=   819.0 ps; first register clear for t >  1398.1 ps (lkup_lpn_port[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +579.2 ps
    window FF upd_ready      ready low for t >=   768.2 ps; first register clear for t >  1398.1 ps (upd_data_port[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +629.9 ps
    window FF rdc_ready      ready low for t >=   777.0 ps; first register clear for t >  1398.1 ps (rdc_bank_port[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +621.1 ps
    window FF rls_req_ready  ready low for t >=   782.2 ps; first register clear for t >  1398.1 ps (release_buf[0]$_SDFF_PP0_, through core_rst_n$_DFF_P_); margin  +616.0 ps

t is how long before an edge ``rst_n`` falls, the edge taken at the ports'
reference register as the constraints take it. No register that takes a
transfer is reached from ``rst_n`` without a register between any more: the
first clear comes one edge later, through ``core_rst_n``, for an assertion at
least 1,596.1 ps (SS) or 1,398.1 ps (FF) before an edge, while every ready is
surely low from 1,061.2 ps (SS) and 819.0 ps (FF). Each ready is surely low
within one period, which bounds clears through more registers.

Figures
-------

.. list-table:: Release 1.6 against releases 1.7 and 1.8
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.6 (run release-1.6)
     - Release 1.7
     - Release 1.8
   * - reset window, tightest port
     - misses at every port (SS: 443.5 to 1,061.0 ps)
     - +534.9 ps (SS), +579.2 ps (FF)
     - the same top
   * - top setup and hold slack in sign-off
     - +142.6 ps and +12.6 ps
     - +104.6 ps and +12.6 ps
     - +104.6 ps and +12.6 ps
   * - flat timing, setup and hold
     - not run
     - +83.4 ps and +10.0 ps
     - +52.2 ps and +10.4 ps
   * - taps: spread, insertion, skew at SS
     - not run
     - 1.7 ps, 430.7 ps, 35.6 ps
     - 1.7 ps, 431.3 ps, 41.6 ps
   * - top drop, worst rail
     - 1.35%
     - 1.35%
     - 1.43%
   * - power of the block at the workload
     - 291.2 mW
     - 291.2 mW
     - 308.8 mW
   * - bank
     - release 1.5's: +42.1 ps and +9.8 ps, 35.8 mW, drop 0.42%
     - the same
     - release 1.4's: +53.0 ps and +10.5 ps, 38.0 mW, drop 0.31%
   * - top coverage; mutants, all and control
     - 100%; 28 of 30 and 16 of 20
     - 100%; 28 of 30 and 16 of 20
     - 100%; 28 of 30 and 16 of 20

The top's setup slack fell by 38.0 ps: the worst path is the release
request's valid into ``release_busy``, whose hold buffer now drives the spare
AOI22 beside the AND3 (its slew rose from the added load). Release 1.7's top
survivors are 13, 28, 93, 98, 101 and 108, release 1.6's; release 1.8's are
the same changes with 28 numbered 29. The bank configurations' survivors are
7, 22 and 107 (release 1.7) and 7, 22 and 106 (release 1.8), as in releases
1.5 and 1.4.

Own checks
----------

In the same run: both tops' views passed their checks; scan shift kept all 18
chains intact on each changed top's final netlist with its bank's netlist; the
four-state check found every control output known after reset on the same
netlists; flat timing of all eight placements and the tap report passed for
each release; the reset window passed on both and missed on release 1.6's
top, as above.

Not run
-------

The spare checks were not run on the changed top, whose seventeen used spares
now drive nets and would fail the open-output and tie checks by design. The
port budgets were not derived again: the banks, their budgets and the clock
tree are unchanged. The full-stash window's proof was not run again: its model
of the top takes one reset from power-up and the mend changes only which
reset clears the port registers. No simulation with delays was run; the
reset window is a timing argument from sta's delays. The whole ``make
signoff`` was not run again.

CI
--

``.ci/run`` on a clean clone of commit 9e83a98 with an empty HOME: "All CI
checks passed" in 15 minutes 39 seconds (at fbe1f70, beside the release
build, in 17 minutes 1 second), with the
bench, coverage and mutants of ``rru_bank_eco3`` and ``rru_bank_plan`` on
their mended trees. A first CI run, at c4f8d5d with six function runs side
by side, lost release 1.0's bench and coverage to an error of the sign-off
command itself (FileNotFoundError, with no traceback left), and stopped on
release 1.6's pending row, whose key sign-off refused; the same bench alone
passed as expected. The row's key was changed and the two new function runs
follow two of the others (commits f1121dc and fbe1f70).
