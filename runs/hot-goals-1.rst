hot-goals-1: the hot-bank figures of releases 1.0 to 1.5 in a whole sign-off
=============================================================================

``make signoff`` from a clean checkout of f76ee83 failed on the two hot-bank
goals (``bench_hot_updates_per_cycle`` at least 0.9,
``bench_hot_lookups_per_cycle`` at least 0.75) of the ten configurations of
releases 1.1 to 1.5, which the pending list did not cover. Their hot-bank run
fails on the locked bench's check of the readies at the first edge of a core
reset, a miss of those releases, and sign-off takes no figure from a failing
run. This run lists the consequences as misses and shows each configuration
OPEN on them. No goal, check, limit or record figure was changed.

All runs: signoff 1.6d, on a machine with 15 cores, several runs side by
side (load average up to about 80), layouts at 8 threads.

Partial runs
------------

``signoff run signoff/NAME.toml --only lock,design,bench,goals`` on the ten
configurations, in the build of commit f76ee83 and again with the goals' rows
of e940793. In every one the hot-bank run ends in ``BENCH FAIL 16 errors,
first: ready high at the first edge of core reset`` and still prints its
figures; the goals check then finds none::

    FIGURE hot_lookups_per_cycle 0.7875
    FIGURE hot_updates_per_cycle 0.9350
    FIGURE hot_update_stall_cycles 15        (13 in rru_bank_1ghz and rru_top_1ghz)

    error bench_hot_updates_per_cycle: this run measured no figure bench_hot_updates_per_cycle; ...

With the rows of e940793 both items end in ``[open: release 1.N's top RTL,
as released: sign-off takes no figure from the hot-bank run ...]``. The same
partial run leaves ``die_area_um2`` unmeasured, as a run without layout must,
so these partial runs end in SIGNOFF FAIL on that item alone. Release 1.0's
configuration (``--only lock,design,bench``) prints 0.8450, 0.9412 and 15.

Whole runs, first pass (rows of e940793)
----------------------------------------

One clean clone of e940793 for each target, each with its own empty build
folder: ``make eco`` then ``make compact``, ``make grade``, ``make spare``,
``make wide``, side by side (1 h 50 min to 2 h 51 min). No own check of
these targets failed (their logs show no failing step); each target's exit
status 2 came from its sign-off verdicts.
The goals check was OPEN in all eight configurations run (eco1, 1ghz, spare
and wide, bank and top), and two more checks failed that the pending list did
not cover::

    FAIL  record       21 of 22 items passed, 0 s
            fail measured: 3 recorded figures were not measured: bench_hot_lookups_per_cycle, bench_hot_update_stall_cycles, bench_hot_updates_per_cycle
    SIGNOFF FAIL rru_bank_eco1 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, goals; ...

    FAIL  levels       0 of 1 items passed, 0 s
            fail rru_bank: build/signoff/rru_bank_eco1/report.json says FAIL
    SIGNOFF FAIL rru_top_eco1 (not signed off): 24 passed; failed: levels, record; open: bench, coverage, mutants, gatesim, goals; ...

The record holds the hot-bank figures measured when these releases passed
the bench, and ``levels`` fails at the top because the bank's run failed.
Commit dea5a7f lists ``record:measured`` in all twelve configurations of
releases 1.0 to 1.5, with the recorded values, which the failing run prints
unchanged. ``levels`` needs no row: with the bank OPEN, sign-off marks it
open at the top ("listed at the block's level").

Whole runs, second pass (rows of dea5a7f)
-----------------------------------------

``signoff run`` of each configuration again in the same clones (pulled to
dea5a7f; the compact pair ran first with these rows inside ``make compact``),
bank before top, and release 1.0's pair in a build of the same commit:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open checks
   * - rru_bank
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, record
   * - rru_top
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, levels, record
   * - rru_bank_eco1
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, goals, record
   * - rru_top_eco1
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, levels, goals, record
   * - rru_bank_1ghz
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, goals, record
   * - rru_top_1ghz
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, levels, goals, record
   * - rru_bank_compact
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, goals, record
   * - rru_top_compact
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, levels, goals, record
   * - rru_bank_spare
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, goals, record
   * - rru_top_spare
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, levels, goals, record
   * - rru_bank_wide
     - OPEN, 24 passed
     - bench, coverage, mutants, gatesim, goals, record
   * - rru_top_wide
     - OPEN, 23 passed
     - bench, coverage, mutants, gatesim, frozen (its ``tool:`` row), levels, goals, record

Each bank run took 48 to 52 minutes and each top run 104 to 111 minutes side
by side (release 1.0's pair, started later beside them: 15 and 42 minutes).
``levels`` is open at each top through its bank's OPEN run. Every failing
item of these runs carries its ``[open: ...]`` reason; no other check failed.

CI
--

``.ci/run`` on a clean clone of dea5a7f with an empty HOME: "All CI checks
passed" in 37 minutes 54 seconds, beside the four top runs above. The commit
after it changes only the README and this folder.

Not run
-------

The whole ``make signoff`` was not run as one command: its parts for releases
1.1 to 1.5 ran side by side in separate clones as above, and release 1.0's
pair by ``signoff run`` alone (its own checks not run again). Releases 1.6,
1.7 and 1.8 were not run again; their configurations have no hot-bank row and
their bench passes (run release-1.7). CI runs no goals or record check: both
need the layouts.
