Bank sign-off, run 1
====================

The first whole sign-off run that passed, on the bank of ``runs/bank-route-3``
(RTL at commit 517a1e8, 48 stash entries), after the status handshake's
crossings were listed in ``signoff/rru_bank.toml`` (commit ea1eee7). The run
was ``signoff run signoff/rru_bank.toml --record --out build/signoff/rru_bank``
and wrote the bank's rows of ``runs/signoff.csv``. It took 16.5 minutes.

The verdict line and the checks, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  macros       15 of 15 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 229 s
    PASS  corners      11 of 11 items passed, 230 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 249 s
    PASS  routing      6 of 6 items passed, 349 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  drc          3 of 3 items passed, 938 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  exceptions   3 of 3 items passed, 987 s
    PASS  constrained  19 of 19 items passed, 987 s
    PASS  clocks       16 of 16 items passed, 987 s
    PASS  sdc          21 of 21 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 989 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rru_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (worst mode and corner)
     - +110.9 ps
   * - hold slack (worst mode and corner)
     - +10.6 ps
   * - cells after synthesis
     - 13,277
   * - cell area, core area, die area
     - 2,749.8 um², 11,082 um², 11,542 um²
   * - power on the workload
     - 37.8 mW
   * - lookups per cycle, lookup latency (bench)
     - 1.0, 12 cycles

Two things were not judged here. Timing, power and IR drop through the SRAMs
and regfiles rest on their typical-only views, so those figures are
estimates. The DRC deck ran on 36 of the 121 windows of 10 um, as the
command does for a die of this size.

Repeat with the grown bench
---------------------------

The bench grew after this run (every bank in turn as the hot bank, stash and
release cases in every bank). The same layout was run again in full, with
``--record``, and passed the same 27 checks with the same slack and power.
Only the bench's hot-bank figures moved, to 0.845 lookups and 0.9412 updates
per cycle with a longest update stall of 15 cycles, and ``runs/signoff.csv``
holds the new values.
