row-1: the whole-row write property of the wide-bucket derivative
=================================================================

``make row-property`` (4 jobs at a time) and ``make row-ci`` ran on the
derivative's tree (release 1.0's RTL, release 1.1's two patches,
``wide/rtl.patch``) with the working files that the next commit after f3ef44a
holds: ``row_landed`` added to ``formal/window_env.sv`` and the bad input
``tests/cases/wide_lost_held.patch``. ``make row-property`` took 25 minutes
beside a layout run on the same machine, and gave::

    ok    row_proof          induction  expect holds  got holds    274 s  proved by induction at depth 30
    ok    row_search         bmc        expect holds  got holds    550 s  no trace in 80 frames
    ok    landed_search      bmc        expect holds  got holds   1500 s  no trace in 60 frames
    ok    stale_half         bmc        expect breaks got breaks     6 s  trace, row_kept fails at step 19
    ok    stale_half_image   bmc        expect breaks got breaks     5 s  trace, row_image fails at step 19
    ok    stale_half_proof   induction  expect breaks got breaks     6 s  trace, row_kept fails at step 19
    ok    lost_held          bmc        expect breaks got breaks     6 s  trace, row_landed fails at step 20
    ok    lost_held_kept     bmc        expect holds  got holds    288 s  no trace in 60 frames
    ok    lost_held_proof    induction  expect breaks got breaks     7 s  trace, row_landed fails at step 20
    ok    reach_held         bmc        expect breaks got breaks     9 s  trace, reach_held fails at step 22
    ok    reach_retried      bmc        expect breaks got breaks    14 s  trace, reach_retried fails at step 25
    ok    reach_next         bmc        expect breaks got breaks     8 s  trace, reach_next fails at step 21
    ok    reach_beside       bmc        expect breaks got breaks     8 s  trace, reach_beside fails at step 22
    ROW PASS: 13 of 13 jobs as expected

``row_proof`` holds all three assertions (``row_kept``, ``row_image``,
``row_landed``, ``ROW_CHECK=7``). ``lost_held_kept`` holds on the bad input
by design: it shows that ``row_kept`` and ``row_image`` alone miss a lost held
row, which is why ``row_landed`` was added (design review V6).

``make row-ci`` (the CI subset: the proof, both bad inputs' searches and the
four reach cases) took 4 minutes 17 seconds and gave ``ROW PASS: 8 of 8 jobs
as expected``, with the same steps as above.

Not run here: a bounded search of ``row_landed`` beyond 60 frames.
