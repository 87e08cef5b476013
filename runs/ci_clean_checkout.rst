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
