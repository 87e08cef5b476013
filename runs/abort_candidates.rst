ABORT and the candidate count
=============================

Defect
------

The interface specification (section Commands) says that ``ABORT`` keeps
the configuration, the status and interrupt bits and the counters. The
search cleared ``CANDIDATES`` (``COUNT`` and ``OVERFLOW``) on ``ABORT`` as
it cleared its state machine, since ``bse_search`` took one ``clear``
(``rst`` or ``abort``) for all of its control flip-flops. The candidate
window is served only while the engine is idle, and a continuous sweep runs
until ``ABORT``, so a host ended a continuous sweep and then found
``COUNT`` 0 with the entries of the last completed search still in the
table. An ``ABORT`` written to the idle engine cleared the count in the
same way. This held in all three revisions, since neither ECO touches the
search. Release 1.1 (commit 5aca4a6) has the defect.

No run of the bench read ``CANDIDATES`` after an ``ABORT``: the runs that
end a continuous sweep read the registers before it, and no run wrote
``ABORT`` to the idle engine.

Fix (commit 049bb66)
--------------------

- ``rtl/bse_search.sv``: ``COUNT`` and ``OVERFLOW`` are cleared by ``rst``
  alone. The search counts an entry in the clock in which it hands the
  entry to the record builder, and the builder writes it about a dozen
  clocks later; an ``ABORT`` in between resets the builder and drops the
  write. ``COUNT`` then takes that entry back (``COUNT - record_busy`` in
  the clock of the ``ABORT``), so that it names only written entries. An
  ``ABORT`` in the clock of the write itself also drops it, and the builder
  is still busy in that clock; one clock later the write has reached the
  macro's inputs and is done.
- ``doc/plan.rst`` (section Carrier search, and Unit boundaries) and
  ``doc/interface.rst`` (section Commands) say what ``ABORT`` leaves in
  ``CANDIDATES``, also after an ``ABORT`` in the middle of a search.

Tests
-----

``tb/bse_tb.sv``:

- Every case that the bench ends (``finish_case``) reads ``CANDIDATES``,
  writes ``ABORT`` and reads it again: after a continuous sweep the
  ``ABORT`` that ends it, after a plain case an ``ABORT`` to the idle
  engine. Both reads must agree. The first read is also compared with the
  model by the register check.
- The ``dense`` run first aborts the dense search (256 entries and
  overflow in the full result) twelve times, each trial 11 clocks later
  after ``SEARCH_BUSY`` is seen than the one before. After each, every
  entry read below ``COUNT`` (the first and the last) must be the model's,
  and the entry at ``COUNT``, when no earlier trial reached it, must not
  be. At least four distinct counts are required. On the fixed RTL the
  run gives six distinct counts, up to 11.

Seen to fail, each run of the bench (``signoff run signoff/bse.toml --only
lock,design,bench``) in a copy of the tree:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.1's search (5aca4a6) with the new bench
     - all ten runs fail, each on ``CANDIDATES after ABORT`` (for example
       ``tone``: read 00000000, expected 00000004)
   * - fixed search, take-back removed (``COUNT`` kept as it is)
     - ``dense`` fails: abort trial 1, ``COUNT`` 7, entry 6 reads zero
   * - fixed search, take-back always on (``COUNT - 1``)
     - every run fails: ``COUNT`` one short after the idle ``ABORT``, and
       ``dense`` abort trial 0 finds entry 5 written above ``COUNT`` 5
   * - fixed search (049bb66)
     - all ten runs pass; ``bse_eco1`` and ``bse_eco2`` benches
       (``make eco1_bench``, ``make eco2_bench``) pass

The bench's ten runs take about 2 s longer in all (the abort trials of
``dense``: 254 us of simulated time before, 376 us after).

Sign-off of the base with the fix
---------------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of 049bb66 started at
20:43 on 2026-12-24 in a fresh clone with an empty build folder. Its base
ECO stage stopped at 23:09 on the splice (run record of the repair step,
"A repair with both kinds of open nets"). The same clone, moved on to
6648359, which lets the route's own nets stay open in that splice, resumed
``make signoff`` from the routed database at 23:45; the ECO stage and
every step after it ran again. Stage times on this machine: synthesis
10.6 minutes, detailed route 83 minutes (39.9 in the build of 5aca4a6 for
release 1.1), so this machine is about half as fast as that one. The
build signed off the base: ``signoff run signoff/bse.toml
--record`` gave SIGNOFF PASS, 28 passed, from 00:10 to 01:37 on
2026-12-25. Its ``bench`` (14 of 14 items) and ``gatesim`` (20 of 20, the
runs on the synthesized and the final netlist from three random starts
and from all ones) passed with the checks above, and ``rtl`` matched every
RTL register. Setup at SS +24.3 ps, hold at FF +2.8 ps. The ECO 1 round
on this base reached its GDS at 01:57 on 2026-12-25, when the session
stopped; neither ECO revision was signed off in that session.

Rounds and sign-off of the ECO revisions with the fix
-----------------------------------------------------

The same build folder was taken on at 65b46c8 (changes since 6648359 are
to the README and the run records only, so every stage key stayed the
same): ``make signoff_eco1 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` beside
``make eco2_layout THREADS=7`` from 03:06 on 2026-12-25, then
``make signoff_eco2 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` alone, then
``make signoff_eco1 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` alone. The ECO 1
round had reached its GDS before the stop; the ECO 2 round took 177
minutes (83 in the build of 5aca4a6). Figures from the rounds' logs
and each revision's sign-off (setup and hold are estimates, as everywhere:
the macros have TT-only Liberty views):

.. list-table::
   :header-rows: 1

   * - figure
     - ``bse_eco1``
     - ``bse_eco2``
   * - cells added / moved / removed by the round
     - 384 / 0 / 189
     - 248 / 0 / 147
   * - clearing: markers on counted nets
     - 97 to 0 in 5 passes (61 patches, 2 routes)
     - 221 to 0 in 10 passes (200 patches, 4 routes)
   * - repair step: trigger, change, verdict
     - setup +8.95 ps (under 10): 1 threshold voltage swap; keep, setup
       +23.91, hold +2.83
     - 8 slew misses, hold +2.83 ps: 3 new or resized cells, 1 hold
       buffer; 1 marker cleared in 2 passes; keep, setup +26.23, hold +6.90
   * - sign-off (``signoff run ... --record``)
     - SIGNOFF FAIL, 27 passed, ``rtl`` failed (beside the ECO 2 round, 6
       jobs, from 03:06, its last check ending at 04:25; again from 04:32, stopped at 05:33 once its
       ``rtl`` had taken the optimised reading); SIGNOFF PASS, 28 passed,
       alone on 14 jobs, 07:01 to 07:54
     - SIGNOFF PASS, 28 passed (10 jobs alone, 06:03 to 07:01)
   * - project checks
     - all passed (scan shift over 17 chains of 94 to 997, four-state
       reset, SLVT 16.5%, M7 1,941 tracks free, accumulate +139.4 ps, port
       registers 37.8 ps at SS, hand-off constraints)
     - all passed (17 chains of 94 to 1,004, SLVT 16.5%, accumulate
       +137.0 ps, port registers 37.8 ps)
   * - setup at SS / TT / FF (ps)
     - +23.9 / +234.6 / +294.9
     - +26.2 / +234.3 / +298.0
   * - hold at SS / TT / FF (ps)
     - +14.1 / +11.5 / +2.8
     - +14.1 / +12.0 / +6.9
   * - synthesis cells / wire (um) / power at TT (mW)
     - 106,724 / 545,108 / 131.5
     - 106,409 / 549,655 / 131.5

Both revisions' ``bench`` and ``gatesim`` ran the new ``ABORT`` checks on
the revision's RTL and on its synthesized and final netlists, and passed.

``bse_eco1``'s ``rtl`` failed the same way in both runs beside the round.
In the written reading the check's last call to ABC had 474 points (1,237
inputs, 52,544 AND gates) at a conflict limit of 100 and left a rest of
353 AND gates with no counterexample. It then read the RTL a second time
with Yosys's coarse optimisation and memory mapping (folder
``rtl/read_slang-optimised``), which names some registers as whole
vectors (``u_control.irq_enable`` against the netlist's
``u_control.irq_enable[0]`` to ``[3]``) and maps the delay lines'
``read_row`` away, and on that reading found no partner for 158 RTL
registers and 237 flip-flops and failed 459 registers' next states and 31
macro inputs. ``equiv`` passed on the same netlist against the revision's
resynthesized netlist. The last ABC calls of the base and of ``bse_eco2``
had 15,699 and 15,718 points at a conflict limit of 3,000, and neither
check made a second reading. Release
1.1's release runs of both revisions, side by side, failed with the same
signature and passed each alone (run record "Build of 5aca4a6 for release
1.1"). The third sign-off of ``bse_eco1``, alone on 14 jobs, made its
last ABC call on 15,699 points at a conflict limit of 3,000 (rest 31,581
bytes, as in the base), made no second reading, and passed ``rtl`` with
72 compare points on random cycles; the whole run gave SIGNOFF PASS, 28
passed, and every project check passed again. With the same RTL, netlist
and layout the check's outcome follows the machine's load. What leads it
to its second reading was not found.

Hold at FF on one scan hop
--------------------------

Sign-off reads hold at FF +2.8 ps in the base and in ``bse_eco1``, under
the ECO stage's 5 ps margin, on one scan hop: ``u_input.stage2_envelope``
drives the scan-in pin of ``u_fft.u_multiplier_a.wi_for_x[1]`` with no
cell between them, and that register's gated branch of the tree arrives
38 ps later. The base's ECO stage began at -0.73 ps on another scan input
(``u_control.clock_count[30]``), inserted one hold buffer and reported
+6.9 ps as its final worst, which sign-off does not confirm on this hop.
ECO 1's repair step read this endpoint at +2.83 ps, inserted nothing and
still reported +6.9 ps as its final worst. ECO 2's repair step read it at
+2.83 ps too and inserted one hold buffer, and sign-off of ``bse_eco2``
reads +6.9 ps. Why the resizer left the hop in the first two is not
known.
