Test command in parallel parts
==============================

``make ci`` ran its parts one after the other: the bench, then coverage and
mutants, then synthesis and the stages to global placement, the early
sign-off and the floorplan check. The function checks need only the
sources, so they now run beside the flow. Each part is a target of its own
that writes ``build/ci/PART.log`` and a status file. The bench and coverage
run one after the other, and the mutants beside them. Once the flow is
through, the floorplan check and then ``signoff --early`` run on the placed
database. Every part runs even when another fails, and the summary at the
end fails ``make ci`` if any part failed or did not run.

Synthesis is one Yosys process and uses one thread. The flow starts on
that thread, and each later stage takes the threads of the checks that
have ended by the time it starts. The floorplan check takes about 10 s, so
the early run follows it on every thread. In a first version the two ran
side by side, and the early run took 337 s on three threads against 285 s
on four in the old Makefile.

.. list-table::
   :header-rows: 1

   * - part
     - threads at 4
     - threads at 15
   * - bench, then coverage
     - 1
     - 3
   * - mutants
     - 2
     - 11
   * - flow, synthesis
     - 1
     - 1
   * - flow, later stages
     - 1 to 4
     - 1 to 15
   * - floorplan check, then early run
     - 1 to 4
     - 1 to 15

Measurement
-----------

Both runs used a clone of commit eb0beff with an empty ``build/`` and a new
empty HOME. We ran ``taskset -c 0-3 make ci THREADS=4``, once with the old
Makefile and once with the new one. A place-and-route run used the rest of
the machine at the same time. The new run printed::

   CI bench     PASS   127 s  build/ci/bench.log
   CI coverage  PASS   135 s  build/ci/coverage.log
   CI mutants   PASS   950 s  build/ci/mutants.log
   CI flow      PASS  1269 s  build/ci/flow.log
   CI check     PASS    10 s  build/ci/check.log
   CI early     PASS   228 s  build/ci/early.log
   CI 1507 s on 4 threads

In the old run every part had all four threads.

.. list-table::
   :header-rows: 1

   * - part
     - before, one after the other
     - after, side by side
   * - bench (lock, design, bench)
     - 67 s
     - 127 s, from the start
   * - coverage
     - 582 s, one run with the mutants
     - 135 s, after the bench
   * - mutants
     - (in the coverage run)
     - 950 s, from the start
   * - synthesis
     - 579 s
     - 563 s, from the start
   * - scan, floorplan, power grid
     - 22 s, 33 s, 195 s
     - 18 s, 31 s, 193 s
   * - global placement
     - 476 s
     - 464 s on 2 threads
   * - floorplan check
     - 11 s
     - 10 s
   * - early run
     - 245 s
     - 228 s
   * - whole
     - 2211 s (36 min 51 s)
     - 1507 s (25 min 7 s)

A first pair on commit d85a1a5, with the first version, took 2423 s before
and 1504 s after. Its global placement took 546 s in the old run and 320 s
in the new one, with identical logs, so the load of the machine moves
single parts by minutes.
Synthesis gave the same netlist on one thread as on four, and the logs of
scan, floorplan, power grid and global placement were the same byte for
byte. The early run gave the same figures (67,148 timed endpoints, 20
exceptions). The mutants came to 93.3% of all and 90.0% of control logic in
both runs. Their list differs only in which run caught six of them first.

The flow now sets the length of the run, and the mutants end 5 minutes
before it. On the 15 cores of CI we expect the function checks to end
inside synthesis (the clean checkout run needed about 6 minutes for them on
15 threads). The stages after it then get all 15 threads, and ``make ci``
should take about 23 minutes against the 28 to 46 measured before. That is
still above the 20 minutes aimed at, because synthesis (about 9.5 minutes
on one thread), the power grid (3 minutes) and global placement (7 to 8
minutes) follow each other.

Failing parts
-------------

In a second clone with the flow built through the power grid, ``pass()`` of
the testbench printed ``BENCH FAIL`` and ``gplace.tcl`` began with an
unknown command. ``make ci THREADS=4`` exited with 2 after 369 s::

   CI bench     FAIL   171 s  build/ci/bench.log
   CI coverage  FAIL   198 s  build/ci/coverage.log
   CI mutants   FAIL   173 s  build/ci/mutants.log
   CI flow      FAIL     2 s  build/ci/flow.log
   CI check     NOT RUN
   CI early     NOT RUN
   FAIL  bench        0 of 10 items passed, 167 s
   ERROR coverage     1 of 2 items passed, 193 s
   ERROR mutants      0 of 1 items passed, 167 s
   Error: gplace.tcl, 1 invalid command name "no_such_command"
   make: *** [Makefile:135: ci] Error 1

Not checked
-----------

- The lock check was N/A in the clones, which have no lock beside them. CI
  has one, and its run passes the lock check.
- ``.ci/run`` itself was not run, so its package step was left out. The
  runs called ``make ci`` directly.
- We did not run on all 15 cores, so the time there is an estimate.
- With fewer than four threads each part still takes one, so the threads
  are oversubscribed. We did not run that case.
- A failure of one part alone, with the others passing, was not run. The
  summary judges each part's status on its own.
