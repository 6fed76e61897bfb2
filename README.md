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

![The routed unit: banks 0 to 3 in the south row, 4 to 7 in the north row, the spine between them and the clock rising from the south-centre pin](runs/top-route-1.png)

The signed-off bank on its own is in [runs/bank-route-3.png](runs/bank-route-3.png).

## Status

The bank is signed off: `signoff` gave SIGNOFF PASS on it
([runs/bank-signoff-1.rst](runs/bank-signoff-1.rst)). The top is routed to a
GDS with the banks merged, and its first whole sign-off run
([runs/top-signoff-1.rst](runs/top-signoff-1.rst)) passed slack, clocks,
electrical, DRC, LVS, routing, power, bench, coverage and mutants, and failed
static IR drop (5.03% against the top's 1.5% share) and the gate-level runs
of the configuration ring. The supply grid was changed since, but the drop
still reads 5.4% and 5.7%, at the node that sign-off gives each bank at its
centre, so the cause lies between the top's via stacks and that node
([runs/top-route-2.rst](runs/top-route-2.rst)). The unit is therefore not signed off. Every miss stands in
`signoff/pending` with its figure and cause.

RTL freeze: the RTL and the macro models are frozen at commit `517a1e8`
(`STASH_ENTRIES` = 48). From the netlist with scan flops in, at 56%
utilization at global placement, the bank's core is about 105.3 x 105.3 um (11,082 um²) and its
die 107.41 x 107.46 um (runs/bank-route-3.rst). The top's die follows from
it, see the table below. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit.

## Targets and results

Each figure names the run that gave it. "bench" is the sign-off bench run at
the top, "bank sign-off" is [runs/bank-signoff-1.rst](runs/bank-signoff-1.rst) and "top sign-off" is [runs/top-signoff-1.rst](runs/top-signoff-1.rst).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| lookups accepted per cycle, sustained workload | at least 1.0 | 1.0 | bench, `+test=workload` |
| lookup latency without contention | at most 13 cycles | 12 | bench, `+test=workload` |
| updates accepted per cycle, sustained workload | 1.0 | 1.0 | bench, `+test=workload` |
| updates per cycle with one hot bank | near 1.0 | 0.9412 | bench, `+test=hotbank` (bank sign-off, repeat) |
| setup slack at 850 MHz, SS, 5% OCV, extracted | at least 0 | bank +110.9 ps, top +146.7 ps | bank sign-off, top sign-off |
| hold slack, SS and FF | at least 0 | bank +10.6 ps, top +10.4 ps | bank sign-off, top sign-off |
| bank utilization at RTL freeze | 56% | 56.2% at global placement, 57.8% routed | runs/bank-place-1.rst, runs/bank-route-3.rst |
| channels between banks | at most 10 um | 8.0 um | runs/top-place-1.rst, `make check-channels` |
| H-tree tap arrival spread | at most 25 ps | 1.4 ps (SS) | runs/top-route-1.rst |
| clock insertion, clk port to any register | at most 595 ps | 452.8 ps (SS) | runs/top-route-1.rst |
| clock skew across both levels | at most 100 ps | 42.0 ps (SS) | runs/top-route-1.rst |
| hold buffers, share of cell area | under 10% | 3.5% (bank) | runs/bank-route-3.rst, `make check-hold-cells-bank` |
| SLVT share of cells, each level | at most 32% | 0% (bank), 0% (top) | `make check-slvt` on the placed levels |
| static IR drop, bank share | at most 1.5% | 0.80% | bank sign-off |
| static IR drop, top share | at most 1.5% | 5.03%, and 5.4% and 5.7% after the grid change (open) | top sign-off, runs/top-route-2.rst |
| cells per bank | about 24,000 | 13,277 after synthesis | bank sign-off |
| cells of the top's own logic | about 15,000 | 3,784 after synthesis | top sign-off |

The tap figures come from the top flow's own extraction, which the flat timing
script (`make flat-timing`, `make tap-report`) repeats over both levels. The
cell counts are well below
the estimates. No logic was added to reach a size, and `STASH_ENTRIES` is at
48, the accepted value nearest the estimate. Figures on paths through the
SRAMs and regfiles rest on their typical-only views and are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff` on the RTL and bench of both levels (with coverage and
mutants at the top), takes the bank through placement with its checks and
equivalence, builds the bank's hand-off views, runs the early constraint
checks of both levels and the project's own checks (scan shift, four-state
reset check, SLVT share, and each check on its bad input).

Other targets:

| Target | What it does |
|---|---|
| `make bank-views` | the bank from RTL to GDS, LEF and one Liberty view per corner under `build/views/rru_bank/` |
| `make top-place`, `make top-gds` | the top through placement, and to GDS with the banks merged |
| `make flat-timing`, `make tap-report` | flat timing of the assembly with extracted parasitics, and the hand-off report of tap arrivals and cross-tap hold |
| `make check-scan`, `check-scan-top`, `check-xprop`, `check-slvt`, `check-hold-cells`, `check-channels`, `check-faults` | the project's own checks |
| `make model` | the two Murphi protocol models (needs the `rumur` package, not run in CI) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own checks |

`build/` can be a link to a cache folder. Every result is rebuilt from the
committed files.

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
