# Kilwinning-RRU

Kilwinning-RRU is the read-during-staging redirect unit of a QLC SSD
controller. Until a QLC wordline has finished its fine pass, the unit tells
every host read where its logical page lives now: in a retained buffer, in an
SLC copy, or nowhere staged (a miss). It takes one lookup and one staging
update per cycle at 850 MHz, answers every lookup exactly 12 cycles later,
keeps a read reference count per buffer and grants buffer releases once no
read is outstanding. It is built in the ASAP7 PDK as eight hardened hash
banks (`rru_bank`, instances `u_bank_0` to `u_bank_7`) around a shared top
(`rru_top`), with 40 SRAMs.

![The routed unit: banks 0 to 3 in the south row, 4 to 7 in the north row, the spine between them and the clock rising from the south-centre pin](runs/release-1.png)

## Status

Four releases stand.

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.2 | `ca1c67c` | the 1 GHz grade of release 1.1: the same RTL, bench, die and pins laid out again at 1.000 ns (1,000 M lookups/s); its record is commit `c291e40` | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | `602cb06` | release 1.0 with a functional ECO of the bank: occupancy slot requests from four queued operations in a cycle in which none leaves, so that a hot bank keeps 0.9 updates per cycle on every stream | [runs/eco-1.rst](runs/eco-1.rst) |
| 1.0.1 | `31b0434` | release 1.0's layouts with a checked hand-off: supply pins on the supply layer only, scan shift on the final netlists, the bank's Liberty views checked against its layout, the budget file among sign-off's inputs, mutant 99 caught | [runs/release-1.0.1.rst](runs/release-1.0.1.rst) |
| 1.0 | `6200331` | the first release of both levels | [runs/release-1.rst](runs/release-1.rst) |

`make signoff` rebuilds release 1.0's layouts from the frozen RTL and scripts,
signs off both levels with the project's own checks, and then runs `make
eco`. `make eco` applies the patches in `eco/` to a copy of the tree,
synthesizes the patched bank, copies the changed cones into the routed bank of
release 1.0 as the flow variant `eco1`, and signs off `rru_bank_eco1` and
`rru_top_eco1`, whose top is release 1.0's layout with the ECO bank. Nothing
in `rtl/` or `tb/` changes for the ECO.

Release 1.0.1: one `make signoff` from a clean checkout of commit `31b0434`
gave SIGNOFF PASS on `rru_bank` (29 checks) and on `rru_top` (30 checks), with
`record` holding every main figure to release 1.0's, and every project check
passed, among them the scan shift through the final netlists and the check of
the bank's Liberty views against its layout. `signoff run --release` then
passed on both levels of that commit (bank 29 checks, top 30 checks with
`levels`, `goals` and `record`).

Release 1.1: `make eco` from a clean checkout of commit `42b23f8` gave
SIGNOFF PASS on `rru_bank_eco1` (29 checks, `frozen` and the hot-bank goals
among them), and every own check of the ECO passed: scan shift, views,
Liberty against layout, hold cells and SLVT, flat timing of the top with the
ECO banks, the tap report, and the patched bench failing on release 1.0's RTL.
`rru_top_eco1` failed only `frozen`, whose start was the top's unchanged DEF,
which sign-off refuses as a start. With the start moved to the release's
netlist, its record committed as `602cb06`, `signoff run --release` passed on
both ECO configurations of that commit (bank 30 checks, top 31 checks with
`frozen`, `levels`, `goals` and `record`). A second `make eco` from a clean
checkout of commit `1c5d913` then passed end to end with the same figures
(both configurations SIGNOFF PASS, every own check of the ECO passed).

Release 1.2, the 1 GHz grade: `make grade` from a clean checkout of commit
`679d1a0` gave SIGNOFF PASS on `rru_bank_1ghz` (29 checks) and `rru_top_1ghz`
(30 checks), each against a limits file that equals its level's locked one
but for the core period (1.000 ns), the SRAM powers and the share of the
static drop (`make check-grade-limits`), with `frozen` holding both levels to
release 1.0's outline, pins and pin order. Every own check of the grade
passed, flat timing with sign-off's extraction among them, but one bad-input
check, which a later commit mended. Its record was committed as `c291e40`. A
second `make grade` from a clean checkout of `ca1c67c`, without `--record`,
passed both levels with `record` at 25 of 25 (every main figure equal) and
every own check, and `signoff run --release` then passed on `rru_bank_1ghz`
(30 checks, `frozen`, `goals` and `record` among them) and `rru_top_1ghz`
(31 checks, with `levels` as well) at that commit. A whole `make signoff`
from a clean checkout of `5a3f80d` then passed all six configurations of
releases 1.0, 1.1 and 1.2 with `record` at 25 of 25 on each, and every own
check (run release-1.2). `make grade` builds
release 1.0's layouts first, since the grade takes their pins. The grade's
settings are the flow variant `1ghz` (`flow/<level>/grade.mk`,
`constraints/*_1ghz*.sdc`); the frozen scripts and settings of releases 1.0
and 1.1 did not change, and `make signoff` now ends with `make grade`. How the
grade's settings were found is in [runs/grade-1.rst](runs/grade-1.rst).

`signoff/pending` is empty.

What stays open or was found weak, with its best figure:

- The cell counts are far below the first estimates (see below). No logic
  was added to reach a size.
- Under release 1.0's rule the hot-bank run meets the bench's 0.9 bound on
  seed 1 only: six of sixteen streams of the ECO's bench fall to 0.8787 to
  0.8975 updates per cycle. Release 1.1 mends it. Its lookups under a hot bank
  are 0.7875 per cycle at the lowest, 0.0375 above the ECO's goal, and the
  rates hold only while a hot bank gets at most about 12% of all updates as
  inserts and deletes (design review R25).
- Five mutants survive release 1.0.1's draw because no port or ring register
  shows them (`doc/design_review.rst`, Mutants). Under release 1.1's rule,
  and so in the grade, mutant 99 survives again: no traffic we tried kept a
  dropped insert queued past the 64-cycle window (59 cycles at most in 80
  hot-bank streams and 760 directed cases), so what the mutant changes stays
  within what the interface allows. This rests on measurement and reading,
  not on a proof. The testbench is locked from release 1.1 on, so no locked
  test changed for the grade.
- The bank configuration's draw (mutants in `u_bank_0` under the top's
  bench) left mutants 7, 22 and 106 alive in the grade's release runs, and
  they had not been listed before. A second bench outside the locked files
  now catches each on a copy with the mutant (`make check-mutant-cases`, in
  CI), but sign-off's mutant check runs the locked bench alone and still
  counts them as survivors. Mutant 106 shows only from random power-up
  values, about one seed in four with this machine's Verilator, so the
  check tries up to 100 seeds.
- The grade's budgets were derived from its third layouts' flat timing. In
  its final layouts every placement stays within them, but derived again
  there, `scan_out`'s `-min` comes out at -5 ps against the committed 0: the
  smallest outside delay (about 20 ps) covers it with 20 ps instead of the
  25 ps hold margin (run release-1.2).
- The grade's tightest paths: the bank's scan input into its first chain flop
  (+18.0 ps setup, +6.9 ps hold in sign-off) and the top's east inputs into
  their registers (+13.5 ps).
- The ECO stage keeps registers that a patch removes, stops on a new clock
  gate and does not add new flops to the scan chain list; release 1.1 needed
  none of these. Its repair with new cells alone was not exercised, since the
  ECO met timing without it.
- The analysis of the top takes each bank's current in at the middle row of
  its M5 pins, and the grid puts a stack pair on that row (design review
  R20). The top reads 1.13% on VDD and 1.31% on VSS against its 1.5% share.
- Sign-off's power check gave each bank 0 W, without a message, when the
  bank's own run was not beside the top's output folder, and ir then passed
  at 0.41%. `make signoff` writes both runs under `build/signoff/`, where the
  bank's own figure is used (runs/top-ir-1.rst). The ECO's top names the ECO
  bank's run as its report.
- Figures on paths through the SRAMs and regfiles, and the power and drop,
  rest on their typical-only views and are estimates.

## Targets and results

Each figure names its run. "release-1" is the whole sign-off run of release
1.0 ([runs/release-1.rst](runs/release-1.rst)), whose figures release-1.0.1
repeated on the same layouts; the bench figures are those of its sign-off
bench at the top. "eco-1" is the sign-off of release 1.1's ECO
([runs/eco-1.rst](runs/eco-1.rst)).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| lookups accepted per cycle, sustained workload | at least 1.0 | 1.0 | release-1, `+test=workload` |
| lookup latency without contention | at most 13 cycles | 12 | release-1, `+test=workload` |
| updates accepted per cycle, sustained workload | at least 1.0 | 1.0 | release-1, `+test=workload` |
| updates per cycle with one hot bank | near 1.0 | 0.9412 (one stream) | release-1, `+test=hotbank+slots` |
| updates per cycle with one hot bank, lowest of 16 streams (the ECO's goal) | at least 0.9 | 0.935 | eco-1, `+test=hotbank+slots` |
| lookups per cycle with one hot bank, lowest of 16 streams (the ECO's goal) | at least 0.75 | 0.7875 | eco-1, `+test=hotbank+slots` |
| setup and hold slack of the ECO bank, worst mode and corner | at least 0 | +36.3 ps and +13.9 ps | eco-1 |
| setup slack at 850 MHz, SS, 5% OCV, extracted | at least 0 | bank +37.4 ps, top +143.4 ps | release-1 |
| hold slack, SS and FF | at least 0 | bank +13.9 ps, top +15.7 ps | release-1 |
| flat timing of both levels, every mode and corner | at least 0 | setup +94.6 ps (SS), hold +13.9 ps (FF) | release-1, `make flat-timing` |
| H-tree tap arrival spread | at most 25 ps | 1.5 ps at SS, 1.1 ps at FF | release-1, `make tap-report` |
| clock insertion, clk port to any register | at most 595 ps | 453.5 ps at SS | release-1, `make tap-report` |
| clock skew across both levels | at most 100 ps | 27.0 ps at SS, 24.4 ps at FF | release-1, `make tap-report` |
| static IR drop, bank share | at most 1.5% | 0.45% | release-1 |
| static IR drop, top share | at most 1.5% | 1.13% on VDD and 1.31% on VSS | release-1 |
| bank outline | at most 11,545 um² | 11,541.8 um² (107.41 x 107.46 um) | release-1 |
| top outline | at most 109,450 um² | 109,437.8 um² (461.65 x 237.06 um) | release-1 |
| bank utilization | 56% at RTL freeze | 58.2% routed | release-1 |
| channels between banks | at most 10 um | 7.99 to 8.03 um | release-1, `make check-channels` |
| hold buffers, share of cell area | under 10% | bank 4.93%, top 5.60% | release-1, `make check-hold-cells` |
| SLVT share of cells, each level | at most 32% | 0% and 0% | release-1, `make check-slvt` |
| power at the workload's activity | none | bank 37.8 mW, top 307.7 mW for the whole block | release-1 |
| coverage, lines and branches | 100% | 100% and 100% | release-1 |
| mutants caught at the top, all and control | at least 85% and 70% | 93.3% and 80% | release-1 |

### The 1 GHz grade (release 1.2)

The grade's own targets ("Kilwinning-RRU specification, The 1 GHz grade"),
each measured in run release-1.2 ([runs/release-1.2.rst](runs/release-1.2.rst)),
whose record also sets them beside release 1.1's.

| Target | Limit | Measured |
|---|---|---|
| core clock, `func` | 1.000 ns | 1.000 ns, both levels signed off |
| lookups and updates per cycle, latency | 1.0, 1.0, at most 13 cycles | 1.0, 1.0, 12 cycles |
| hot bank, lowest of 16 streams | at least 0.9 updates, 0.75 lookups | 0.935, 0.7875 |
| setup and hold slack, bank, SS and FF | at least 0 | +18.0 ps, +6.9 ps |
| setup and hold slack, top, SS and FF | at least 0 | +13.5 ps, +14.3 ps |
| flat timing, every mode and corner | at least 0 | setup +30.3 ps (SS), hold +14.3 ps (FF) |
| bank port budgets, all eight placements | every outside delay within budget | within, `make grade-port-budgets` |
| tap spread, insertion, skew | 25, 595, 100 ps | 2.4, 419.9, 32.5 ps at SS |
| static drop, bank and top | at most 1.0% and 2.0% | 0.48% and 1.54% |
| SLVT share, bank and top | at most 32% | 0.7% and 4.9% |
| hold cells, bank and top | under 10% of cell area | 2.25% and 5.71% |
| bank utilization, fixed core | at most 60% at global placement | 56.4% (57.8% routed) |
| outlines, pin positions and order | release 1.0's | equal at both levels (`frozen`) |
| channels between banks | at most 10 um | 7.99 to 8.03 um |
| power at the workload's activity, TT | none | bank 44.5 mW, block 362.0 mW (850 MHz: 37.8 and 307.7) |

## Planned size

The first estimates were 24,000 cells a bank and 15,000 in the top, about
207,000 placed cells in all. The design is far smaller, and `STASH_ENTRIES`
stands at 48, the accepted value nearest the estimate.

| Level | Estimate | After synthesis | Placed (no fill, decap or tap) | Run |
|---|---|---|---|---|
| bank | 24,000 | 13,274 | 17,045 | release-1 |
| top's own logic | 15,000 | 3,779 | 6,600 | release-1 |
| both levels | 207,000 | 109,971 | 142,960 | release-1 |

RTL freeze was declared at commit `517a1e8`. Since then the RTL has not
changed; the closure changed the bank's and the top's supply grids, the
bank's port budgets and the top's repair on its global routes (design review
R20 to R22), and the outline is fixed in the scripts. Release 1.1 changes one
line of the bank's RTL by the patch `eco/rtl.patch`, applied to a copy.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff` on the RTL and bench of both levels (with coverage and
mutants at the top), and on the ECO's patched tree (bench and mutants of
`rru_bank_eco1`, and the patched bench on bad RTL, which must fail), takes
the bank through placement with its checks and
equivalence, builds the bank's hand-off views, runs the early constraint
checks of both levels and the project's own checks (scan shift, four-state
reset check, SLVT share, the grade's limits files, the directed cases for the
bank's surviving mutants, and each check on its bad input). On a clean clone
of commit 5a3f80d with an empty HOME, `.ci/run` passed in 16 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bank-views` | the bank from RTL to GDS and its views under `build/views/rru_bank/` |
| `make top-place`, `make top-gds` | the top through placement, and to GDS with the banks merged |
| `make views` | every hand-off view of both levels, checked (see below) |
| `make flat-timing`, `make tap-report` | flat timing of both levels with extracted parasitics, by group and by bank placement, and the report of tap arrivals, insertion, skew and hold between taps and the spine |
| `make port-budgets` | the bank's port budgets from flat timing, written to `constraints/rru_bank.budgets.sdc` and read back in each mode |
| `make check-scan`, `check-scan-top`, `check-xprop`, `check-slvt`, `check-hold-cells`, `check-channels`, `top-check`, `check-gatesim-top`, `check-faults` | the project's own checks, and each on its bad inputs |
| `make check-mutant-cases` | a bench outside the locked files with a directed case for each of the bank configuration's surviving mutants 7, 22 and 106: passes on the patched tree, fails on a copy with each mutant |
| `make eco-bank`, `make eco-bank-views`, `make eco-bank-scan` | the ECO of the released bank: `eco/*.patch` applied to a copy of `rtl/`, `tb/` and `designs/` in `build/eco/tree/`, synthesized with the release's settings, the changed cones copied into the routed release as the flow variant `eco1`, its views in `build/views/rru_bank_eco1/`, and scan shift on its netlist; `signoff/rru_bank_eco1.toml` judges it |
| `make grade` | release 1.2, the 1 GHz grade: release 1.0's layouts, both levels of the grade from synthesis of the patched tree at 1.000 ns to GDS (flow variant `1ghz`), their views, `signoff` on `rru_bank_1ghz` and `rru_top_1ghz`, and the grade's own checks (`GRADE_CHECKS`: placed design in the release's outline, scan shift, four-state reset, channels, hold cells, SLVT, views, the bank's Liberty against its layout, flat timing at 1.000 ns, tap report, port budgets from flat timing, and their bad inputs) |
| `make grade-slvt-leakage`, `make grade-top-route-picture` | the leakage that SLVT costs in each grade level at SS and TT, and pictures of the grade's routed top |
| `make model` | the two Murphi protocol models (needs the `rumur` package, not run in CI) |
| `make signoff` | every level from a clean checkout to GDS and views, then `signoff` on each level and the project's own checks, then `make eco` and `make grade`; `SIGNOFF_RECORD=--record` writes the main figures to `runs/signoff.csv` |
| `make eco` | release 1.1: release 1.0's layouts, the ECO bank and the top with it, `signoff` on `rru_bank_eco1` and `rru_top_eco1`, and the ECO's own checks (scan shift, views, Liberty against layout, hold cells and SLVT, flat timing, tap report, port budgets, and the patched bench on bad RTL) |

`build/` can be a link to a cache folder. Every result is rebuilt from the
committed files. Never run `make -n signoff`: its recursive make lines run for
real.

## Hand-off views

`make views` writes the views of both levels from their final layouts and
checks them, as `doc/integration.rst` describes. Paths are under
`build/views/`.

| View | Top (`rru_top/`) | Bank (`rru_bank/`) |
|---|---|---|
| GDS | `rru_top.gds`, banks merged | `rru_bank.gds` |
| LEF abstract | `rru_top.lef` | `rru_bank.lef` |
| Liberty, SS, TT, FF | `rru_top_SS.lib`, `rru_top_TT.lib`, `rru_top_FF.lib` | `rru_bank_SS.lib`, `rru_bank_TT.lib`, `rru_bank_FF.lib` |
| final netlist | `rru_top.v` | `rru_bank.v` |
| SPEF, SS, TT, FF | `rru_top_SS.spef`, `rru_top_TT.spef`, `rru_top_FF.spef` | `rru_bank_SS.spef`, `rru_bank_TT.spef`, `rru_bank_FF.spef` |
| SDC, `func` and `shift` | `rru_top.func.sdc`, `rru_top.shift.sdc` | `rru_bank.func.sdc`, `rru_bank.shift.sdc` |

The folders above hold release 1.0's views. Release 1.1's bank has the same
views in `build/views/rru_bank_eco1/`, and release 1.1's top in
`build/views/rru_top_eco1/` (`make eco-top-views`). The top's own layout did
not change in release 1.1, so its netlist, LEF abstract, SPEF files and SDC
files there are byte for byte release 1.0's. Its GDS is the merge with the ECO
bank, and its Liberty views were timed with the ECO bank's Liberty view at
each corner; they differ from release 1.0's by at most 0.2 ps, on the scan
ports whose paths run through the banks (`make eco-compare-top-views`). The
1 GHz grade (release 1.2) has its own views of both levels in
`build/views/rru_bank_1ghz/` and `build/views/rru_top_1ghz/` (`make
grade-bank-views grade-top-views`).

The bank's folder also keeps the flow's `rru_bank.def`, `rru_bank.spef` and
`rru_bank.sdc`, which sign-off and flat timing read. The logs and checks of
each level are in its `logs/` folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence checking run on the team's tools, which `tools/README.rst`
lists with their versions and the step each one runs. The layout scripts use
OpenROAD-flow-scripts for ASAP7 (`$FLOW_HOME`), the bench runs in Verilator
as `signoff` does and in the four-state simulator, and pictures and the GDS merge use OpenROAD and KLayout.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs, with a record of each
