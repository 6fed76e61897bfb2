grade-1: the 1 GHz grade's layouts, from the first to the one released
======================================================================

The 1 GHz grade is release 1.1's RTL and bench laid out again at 1.000 ns as
the flow variant ``1ghz`` ("Kilwinning-RRU specification, The 1 GHz grade").
This record follows its layouts in the build of commits d656f71 to 1203c5f
(synthesis of the patched tree, both levels to GDS, the bank's sign-off and
flat timing), in the order in which each decided the next change. All layouts
ran the stock stages with 8 threads. A bank took about 2 minutes and a top
about 3, so each idea was judged on a routed database rather than at
placement. Figures named "flow" are the flow's own report of the routed
database (``report_stage.tcl`` on ``6_final.spef``). Flat timing reads the
top's flow extraction and the bank's sign-off extraction where the bank had a
sign-off run of that layout, else its flow extraction.

First layout
------------

Synthesis at 1.000 ns with LVT and RVT (SLVT barred there) gave 13,323 bank
cells and met the clock by its own estimate with 0 ps to spare. Its latest
path ran into a stash clock gate's enable, as the plan review expected (G3).
The bank closed on its first layout with SLVT open to layout repair, and the
top's placement showed the scan port paths failing first (G1)::

    bank, flow:  slow: setup WNS 53.1 ps   fast: hold WNS 12.3 ps   SLVT cells 357, 2.07%
    top at global placement (before repair):
      scan_out[0] (output)             435.00  465.35  -30.35 (VIOLATED)
      u_bank_7/scan_in[0] (rru_bank)   748.71  771.89  -23.18 (VIOLATED)
    top, flow:   slow: setup WNS 19.2 ps   fast: hold WNS 15.5 ps

Sign-off of that bank failed on three items::

    FAIL  frozen       fail pins: 123 changes: clk (was M5 54.336 107.376 ..., is M5 52.704 107.376 ...)
    FAIL  slack        setup/func/SS: -0.083777 ns, scan_in[0] to update_data[22]$_DFF_P_/SI
                       output_setup/func/SS: -0.025871 ns, decrement_buffer[8]$_DFF_P_/QN to scan_out[0]

The pins had moved because the flow places pins again after global placement,
near the cells it placed. The scan input path carried 200 ps of hold cells
(``HB4xp67`` alone 113 ps at SS), which layout had added freely because it
gave the scan ports 40% of the period (400 ps), the release's rule for
``scan_en``, while ``func`` times them against their budgets of 800 and
780 ps.

Fixes: every signal pin is fixed where release 1.0 placed it, from the
release's routed DEF (``flow/common/release_pins.tcl``), and layout keeps the
40% on ``scan_en`` alone. A first try placed the pins as ``PLACED``, and the
flow's pin placement moved them anyway: the clock pin went to M4 on the west
edge, the H-tree root followed it, and the top missed setup by 255.9 ps with
hold cells at 19.8% of its cell area. As ``FIRM`` (fixed) they stayed, and the
top's 275 and the bank's 208 signal pins match release 1.0's DEF (sign-off
``frozen``, 4 of 4 items). The scan input budget went to 720 ps, because at
800 ps the path from the port through the hold delay to the first chain flop
had no room.

Second layout
-------------

::

    bank, flow:  slow: setup WNS 66.2 ps   fast: hold WNS 9.9 ps
    top, flow:   slow: setup WNS 53.9 ps   fast: hold WNS 11.9 ps
    bank sign-off: 29 checks passed, record failed (no row yet); setup +75.3 ps, hold +12.7 ps,
                   static drop 0.48% (limit 1.0%), power 44.4 mW

The top's sign-off of this layout passed every check up to ``lvs``, ``ir``
and ``power``. Flat timing and the budgets did not::

    MISS  func FF: hold -3.8 ps in group 'port to register' (rls_req_valid -> rls_req_ready$_SDFF_PP0_/D)
    MISS  func: port set scan_out gets 895 ps outside, but the bank's own paths leave only 883.0 ps
    MISS  func scan_in: outside delay 729.3 ps at u_bank_7/scan_in[0] (SS) exceeds -max 720 ps
    MISS  func scan_out: outside delay 841.5 ps at u_bank_2/scan_out[0] (SS) exceeds -max 780 ps
    MISS  func credit: outside delay -20.3 ps at u_bank_2/upd_credit (SS) is below -min -15 ps

In flat timing the top's inputs count from the mean clock arrival of every
port register, the banks' included. At FF that comes about 14 ps before the
spine's own registers, which the top's layout had held to. The scan output of
``u_bank_2`` went through three hold cells (200 ps at SS) and still had
89.5 ps of hold slack at FF, so the layout had no setup target that would
keep the wire short. The budgets set before layout had no margin on the scan
ports and took the chain input from a layout whose neighbour used less of its
chain output budget.

Fixes: in layout only, the top holds its core inputs to a ``-min`` of
-20 ps and keeps 60 ps of the scan ports' 530 ps in reserve. With that top
(and the same bank), flat timing met (+19.8 ps setup, +12.7 ps hold) and
``make grade-port-budgets`` could derive every set. Its budgets replaced those
set before layout.

Third and fourth layouts
------------------------

The bank laid out with the derived budgets came to +4.0 ps in the flow on the
scan input (``apply_bucket[0]$_DFF_P_/SI``), and the chain input then fell
outside its new budget::

    MISS  func chain_in: outside delay 509.9 ps at u_bank_4/chain_in_buf[7] (SS) exceeds -max 475 ps

The derivation had taken 475 ps from a layout whose neighbour left its chain
output well inside its own budget of 470 ps. A bank may use all of that
budget, 495 ps inside, so the chain input must allow it. The next derivation
gave 605 ps, which holds whatever the neighbour's layout does within its
budget. The scan input had 45 ps between the top's outside delay and the
bank's need, less than the derivation's 50 ps margin. Its first chain flop is
clocked 49 ps before the bank's mean arrival at SS and 12 ps after it at FF,
so the hold delay it needs at FF costs twice as much at SS. The top's layout
reserve on the scan inputs went to 90 ps.

Before and after, the flow's figures and flat timing (flow extraction of both
levels for the third and fourth)::

    layout  bank setup  bank hold  top setup  top hold  flat setup  flat hold  budgets
    first      +53.1      +12.3      +19.2     +15.5     not run     not run   set before layout
    second     +66.2       +9.9      +53.9     +11.9      +44.8       -3.8     4 sets outside
    third       +4.0       +8.4       +8.0     +12.2      +24.8      +11.7     chain_in outside
    fourth     +19.8       +7.2      +15.8     +14.1      +32.1      +14.1     every set within

The fourth layout's constraints are commit 1203c5f, which run release-1.2
built again from a clean checkout. The third and fourth layouts ran as scratch
flow variants beside the grade's own, from the second layout's top netlist, so
their top netlists were not synthesized with the reserves. Sign-off ran on the
first and second layouts only.

Paths by class
--------------

The plan review expected the scan ports, the stash clock gate enables, the
east SRAM's write data and the count update to fail first (G1, G3). The
bank's worst endpoints of the fourth layout in the flow, at SS (the report
lists ten; every other endpoint, the stash gate enables and the count update
among them, has more than 50.2 ps)::

    +19.8  apply_bucket[0]$_DFF_P_/SI          scan input, first chain flop
    +33.5  g_half[0].u_ram.u_macro/wd_in[13]   bucket SRAM write data
    +42.6  g_half[0].u_ram.u_macro/wd_in[94]   bucket SRAM write data
    +44.1  scan_out[0]                         scan output
    +46.7  g_half[1].u_ram.u_macro/wd_in[123]  bucket SRAM write data

So the scan ports and the SRAMs' write data came first, as expected, and the
stash gate enables closed without moving the gates, by sizing and by the
tree's placement of each gate (the flow's clock tree, unchanged from the
release). SLVT took 0.7% to 4.3% of the bank's cells in these layouts and
2.5% to 5.0% of the top's, against 32%.
