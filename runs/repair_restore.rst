Repair step: swapped nets keep their wires, and a round's repair is judged
==========================================================================

Why
---

In the build of 5aca4a6 (run record "Build of 5aca4a6 for release 1.1",
section "Three margins traced"), ``bse_eco1`` was signed off at +0.8 ps of
setup at SS. Its cleared layout had +4.04 ps; the round's repair step made
one threshold voltage swap (``place6972`` to ``BUFx3_ASAP7_75t_SL``) and
read +10.62 ps, with the swapped buffer's two nets (``net6943`` and
``u_average._0757_``) on estimated wires, since ``repair_timing`` removes
the detailed wires of a swapped cell's nets. Those two nets were then
routed anew in the scratch session, and ``u_average._0757_`` (the output
net of ``u_average.shift[2]``, which also feeds sign-off's worst branch)
came out slower: +0.8 at sign-off. Nothing timed the layout after that
route.

What changed
------------

- ``flow/scripts/eco.tcl`` lists the signal nets that have wires before the
  repair. A net that has none after it, touches no new or resized cell and
  crosses none lost its wires to a swap alone; it is listed in
  ``restored_nets.txt`` and not routed again. The flavours of an ASAP7 cell
  share its outline and pin shapes (the LEF macros of ``BUFx3_ASAP7_75t_L``
  and ``_SL`` differ only in their implant layers, ``LVTN``/``LVTP``
  against ``SLVTN``/``SLVTP``), so the old wires fit the swapped cell.
- ``flow/scripts/eco_splice.py --nets FILE`` takes only the listed nets'
  wiring from another DEF: the round's cleared layout, or for the base the
  routed database written as ``eco/start.def`` before its repair. It fails
  on a listed net that is missing there, has no wires there, is routed in
  the patched DEF already, or has other pins.
- After a round's repair is routed and cleared, the repaired layout is
  extracted and timed as its start was (``flow/scripts/eco_judge.tcl``, with
  the start's figures that ``eco.tcl`` writes to ``margins_before.txt``). It
  is dropped, and the cleared layout kept, when setup or hold got worse and
  lies under its margin (10 and 5 ps), or when slew or capacitance misses
  grew. The verdict is in ``repair/verdict.txt``; a missing or unparsed
  figure stops the step.
- ``make release`` runs the three release runs one after the other on 14
  jobs (``RELEASE_JOBS``), as the two that passed alone were run.

Trial on the build of 5aca4a6
-----------------------------

In a clone of e690944 with the changed scripts, on a copy of that build's
base and ECO 1 folders. The ECO 1 round's route and clearing steps were
taken from the build: their make keys hash ``eco_splice.py``, whose
behaviour without ``--nets`` is unchanged, so their done files were set to
the new keys by hand rather than rerunning them. The repair step ran on 7
threads, as in the build.

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS (ps)
     - hold (ps)
     - source
   * - ECO 1 cleared layout (start of the repair)
     - +4.04
     - +6.45
     - ``eco.tcl`` on ``cleared.spef``, both runs
   * - after the swap, two nets on estimated wires (build of 5aca4a6)
     - +10.62
     - 
     - that build's ``repair.log``
   * - build of 5aca4a6: the two nets routed anew
     - +0.79
     - +6.45
     - ``eco_judge.tcl`` on that build's ``repaired.def``, extracted:
       verdict ``drop``
   * - this change: the two nets' wires restored
     - +10.62
     - +6.45
     - ``eco_judge.tcl`` on the new ``repaired.def``, extracted: verdict
       ``keep``

The judgement on the old layout is the bad input that the new step must
refuse, and it did ("worse: setup +0.79 ps, worse than the start's +4.04
and under the margin of 10 ps"); it also matches sign-off's +0.8 on that
layout. A start file with the line ``setup four`` stopped ``eco_judge.tcl``
with "unparsed line" and no verdict. ``runs/repair_restore/splice_cases.sh`` runs
``eco_splice.py --nets`` on small DEFs: one splice that passes and five
that it refuses (a net left open, a listed net missing, one routed
already, one with other pins, one without wires in the source); all six
came out as expected, and the script reports FAIL when a case's expected
outcome is changed.

The base's ECO stage was run by hand with the new ``eco.tcl`` on 4 threads
on a copy of that build's routed database: 0 nets restored, 0 other nets
without wires, 3 new cells and 12 nets routed again, as in the build (10
threads); its route and clearing were not run.

Sign-off of the trial
---------------------

``make eco1_signoff`` in the trial clone (6 jobs, beside the ECO 2 round)
and then the ECO 2 round on the trial's ECO 1 layout (``make eco2_layout
THREADS=7``: its synthesis and cones taken from the build, since their
inputs were unchanged, the round, route, clearing, repair, finish and GDS
run again) and ``make eco2_signoff`` (10 jobs, beside ``eco2_checks`` on
4 threads). The base is the build's, unchanged. ``signoff`` printed::

   SIGNOFF PASS bse_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bse_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

ECO 2's repair started from -16.33 ps of setup at SS, +4.13 ps of hold
and 11 slew misses on its cleared layout (the build: -22.03, +4.37, 11),
made 59 threshold voltage swaps, none of which left a net without wires,
and 5 new or resized cells, routed 28 nets, cleared 5 markers in one pass
and was kept: +12.29 ps, +5.87 ps, no slew miss. Its round's clearing went
253, 125, 28, 19, 8, 0 in six passes (the build: 242 to 0 in 8).

The table, by ``python3 flow/scripts/release_table.py --build build
--revisions bse_eco1 bse_eco2 --label trial`` on the trial's build folder
(the project checks run by ``make eco1_checks`` and ``eco2_checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``bse_eco1`` 1.1
     - ``bse_eco1`` trial
     - ``bse_eco2`` 1.1
     - ``bse_eco2`` trial
   * - setup at SS / TT / FF (ps)
     - +0.8 / +234.6 / +283.1
     - +10.6 / +234.6 / +283.1
     - +10.4 / +234.7 / +282.7
     - +12.3 / +235.1 / +283.3
   * - hold at SS / TT / FF (ps)
     - +20.4 / +16.5 / +6.5
     - +20.4 / +16.5 / +6.5
     - +20.3 / +16.4 / +5.1
     - +20.0 / +16.3 / +5.9
   * - port registers from the mean at SS (ps)
     - 44.0
     - 44.0
     - 43.7
     - 43.7
   * - wire (um)
     - 552,282
     - 552,279
     - 556,859
     - 556,857
   * - accumulate slack at SS (ps)
     - +100.3
     - +100.3
     - +97.4
     - +99.5
   * - repair: added / resized; sign-off's added or moved
     - 0 / 1; 387
     - 0 / 1; 387
     - 3 / 57; 254
     - 4 / 60; 255
   * - router markers: round's clearing; repair's
     - 111 to 0 in 4 passes; 2 to 0 in 2
     - 111 to 0 in 4 passes (the build's); none, no route
     - 242 to 0 in 8 passes; 7 to 0 in 2
     - 253 to 0 in 6 passes; 5 to 0 in 2

Step times of the trial (minutes, each round's ``times.log``): ECO 1
repair 9.1 (with its judgement), finish 4.8, GDS 0.3; ECO 2 round 5.3,
route 15.6, clearing 29.2, repair 17.4, finish 3.3, GDS 0.3; the two
sign-offs 41 and 26.5.

What this does not show
-----------------------

The trial is not a build from an empty folder: the base, ECO 1's round,
route and clearing and ECO 2's synthesis and cones were taken from the
build of 5aca4a6, and the base's ECO stage with the new script was run
only up to its repair (its route, clearing and finish were not). No
release run was made on the trial. A release with this step needs one
``make signoff`` of its commit from an empty folder and the three release
runs, one at a time.

A repair with both kinds of open nets
-------------------------------------

The first build of a commit with this step from an empty folder (049bb66,
in a fresh clone, ``make signoff THREADS=10 SIGNOFF_ARGS=--record``)
stopped in the base's ECO stage: its repair swapped one cell's threshold
voltage (net ``u_input._01566_`` without wires, to be restored) and added
or resized three cells, whose 13 nets the route after the splice lays.
``eco_splice.py --nets`` refused, since it required every net with two or
more pins to have wires after the restore::

   FAIL eco_splice: 13 nets with two or more pins have no wires after the splice, net13741 among them

No repair of the trial left both kinds, or its splice would have
refused it in the same way: the base's stage, run by hand, restored no
net. The
case "a alone leaves c open" tested the refusal but not a repair that
leaves nets to its route.

Since commit 6648359 the splice with ``--nets`` lets the nets of
``round_nets.txt`` beside the nets file (``--later FILE`` names another
file) stay open, and only those; a net both restored and left to the
route is refused, and the splice of the route's wires checks every net
again. ``splice_cases.sh`` has three more cases (one pass, two refusals),
all nine as expected; while the change was made, a missing-net check
placed under the wrong branch was caught by the old case "a listed net
missing from the start layout". On the stopped build's files the new
splice gives "1 nets take their wiring from start.def, 13 left to the
route that follows". The build was then resumed from its routed
database with 6648359; the base's ECO stage and everything after it ran
again.
