hotbank-1: why a hot bank holds the update port under 0.9, and the slot rule that fixes it
==========================================================================================

The ``hotbank`` bench run on the released RTL (commit 192e413) misses its bound of 0.9 updates
per cycle on some seeds. We ran it on seeds 1 to 16, each as its own run of the released bench
built with Verilator, with a probe bound into every bank that counts, during each 800-cycle
window, what reaches the bank that takes the lookups and how its free cycles are used. Four of
the sixteen streams fail (seeds 3, 4, 8 and 14), all of them with one window at 0.85 to 0.90.
Nothing in ``rtl/`` or ``tb/`` was changed. The change below was tried on a copy of the RTL.

Cause
-----

Decrements and release checks play almost no part. In the worst windows of the four failing
streams one slot request was raised for them (a release check in seed 14). Decrements took the count reads left free by lookups that were not retained hits, and
each window's seven or eight release checks took one descriptor read and one count read each.
Bubbles were not wasted either: in the worst window of seed 3 (hot bank 2) 5 of 150 went
unused. The hot bank runs short of inserts and deletes served, for three reasons that follow
from the slot rules.

* The age path serves at most one operation per 16 cycles. A pair of requests reloads the
  14-cycle hold-off, and the next pair can follow no earlier than 16 edges later. The trace
  shows pairs at 2938, 2954, 2970, 2986 and 3002 while the queue held two to four operations.
* About half the age pairs lose their spacing. When a write meets a lookup it is held, and the
  held write then takes the first gap of the next pair. The read of the next operation takes the
  second gap, its own write meets a lookup two edges later and is held in turn. In seed 3 bank 2,
  14 pairs were used as read and write, 15 as held write and read, 3 as a read alone (a delete
  that missed). In the trace below, ``lk`` is a lookup in the bank's input register, ``sr`` the
  slot request with its cause (``A1`` and ``A2`` an age pair, ``O`` occupancy), ``q`` the queue,
  ``cr`` the occupancy condition, ``rs`` a read, ``wr`` a write, ``hw`` a held write and ``ap`` an
  operation being applied (lines cut after ``ap``)::

    T 2938 b2 lk 1 sr A1 q 3 cr 0 hold 14 rs 0 wr 0 hw 0 ap 0
    T 2940 b2 lk 1 sr A2 q 4 cr 0 hold 12 rs 0 wr 0 hw 0 ap 0
    T 2944 b2 lk 0 sr -  q 4 cr 0 hold 8  rs 0 wr 0 hw 1 ap 0
    T 2946 b2 lk 0 sr -  q 3 cr 0 hold 6  rs 1 wr 0 hw 0 ap 0
    T 2948 b2 lk 1 sr -  q 3 cr 0 hold 4  rs 0 wr 0 hw 0 ap 1
    T 2960 b2 lk 0 sr -  q 3 cr 0 hold 8  rs 0 wr 0 hw 1 ap 0

* Occupancy requests start only at five operations, and five is the credit limit. ``upd_ready``
  is high only while every bank has three of its eight credits free, that is at most five
  operations charged, and the charge counts the updates still in the top's pipeline. When the
  queue reads five the port is already low or goes low with the next update to that bank. In
  the trace the first occupancy request of an episode went out at 2909 and the bank's first
  ``upd_credit`` at 2919, and ``upd_ready`` follows three edges later through the column
  register and the counter. When the queue falls back to four the hold-off starts again and
  blocks the age path for 14 cycles.

Each time the hot bank reaches five, the port loses some 5 to 7 cycles, and the more inserts and
deletes the stream sends to the hot bank, the more often that happens. The share is what sets
the failing streams apart: 7.8% of accepted updates in seed 1, 10.6% in seed 3 and 12.2% in
seed 14.

Derivation
----------

Let p be the share of accepted updates that are inserts or deletes for the hot bank, a the
operations per cycle that the age path serves, k the operations served per occupancy episode and
L the port cycles lost per episode. At U updates per cycle the occupancy path must carry
pU - a operations per cycle, in (pU - a)/k episodes, so

.. code-block:: text

   U = 1 - L (pU - a) / k,   that is   U = (1 + a L/k) / (1 + p L/k)

The rules give a at most 1/16 = 0.0625. The age path alone would therefore hold
U <= 0.0625/p, which is 0.59 in seed 3 and 0.51 in seed 14. With the trace's figures:

.. list-table::
   :header-rows: 1

   * - Window
     - p
     - a
     - episodes
     - k
     - L
     - U derived
     - U measured
   * - seed 1, bank 2
     - 0.078
     - 0.048
     - 9
     - 2.3
     - 5.2
     - 0.938
     - 0.9413
   * - seed 3, bank 2
     - 0.106
     - 0.040
     - 16
     - 2.7
     - 6.5
     - 0.873
     - 0.8700
   * - seed 14, bank 2
     - 0.122
     - 0.036
     - 23
     - 2.5
     - 5.3
     - 0.840
     - 0.8475

Here a is the age pairs in the window over 800, k the occupancy requests over two per operation
per episode, and L the cycles without an accepted update over the episodes. The derived rates
use L/k = 2.4 for all three. With a = 0.04 the bound of 0.9 needs p below 9.1%. Most streams
lie between 9% and 10.5%, where a and k vary from window to window, so seed 4 fails at 9.9%
while seed 7 passes at 10.3%.

Change
------

The occupancy request starts at four operations in the queue, not counting one that leaves at
that edge. One free credit is then left when the first requests go out, so the port stops only
if two more updates for the hot bank arrive before the first operation leaves. The exclusion of
the leaving operation keeps the uniform ``workload`` run at one lookup per cycle. Without it
(four operations alone) the hot-bank figures were the best we saw (0.9437 updates at the
lowest), but three banks in ``workload`` each raised one request while an operation was leaving
and the lookup rate fell to 0.9990.

In ``rru_bank_queue`` the line ``assign crowded = valid[4];`` becomes
``assign crowded = valid[3] && !remove;``. No register is added or removed. The change is one
AND gate with an inverted input, fed by the ``valid[3]`` flop and the existing ``remove`` net
(the D input of ``upd_credit``), and the ``crowded`` net moves off ``valid[4]``. The flops whose
next state reads ``crowded`` are all in ``u_slots``: ``phase[1:0]``, ``hold[4:0]``,
``was_crowded``, ``update_age[3:0]`` and ``slot_req`` (13 flops). The patch is
``build/hotbank/hotbank-rtl.diff`` (``patch -p1`` from the repository root), and the bench change
that runs many streams in one run (``+hot_streams=N``, with a ``HOTWIN`` line per window) is
``build/hotbank/hotbank-bench.diff``. Both are against 192e413.

Figures
-------

Updates and lookups are per cycle, the lowest of the stream's eight windows. The longest low run
of ``upd_ready`` is the longest over all eight windows. The mix is what reached the hot bank in
the window with the fewest updates, and a release check is a token that arrived there. No
all-ones insert appeared, because the run's pool traffic uses buffers 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 6 6 8 8 7 12 7 7 6 7 8 8 7

   * - Seed
     - Worst bank
     - Updates
     - Lookups
     - Longest low
     - Inserts / deletes / all-ones
     - State writes
     - Decre- ments
     - Release checks
     - Hot share
     - Updates, changed
     - Lookups, changed
     - Longest low, changed
   * - 1
     - 2
     - 0.9413
     - 0.8450
     - 15
     - 29 / 30 / 0
     - 259
     - 148
     - 7
     - 7.8%
     - 0.9587
     - 0.7950
     - 15
   * - 2
     - 4
     - 0.9025
     - 0.8150
     - 17
     - 51 / 21 / 0
     - 262
     - 257
     - 7
     - 10.0%
     - 0.9437
     - 0.8113
     - 12
   * - 3
     - 2
     - **0.8700**
     - 0.8137
     - 16
     - 49 / 25 / 0
     - 259
     - 156
     - 7
     - 10.6%
     - 0.9475
     - 0.8100
     - 14
   * - 4
     - 6
     - **0.8988**
     - 0.8163
     - 17
     - 43 / 28 / 0
     - 268
     - 157
     - 7
     - 9.9%
     - 0.9550
     - 0.7837
     - 15
   * - 5
     - 7
     - 0.9087
     - 0.8200
     - 16
     - 48 / 23 / 0
     - 274
     - 220
     - 7
     - 9.8%
     - 0.9463
     - 0.8075
     - 12
   * - 6
     - 4
     - 0.9062
     - 0.8237
     - 16
     - 50 / 20 / 0
     - 273
     - 296
     - 7
     - 9.7%
     - 0.9450
     - 0.7987
     - 12
   * - 7
     - 0
     - 0.9200
     - 0.8100
     - 16
     - 57 / 19 / 0
     - 251
     - 193
     - 8
     - 10.3%
     - 0.9587
     - 0.7963
     - 15
   * - 8
     - 2
     - **0.8850**
     - 0.8163
     - 17
     - 55 / 22 / 0
     - 223
     - 280
     - 7
     - 10.9%
     - 0.9400
     - 0.8037
     - 10
   * - 9
     - 3
     - 0.9050
     - 0.8225
     - 18
     - 47 / 26 / 0
     - 261
     - 155
     - 8
     - 10.1%
     - 0.9450
     - 0.8063
     - 15
   * - 10
     - 5
     - 0.9137
     - 0.8225
     - 18
     - 44 / 26 / 0
     - 240
     - 270
     - 8
     - 9.6%
     - 0.9575
     - 0.8050
     - 11
   * - 11
     - 3
     - 0.9163
     - 0.8213
     - 16
     - 44 / 28 / 0
     - 257
     - 262
     - 8
     - 9.8%
     - 0.9487
     - 0.7987
     - 15
   * - 12
     - 1
     - 0.9325
     - 0.8225
     - 18
     - 47 / 17 / 0
     - 261
     - 217
     - 8
     - 8.6%
     - 0.9437
     - 0.7937
     - 15
   * - 13
     - 3
     - 0.9213
     - 0.8263
     - 19
     - 50 / 18 / 0
     - 251
     - 185
     - 8
     - 9.2%
     - 0.9663
     - 0.8175
     - 13
   * - 14
     - 2
     - **0.8475**
     - 0.7837
     - 18
     - 58 / 25 / 0
     - 243
     - 163
     - 7
     - 12.2%
     - 0.9413
     - 0.7625
     - 12
   * - 15
     - 2
     - 0.9413
     - 0.8250
     - 14
     - 48 / 22 / 0
     - 268
     - 180
     - 7
     - 9.3%
     - 0.9675
     - 0.7937
     - 11
   * - 16
     - 4
     - 0.9075
     - 0.8337
     - 18
     - 45 / 20 / 0
     - 266
     - 292
     - 7
     - 9.0%
     - 0.9513
     - 0.8287
     - 12

With the change the lowest rate over the sixteen streams is 0.9400 updates per cycle (seed 8)
and the lowest lookup rate 0.7625 (seed 14). Each insert or delete needs two gaps, so lookups
cannot exceed 1 - 2pU. In seed 14's bank 2 that is 0.778 for 89 operations in 753 updates, and
the bank used 190 gaps, 2.1 per operation, of which 4 went unused. In that window 52 occupancy
episodes replaced the 23 of the released RTL, each shorter, and the port took 753 updates
instead of 678.

.. list-table:: Other runs with the change
   :header-rows: 1

   * - Run
     - Released RTL
     - Changed RTL
   * - ``hotbank``, seeds 17 to 48, one run each
     - 9 of 32 fail, lowest 0.8650 updates
     - 32 of 32 pass, lowest 0.9175 updates, 0.7750 lookups
   * - ``hotbank`` with ``+hot_streams=16`` (one run, streams 1 to 16)
     - BENCH FAIL, 6 streams under 0.9, lowest 0.8337
     - BENCH PASS, lowest 0.9163 updates, 0.7612 lookups
   * - ``workload``
     - 1.0000 lookups, 1.0000 updates, 12 cycles
     - 1.0000 lookups, 1.0000 updates, 12 cycles
   * - the twelve runs of ``designs/rru_top.json``
     - 12 pass
     - 12 pass (``hotbank+slots`` 0.9587 updates, 0.7950 lookups)

Other slot rules we tried, each on the sixteen streams with ``workload`` and ``hotbank+slots``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Lowest updates
     - Lowest lookups
     - ``workload`` lookups
   * - no hold-off after the queue leaves five
     - 0.8675 (4 streams fail)
     - 0.7837
     - not run
   * - occupancy at four operations
     - 0.9437
     - 0.7837
     - 0.9990
   * - at four, from the second cycle at four
     - 0.9150, and seed 32 fails at 0.8988
     - 0.7750, and 0.7512 on seed 38
     - 1.0000
   * - at four once the head has waited 4, 2 or 1 cycles (new port)
     - 0.9012, 0.9113, 0.9225
     - 0.7863, 0.7662, 0.7662
     - 1.0000
   * - at four, not counting a leaving operation (proposed)
     - 0.9400
     - 0.7625
     - 1.0000

Open
----

The lookup rate under a hot bank falls from 0.8137 to 0.7625 at the lowest, which is 0.0125
above the 0.75 that we hold it to. The held-write slip of the age pairs is left as it is. Fixing
it would give more margin on both rates but changes the apply path, which is more logic than an
ECO should carry. The specification ("Contention and stalls") and the interface ("Lookup
stalls") still state five or more operations, and design review R14 and the specification quote
0.9424 and 0.8412 from run bank-signoff-1, where the released RTL now gives 0.9412 and 0.8450 on
seed 1. These change with the ECO. Neither the equivalence checker nor synthesis has seen the
change, and the figures come from the RTL only.

The review of the change (design review R24) found that the wording "not counting a leaving
operation" differs from the proposed line ``valid[3] && !remove`` at five or more operations
with one leaving, where the line makes no request. The line stayed, and the documents now state
the rule as four or more operations with none leaving at that edge. Run eco-1 took it through
synthesis, the ECO stage and sign-off.
