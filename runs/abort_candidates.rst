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

The build of 049bb66, resumed at 6648359 after its ECO stage stopped on
the splice (run record of the repair step, "A repair with both kinds of
open nets"), signed off the base: ``signoff run signoff/bse.toml
--record`` gave SIGNOFF PASS, 28 passed, from 00:10 to 01:37 on
2026-12-25. Its ``bench`` (14 of 14 items) and ``gatesim`` (20 of 20, the
runs on the synthesized and the final netlist from three random starts
and from all ones) passed with the checks above, and ``rtl`` matched every
RTL register. Setup at SS +24.3 ps, hold at FF +2.8 ps. The rounds of
``bse_eco1`` and ``bse_eco2`` on this base had not ended when the
session stopped, so the two revisions with the fix are not signed off.
