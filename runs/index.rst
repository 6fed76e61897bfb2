Kilwinning-RRU runs
===================

Every run that decided something has a record in this folder, and this table
gives its figures as the record states them. WNS and TNS are setup at SS, and
hold is the worst hold slack at FF. Overflow is that of global route, and the
DRC count is that of the detailed router unless the row says otherwise. A run
that stopped before a stage shows "not run" for it. Figures on paths through
the SRAMs and regfiles are estimates, because their views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 11 22 15 8 6 10 13 9 14

   * - Run
     - What it was
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `bank-place-1 <bank-place-1.rst>`_
     - first bank placement, 32 stash entries (RTL at faca508)
     - detailed placement, timed at global placement
     - +132.7
     - 0
     - not run
     - none
     - not run
     - 5,727 um² of cells, taps and macros in a 100.93 x 100.98 um core
   * - `bank-route-1 <bank-route-1.rst>`_
     - first bank route to GDS and first whole sign-off, 32 entries (RTL at
       c4f5ae3)
     - sign-off, 20 checks passed and eight failed (the bench and the five
       checks that need it, crossings, record)
     - +108.6
     - 0
     - +6.5
     - 7 edges, 1 track each
     - 0
     - 2,309 um² of cells
   * - `bank-route-2 <bank-route-2.rst>`_
     - hold on the extracted routes, with a routed hold check at 15 and at
       10 ps (10 ps kept)
     - detailed route
     - +115.4
     - 0
     - +16.0
     - 5 edges, 1 track each
     - 0
     - 2,325 um² of cells, +0.3% in the check
   * - `bank-route-3 <bank-route-3.rst>`_
     - 48 stash entries (RTL at 517a1e8) to GDS, views and sign-off
     - sign-off, 26 checks passed, failed on crossings and record
     - +110.9
     - 0
     - +10.6
     - 0
     - 0
     - 2,750 um² of cells, die 107.41 x 107.46 um
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - sign-off of the bank-route-3 layout with the status crossings listed
       (commit ea1eee7)
     - SIGNOFF PASS, 27 checks passed
     - +110.9
     - 0
     - +10.6
     - 0 (layout of bank-route-3)
     - sign-off passed, on 36 of 121 windows
     - 2,749.8 um² of cells, die 11,542 um²
   * - `top-place-1 <top-place-1.rst>`_
     - first top placement, banks from the 104 um bank's views (RTL at
       a9c3bc9)
     - detailed placement, timed at global placement
     - +52.7
     - 0
     - +40.8 at ideal clocks
     - 5 edges, 5 tracks in all
     - not run
     - 88,390 um² of banks, cells and taps in a 449.12 x 231.12 um die
   * - `top-route-1 <top-route-1.rst>`_
     - first top runs past placement, H-tree to GDS with the signed-off
       bank's views (RTL at 517a1e8), six layouts, figures of the last
     - GDS merged with the bank's, no sign-off
     - +136.5
     - 0
     - +12.1
     - 3 tracks, closed by the detailed router
     - 0
     - 93,800 to 93,900 um² of design area, of which the banks 92,300 um²
   * - `top-route-2 <top-route-2.rst>`_
     - whole sign-off runs of the top: buffer names, full via stacks under
       0.6 um straps, balanced local trees
     - sign-off, 25 checks passed; static drop, gate-level ring runs and the
       record open; structure and crossings pass with the committed
       configuration
     - +140.6
     - 0
     - +13.9
     - 0
     - 0 (sign-off, 226 of 1,128 windows)
     - 1,266.0 um² of top cells (9,663), die 109,438 um²
   * - `top-gatesim-1 <top-gatesim-1.rst>`_
     - the top's gate-level ring runs: cause in the simulator, bench drives
       ``ring_in`` from a module variable
     - sign-off ``gatesim`` alone, both top netlists
     - not timed
     - not timed
     - ring paths +14.7 at FF
     - not run
     - not run
     - no change
   * - `top-ir-1 <top-ir-1.rst>`_
     - where the top's drop is taken, and grid variants on the top-route-2
       layout
     - sign-off ``ir`` alone on each variant
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - drop 5.36% and 5.73% as routed, 1.13% and 1.31% with the committed
       grid
   * - `flat-2 <flat-2.rst>`_
     - flat timing by group and placement, bank port budgets, tap report
       (commit c79a84c)
     - flat timing of top-route-2 with the signed-off bank
     - +110.7
     - 0
     - +10.6
     - not run
     - not run
     - tap spread 1.5 ps, skew 32.4 ps at SS
   * - `signoff-2 <signoff-2.rst>`_
     - first whole ``make signoff`` from a clean checkout (commit d8da274):
       new grid, no crosstalk buffers, budgets from flat timing
     - SIGNOFF PASS on both levels (28 and 29 checks), project checks pass
     - bank +31.1, top +138.9
     - 0
     - bank +14.4, top +9.3
     - 1 track, closed by the detailed router
     - 0 at both levels
     - top 6,641 placed cells, die 109,438 um²
   * - `release-1 <release-1.rst>`_
     - release 1.0: whole ``make signoff`` from a clean checkout (commit
       cebe781), then the release runs
     - SIGNOFF PASS on both levels (28 and 29 checks), project checks pass
     - bank +37.4, top +143.4
     - 0
     - bank +13.9, top +15.7
     - 1 track, closed by the detailed router
     - 0 at both levels
     - bank 17,045 and top 6,600 placed cells, dies 11,542 and 109,438 um²
   * - `hotbank-1 <hotbank-1.rst>`_
     - hot-bank update rate on sixteen streams, release 1.0's RTL and the
       planned occupancy rule (RTL simulation)
     - bench runs, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - updates 0.8475 to 0.9413 per cycle, 0.9400 or more with the rule
   * - `release-1.0.1 <release-1.0.1.rst>`_
     - release 1.0.1: whole ``make signoff`` from a clean checkout (commit
       31b0434), then the release runs
     - SIGNOFF PASS on both levels (29 and 30 checks), project checks pass
     - bank +37.4, top +143.4
     - 0
     - bank +13.9, top +15.7
     - 1 track, closed by the detailed router
     - 0 at both levels
     - the layouts of release-1
   * - `eco-1 <eco-1.rst>`_
     - release 1.1: ``make eco`` from a clean checkout (commit 42b23f8), the
       bank's ECO on release 1.0's routed bank, then the release runs
     - SIGNOFF PASS on the ECO bank (29 checks); the ECO top failed only
       ``frozen`` on its start, fixed at 602cb06; the release runs pass (30 and 31 checks)
     - bank +36.3, top +143.5
     - 0
     - bank +13.9, top +15.7
     - not run (62 cells placed, 172 nets rerouted)
     - 0 at both levels
     - bank 17,058 placed cells, 62 added and 49 removed
   * - `grade-1 <grade-1.rst>`_
     - the 1 GHz grade's layouts, first to fourth (commits d656f71 to
       1203c5f), with the bank's sign-off and flat timing of the second
     - routed at both levels; bank sign-off of the first failed ``frozen``
       (pins moved) and ``slack`` (scan ports, -83.8 ps), of the second
       passed but for ``record``; flat timing met from the fourth
     - fourth, flow: bank +19.8, top +15.8, flat +32.1
     - 0
     - fourth, flow: bank +7.2, top +14.1, flat +14.1
     - not read
     - 0 in sign-off of the second at both levels
     - bank 15,603 placed cells, top 7,134
   * - `release-1.2 <release-1.2.rst>`_
     - release 1.2, the 1 GHz grade: ``make grade`` from a clean checkout
       (commit 679d1a0), again from one of ca1c67c, then the release runs
       at ca1c67c
     - SIGNOFF PASS on ``rru_bank_1ghz`` (29 checks) and ``rru_top_1ghz``
       (30 checks), every own check but one bad input, fixed at 0ae0f8c;
       at ca1c67c every own check passed, ``record`` 25 of 25 at both
       levels, and the release runs passed (bank 30, top 31 checks);
       ``make signoff`` at 5a3f80d passed all six configurations
     - bank +18.0, top +13.5, flat +30.3
     - 0
     - bank +6.9, top +14.3, flat +14.3
     - bank 8 gcell edges (2 horizontal), top 0
     - 0 at both levels
     - bank 15,603 placed cells, top 7,134
   * - `compact-1 <compact-1.rst>`_
     - the compact bank at 70%, from the release's settings to a clean route
       (commits 899c0bf to 1f5352b), judged at global route
     - routed; the first detailed route left 440 violations at descriptor
       0's pins and the second 2, the third was clean
     - last, flow: bank +20.5
     - 0
     - last, flow: bank +7.9
     - 72 tracks at first, 9 in the last
     - 440, 2, then 0
     - bank 9,239.1 um² die, 16,166 placed cells
   * - `compact-2 <compact-2.rst>`_
     - the compact assembly, four tops (commits 34fd201 to 4ab6271), flat
       timing and the bank's port budgets
     - routed at both levels; the budget check failed on the second and
       third assembly and passed on the fourth
     - fourth, flow: flat +81.3
     - 0
     - fourth, flow: flat +10.2
     - top 2 tracks in the first
     - 0 at both levels
     - die 89,290 um²
   * - `release-1.3 <release-1.3.rst>`_
     - release 1.3, the compact derivative: ``make compact`` from a clean
       checkout (commit 4ab6271) with ``--record``, the release runs at
       200c34f, and a whole ``make signoff`` at 903d0c2
     - SIGNOFF PASS on ``rru_bank_compact`` (29 checks) and
       ``rru_top_compact`` (30 checks) and every own check; the release runs
       at 200c34f passed (bank 30, top 31 checks, ``record`` 25 of 25);
       ``make signoff`` at 903d0c2 passed all eight configurations
     - bank +18.8, top +142.3, flat +87.1
     - 0
     - bank +10.1, top +15.2, flat +10.0
     - bank 7 tracks, top 0
     - 0 at both levels
     - bank 9,239.1 um², die 89,290 um²
   * - `spare-1 <spare-1.rst>`_
     - spare groups in release 1.3's layout (commits 853d5e2 to 8cd14ff):
       one group in the bank, then every group at both levels, the pin
       clearance, the routed hold repair and the review's fixes
     - routed at both levels; one layout left a spacing violation at a
       regfile pin, the later ones were clean; both levels signed off in
       spare-3
     - spare-3: bank +34.7, top +118.9, flat +34.0
     - 0
     - spare-3: bank +8.9, top +9.8, flat +9.8
     - bank 5 to 11 tracks, top 1 to 2
     - 1, then 0
     - bank 22 to 23 groups (59.3 to 62.0 um²), top 9 to 14
   * - `release-1.4 <release-1.4.rst>`_
     - release 1.4, spare cells: ``make spare`` from a clean checkout
       (commit 8013855) with ``--record``, the release runs at 4eba1b7, and
       a whole ``make signoff`` at 1b8c059
     - SIGNOFF PASS on ``rru_bank_spare`` (29 checks) and ``rru_top_spare``
       (30 checks) and every own check and spare check; the release runs
       passed (bank 30, top 31 checks, ``record`` 25 of 25); ``make
       signoff`` at 1b8c059 passed all ten configurations
     - bank +53.0, top +143.8, flat +52.2
     - 0
     - bank +10.5, top +12.6, flat +10.4
     - bank 11 tracks, top 1
     - 0 at both levels
     - bank 9,239.1 um², die 89,290 um², 23 and 14 spare groups
   * - `window-1 <window-1.rst>`_
     - the full-stash window as a property of ``rru_bank`` on release 1.4's
       RTL: ``make window-property`` from a clean checkout of 470add0
     - proved by k-induction: nothing pending ahead of an insert 52 cycles
       after its load (51 reached), a dropped all-ones insert done within 62
       (61 reached); both break on release 1.0's RTL and on a 22-cycle
       hold-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - no layout
   * - `window-2 <window-2.rst>`_
     - the same after the property's review (W1 to W4): labelled assertions,
       the stash-order property; clean checkout of dc07bcc
     - 19 of 19 jobs as expected, every figure of window-1 again, the stash
       order proved and broken by its bad input
     - not run
     - not run
     - not run
     - not run
     - not run
     - no layout
   * - `wide-1 <wide-1.rst>`_
     - the wide-bucket bank's first layouts: the strap via at a regfile's pin
       column (M4.S.2 at the top), the clock trees against release 1.4's
       insertion, the spare count
     - four layouts to views and sign-off of both levels
     - +69.2, +38.2 and +42.1 (bank)
     - 0
     - +11.3, +9.7 and +9.8 (bank)
     - 1 to 3 edges, one track each, free tracks
     - 0 (router); 20 M4.S.2 markers in the top's sign-off DRC of layout 1,
       none later
     - bank 9,239.1 um², 70.70% at global placement
   * - `release-1.5 <release-1.5.rst>`_
     - release 1.5, the wide-bucket derivative: ``make wide`` from a clean
       checkout of 632ad15
     - the bank signed off (PASS); the top OPEN on ``frozen`` (pending,
       tool), not signed off; whole ``make signoff`` at 5b536f6 the same
     - bank +42.1, top +143.8, flat +83.4
     - 0
     - bank +9.8, top +12.6, flat +9.9
     - 3 edges, one track each, free tracks
     - 0
     - bank 9,239.1 um², die 89,290 um²
   * - `release-1.6 <release-1.6.rst>`_
     - release 1.6, the core-reset mend: ``make eco2`` from a clean checkout
       of a3b7158 (metal-only change of release 1.4's routed top, release
       1.5's bank)
     - both levels signed off (PASS, and PASS under ``--release``)
     - top +142.6, bank +42.1
     - 0
     - top +12.6, bank +9.8
     - not run (19 nets routed again incrementally)
     - 0
     - die 89,290 um², 8 spare cells taken
   * - `release-1.7 <release-1.7.rst>`_
     - releases 1.7 and 1.8, the port registers' reset: ``make eco3`` from a
       clean checkout of fbe1f70 (metal-only change of release 1.6's routed
       top, around release 1.5's bank and around release 1.4's)
     - all four configurations signed off (PASS); reset window met at SS
       and FF, missed on release 1.6's top
     - top +104.6 (both), flat +83.4 and +52.2
     - 0
     - top +12.6 (both), flat +10.0 and +10.4
     - not run (30 nets routed again incrementally)
     - 0
     - die 89,290 um², 9 more spare cells taken
   * - `row-1 <row-1.rst>`_
     - the whole-row write property of the wide-bucket derivative
       (``make row-property``, ``make row-ci``)
     - 13 of 13 jobs as expected: proved at depth 30, bad inputs broken
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `hot-goals-1 <hot-goals-1.rst>`_
     - whole sign-off of the twelve configurations of releases 1.0 to 1.5,
       side by side in clean clones, with the hot-bank goals and record
       figures that their failing hot-bank run leaves unmeasured listed as
       misses (e940793, dea5a7f)
     - sign-off, every configuration OPEN on its pending rows
     - within 2% of the record (the releases' layouts)
     - 0
     - within 2% of the record
     - not run
     - 0 (drc passed)
     - the releases' own
   * - `release-1.9 <release-1.9.rst>`_
     - releases 1.9 and 1.10: the slot request mend, both banks laid out again
       (one net routed again off a regfile edge, ring_clk pads set by the
       first layouts' insertion), release 1.7's top finished around each
       (da984cf, record 0b9243b)
     - sign-off, four configurations PASS
     - bank +16.4 / +19.2, top +104.7
     - 0
     - bank +10.7 / +10.3, top +12.6
     - not run
     - 0 (drc passed)
     - banks at 73.5% in release 1.4's die

The TNS of the sign-off rows is 0 because no endpoint has negative slack.
