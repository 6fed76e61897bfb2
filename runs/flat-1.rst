Flat timing, run 1
==================

The first flat timing of the assembly (``make flat-timing`` and ``make
tap-report``), on the routed top of 17:03 with the flow's own extraction and
the signed-off bank with sign-off's extraction, read with ``-path`` for each of
``u_bank_0`` to ``u_bank_7``. Each mode and corner ran in a session of its own
on four threads, about a minute for all four. The top has been changed since
(runs/top-route-2.rst), so these figures are not final.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +110.7
     - +30.4
   * - func
     - FF
     - +332.4
     - +10.6
   * - shift
     - SS
     - +950.8
     - +30.4
   * - shift
     - FF
     - +1071.5
     - +10.6

TNS was 0 in all four.

.. list-table:: Taps and cross-tap hold
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - tap arrival spread
     - 1.4 ps
     - 0.9 ps
     - at most 25 ps
   * - insertion
     - 450.8 ps
     - 249.6 ps
     - at most 595 ps
   * - skew across both levels
     - 40.1 ps
     - 23.5 ps
     - at most 100 ps
   * - hold, bank to bank
     - +194.2 ps
     - +90.7 ps
     -
   * - hold, spine to bank
     - +139.1 ps
     - +55.5 ps
     -
   * - hold, bank to spine
     - +115.8 ps
     - +54.9 ps
     -

A run in OpenSTA on the same inputs (func, FF) agreed within 0.1 ps on setup
and hold WNS. Each bad input of ``make flat-faults`` (a missing bank SPEF, a
netlist without ``u_bank_5``, shift clocks cut to 1 ns, a report without its
boundary section, one tap moved 40 ps) failed the run. Nothing here used
sign-off's extraction of the top, since no whole top run had finished then.
