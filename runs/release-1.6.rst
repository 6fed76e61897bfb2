release-1.6: the core-reset mend
================================

The locked testbench now judges every ready at the first ``clk`` edge after
``rst_n`` falls. The top of releases 1.0 to 1.5 keeps its four ready flags in
registers with a synchronous reset on the core reset synchronizer's output,
so at that edge the readies are still high, the handshakes complete, and the
port registers are cleared by the same edge: each transfer offered there is
accepted and lost. Before the mend, ``rru_top --only
lock,design,bench,coverage,mutants,gatesim`` on release 1.0 gave 10 of 16
bench items (the runs ``core_reset``, ``ring``, ``random +seed=7``,
``hotbank+slots``, ``allones+delete_after_drop`` and
``release+release_fence+retain_rule`` failing with "ready high at the first
edge of core reset: lookup 1 update 1 read complete 1 release 1"), coverage
and mutants stopped on the same finding, and 12 of 24 netlist runs.

Release 1.6 gates each ready output with the synchronizer's output, which the
assertion clears at once (``eco2/rtl.patch``), and makes the change on release
1.4's routed top, which release 1.5 keeps, as a metal-only change on its spare
cells (``flow/rru_top/eco2.tcl``, flow variant ``eco2``). The bank is release
1.5's as it stands.

Release build
-------------

``make eco2 SIGNOFF_RECORD=--record`` ran from a clean checkout of commit
a3b7158 with an empty ``build/`` in 28 minutes 40 seconds (8 threads for
layout, signoff 1.6d). It built releases 1.0, 1.3, 1.4 and 1.5 again, made the
change, wrote the top's views, signed off both configurations and ran release
1.6's own checks. The locked limits' rsync changed nothing but dates. The
record is commit 832b908::

    SIGNOFF PASS rru_bank_eco2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run --release`` at commit 832b908 in the same build::

    SIGNOFF PASS rru_bank_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Each passed ``record`` with 25 of 25 items. The bank took 5 minutes 3 seconds
and the top 12 minutes 16 seconds, the top's ``levels`` check on the bank's
run just before it.

The change
----------

The change list that the stage writes::

    lkup_req_ready: flag register renamed lkup_ready_flag$_SDFF_PP0_, flag net182 from _04399_, copy net1024 from rebuffer1026 (6 buffers from the synchronizer, 51.4 um away), spare_g00_nand20 and spare_g00_inv1 into hold3249
    upd_ready: flag register renamed upd_ready_flag$_SDFF_PP0_, flag net276 from _04401_, copy net1992 from load_slew1994 (6 buffers from the synchronizer, 42.2 um away), spare_g12_nand23 and spare_g12_inv1 into hold3121
    rdc_ready: flag register renamed rdc_ready_flag$_SDFF_PP0_, flag net240 from _04400_, copy net1992 from load_slew1994 (6 buffers from the synchronizer, 41.9 um away), spare_g12_nand22 and spare_g12_inv0 into hold2741
    rls_req_ready: flag register renamed rls_ready_flag$_SDFF_PP0_, flag net259 from _04398_, copy net1992 from load_slew1994 (6 buffers from the synchronizer, 41.6 um away), spare_g12_nand21 and spare_g01_inv1 into hold2775

Eight spare cells were taken (four NAND2, four INV, from groups 00, 12 and
01), 19 nets lost their wires and were routed again by incremental global
route and detailed route, and the route ended with no marker. Sign-off's
``frozen`` check against release 1.4's routed DEF passed 8 of 8 items
(ports, pins, pin order, outline, placement, base layers, clock tree), with
the four flag registers' new names allowed in placement and clock tree; its
figures: 4 cells added and 4 removed (the renames), 0 resized, 0 moved, 23
nets routed again.

.. image:: release-1.6-west.png

.. image:: release-1.6-east.png

The west edge (``lkup_req_ready``) and the east edge (``upd_ready`` at the
bottom, ``rdc_ready`` and ``rls_req_ready`` side by side above it): cells in
grey, spare cells in pink, the spares that the change took in red, the flag
registers in blue, the ready pins in black.

Two things were found and fixed before the release build, in the session's
own build:

- With the tree's last copy of the synchronizer's output beside each port,
  ``rst_n`` reached ``rls_req_ready`` in 681.9 ps at SS, 10.9 ps over the
  constraints' bound (1176 ps less the 470 ps output delay and the
  uncertainty). The copy is now the one with the fewest buffers before it
  within 60 um of the NAND2, two stages earlier on the east edge.
- With the flag registers still named after the ports, sign-off's ``rtl``
  check failed the reset of ``core_sync_n`` (1 of 1500 registers) against the
  mended RTL, also with release 1.4's unchanged netlist, while release 1.4's
  own configuration passed 1504 of 1504; the port names are the gated outputs
  in the mended RTL. The change now renames the four registers as the RTL
  names them, and ``rtl`` passes 6 of 6.

A first sign-off of the top in that build also failed ``levels``: a make of
release 1.5's bank views between the bank's sign-off and the top's wrote the
bank's GDS again with new bytes. ``make eco2`` builds those views once,
before the change and both sign-off runs.

Figures
-------

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.5 (run release-1.5)
     - Release 1.6
   * - ready outputs at the first edge of a core reset
     - the flags, still high; the locked bench fails six runs
     - low; every bench run passes at both levels and on the netlists
   * - top setup and hold slack in sign-off
     - +143.8 ps and +12.6 ps
     - +142.6 ps and +12.6 ps
   * - top drop, worst rail
     - 1.35%
     - 1.35%
   * - power of the block at the workload
     - 291.2 mW
     - 291.2 mW
   * - top coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - top mutants, all and control
     - 28 of 30 and 16 of 20
     - 28 of 30 (93.3%) and 16 of 20 (80%)
   * - bank (``rru_bank_eco2``)
     - +42.1 ps and +9.8 ps, 35.8 mW, drop 0.42%
     - the same layout and views; +42.1 ps and +9.8 ps, 35.8 mW, drop 0.42%

The top's survivors are 13, 28, 93, 98, 101 and 108: release 1.5's six
changes, with 99, 102 and 109 now numbered 98, 101 and 108. The bank
configuration's are 7, 22 and 107, as in release 1.5.

Reset paths
-----------

``make eco2-reset-paths``, in sta with clear arcs on, on the views' SPEF::

    reset path SS lkup_req_ready  496.0 ps from rst_n to the pin, slack  115.0 ps against the bound
    reset path SS upd_ready       500.9 ps from rst_n to the pin, slack  170.1 ps against the bound
    reset path SS rdc_ready       522.4 ps from rst_n to the pin, slack  148.6 ps against the bound
    reset path SS rls_req_ready   531.7 ps from rst_n to the pin, slack  139.3 ps against the bound
    reset path SS lkup_valid_port  677.8 ps from rst_n to the port register's D
    reset path SS upd_valid_port  653.1 ps from rst_n to the port register's D
    reset path SS rdc_valid_port  728.2 ps from rst_n to the port register's D
    reset path SS release_valid   730.6 ps from rst_n to the port register's D
    reset path FF lkup_req_ready  253.9 ps from rst_n to the pin, slack  357.1 ps against the bound
    reset path FF rls_req_ready   276.7 ps from rst_n to the pin, slack  394.3 ps against the bound

On release 1.4's top, its bad input, the check missed on all four readies
("no timed path from rst_n"). With the output delays of the constraints (530
ps for ``lkup_req_ready``, 470 ps for the others) a requester sees every ready
low at an edge once ``rst_n`` fell at least 1,026.0 ps before it at SS
(496.0 + 530). Where ``rst_n`` falls later in the cycle, the requester can
still take a ready as high at that edge and the transfer is lost; this window
is worked out from the two delays and was not simulated with delays.

Own checks
----------

In the same run: the top's views passed their checks, scan shift kept all 18
chains intact on the changed top's final netlist with release 1.5's bank
netlist, and the four-state check found every control output known after
reset on the same netlists.

Older releases
--------------

Their RTL stays as released, so their configurations keep the six bench
runs, coverage, mutants and the netlist runs on the pending list. This
session ran ``--only lock,bench,coverage,mutants,gatesim`` (or the function
checks alone) on ``rru_top``, ``rru_bank``, ``rru_bank_eco1``,
``rru_top_eco1``, ``rru_bank_1ghz``, ``rru_top_1ghz``, ``rru_bank_compact``,
``rru_top_compact``, ``rru_bank_spare``, ``rru_top_spare``, ``rru_bank_wide``
and ``rru_top_wide``, after building releases 1.1 and 1.2's layouts for their
netlist runs. The grade's first run failed: at 1.000 ns its random run's core
reset comes where no ready is high, so sign-off found nothing under the two
grade rows of ``random +seed=7`` and asked for them to go. With those rows
removed, all twelve were OPEN on exactly the listed checks. No whole sign-off
of those configurations was run again. ``rru_top_wide``'s ``frozen`` was tried again
and refused as before ("frozen.start is the final layout itself").

Not run
-------

Flat timing, the tap report and the port budgets of release 1.6 were not run:
the bank and its budgets are release 1.5's, the clock tree is unchanged
(``frozen``), and the change touches only the top's ready outputs. The spare
checks were not run on the changed top, whose eight used spares now drive
nets and would fail the open-output and tie checks by design. The full-stash
window's proof was not run again: its model of the top is unchanged by the
mend, whose effect lies in the first cycle of a core reset, and the model
takes one reset from power-up ("Kilwinning-RRU specification, The full-stash
window").

CI
--

``.ci/run`` on a clean clone of commit cf2754e with an empty HOME: "All CI
checks passed" in 14 minutes 11 seconds, with ``rru_bank_eco2``'s bench,
coverage and mutants on the mended tree (5 of 5 run checks passed) and the
older configurations' function checks OPEN on their pending rows.
