window-2: the full-stash window property after its review
===========================================================

The property of run window-1 was reviewed once (design review, The
metal-only change, W1 to W4). The review found no way in which the model
allows less than the top and the interface, and four lesser faults, which
were fixed before this run:

- W1: a job that must break passed on any failed assertion. The assertions
  now carry labels (``window_kept``, ``own_wait``, ``stash_order`` and the
  reach targets), every job names the one that its trace must break, and the
  script fails a trace that breaks another. A job list with ``worst`` naming
  ``own_wait`` ended ``MISS ... the trace breaks window_kept, not own_wait``
  and ``WINDOW FAIL: 0 of 1 jobs as expected``.
- W2: mutant 99's reason assumed that a drop that a lookup predicts is the
  drop that the insert meets. Job ``stash_order`` now proves that once
  nothing is pending ahead of an insert, no other operation takes or frees a
  stash entry before the insert is done, and ``stash_order_fault`` breaks it
  on a copy whose allocations do not wait to be the oldest
  (``tests/cases/window_stash_order.patch``).
- W3 and W4: the clear is three cycles, not two, and the model's single
  reset from power-up with the ring reset tied to it is now stated in the
  specification.

``make window-property`` ran from a clean checkout of commit dc07bcc with an
empty ``build/`` and eight jobs side by side in 3 minutes 37 seconds, and
``make window-ci`` in the same checkout in 3 minutes 32 seconds (7 of 7 jobs
as expected). The locked limits' rsync changed nothing. Every figure of run
window-1 came out again::

    ok    proof                  induction      expect holds  got holds        11 s  proved by induction at depth 72  (release 1.4: the window, 64 cycles)
    ok    bound                  induction      expect holds  got holds        14 s  proved by induction at depth 72  (release 1.4: 52 cycles)
    ok    worst                  bmc            expect breaks got breaks        3 s  trace, window_kept fails at step 71  (release 1.4: a wait of 51 cycles is reached)
    ok    window                 bmc            expect holds  got holds       132 s  no trace in 140 frames  (release 1.4: the window, reduced model)
    ok    window_data            bmc_data       expect holds  got holds       217 s  no trace in 140 frames  (release 1.4: the window, model with data)
    ok    release10              bmc            expect breaks got breaks        9 s  trace, window_kept fails at step 84  (bad input: release 1.0's occupancy rule)
    ok    release10_proof        induction      expect breaks got breaks       24 s  trace, window_kept fails at step 84  (bad input: release 1.0's occupancy rule, proof)
    ok    hold_off               bmc            expect breaks got breaks        6 s  trace, window_kept fails at step 84  (bad input: a hold-off of 22 cycles)
    ok    hold_off_proof         induction      expect breaks got breaks       25 s  trace, window_kept fails at step 84  (bad input: a hold-off of 22 cycles, proof)
    ok    reach_first            bmc_data       expect breaks got breaks        1 s  trace, reach_first fails at step 24  (reached: a first operation into an empty queue with a decrement or check one cycle from due)
    ok    reach_restart          bmc_data       expect breaks got breaks        1 s  trace, reach_restart fails at step 18  (reached: a release check restarted by a state update while it waits)
    ok    reach_first_wait       bmc_data       expect breaks got breaks        4 s  trace, reach_first_wait fails at step 72  (reached: a wait of 44 cycles after case reach_first)
    ok    reach_restart_wait     bmc_data       expect breaks got breaks        3 s  trace, reach_restart_wait fails at step 63  (reached: a wait of 44 cycles with case reach_restart during it)
    ok    drop_proof             induction      expect holds  got holds        46 s  proved by induction at depth 90  (release 1.4: a dropped all-ones insert is done 64 cycles after its load)
    ok    drop_bound             induction      expect holds  got holds        59 s  proved by induction at depth 90  (release 1.4: a dropped all-ones insert is done 62 cycles after its load)
    ok    drop_worst             bmc            expect breaks got breaks        7 s  trace, own_wait fails at step 81  (release 1.4: a dropped all-ones insert still queued 61 cycles after its load)
    ok    drop_release10         bmc            expect breaks got breaks        6 s  trace, own_wait fails at step 83  (bad input: release 1.0's occupancy rule keeps a dropped all-ones insert queued)
    ok    stash_order            induction      expect holds  got holds         3 s  proved by induction at depth 40  (release 1.4: nothing takes or frees a stash entry between a lookup that sees nothing ahead of an insert and the insert's apply)
    ok    stash_order_fault      bmc            expect breaks got breaks        1 s  trace, stash_order fails at step 19  (bad input: an allocation that does not wait to be the oldest)
    WINDOW PASS: 19 of 19 jobs as expected
