# Kilwinning-RRU

Kilwinning-RRU is the read-during-staging redirect unit of a QLC SSD
controller. Until a QLC wordline has finished its fine pass, the unit tells
every host read where its logical page lives now: in a retained buffer, in an
SLC copy, or nowhere staged (a miss). It takes one lookup and one staging
update per cycle at 850 MHz, answers every lookup exactly 12 cycles later,
keeps a read reference count per buffer and grants buffer releases once no
read is outstanding. It is built in the ASAP7 PDK as eight hardened hash
banks (`rru_bank`, instances `u_bank_0` to `u_bank_7`) around a shared top
(`rru_top`), with 40 SRAMs (32 in releases 1.5, 1.6, 1.7 and 1.9).

![The routed unit: banks 0 to 3 in the south row, 4 to 7 in the north row, the spine between them and the clock rising from the south-centre pin](runs/release-1.png)

## Releases

| Release | Commit | Record commit | What it is | Run record |
|---|---|---|---|---|
| 1.0 | `6200331` | `6200331` | the first release of both levels | [release-1](runs/release-1.rst) |
| 1.0.1 | `31b0434` | none | release 1.0's layouts with a checked hand-off (supply pins on the supply layer only, scan shift on the final netlists, the bank's Liberty views checked against its layout, the budget file among sign-off's inputs, mutant 99 caught) | [release-1.0.1](runs/release-1.0.1.rst) |
| 1.1 | `602cb06` | `602cb06` | release 1.0 with a functional ECO of the bank (occupancy slot requests from four queued operations in a cycle in which none leaves), so that a hot bank keeps 0.9 updates per cycle on every stream | [eco-1](runs/eco-1.rst) |
| 1.2 | `ca1c67c` | `c291e40` | the 1 GHz grade of release 1.1, with the same RTL, bench, die and pins laid out again at 1.000 ns (1,000 M lookups/s) | [release-1.2](runs/release-1.2.rst) |
| 1.3 | `200c34f` | `200c34f` | the compact derivative of release 1.1: the same RTL, bench, clocks and pin order in a die 18.4% smaller, the bank at 70% utilization | [release-1.3](runs/release-1.3.rst) |
| 1.4 | `4eba1b7` | `4eba1b7` | release 1.3 laid out again with spare cells at both levels (23 groups a bank, 14 in the top) in the same outline and pins, ready for metal-only changes | [release-1.4](runs/release-1.4.rst) |
| 1.5 | `632ad15` | `240a458` | the wide-bucket derivative: release 1.4 with one 256x256 bucket SRAM a bank and whole-row writes, the bank laid out again in release 1.4's outline, pins and spare count, release 1.4's top kept | [release-1.5](runs/release-1.5.rst) |
| 1.6 | `a3b7158` | `832b908` | release 1.5 with the first half of the core-reset mend: each ready output gated by the core reset synchronizer's output, made on release 1.4's routed top as a metal-only change on eight spare cells; release 1.5's bank as it stands. Its port registers are still cleared at the first clk edge (reset window pending) | [release-1.6](runs/release-1.6.rst) |
| 1.7 | `fbe1f70` | `997ceea` | release 1.6 with the whole core-reset mend: the registers that take a transfer at a port reset one edge later, from the registered core reset, so that none is cleared at an edge at which its ready can still be taken as high; made on release 1.6's routed top as a metal-only change on nine more spare cells; release 1.5's bank as it stands | [release-1.7](runs/release-1.7.rst) |
| 1.8 | `fbe1f70` | `997ceea` | release 1.1's RTL (the requirements' memory plan, 40 SRAMs) with release 1.7's top: release 1.4's bank as it stands around release 1.4's routed top with both metal-only changes | [release-1.7](runs/release-1.7.rst) |
| 1.9 | `da984cf` | `0b9243b` | release 1.7 with the slot request mend of the bank (a starved bank asks for one pair of gaps for each insert or delete), its bank laid out again in release 1.5's outline and pins, release 1.7's top as it stands | [release-1.9](runs/release-1.9.rst) |
| 1.10 | `da984cf` | `0b9243b` | release 1.8 with the same mend, its bank laid out again in release 1.4's outline and pins, release 1.8's top as it stands | [release-1.9](runs/release-1.9.rst) |

Each release was built from a clean checkout, and `signoff run --release`
passed on its levels at the commit above, except release 1.5's top (SIGNOFF
OPEN, and FAIL under `--release`): its `frozen` check stops on a start that
is the final layout's own bytes (again under signoff 1.6d in run
release-1.6), and release 1.5 keeps release 1.4's routed top. That row of
`signoff/pending` has a reason that starts with `tool:`, and `make
wide-kept-top` stands in. A whole `make signoff` from a clean checkout of
`5b536f6` passed eleven configurations of releases 1.0 to 1.5, and release
1.5's top on all but `frozen`, in 290 minutes with exit 0 (run release-1.5,
"Whole sign-off").

The locked testbench now also judges every ready at the first `clk` edge of a
core reset, where the top of releases 1.0 to 1.5 still shows its ready flags
and accepts a transfer that the same edge then loses. Their RTL stays as
released, so each of their twelve configurations fails six bench runs (five
in the 1 GHz grade), coverage, mutants and the netlist runs of the bench, and
those rows stand in `signoff/pending` as misses of those releases. Sign-off
takes no figure from a failing run, so the hot-bank run's figures are not
measured in them either: the ten configurations of releases 1.1 to 1.5 miss
their two hot-bank goals, and all twelve miss the record's three hot-bank
figures. The failing hot-bank run prints the same values as before (0.9350
updates and 0.7875 lookups per cycle against the goals of 0.9 and 0.75 in
releases 1.1 to 1.5; run hot-goals-1), and these rows stand in
`signoff/pending` too. Release 1.6 gates the
readies, and its two configurations pass every sign-off check (run release-1.6), but its port
registers are still cleared at the first edge, where a requester can still take a ready as high
when `rst_n` falls late in the cycle: `make reset-window` misses on its top, and its row
`reset_window:rru_top_eco2` stands in `signoff/pending`. Releases 1.7 and 1.8 have the whole
mend, and their four configurations pass every check with no pending row (run release-1.7).

Releases 1.1 to 1.8 keep release 1.1's slot requests, which fall short of the
interface's hot-bank lookup rate: with every lookup going to one bank and 11%
or 12% of the updates going to it as inserts and deletes, evenly spaced, they
accept 0.7096 and 0.6800 lookups per cycle against 0.75 (`make hot-share-bad`
on the trees of releases 1.7 and 1.8, whose rows `hot_share:rru_bank_eco3`
and `hot_share:rru_bank_plan` stand in `signoff/pending`; releases 1.1 to 1.6
have the same bank logic and were not run). Release 1.0's rule gave 0.7716
and 0.7640 lookups with 0.9278 and 0.9044 updates per cycle on the same
streams. Releases 1.9 and 1.10 mend it ("Kilwinning-RRU interface, Lookup
stalls"): a starved bank asks for one pair of gaps for each insert or delete,
and each bank is laid out again around the change. Their four
configurations are SIGNOFF PASS with their own checks passing, but for the
dropped all-ones insert's own wait, which is listed in `signoff/pending` (run
release-1.9). They were built step by step in one build from the layouts of
releases 1.0 to 1.8 made at `7e99230`, not by one `make eco4` from a clean
checkout.

## Targets and results

Each figure names its run. "release-1" is the whole sign-off run of release
1.0, whose figures release-1.0.1 repeated on the same layouts. The bench
figures are those of its sign-off bench at the top. "eco-1" is the sign-off
of release 1.1's ECO.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| lookups accepted per cycle, sustained workload | at least 1.0 | 1.0 | release-1, `+test=workload` |
| lookup latency without contention | at most 13 cycles | 12 | release-1, `+test=workload` |
| updates accepted per cycle, sustained workload | at least 1.0 | 1.0 | release-1, `+test=workload` |
| updates per cycle with one hot bank | near 1.0 | 0.9412 (one stream) | release-1, `+test=hotbank+slots` |
| updates per cycle with one hot bank, lowest of 16 streams (the ECO's goal) | at least 0.9 | 0.935 (releases 1.1 to 1.8), 0.9887 (releases 1.9 and 1.10) | eco-1 and release-1.9, `+test=hotbank+slots` |
| lookups per cycle with one hot bank, lowest of 16 streams (the ECO's goal) | at least 0.75 | 0.7875 (releases 1.1 to 1.8), 0.7575 (releases 1.9 and 1.10, where 1 - 2fU is 0.759 on that stream) | eco-1 and release-1.9, `+test=hotbank+slots` |
| lookups per cycle with one hot bank taking at most 12% of the updates as inserts and deletes, every 5,000-cycle window (the interface's rate) | at least 0.75 | releases 1.9 and 1.10: 0.7798 at 11% and 0.7598 at 12% evenly spaced, 0.7624 at random; releases 1.1 to 1.8: 0.7096 and 0.6800 | release-1.9, `make hot-share` and `hot-share-bad` |
| updates per cycle on the same streams | at least 0.9 | releases 1.9 and 1.10: 0.9984 evenly spaced, 0.9860 at random | release-1.9, `make hot-share` |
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
| full-stash window: a lookup may take a dropped insert as stored, cycles after its acceptance | at most 64 | at most 52, proved for releases 1.1 to 1.4 (release 1.0's rule breaks it); 64 proved for releases 1.9 and 1.10, where 51 is reached and 52 is undecided | window-1, `make window-property`; release-1.9, `make window-eco4` |

The 1 GHz grade (release 1.2) and the compact derivative (release 1.3) have
targets of their own ("Kilwinning-RRU specification, The 1 GHz grade" and
"The compact derivative"), and their run records set each measured figure
beside release 1.1's: [release-1.2](runs/release-1.2.rst) (both levels at
1.000 ns, flat setup +30.3 ps and hold +14.3 ps) and
[release-1.3](runs/release-1.3.rst) (a die of 89,290 um², 18.4% smaller, the
bank at 70.62%, flat setup +87.1 ps and hold +10.0 ps).

The spare-cell release (release 1.4) keeps release 1.3's targets, limits,
outlines and pins ("Kilwinning-RRU specification, Spare cells"), with 23 spare
groups a bank and 14 in the top, bank +53.0 ps setup and +10.5 ps hold, flat
+52.2 ps and +10.4 ps, and drops of 0.31% and 1.43%
([release-1.4](runs/release-1.4.rst)).

The wide-bucket derivative (release 1.5) keeps release 1.4's targets, outlines,
pins, budgets and top ("Kilwinning-RRU specification, The wide-bucket
derivative"), with limits files of its own. Every figure below was measured in
run release-1.5, whose record sets them beside release 1.4's.

| Target | Limit | Measured |
|---|---|---|
| bank outline, pins, pin order; the top's layout | release 1.4's | the same (bank `frozen` passed; top: `make wide-kept-top`, its `frozen` pending) |
| whole-row writes keep every earlier write | proved | proved by k-induction (`make row-property`, run row-1), stale-half and lost-held bad inputs break it |
| full-stash window | at most 64 cycles | at most 52, proved on the derivative's tree |
| bank utilization at global placement | at most 72.0% without spares | 70.70% without, 71.41% with them |
| port-register insertion against release 1.4's, SS and FF | within 20 ps | within 2.6 ps on `clk` and `ring_clk` |
| setup and hold slack, bank and top | at least 0 | bank +42.1 ps and +9.8 ps, top +143.8 ps and +12.6 ps |
| flat timing, every mode and corner | at least 0 | setup +83.4 ps (SS), hold +9.9 ps (FF) |
| static drop, bank and top | at most 1.0% and 2.0% | 0.42% and 1.35% |
| spare groups, bank and top | release 1.4's mix and count | 23 and 14, every spare check passed |
| hot bank, lowest of 16 streams | at least 0.9 updates, 0.75 lookups | 0.935, 0.7875 |

Release 1.6 keeps release 1.5's limits, bank and top layout but for the
metal-only change ("Kilwinning-RRU specification, The core-reset mend").
Every figure below was measured in run release-1.6.

| Target | Limit | Measured |
|---|---|---|
| every ready low at the first `clk` edge of a core reset | locked bench | passed in every run of the bench, at both levels and on the netlists (`rru_bank_eco2`, `rru_top_eco2`) |
| the change on release 1.4's routed top | metal layers only | `frozen` passed: ports, pins, pin order, outline, placement, base layers, clock tree (four renamed flag registers excepted from placement and clock tree) |
| delay from `rst_n` to the ready pins | within one period less the output delay | at most 531.7 ps at SS and 276.7 ps at FF, 115.0 ps to spare (`make eco2-reset-paths`) |
| setup and hold slack of the changed top | at least 0 | +142.6 ps and +12.6 ps |
| static drop of the changed top | at most 2.0% | 1.35% |

Releases 1.7 and 1.8 keep the limits, bank and top layout of releases 1.5 and
1.4 but for the metal-only changes ("Kilwinning-RRU specification, The
core-reset mend"). Every figure below was measured in run release-1.7.

| Target | Limit | Release 1.7 | Release 1.8 |
|---|---|---|---|
| every ready low at the first `clk` edge of a core reset | locked bench, no pending row | passed in every run of the bench, at both levels and on the netlists | the same |
| no port register cleared at an edge at which its ready can still be taken as high | every assertion time, SS and FF (`make reset-window`) | earliest possible clear 534.9 ps (SS) and 579.2 ps (FF) beyond the latest sure fall of the ready, at the tightest port | the same top |
| the change | metal layers only | `frozen` passed against release 1.6: ports, pins, pin order, outline, placement, base layers, clock tree | `frozen` passed against release 1.4, the four renamed flag registers excepted from placement and clock tree |
| setup and hold slack of the changed top | at least 0 | +104.6 ps and +12.6 ps | +104.6 ps and +12.6 ps |
| flat timing, both levels, every mode and corner | at least 0 | setup +83.4 ps, hold +10.0 ps | setup +52.2 ps, hold +10.4 ps |
| static drop of the changed top | at most 2.0% | 1.35% | 1.43% |
| power, whole block | none | 291.2 mW | 308.8 mW |

Releases 1.9 and 1.10 keep the limits, outlines, pins and tops of releases
1.7 and 1.8 ("Kilwinning-RRU specification, The slot request mend"). Every
figure below was measured in run release-1.9.

| Target | Limit | Release 1.9 | Release 1.10 |
|---|---|---|---|
| hot bank at 10 to 12% of the updates, every 5,000-cycle window | at least 0.75 lookups and 0.9 updates per cycle | 0.7598 and 0.9860 at the lowest (`make hot-share`) | the same |
| uniform traffic, against releases 1.7 and 1.8 | no fewer lookups or updates | 62,963 and 62,973 over three seeds, the same as before | the same |
| locked bench, coverage, mutants | pass, 100%, 85% and 70% | 16 of 16, 100%, 93.3% and 80% | the same |
| bank outline, pins, pin order | the bank it replaces | `frozen` passed, LEF abstract the same file | the same |
| port-register insertion against release 1.4's bank, SS and FF | within 20 ps | `clk` +12.3 ps, `ring_clk` +10.0 ps at the most | `clk` -5.6 ps, `ring_clk` -14.6 ps at the most |
| bank setup and hold slack in sign-off | at least 0 | +16.4 ps and +10.7 ps | +19.2 ps and +10.3 ps |
| top setup and hold slack in sign-off | at least 0 | +104.7 ps and +12.6 ps | +104.7 ps and +12.6 ps |
| flat timing, every mode and corner | at least 0 | setup +54.5 ps (SS), hold +10.7 ps (FF) | setup +84.7 ps (SS), hold +7.1 ps (FF) |
| tap spread, insertion, skew at SS | 25 ps, 595 ps, 100 ps | 1.7 ps, 454.9 ps, 49.6 ps | 1.7 ps, 430.9 ps, 42.6 ps |
| static drop, bank and top | at most 1.0% and 2.0% | 0.42% and 1.35% | 0.31% and 1.44% |
| power, whole block | none | 291.5 mW | 310.1 mW |
| full-stash window | at most 64 cycles | proved; a dropped insert's own wait of 64 breaks (listed) | the same |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff` on the RTL and bench of both levels (with coverage and
mutants at the top), and on the ECO's patched tree (bench and mutants of
`rru_bank_eco1`, and the patched bench on bad RTL, which must fail). It also
takes the bank through placement with its checks and equivalence, builds the
bank's hand-off views, runs the early constraint checks of both levels and
the project's own checks (scan shift, four-state reset check, SLVT share, the
limits files of the grade and of the compact derivative, the directed cases
for the bank's surviving mutants, the proofs of the full-stash window, and
each check on its bad input). The configurations of the grade, the derivative
and the spare-cell release are read against their sources, and the spare
checks run on groups placed into CI's own bank. The wide-bucket derivative's
bench, coverage and mutants, its mutant cases and its whole-row property run
too, and so do the bench, coverage and mutants of releases 1.6 to 1.10 on their mended
trees, the hot-share test with its bad inputs and the directed cases for the new banks'
surviving mutants. The reset window needs the routed tops and runs in `make eco3`, not in CI.
On a clean clone of commit 9e83a98 with an empty HOME, `.ci/run` passed in 16
minutes (17 at fbe1f70 beside the release build of releases 1.7 and 1.8; 14 at cf2754e; 12 at 7f838f2 alone; 20 at 632ad15, 45 at 4070a67 and 39 at 5b536f6,
each beside a release build or the whole sign-off).

| Target | What it does |
|---|---|
| `make bank-views` | the bank from RTL to GDS and its views under `build/views/rru_bank/` |
| `make top-place`, `make top-gds` | the top through placement, and to GDS with the banks merged |
| `make views` | every hand-off view of both levels, checked |
| `make flat-timing`, `make tap-report` | flat timing of both levels with extracted parasitics, by group and by bank placement, and the report of tap arrivals, insertion, skew and hold between taps and the spine |
| `make port-budgets` | the bank's port budgets from flat timing, written to `constraints/rru_bank.budgets.sdc` and read back in each mode |
| `make check-scan`, `check-scan-top`, `check-xprop`, `check-slvt`, `check-hold-cells`, `check-channels`, `top-check`, `check-gatesim-top`, `check-faults` | the project's own checks, and each on its bad inputs |
| `make check-mutant-cases` | a bench outside the locked files with a directed case for each of the bank configuration's surviving mutants 7, 22 and 106, which passes on the patched tree and fails on a copy with each mutant |
| `make window-property`, `make window-ci` | the full-stash window and the dropped insert's own wait as properties of `rru_bank` in SymbiYosys: proofs by k-induction, bounds, bounded searches, bad inputs and reach targets (`formal/`); CI runs the second |
| `make eco-bank`, `make eco-bank-views`, `make eco-bank-scan` | the ECO of the released bank: `eco/*.patch` applied to a copy of `rtl/`, `tb/` and `designs/` in `build/eco/tree/`, synthesized with the release's settings, the changed cones copied into the routed release as the flow variant `eco1`, its views in `build/views/rru_bank_eco1/`, and scan shift on its netlist; `signoff/rru_bank_eco1.toml` judges it |
| `make eco` | release 1.1: release 1.0's layouts, the ECO bank and the top with it (release 1.0's top layout with the ECO bank), `signoff` on `rru_bank_eco1` and `rru_top_eco1`, and the ECO's own checks (scan shift, views, Liberty against layout, hold cells and SLVT, flat timing, tap report, port budgets, and the patched bench on bad RTL) |
| `make grade` | release 1.2, the 1 GHz grade: release 1.0's layouts first (the grade takes their pins), both levels of the grade from synthesis of the patched tree at 1.000 ns to GDS (flow variant `1ghz`, set in `flow/<level>/grade.mk` and `constraints/*_1ghz*.sdc`), their views, `signoff` on `rru_bank_1ghz` and `rru_top_1ghz`, and the grade's own checks (`GRADE_CHECKS`: placed design in the release's outline, scan shift, four-state reset, channels, hold cells, SLVT, views, the bank's Liberty against its layout, flat timing at 1.000 ns, tap report, port budgets from flat timing, and their bad inputs) |
| `make compact` | release 1.3, the compact derivative: release 1.0's layouts first (the derivative takes the top's pins and its `frozen` start from them), both levels of the derivative from synthesis of the patched tree at 1.176 ns to GDS (flow variant `compact`, set in `flow/<level>/compact.mk` and `constraints/rru_bank_compact*.sdc`), their views, `signoff` on `rru_bank_compact` and `rru_top_compact`, and the derivative's own checks (`COMPACT_CHECKS`: placed design at 70% and in its outline, scan shift, four-state reset, channels, hold cells, SLVT, views, the bank's Liberty against its layout, flat timing, tap report, port budgets, and their bad inputs) |
| `make spare` | release 1.4, the spare-cell release: releases 1.0 and 1.3 first (release 1.4 takes release 1.3's netlists and its `frozen` start), both levels laid out again with spare groups (flow variant `spare`, set in `flow/<level>/spare.mk`), their views, `signoff` on `rru_bank_spare` and `rru_top_spare`, the derivative's own checks on the new layouts, the spare checks with their bad inputs (`make spare-checks`), the spare maps, the spare flops' clock arrival and pictures; CI runs `make spare-ci` on its own placed bank |
| `make wide` | release 1.5, the wide-bucket derivative: releases 1.0, 1.3 and 1.4 first, the derivative's bank from synthesis of its tree (`wide/rtl.patch` on release 1.1's) to GDS (flow variant `wide`, `flow/rru_bank/wide.mk`), release 1.4's top with its GDS merged again, `signoff` on `rru_bank_wide` and `rru_top_wide`, and the derivative's checks (`make wide-checks`, `wide-kept-top`, `wide-spare-checks`, a trial route of the placed bank `wide-route-placed`, a picture); `make row-property` and `make check-wide-mutant-cases` test its RTL |
| `make eco2` | release 1.6, the core-reset mend: release 1.5 first, built once, then the metal-only change of release 1.4's routed top (flow variant `eco2`, `flow/rru_top/eco2.tcl`, `eco2/rtl.patch` on release 1.5's tree), the top's views, `signoff` on `rru_bank_eco2` and then `rru_top_eco2`, and release 1.6's checks (`eco2-reset-paths`, `eco2-check-views-top`, `eco2-scan-top-final`, `eco2-xprop-netlist`, pictures) |
| `make eco3` | releases 1.7 and 1.8, the whole core-reset mend: release 1.6 first, built once, then the metal-only change of release 1.6's routed top (flow variant `eco3`, `flow/rru_top/eco3.tcl`, `eco3/rtl.patch` after release 1.6's patch; `plan` finishes the same database around release 1.4's bank), both tops' views, `signoff` on `rru_bank_eco3`, `rru_top_eco3`, `rru_bank_plan` and `rru_top_plan`, and their checks (`reset-window` with release 1.6's top as its bad input, views, scan shift, four-state reset, flat timing and tap report of each, pictures) |
| `make eco4` | releases 1.9 and 1.10, the slot request mend: releases 1.7 and 1.8 first, built once, then each bank from synthesis of its mended tree (`eco4/rtl.patch` on the trees of releases 1.7 and 1.8) to GDS in its release's die, core and pins (flow variants `eco4` and `plan4`), release 1.7's changed top finished around each, their views, `signoff` on `rru_bank_eco4`, `rru_top_eco4`, `rru_bank_plan4` and `rru_top_plan4`, and their checks (`hot-share` and `hot-share-bad`, `check-eco4-mutant-cases`, the banks' checks with the clock insertion against release 1.4's bank, the tops' views, scan shift and four-state reset check, flat timing and tap report of each) |
| `make hot-share`, `make hot-share-bad` | the hot-share test (`tests/bench/rru_hot_share_tb.sv`, in Verilator) on the mended trees: every lookup to one bank, inserts and deletes there evenly spaced at 10 to 12% of the updates and at random at 12%, each 5,000-cycle window judged against 0.75 lookups and 0.9 updates per cycle and every latency against 12 cycles, and uniform traffic against releases 1.7 and 1.8; its bad inputs are the trees of releases 1.7 and 1.8, a slot unit that takes every bank as starved, and a wrong latency |
| `make grade-slvt-leakage`, `make grade-top-route-picture` | the leakage that SLVT costs in each grade level at SS and TT, and pictures of the grade's routed top |
| `make model` | the two Murphi protocol models (needs the `rumur` package, not run in CI) |
| `make signoff` | release 1.0's levels rebuilt from the frozen RTL and scripts to GDS and views, `signoff` on each level and the project's own checks (the full-stash window's properties among them), then `make eco`, `make grade`, `make compact`, `make spare`, `make wide`, `make eco2`, `make eco3` and `make eco4`; `SIGNOFF_RECORD=--record` writes the main figures to `runs/signoff.csv` |

Nothing in `rtl/` or `tb/` changes for the ECO, whose patches are applied to
a copy. `build/` can be a link to a cache folder, and every result is rebuilt
from the committed files. Never run `make -n signoff`, because its recursive
make lines run for real.

## Hand-off views

`make views` writes the views of both levels from their final layouts and
checks them, as the [integration notes](doc/integration.rst) describe. The
bank's folder also keeps the flow's `rru_bank.def`, `rru_bank.spef` and
`rru_bank.sdc`, which sign-off and flat timing read, and each level's logs
and checks are in its `logs/` folder.

| View | Top (`build/views/rru_top/`) | Bank (`build/views/rru_bank/`) |
|---|---|---|
| GDS | `rru_top.gds`, banks merged | `rru_bank.gds` |
| LEF abstract | `rru_top.lef` | `rru_bank.lef` |
| Liberty, SS, TT, FF | `rru_top_SS.lib`, `rru_top_TT.lib`, `rru_top_FF.lib` | `rru_bank_SS.lib`, `rru_bank_TT.lib`, `rru_bank_FF.lib` |
| final netlist | `rru_top.v` | `rru_bank.v` |
| SPEF, SS, TT, FF | `rru_top_SS.spef`, `rru_top_TT.spef`, `rru_top_FF.spef` | `rru_bank_SS.spef`, `rru_bank_TT.spef`, `rru_bank_FF.spef` |
| SDC, `func` and `shift` | `rru_top.func.sdc`, `rru_top.shift.sdc` | `rru_bank.func.sdc`, `rru_bank.shift.sdc` |

These folders hold release 1.0's views. Release 1.1's are in
`build/views/rru_bank_eco1/` and `build/views/rru_top_eco1/` (`make
eco-top-views`), release 1.2's in `build/views/rru_bank_1ghz/` and
`build/views/rru_top_1ghz/` (`make grade-bank-views grade-top-views`),
release 1.3's in `build/views/rru_bank_compact/` and
`build/views/rru_top_compact/` (`make compact-bank-views compact-top-views`)
release 1.4's in `build/views/rru_*_spare/` (`make spare`) and release 1.5's
in `build/views/rru_*_wide/` (`make wide`), with their spare maps in the
integration notes, release 1.6's top in `build/views/rru_top_eco2/` (`make
eco2`), beside release 1.5's bank views, and the top of releases 1.7 and 1.8 in
`build/views/rru_top_eco3/` and `build/views/rru_top_plan/` (`make eco3`),
beside release 1.5's and release 1.4's bank views. Releases 1.9 and 1.10 have
theirs in `build/views/rru_bank_eco4/` and `build/views/rru_top_eco4/`, and
in `build/views/rru_bank_plan4/` and `build/views/rru_top_plan4/` (`make
eco4`).
Release 1.1's top differs from release 1.0's only in its GDS, merged with the
ECO bank, and in its Liberty views, by at most 0.2 ps (`make
eco-compare-top-views`).

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence checking run on the team's tools, which
[tools/README.rst](tools/README.rst) lists with their versions and the step
each one runs. The layout scripts use OpenROAD-flow-scripts for ASAP7
(`$FLOW_HOME`), the bench runs in Verilator as `signoff` does and in the
four-state simulator, and pictures and the GDS merge use OpenROAD and
KLayout. The delay from `rst_n` to the readies of release 1.6 and the reset
window of releases 1.6 to 1.8 are timed in OpenSTA (`sta`). The hot-share test and the
directed mutant cases run in Verilator. The full-stash window's and the whole-row write's properties
run in SymbiYosys with ABC and Yices.

## Open items

- The cell counts are far below the first estimates (bank 13,274 after
  synthesis against 24,000, the top's own logic 3,779 against 15,000). No
  logic was added to reach a size, and `STASH_ENTRIES` stands at 48, the
  accepted value nearest the estimate (run release-1).
- Release 1.0's rule meets the bench's 0.9 hot-bank bound on seed 1 only (six
  of sixteen streams at 0.8787 to 0.8975 updates per cycle). Release 1.1
  mends it. Releases 1.9 and 1.10 accept more updates on the same streams
  (0.9887 at the lowest) and so fewer lookups (0.7575, 0.0075 above the
  ECO's goal), at the bound 1 - 2fU of their worst stream, whose share of
  12.2% lies above the interface's 12%. The rates hold only while a hot bank
  gets at most about 12% of all updates as inserts and deletes (design review
  R25).
- The starved rule of releases 1.9 and 1.10 starts after 16 cycles without a
  free cycle of the bank's own. A bank that still sees some free cycles (for
  example 90% of the lookups) keeps release 1.1's age and occupancy rules,
  whose rates there were measured by hand only and are held to no target. The
  locked bench's burst check fixes the occupancy rule's timing, so it stays
  as it was (run release-1.9).
- On the RTL of releases 1.9 and 1.10 the full-stash window of 64 cycles is
  proved (`make window-eco4`), but a dropped all-ones insert can itself stay
  queued beyond 64 cycles after its load (the proof's base case breaks at
  step 88 on both trees; its rows `window_drop:rru_bank_eco4` and
  `window_drop:rru_bank_plan4` stand in `signoff/pending`, and `make
  window-eco4` fails on them). Lookups are unaffected, since from then on
  nothing is pending ahead of the insert and the lookup decides the drop
  itself, but mutant 99's proved reason does not carry over. The trace was
  not analysed. The tightest window bound (52 cycles for releases 1.1 to
  1.8) was not decided for them: 51 is reached and the induction at 52 fails
  with the starved rule's registers left free.
- One mutant of each new bank's draw (the slot unit's reset of its pair
  starts, 107 in ``rru_bank_plan4``'s draw and 108 in ``rru_bank_eco4``'s)
  survives for a reason found by reading only: stale pair starts shift out
  within seven cycles, inside the 256-cycle clear, while ``lkup_req_ready``
  is low anyway. The spare checks were not run on the new banks' groups.
- Five mutants survive release 1.0.1's draw because no port or ring register
  shows them ([design review](doc/design_review.rst), Mutants). Mutant 99
  survives from release 1.1 on, and proofs show why: a dropped all-ones
  insert meets the stash its lookups saw and leaves within 62 cycles of its
  load (runs window-1, window-2). The other four rest on reading.
- Mutants 7, 22 and 106 of the bank's draw (107 in release 1.5's) survive the
  locked bench; `make check-mutant-cases` and `check-wide-mutant-cases` (in
  CI) catch each, trying up to 100 seeds for the last (run release-1.2).
- The grade's `scan_out` `-min` budget derives at -5 ps against the committed
  0, and its tightest paths are the bank's scan input (+18.0 ps setup, +6.9
  ps hold) and the top's east inputs (+13.5 ps) (run release-1.2).
- The ECO stage keeps registers that a patch removes, stops on a new clock
  gate and does not add new flops to the scan chain list. Its repair with new
  cells alone was not exercised (run eco-1).
- The top's drop (1.13% on VDD and 1.31% on VSS against its 1.5% share) takes
  each bank's current in at the middle row of its M5 pins, where the grid
  puts a stack pair (design review R20).
- Sign-off's power check gave each bank 0 W, without a message, when the
  bank's run was not beside the top's (run top-ir-1).
- The compact derivative's port budgets keep the stricter of the committed and
  derived values, but the top is timed against the bank's Liberty views, and a
  group's outside delay moved by up to 60 ps between assemblies (run compact-2).
- Sign-off's drop check extracts routed nets, so the derivative's drops,
  planned to be checked before routing, were read on the routed levels only
  (run compact-1).
- The spares are sized on paper (the sizing case is mapped gate by gate in the
  specification). The metal-only changes of releases 1.6 to 1.8 took NAND2,
  INV, BUF and AOI22 spares beside the port registers only, and the sizing
  case has not been made. At the top only the credit and release logic have
  four groups within 30 um (design review P5).
- Release 1.5's top is SIGNOFF OPEN on `frozen` alone (see Releases). The
  kept-top check compares the bank's abstract pin by pin but not its Liberty
  views, which the top's sign-off and flat timing read (design review V8).
- Release 1.5's bank put 259 hold cells on the SRAM's `wd_in`, over the 197
  that its hold room was sized for, and its worst hold is +9.8 ps. Its spare
  count of 23 needs two placement settings of its own (run wide-1). Its global
  route leaves 3 edges one track over, with free tracks, placed and routed,
  two where port nets cross release 1.4's M5 supply straps under its north
  pins (none at the SRAM's pin edge; the router ends clean; run release-1.5).
- Figures on paths through the SRAMs and regfiles, and the power and drop,
  rest on their typical-only views and are estimates.
- Releases 1.0 to 1.5 fail the locked bench's check of the readies at the
  first `clk` edge of a core reset (six runs, coverage, mutants and the
  netlist runs in each configuration, listed in `signoff/pending`; the 1 GHz
  grade's random run passes it, so its two configurations list five runs);
  their RTL stays as released; release 1.6 has the gated readies, and releases 1.7 and 1.8 the whole mend. Since
  sign-off takes no figure from a failing run, the hot-bank run's figures go
  unmeasured in them: the two hot-bank goals of releases 1.1 to 1.5 and the
  record's three hot-bank figures of all twelve configurations are listed
  too, with the values that the failing run prints (the same as when these
  releases were signed off). In whole sign-off runs of the twelve
  configurations, side by side in separate clones (run hot-goals-1), each was
  OPEN on exactly these rows; the whole `make signoff` was not run as one
  command.
- Release 1.6 keeps its port registers' clear at the first edge: for `rst_n`
  falling from about 440 to 1,060 ps before an edge at SS, a transfer that the
  requester counts as accepted there is lost (`make reset-window`, its row in
  `signoff/pending`). Releases 1.7 and 1.8 mend it. In them a requester still
  sees a ready low at an edge only once `rst_n` fell at least 1,006.4 to
  1,061.2 ps before it at SS ("Kilwinning-RRU integration notes, Resets"); a
  transfer taken at an edge after a later assertion is lost with the work in
  flight. Sign-off's timing does not follow the synchronizer's clear arc, so
  the reset window is the project's own check in sta. It takes a register as
  possibly cleared from the end of its hold window, and follows a clear
  through at most one register (it fails where a ready is not surely low one
  period after the assertion, which bounds the longer ones). It was not
  simulated with delays: the locked bench runs the RTL and the netlists
  without them.
- Releases 1.7 and 1.8 lose 38.0 ps of the top's setup slack against release
  1.6 (+104.6 ps): the release request's valid now drives the spare AOI22
  through the same hold buffer into `release_busy`. The spare checks were not
  run on the changed top, whose seventeen used spares now drive nets, and the
  full-stash window's proof was not run again (its RTL changes only in the
  reset of the port registers).
- The whole `make signoff`, which now ends with `make eco4`, was not run again
  after releases 1.6 to 1.10. The targets of releases 1.6 to 1.8 ran alone
  from a clean checkout (runs release-1.6 and release-1.7). `make eco4` was
  not run as one command: its steps ran one by one in one build (run
  release-1.9).
- Every `make` of release 1.5's bank views writes the bank's GDS again with new
  bytes. `make eco2` therefore builds them once before the change and the two
  sign-off runs, since the top's `levels` check ties the bank's run to its GDS.

## Documents

- [Specification](doc/spec.rst), with its floorplan and clocking
- [Interface](doc/interface.rst): ports, registers and the outcome where requests meet
- [Design review](doc/design_review.rst): the findings and what covers each
- [Integration notes](doc/integration.rst) for chip integration
- [Runs](runs/index.rst): the table of runs, with a record of each
