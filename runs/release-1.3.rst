release-1.3: the compact derivative
===================================

Release 1.3 is release 1.1 laid out again with the bank at 70% utilization
in a smaller outline, the same pins in the same order on the same edges
("Kilwinning-RRU specification, The compact derivative"). The bank's layout
was settled in run compact-1 and the assembly and the bank's port budgets in
run compact-2. This record holds the build that made the release's figures
and the release runs.

Build and record
----------------

``make compact SIGNOFF_RECORD=--record`` ran from a clean checkout of 4ab6271
with an empty ``build/`` from 16:18 to 16:49 (31 minutes, 8 threads). It
rebuilt release 1.0's bank and top, whose routed DEFs the derivative takes its
pins and its ``frozen`` start from, then both levels of the derivative from
synthesis of the patched tree, their views, sign-off of both configurations
and every own check of the derivative::

    SIGNOFF PASS rru_bank_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rru_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record
    Budget cover: every port set within its budgets, and every path through the bank ports met
    Flat timing inputs, budget derivation, readback and cover failed on each bad input

Its main figures were committed as 200c34f, the record commit of release 1.3.
The layouts came out cell for cell as those of the fourth assembly of run
compact-2 (1,534 hold cells in the bank and 1,059 in the top in both).

Release 1.0's bank and top, rebuilt inside the same ``make compact``, came
out byte for byte as in the whole ``make signoff`` of 5a3f80d (run
release-1.2): DEF, netlist, LEF and Liberty, the GDS differing only in its
time stamps. The scripts, constraints and settings of releases 1.0 to 1.2
did not change; the placed-design and floorplan checks that they share gained
the derivative's option and gave the same output on releases 1.0 and 1.2's
databases.

Release runs
------------

``signoff run --release`` then ran on both configurations at the record
commit 200c34f, in the same build, side by side (bank with 4 jobs, top with
8, while CI ran beside them)::

    PASS  frozen       2 of 2 items passed, 91 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rru_bank_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 88 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS rru_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

The bank's run took 12 minutes and the top's 18. The mutant draws left the
same survivors as release 1.2's: 7, 22 and 106 in the bank's configuration
(28 of 30 and 19 of 20 caught, one mutant proved equivalent), which ``make
check-mutant-cases`` catches, and 13, 29, 93, 99, 102 and 109 in the top's
(28 of 30 and 16 of 20), which the design review lists with their reasons.
``.ci/run`` passed on a clean clone of c94a83e with an empty HOME in 13
minutes, and again on one of ead2725 in 14.

Release 1.1 against the derivative
----------------------------------

Release 1.1's figures are those of runs release-1 and eco-1 (its bank is
release 1.0's with the ECO's cones, and its top release 1.0's), and the row
density and global route of release 1.0's bank were read again on its
rebuild in the whole sign-off of 5a3f80d (run release-1.2). Every figure of
the derivative is from the build above, sign-off's unless marked "flow".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 1.3
   * - bank die
     - 107.406 x 107.460 um, 11,541.8 um²
     - 96.120 x 96.120 um, 9,239.1 um² (goal 9,350)
   * - die
     - 461.646 x 237.060 um, 109,437.8 um²
     - 416.502 x 214.380 um, 89,290 um² (goal 90,300)
   * - bank utilization at global placement, routed
     - 56.28%, 58.17%
     - 70.62%, 72.76%
   * - bank row density at global placement, routed
     - 37.61%, 40.60%
     - 55.46%, 59.44%
   * - bank global-route overflow, tightest area (flow)
     - 0 tracks, 97%
     - 7 tracks on M2, M4 and M5, 104% at (47.9, 35.3) um
   * - detailed-route violations, bank and top (flow)
     - 0 and 0
     - 0 and 0
   * - bank setup and hold slack, worst mode and corner
     - +36.3 ps and +13.9 ps
     - +18.8 ps (``scan_in[0]``) and +10.1 ps
   * - top setup and hold slack
     - +143.5 ps and +15.7 ps
     - +142.3 ps and +15.2 ps
   * - flat timing, setup at SS and hold at FF, every mode
     - +93.7 ps and +13.9 ps
     - +87.1 ps and +10.0 ps
   * - TNS, each level and flat
     - 0
     - 0
   * - hold cells, share of cell area, bank and top
     - 4.93% and 5.60%
     - 3.41% and 6.82%
   * - SLVT cells, bank and top
     - 0 and 0
     - 0 and 1
   * - insertion, tap spread, skew at SS
     - 453.5 ps, 1.5 ps, 27.0 ps
     - 432.4 ps, 3.8 ps, 40.7 ps
   * - tap spread and skew at FF
     - 1.1 ps and 24.4 ps
     - 3.1 ps and 26.1 ps
   * - static drop, bank (share)
     - 0.45% (1.5%)
     - 0.31% on VDD, 0.25% on VSS (1.0%)
   * - static drop, top (share)
     - 1.13% on VDD, 1.31% on VSS (1.5%)
     - 1.26% on VDD, 1.43% on VSS (2.0%)
   * - power at the workload's activity, TT
     - bank 37.8 mW, block 307.7 mW
     - bank 37.9 mW, block 308.1 mW
   * - hot bank, lowest of 16 streams
     - 0.935 updates, 0.7875 lookups per cycle
     - 0.935 updates, 0.7875 lookups per cycle
   * - mutants caught, bank and top configurations
     - 93.3% and 95%, 93.3% and 80%
     - 93.3% and 95%, 93.3% and 80%

The bank's setup margin fell by 17.5 ps and its hold margin by 3.8 ps. Its
worst path in sign-off is the scan input into the first chain flop. The top's drop rose by 0.13 points on VDD and 0.12 on VSS, to 1.43%
on VSS against the plan's estimate of about 1.46% for 35 stacks a bank
instead of 39 (design review C1), and stays under its 2.0% share. All drop figures rest on the SRAMs' typical-only
views and are estimates.

The released bank's worst setup path in each class that the plan named,
read at SS on the flow's extraction with the layout constraints (scan ports
at 40% of the period, so sign-off's ``func`` reading of ``scan_in[0]``, +18.8
ps, is tighter)::

    scan input port                     185.2 ps  scan_en -> u_ring_node.address[2]$_DFFE_PP_/SE
    scan output port                    461.1 ps  u_stash.g_entry[21].entry_word[27]$_DFF_P_/QN -> scan_out[0]
    lookup into descriptor read         190.1 ps  bucket_word[234]$_DFF_P_/QN -> u_desc.g_regfile[1].u_regfile.u_macro/raddr_in[5]
    compare into stage 5                 90.5 ps  u_queue.valid[0]$_DFF_P_/QN -> compare_entry[9]$_DFF_P_/D
    bucket write data                    83.5 ps  bucket_word[66]$_DFF_P_/QN -> g_half[0].u_ram.u_macro/wd_in[1]
    count update                         81.3 ps  u_count.u_regfile.u_macro/rdata_out[25] -> u_count.high_counts[9]$_DFF_P_/D
    release chain in                    125.5 ps  chain_in_buf[4] -> token_buffer[4]$_DFF_P_/D
    release chain out                   217.2 ps  u_release.buffer[6]$_DFFE_PP_/QN -> chain_out_buf[6]
    response merge (result ports)       328.5 ps  rslt_slc[23]$_SDFF_PP0_/QN -> rslt_slc[23]
    stash clock gates                    81.7 ps  bucket_word[66]$_DFF_P_/QN -> u_stash.g_entry[19].u_gate.u_cell/ENA

.. image:: release-1.3.png
   :width: 520px

.. image:: release-1.3-bank.png
   :width: 320px

Whole sign-off
--------------

A whole ``make signoff`` from a clean checkout of 903d0c2 with an empty
``build/``, without ``--record``, ran from 17:11 to 18:57 (106 minutes). It
rebuilt releases 1.0, 1.1, 1.2 and 1.3 and gave SIGNOFF PASS on all eight
configurations, with ``record`` at 25 of 25 on each, and every own check
with its bad inputs passed::

    SIGNOFF PASS rru_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rru_bank_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rru_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

The budget check's floor on ``chain_in`` (design review D3) came after that
commit. In the same build at d4f679e, ``make compact-port-budgets`` passed
with it and ``make compact-flat-faults`` failed the copy with ``chain_in`` at
540 ps, as it must.

Left open
---------

- The bank's tightest path in sign-off is the scan input into its first
  chain flop (+18.8 ps). The count update, the bucket write data and the
  stash clock gates follow at about +81 to +84 ps by the flow.
- Sign-off's drop check could not run on the placed levels, so both drops
  were read only once routed.
- The port budgets keep the stricter of the values committed and derived, so
  they hold for the assemblies laid out here. The top is still timed against
  the bank's Liberty views and not against the budgets, so another top layout
  can move a group's outside delay again (by up to 60 ps between assemblies
  of run compact-2).
