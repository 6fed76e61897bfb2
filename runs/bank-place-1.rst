Bank placement, run 1
=====================

The first placement of the hash bank, from the bank RTL at commit faca508. We
ran synthesis and the bank flow through detailed placement (``make
bank-place``), then the CI checks (``bank-check``, ``bank-equiv``,
``bank-floorplan-check``) and the placed reports (``bank-report``,
``bank-picture``). Timing is at the slow corner only, with ideal clocks, 5%
derates and 35 ps of setup uncertainty. The SRAM and regfile views are typical
only, so every figure on a macro path is an estimate.

.. image:: bank-place-1.png
   :width: 450

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 10 22 10 12

   * - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - detailed placement (timing at global placement)
     - +132.7
     - 0
     - not timed
     - none (global route of the placed bank)
     - not run
     - 5,727

The area counts cells, taps and macros in a core of 100.93 x 100.98 um.

.. list-table:: Plan against this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan (specification, Bank size)
     - This run
   * - cells after synthesis
     - about 24,000
     - 11,069, of which 3,287 registers
   * - standard cells at global placement
     -
     - 11,935 (2,303 LVT, 9,632 RVT, no SLVT) and 1,799 taps
   * - cell area with scan flops
     - 3,550 um² (estimate)
     - 1,991 um² before placement, 2,070 um² after it
   * - core
     - 113 x 113 um
     - 100.93 x 100.98 um
   * - utilization at global placement
     - 56%
     - 56.20%
   * - worst slack at global placement
     - no worse than -59 ps
     - +132.7 ps

The bank came out at less than half of the planned cells. The outline follows
the netlist, so the bank is 101 um on a side instead of 113, and the die and
the top floorplan, which assume 113 um banks, need the new size. The cell area
grew by 3% in global placement through its own sizing and buffering, which the
outline does not foresee and which stays inside the 1 point that the floorplan
check allows.

Timing
------

The worst setup path at global placement is in the count pipeline, and the
worst ones after it are in the stash's use flags::

    max_delay/setup group clk
    Endpoint                                              Required  Actual   Slack
    u_count.high_counts[9]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  1109.83  977.09  132.74 (MET)
    u_stash.used[2]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)       1100.62  967.02  133.60 (MET)
    u_stash.used[4]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)       1101.10  962.92  138.18 (MET)

The bucket-to-descriptor path of design review R9 takes two cycles. The SRAM
to the bucket word registers leaves 860.8 ps (arrival 251.7 ps, most of it the
SRAM's 239.8 ps clock to output). The word registers through the eight-way
compare to the descriptor read address leave 451.8 ps::

    bucket_word[191]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)            106.355  106.355 v
    ... 14 cells of compare and select ...
    rebuffer933/Y (BUFx2_ASAP7_75t_R)                             82.794  625.830 ^
    u_desc.g_regfile[1].u_regfile.u_macro/raddr_in[6]             13.338  639.168 ^
                                                                          451.832   slack (MET)

The placer put both halves of the compare in the middle of the bank rather
than beside their SRAMs. With 450 ps to spare on that path we left it so and
added no region.

Congestion
----------

.. image:: bank-place-1-congestion.png
   :width: 350

The estimated congestion (RUDY) is highest in a band at mid height, where the
two SRAM halves' buses meet the compare. A global route of the placed bank on
M2 to M5 found no edge over its capacity.

Fixes before this run
---------------------

Trial runs on the working RTL of the same day found three faults in the
scripts, and the run above has the fixes:

* The floorplan step repaired timing on wire-load estimates before anything
  was placed. It resized 3,373 gates and brought in ``INVxp33``, a cell the
  flow bars. We skip that repair (``REMOVE_ABC_BUFFERS = 1``), because global
  placement removes the synthesis buffers and repairs on placed wires anyway.
* The strips that keep room for hold cells at the macro pins were blockages
  both soft and partial, which a DEF cannot hold, so the DEF could not be read
  back. They are now soft blockages of the full size.
* The inverter at the end of the odd scan chain had its supply pins open,
  which the supply check caught. The stitching now ties it to VDD and VSS.

Checks
------

Every check passed on this run. Each was also seen to fail once, on copies of
the constraints or of a placed database from a trial run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Failing check
   * - output delays of the result bus removed
     - unconstrained endpoints (43) and check_setup (43 outputs without delay)
   * - a port delay on ``core_reset_n``, which does not exist
     - constraint names
   * - a descriptor regfile moved onto the other, or the count regfile turned
       R90
     - macro status and orientation, macro overlaps, legal placement
   * - one cell's VSS left open, and the vias over one SRAM removed
     - supply pins, grid VDD and VSS
   * - top layer M7 and 50% utilization in the settings, ``clk`` on the south
       edge, the east SRAM mirrored, chain 0 cut, one hold strip removed
     - nine misses of the floorplan check
   * - a fifth of the cells removed
     - utilization (52.65%)
   * - ``scan_out[1]`` moved onto the first stage of the request synchronizer
     - scan chain end, scan coverage
   * - one inverter of the placed netlist made a buffer
     - equivalence (not equivalent, first at ``rslt_buf[4]``)

The placed netlist is equivalent to the RTL with ``scan_en`` at 0. The scan
chains are 3,239 flops on ``clk`` and 48 on ``ring_clk``. Each passes its
input through unchanged, the first with an inverter at its end since it has an
odd number of flops, and the two synchronizer pairs of the status crossing
stay next to each other on their chains.

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step (6 threads)
     - Wall time
   * - synthesis and equivalence reference
     - 8 s
   * - floorplan to detailed placement, DEF and netlist
     - 43 s (global placement 9 s)
   * - placed checks, both modes
     - 5 s
   * - equivalence
     - 8 s
   * - floorplan check
     - 2 s

Not run or not checked
----------------------

Hold, the clock tree and routing were not run, and only the slow corner was
timed. The bank port budgets (40% of the period on each side) are starting
figures until flat timing of the assembly rebudgets them. Sign-off's early run
on ``3_place.def`` was made with a local configuration that adds these port
budgets, because the project has no bank sign-off configuration yet: taps,
exceptions, constrained and sdc passed. No scan shift simulation was run on the
stitched chains.
