Base from an empty build folder
===============================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 4fd8cf7 whose ``build/`` pointed at an empty folder. It built the
base from synthesis to GDS and signed it off in both modes::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check beside it passed (floorplan check, four-state reset,
scan shift through 17 chains, SLVT 16.5%, M7 38.19% free, port registers
44.4 ps from the mean arrival at SS, accumulate +433.16 ps), and so did
the constraint checks of the hand-off views.

The sign-off's 91 figures are those of closure run 2 but one, the RTL
simulation's run time (10.8 s there, 16.0 s here): the stages that closure
run 2 had reused, and whose keys were renewed there by hand, give the
same database when run from nothing.

Stage times
-----------

From ``build/flow/times.log`` of the run, at 10 threads. The detailed
route ran beside trial routes of the ECO rounds on four threads for its
first 20 minutes, and took 41.6 min against 34.2 in closure run 2.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis (module by module, then flattened)
     - 4.4
   * - scan swap, floorplan
     - 0.3
   * - power grid
     - 1.6
   * - global placement
     - 3.2
   * - detailed placement
     - 1.5
   * - scan stitching
     - 0.2
   * - clock trees
     - 6.0
   * - global route
     - 6.2
   * - detailed route
     - 41.6
   * - ECO stage (extraction and timing, nothing to repair)
     - 2.9
   * - finish
     - 3.8
   * - GDS
     - 1.2
   * - base from synthesis to GDS
     - 72.9
   * - sign-off of ``bse`` with its checks and views beside it
     - 44.1

Release bars
------------

On the same build, ``signoff run signoff/bse.toml --release --out
build/signoff-release-bse -j 6`` compared the figures with the committed
record rows, and the record check passed with the other 28 (40.5 min)::

   SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO rounds
--------------

The rounds of the same invocation were stopped by hand after the base's
layout, while the ECO 1 round routed: its routing still held every other
net as special wiring, which gives the spacing markers of the run record
of the revisions' sign-off.

Hand-off views
--------------

The base's views of this build match those of closure run 2, compared
with ``cmp``: LEF, netlist, both SDC and the six Liberty models are equal
byte for byte, the three SPEF differ only in their ``*DATE`` line, and the
GDS differs in 1,752 bytes, all at the date fields of its structure
records.

Second build from an empty folder
---------------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran again on a new
machine, in a fresh clone of commit 3249e1f (the same flow and RTL as
4fd8cf7; later commits had changed only records and documents) whose
``build/`` pointed at an empty folder, and this time ran to its end with
the revisions' rounds of that commit, which had no clearing step yet.
From ``build/flow/times.log``:

.. list-table::
   :header-rows: 1

   * - part
     - time (min)
   * - base, synthesis to GDS (detailed route 35.5)
     - 62.0
   * - base's sign-off with its checks and views, beside the ECO 1 round
       (27.5 min on 4 threads)
     - 30.9
   * - bse_eco1's sign-off beside the ECO 2 round
     - 33.5
   * - bse_eco2's sign-off
     - 28.5
   * - whole command
     - 154.8

::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bse_eco1 (not signed off): 25 passed; open: rtl, routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bse_eco2 (not signed off): 26 passed; open: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

The base's project checks passed with the same figures as above, and the
``--record`` run left ``runs/signoff.csv`` unchanged, so the base's
figures of this build equal those of the first. The revisions' OPEN
verdicts are those of the pending rows of that commit. The clearing step
of the rounds then ran in the same build folder (run record of the
revisions' sign-off, clearing step).

Third build from an empty folder: release 1.0
---------------------------------------------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on a new machine in a
fresh clone of commit cb36319 whose ``build/`` pointed at an empty folder.
The clone moved to later commits while it ran, each time before the first
stage whose inputs the move changed:

- to dce4827 (held neighbours in the clearing routes, run record of the
  revisions' sign-off) while the base's detailed route ran, before ECO 1's
  clearing step began;
- to 71b3e65 after ECO 2's clearing stopped in its first pass on a net
  name that it could not find, which ended the ``make signoff`` after
  ``bse_eco1``'s sign-off with ``bse_eco2 NOT RUN``. ``make eco2_layout
  THREADS=4`` then ran the clearing step again and the finish and GDS,
  taking synthesis, cones, edits and route from the same build, whose keys
  the commits did not change;
- to 35318d9, which takes ``bse_eco2``'s routing and drc rows out of the
  pending list after its clearing ended with no marker, before ``make
  signoff_eco2 THREADS=8 SIGNOFF_ARGS=--record`` (eight threads, since the
  base's release run below was using six).

The base stages ran with the files of cb36319, which the later commits
leave unchanged. ``bse_eco1``'s clearing ran with the script of dce4827;
71b3e65 adds a last-resort name lookup that the ECO 1 run never reached
(it would have stopped there otherwise), so a rebuild at the later commit
runs that step again, and we expect the same layout from it but have not
run it. From ``build/flow/times.log`` and the rounds' ``times.log``,
seconds from the start of the command:

.. list-table::
   :header-rows: 1

   * - part
     - time (min)
   * - base, synthesis to GDS (detailed route 38.6, no marker after
       its passes)
     - 68.1
   * - ECO 1 round beside the base's sign-off, 4 threads: synthesis 5.4,
       cones 2.3, edits and placement 5.9, route 15.1, clearing 18.3
       (8 threads), finish and GDS 4.1
     - 51.0
   * - ``bse_eco1``'s sign-off with its checks and views, beside the ECO 2
       round (synthesis 3.9, cones 2.1, edits 6.8, route 18.7, then the
       clearing's stop)
     - 34.5
   * - ECO 2 from its clearing step again (clearing 30.7 on 8 threads,
       finish and GDS 4.2)
     - 34.9
   * - ``bse_eco2``'s sign-off with its checks and views
     - 29.5

The verdicts, each revision in its patched copy of the commit named
above::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bse_eco1 (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bse_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every project check of the three revisions passed (floorplan check for
the base, four-state reset, scan shift through 17 chains, accumulate
slack, SLVT, M7 tracks, port skew), and so did the constraint checks of
each revision's hand-off views. The base's figures equal those of the two
earlier builds: ``--record`` rewrote ``runs/signoff.csv`` with the same
values and only the order of the revisions' rows changed.
``bse_eco1``'s ``rtl`` check stopped again on the same 8 compare points
(its ``tool:`` row, run record of the revisions' sign-off).

*Release bars of the base.* ``signoff run signoff/bse.toml --release --out
build/signoff-release-bse -j 6`` on the same build, in the clone, compared
the figures with the record rows (37.7 min)::

   SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

*Release bars of bse_eco2.* ``signoff run signoff/bse_eco2.toml --release
--out build/signoff-release-eco2 -j 8`` in the revision's patched copy of
commit 35318d9, whose ``runs/signoff.csv`` held the rows of its sign-off
run, compared the figures with them::

   SIGNOFF PASS bse_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the patched copy lies outside the
project's folder; in the project's own tree the lock passed in the base's
release run. ``bse_eco1`` had no release run, since its ``rtl`` row is open.
