window-1: the full-stash window decided on release 1.4's RTL
=============================================================

The interface lets a lookup of a dropped insert's key take the insert as
stored for at most 64 cycles after the insert's acceptance ("Kilwinning-RRU
interface, Order"). This run decides that window with a property of
``rru_bank`` ("Kilwinning-RRU specification, The full-stash window"), on the
RTL of releases 1.1 to 1.4: release 1.0's RTL with release 1.1's patch, in
the patched tree that ``make eco-tree`` writes.

``make window-property`` ran from a clean checkout of commit 470add0 with an
empty ``build/`` and eight jobs side by side (one solver each) in 3 minutes
57 seconds; ``rsync -rl --exclude pending`` of the locked limits changed
nothing. ``make window-ci`` then ran in the same checkout in 1 minute 19
seconds, and passed with 6 of 6 jobs as expected. Tools: SymbiYosys 0.68,
Yosys and ABC 0.69, Yices 2.7.0.

Summary
-------

``build/window/property/summary.txt`` (each job's seconds are wall time with
the other jobs beside it)::

    ok    proof                  induction      expect holds  got holds        24 s  proved by induction at depth 72  (release 1.4: the window, 64 cycles)
    ok    bound                  induction      expect holds  got holds        31 s  proved by induction at depth 72  (release 1.4: 52 cycles)
    ok    worst                  bmc            expect breaks got breaks        7 s  trace, assertion fails at step 71  (release 1.4: a wait of 51 cycles is reached)
    ok    window                 bmc            expect holds  got holds       189 s  no trace in 140 frames  (release 1.4: the window, reduced model)
    ok    window_data            bmc_data       expect holds  got holds       237 s  no trace in 140 frames  (release 1.4: the window, model with data)
    ok    release10              bmc            expect breaks got breaks       17 s  trace, assertion fails at step 84  (bad input: release 1.0's occupancy rule)
    ok    release10_proof        induction      expect breaks got breaks       48 s  trace, assertion fails at step 84  (bad input: release 1.0's occupancy rule, proof)
    ok    hold_off               bmc            expect breaks got breaks       10 s  trace, assertion fails at step 84  (bad input: a hold-off of 22 cycles)
    ok    hold_off_proof         induction      expect breaks got breaks       47 s  trace, assertion fails at step 84  (bad input: a hold-off of 22 cycles, proof)
    ok    reach_first            bmc_data       expect breaks got breaks        4 s  trace, assertion fails at step 24  (reached: a first operation into an empty queue with a decrement or check one cycle from due)
    ok    reach_restart          bmc_data       expect breaks got breaks        4 s  trace, assertion fails at step 18  (reached: a release check restarted by a state update while it waits)
    ok    reach_first_wait       bmc_data       expect breaks got breaks        8 s  trace, assertion fails at step 72  (reached: a wait of 44 cycles after case reach_first)
    ok    reach_restart_wait     bmc_data       expect breaks got breaks        8 s  trace, assertion fails at step 63  (reached: a wait of 44 cycles with case reach_restart during it)
    ok    drop_proof             induction      expect holds  got holds        96 s  proved by induction at depth 90  (release 1.4: a dropped all-ones insert is done 64 cycles after its load)
    ok    drop_bound             induction      expect holds  got holds       118 s  proved by induction at depth 90  (release 1.4: a dropped all-ones insert is done 62 cycles after its load)
    ok    drop_worst             bmc            expect breaks got breaks       15 s  trace, assertion fails at step 81  (release 1.4: a dropped all-ones insert still queued 61 cycles after its load)
    ok    drop_release10         bmc            expect breaks got breaks       13 s  trace, assertion fails at step 83  (bad input: release 1.0's occupancy rule keeps a dropped all-ones insert queued)
    WINDOW PASS: 17 of 17 jobs as expected

So on release 1.4's RTL no operation is pending ahead of an insert 52
cycles after its load at edge a+4, proved by k-induction, and 51 cycles is
reached from reset: every lookup accepted from a+53 on sees a drop, 12 cycles
inside the window. A dropped all-ones insert is itself done within 62 cycles
of its load (61 reached), so a lookup accepted at a+65 or later, which reads
the queue at load+64, never finds it queued; this is mutant 99's reason
(design review, Mutants). Release 1.0's RTL breaks both, and so does release
1.4's with a hold-off of 22 cycles instead of 14. The property, its
environment and the make targets make no change to the design, and no
change was made.

The worst wait
--------------

The trace of job ``worst`` (``scripts/window_trace.py
build/window/property/worst/window_bmc/engine_0/trace.vcd 17``, first 57
lines). Steps are core cycles from reset; ``lookup``, ``update``, ``rdc`` and
``token`` are what reaches the bank's inputs, ``op`` the update's operation
(2 a wordline state update), ``check`` the release check's state (1 waiting
for the descriptor read, 4 waiting for the count read), and the followed
insert's ``age`` counts from its load::

    step   lookup   update       op      rdc    token    valid  started     done     held slot_req  upd_age  dec_age  chk_age     hold    check followed      age position
      17        1        1        0        1        0        1        0        0        0        0        0        1        0        0        5        0        0        0
      18        1        1        0        0        0        3        1        0        0        0        1        0        0        0        5        0        0        0
      19        1        0        0        1        0        7        1        0        0        0        2        0        0        0        4        0        0        0
      20        1        1        2        1        0       15        1        1        0        0        0        1        1        0        4        1        0        3
      21        1        0        0        1        0        7        0        0        0        0        1        2        2        0        4        1        1        2
      22        1        0        0        0        0        7        0        0        0        0        2        3        0        0        5        1        2        2
      23        1        1        2        0        0        7        0        0        0        0        3        4        0        0        5        1        3        2
      24        1        1        2        0        0        7        0        0        0        0        4        5        0        0        6        1        4        2
      25        1        1        2        0        0        7        0        0        0        0        5        6        0        0        4        1        5        2
      26        1        1        2        0        0        7        0        0        0        0        6        7        0        0        5        1        6        2
      27        1        1        2        0        0        7        0        0        0        0        7        8        0        0        5        1        7        2
      28        1        1        2        1        0        7        0        0        0        1        0        0        0       14        4        1        8        2
      29        1        1        2        0        0        7        0        0        0        0        1        0        1       13        4        1        9        2
      30        1        1        2        1        0        7        0        0        0        0        2        0        2       12        4        1       10        2
      31        1        1        2        1        0        7        0        0        0        0        3        0        3       11        4        1       11        2
      32        1        1        2        0        0        7        0        0        0        0        4        0        4       10        4        1       12        2
      33        0        1        2        0        0        7        0        0        0        0        5        0        5        9        4        1       13        2
      34        0        0        0        0        0        7        0        0        0        0        6        0        6        8        4        1       14        2
      35        1        0        0        0        0        7        1        0        0        0        7        0        7        7        4        1       15        2
      36        1        1        2        0        0        7        3        0        0        0        8        0        8        6        4        1       16        2
      37        1        1        2        0        0        7        3        0        1        0        8        0        0        5        5        1       17        2
      38        1        0        0        0        0        7        1        0        1        0        8        0        0        4        5        1       18        2
      39        1        1        2        0        0        7        1        0        1        0        8        0        0        3        6        1       19        2
      40        0        1        2        0        0        7        1        0        1        0        8        0        0        2        6        1       20        2
      41        1        1        2        0        0        7        1        0        1        0        8        0        0        1        4        1       21        2
      42        1        1        2        0        0        7        1        1        0        0        0        0        1        0        4        1       22        2
      43        1        1        2        0        0        3        0        0        0        0        1        0        2        0        4        1       23        1
      44        1        1        0        0        0        3        0        0        0        0        2        0        3        0        4        1       24        1
      45        1        1        2        0        0        3        0        0        0        0        3        0        4        0        1        1       25        1
      46        1        1        2        0        0        7        0        0        0        0        4        0        5        0        1        1       26        1
      47        1        1        2        0        0        7        0        0        0        0        5        0        6        0        1        1       27        1
      48        1        1        2        0        0        7        0        0        0        0        6        0        7        0        1        1       28        1
      49        1        1        2        0        0        7        0        0        0        0        7        0        8        0        1        1       29        1
      50        1        1        2        0        0        7        0        0        0        1        0        0        0       14        1        1       30        1
      51        1        1        2        1        0        7        0        0        0        0        1        0        1       13        1        1       31        1
      52        1        1        2        0        0        7        0        0        0        0        2        0        2       12        1        1       32        1
      53        1        1        2        0        0        7        0        0        0        0        3        0        3       11        1        1       33        1
      54        1        1        2        1        0        7        0        0        0        0        4        0        4       10        1        1       34        1
      55        0        1        2        0        0        7        0        0        0        0        5        0        5        9        1        1       35        1
      56        0        1        2        1        0        7        0        0        0        0        6        0        6        8        1        1       36        1
      57        1        1        2        0        0        7        1        0        0        0        7        1        7        7        1        1       37        1
      58        1        1        2        0        0        7        1        0        0        0        8        2        8        6        1        1       38        1
      59        1        1        2        0        0        7        1        0        1        0        8        0        0        5        2        1       39        1
      60        1        1        2        0        0        7        1        0        1        0        8        0        0        4        2        1       40        1
      61        1        1        2        0        0        7        1        0        1        0        8        0        0        3        4        1       41        1
      62        1        1        0        0        0        7        1        0        1        0        8        0        0        2        1        1       42        1
      63        1        1        0        0        0        7        1        0        1        0        8        0        1        1        1        1       43        1
      64        1        1        0        0        0       15        1        0        1        0        8        0        2        0        1        1       44        1
      65        1        1        0        0        0       31        1        0        1        1        0        0        3        0        1        1       45        1
      66        1        1        0        0        0       63        1        0        1        0        0        0        4        0        1        1       46        1
      67        1        0        0        0        0      127        1        0        1        1        0        0        5        0        1        1       47        1
      68        1        0        0        0        0      255        1        0        1        1        0        0        6        0        1        1       48        1
      69        1        0        0        0        0      255        1        0        1        0        0        0        7        0        1        1       49        1
      70        0        0        0        0        0      255        1        0        1        1        0        0        8        0        1        1       50        1
      71        0        0        0        0        0      255        1        0        1        1        0        0        8        0        1        1       51        1
      72        0        0        0        0        0      255        1        0        1        1        0        0        8        0        1        1       51        1

The insert loads at step 20 at position 3; the done head leaves at 21 and two
operations wait ahead. The head's age reaches 7 when a decrement that has
waited since step 20 reaches 8 (step 27), so the decrement's single request
(``slot_req`` at 28) takes the 14-cycle hold-off and resets the head's age.
Two idle cycles (33, 34) let the head be read at 35; its bucket write meets a
lookup at 37 and is held until the idle cycle at 40, and the head is done at
42. The second operation then waits behind a release check that a state
update restarted at 45: the check's age reaches 8 at 49, one cycle before the
operation's, and its request at 50 takes the hold-off again. The operation is
read after the idle cycles at 55 and 56, its write is held from 59, and when
the hold-off ends at 64 the queue has filled to four behind the insert, so
the age request gives way to occupancy requests (``slot_req`` from 65), whose
first gap reaches the bank at 71. At step 71, 51 cycles after the load, the
operation ahead is still not done.

The dropped insert's own worst (job ``drop_worst``) loads behind two
operations the same way, reaches the head at step 65, and waits there for its
own age request (``slot_req`` at 73, pair at 75); the first gap reaches the
bank at 79, and at step 81, 61 cycles after its load, the insert is not yet
done.

Tried and not kept
------------------

- ABC's property directed reachability (``abc pdr``) on the model with data
  ran 26 minutes, and on the reduced model without the invariants 10
  minutes, without an answer in either; both were stopped. k-induction with
  the invariants proved the window in under a minute.
- The first environment drew the operation of an update offered in a cycle
  from the same free input as the operation of the update reaching the bank
  in that cycle, which the top does not do; it was found by reading the
  environment and fixed before any figure of this record. The worst wait was
  51 cycles with either.
- ``make window-ci``'s first run, before the copy of the hold-off tree got a
  folder of its own, found no tree for job ``hold_off`` and ended ``WINDOW
  FAIL: 3 of 4 jobs as expected``, which shows the script failing a job that
  cannot run.

Cross-check in simulation
-------------------------

A probe bound into ``rru_bank_queue`` in a scratch copy of the patched tree
(not part of the project) followed every insert through the locked bench's
``hotbank`` run in Verilator: seeds 1 to 16, and seeds 1 to 5 with
``+hot_streams=16``, 21 runs, all BENCH PASS. The longest time with an
operation pending ahead of an insert was 40 cycles after its load, and the
longest stay of any insert 56 cycles, in every bank. Both are within what the
model allows (51, and 61 for a dropped all-ones insert), since the bench's
traffic is one of the environment's choices.

What the property does not cover
--------------------------------

The design review's 59 cycles, measured in simulation with a probe outside
the project, cannot be set beside the 51 cycles here, because the probe's
measuring points were not kept.

The model is the RTL, not a netlist; each release's equivalence checks tie
its netlists to the same RTL. The clear after reset is shortened to three
cycles (the top offers nothing during it and every memory is a black box),
the ring clock is tied to the core clock and ``scan_en`` is low. The memories,
the stash and the cut data take any value in any cycle, and a release token
may enter the bank whenever none is in it, all of which add behaviour. The
reset is taken once, from power-up; the interface asks for idle clients
around a core reset ("Kilwinning-RRU interface, Resets").
