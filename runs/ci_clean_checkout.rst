Test command on a clean checkout
================================

``.ci/run`` ran on a fresh clone of commit 5ce84ed with an empty HOME and
the system PATH only, on 15 cores. It installed its packages, then ran
``make ci``: the bench, coverage and mutants through ``signoff``, the flow
from synthesis through global placement, ``signoff --early`` on the placed
database and the floorplan check. It passed in 28 minutes 19 seconds::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 299 s
   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  constrained  19 of 19 items passed, 155 s
   PASS  sdc          23 of 23 items passed, 156 s
   18 passed, 0 failed
   real	28m18.802s
   EXIT 0

The early run notes that the two asynchronous resets are bounded by
``set_max_delay`` alone, with no port budget, which is how the
specification treats them. Synthesis (about 9 minutes) and timing-driven
global placement (about 7 minutes) take most of the time, so the run is
above the 20 minutes aimed at.

Parallel test command
---------------------

After the parts of ``make ci`` were made to run side by side, ``.ci/run``
ran again on a fresh clone of commit bde78a0 with an empty HOME and the
system PATH only, held to four cores by ``taskset`` (so ``nproc`` gave 4),
while a closure run of the flow used ten other threads of the machine. It
passed in 14 minutes 43 seconds::

   CI bench     PASS    82 s  build/ci/bench.log
   CI coverage  PASS   110 s  build/ci/coverage.log
   CI mutants   PASS   639 s  build/ci/mutants.log
   CI proofs    PASS    29 s  build/ci/proofs.log
   CI flow      PASS   742 s  build/ci/flow.log
   CI check     PASS     5 s  build/ci/check.log
   CI early     PASS   136 s  build/ci/early.log
   CI 883 s on 4 threads

The lock check reads N/A in the clone, since a clean checkout has no
reference lock beside it to compare with. Synthesis took under 6 minutes
of the flow's 12, and the mutants, on two threads, were the longest part
beside it.

At the end of the closure work, ``.ci/run`` passed again on a fresh clone
of commit 9eb768b, under the same conditions (empty HOME, system PATH, four
cores by ``taskset``), while an ECO round used four other threads, in
16 minutes 20 seconds::

   CI bench     PASS    80 s  build/ci/bench.log
   CI coverage  PASS    99 s  build/ci/coverage.log
   CI mutants   PASS   709 s  build/ci/mutants.log
   CI proofs    PASS    30 s  build/ci/proofs.log
   CI flow      PASS   819 s  build/ci/flow.log
   CI check     PASS     6 s  build/ci/check.log
   CI early     PASS   155 s  build/ci/early.log
   CI 980 s on 4 threads

Test command of later commits
-----------------------------

``.ci/run`` on a fresh clone with an empty HOME and the system PATH. Each
passed every part (bench, coverage, mutants, proofs, flow, check and
early).

.. list-table::
   :header-rows: 1

   * - commit
     - conditions
     - time (s)
   * - 5aca4a6 (release 1.1)
     - ``make ci THREADS=4``, beside two release runs
     - 946
   * - 20a54e0
     - ``make ci`` on 15 threads
     - 651
   * - 049bb66 (the ``ABORT`` fix)
     - beside minutes 9 to 34 of that commit's ``make signoff``; mutants
       30 of 30 and 18 of 20 caught, coverage 99.2% of lines and 98.1% of
       branches
     - 1,508
   * - eb2b234
     - beside the ECO 1 round of the build of 049bb66
     - 1,678
   * - 900f449
     - alone
     - 1,079
   * - 0fbd60b
     - alone; bench 97 s, coverage 118, mutants 362, proofs 57, flow
       1,422, check 10, early 196
     - 1,628
