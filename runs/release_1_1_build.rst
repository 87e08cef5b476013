Build of 0a5d689 from an empty folder
=====================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 0a5d689 whose ``build/`` pointed at an empty folder, to make the
release build of release 1.1. Two earlier starts of the same clone were
stopped within ten minutes, in synthesis, and the folder emptied: the
first to add ``--release`` to the sign-off runs, the second to take it out
again, since the release bars compare a run's figures with the rows of
``runs/signoff.csv`` and those rows were release 1.0's. The third start,
at 18:08:49, is the build of this record.

The base: signed off
--------------------

From ``build/flow/times.log`` (10 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, scan, floorplan, grid
     - 8.3
   * - global and detailed placement
     - 6.7
   * - scan stitching, clock tree, global route
     - 17.0
   * - detailed route (0 antenna violations, no M7 wire in a corridor)
     - 44.4
   * - ECO stage (extraction, repair, route of 12 nets, clearing 6 to 0
       markers in 3 passes)
     - 15.5
   * - finish and GDS
     - 5.1
   * - synthesis to GDS
     - 96.9
   * - base's sign-off with its checks and views, beside the ECO 1 round
     - 48.3

The ECO stage read setup +27.24 ps and hold +1.45 ps after detailed route,
put a ``BUFx4`` in front of the port subtree (port registers 42.4 to 35.7
ps from the mean on its estimate) and 2 hold buffers, and made no
threshold voltage swap.

::

   SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed (floorplan check, four-state reset, scan shift
through 17 chains, accumulate slack, SLVT 16.7%, M7 tracks 1,941 of 5,083
free, port skew), and so did the constraint checks of the hand-off views.
``rtl`` passed with every RTL register matched; 72 of 50,149 compare
points rest on the random cycles, all of them bits of the delay lines'
``write_data`` in FFT stages 1 to 5 (32, 16, 8, 8 and 8; ``points.txt``
of the ``rtl`` check), 72 as in 69e9c3f. Sign-off's figures, with release 1.0's in brackets:

- setup at SS / TT / FF: +27.2 / +235.7 / +282.9 ps (+18.3 / +234.7 /
  +282.2);
- hold at SS / TT / FF: +19.1 / +16.2 / +6.3 ps (+11.9 / +10.9 / +4.4);
- clock skew 81.8 ps at SS (102.2), mean latency 403.2 ps (406.8);
  worst clock-pin slew 30.6 ps at TT (28.4);
- port registers at most 44.3 ps from the mean at SS (44.4), the latest
  ``u_control.u_sequencer.ch_tune_freq[2]``, 44 ps late; 38.6 at TT and
  35.0 at FF;
- IR drop 0.98% on VDD and 1.09% on VSS (0.98% and 1.07%);
- power 131.7 mW at TT (131.6); wire 549,413 um (542,068); 113,088 placed
  cells (112,593), 106,278 from synthesis (105,811).

*Release bars.* ``signoff run signoff/bse.toml --release --out
build/signoff-release-bse -j 3`` in the clone, after the base's sign-off
had recorded its rows, took 74 minutes beside the rounds::

   SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1: two nets left open by the repair step
--------------------------------------------

The round, on 7 threads (its clearing on 8): synthesis
5.8, cones 1.8, edits and placement 5.9 (387 cells added, 189 removed, 0
moved), route 11.2, clearing 14.9 (0 markers on counted nets after 4
passes), repair 4.8, finish 3.5 and GDS 0.3 minutes. The repair step read
setup +4.04 ps at SS, under its 10 ps trigger, and swapped one buffer
(``place6972``, ``BUFx3_ASAP7_75t_L`` to ``_SL``); it routed nothing. Its
sign-off::

   SIGNOFF FAIL bse_eco1 (not signed off): 25 passed; failed: routing, lvs, parasitics
   fail opens: 2 of 113083 nets open: u_average._0757_ (place6972/A on M1 at 230.292 116.442 um does not reach eco1_b6/A), net6943 (u_average._2911_/A1 on M1 at 232.237 115.902 um does not reach u_average._2039_/A1)

Both are the swapped buffer's nets, and both had no wire in the repair's
DEF. The repair step's script, run again on the same cleared layout with a
print of the two nets' wires after each command, showed the wires present
after ``global_route -start_incremental`` and ``repair_design`` and gone
after ``repair_timing -setup -sequence vt_swap``. A separate session that
swapped the same master with ``dbInst swapMaster``, with and without the
incremental global route, kept them. The repair step took a swap to keep
its wires, and so routed nothing. Commit 4423df8 routes every signal net
that has two or more connections and no wire after the repair.

ECO 2: route killed for memory
------------------------------

ECO 2's synthesis, cones and edits ran beside ``bse_eco1``'s sign-off
(6 jobs). Its route (14.8 GB) was killed by the kernel's memory killer at
20:56, while the base's release run above (3 jobs, started at 20:44) ran
beside both. That ended the ``make signoff`` with ``bse_eco2 NOT RUN``. A
release run must wait until no round is being built; the ``release``
target now runs the three release runs once ``make signoff`` has ended.

The fix on this build
---------------------

In the clone, with 4423df8's ``eco.tcl`` in place of 0a5d689's,
``make eco1_layout THREADS=8`` ran ECO 1's repair step again (its key
hashes the script) and everything after it: the repair found the two nets
without wires and routed them in the scratch session (72 s), the clearing
took 2 markers to 0 in 2 passes, and the finish and GDS followed (repair
12.2, finish 4.0 minutes). Then ``bse_eco1``'s sign-off ran on 6 jobs
beside ``make eco2_layout THREADS=7``, and ``bse_eco2``'s sign-off after
it.

``bse_eco1`` with the fix (sign-off on 6 jobs, 53 minutes, beside ECO 2's
round)::

   SIGNOFF PASS bse_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every project check of the revision passed (four-state reset, scan shift
through 17 chains, accumulate slack, SLVT 16.6%, M7, port skew 44.0 ps at
SS) and so did the hand-off constraint checks. ``rtl`` passed with every
register matched and the base's 72 points on random cycles; ``frozen``
passed with the 189 removed cells of the round's record in its except
list; ``goals`` counted 387 cells added or moved (at most 500).

Its setup margin is thin: +0.8 ps at SS, on
``u_average.shift[2]`` to ``u_average.write_low[5]``, a path of ECO 1's
new logic (release 1.0's ``bse_eco1``: +18.5 ps). The repair step's
estimate was +4.04 ps before its one swap; a 10 ps margin is what it aims
at, and it did not reach it. Sign-off's path (``timing/func/SS/setup.rpt``
of the revision's run) has 14 cells after the register: the averager's
RVT inverter, then 13 cells of ECO 1's logic, 12 of them LVT (``_L``) and
one SLVT. The launch clock reaches ``shift[2]`` at 445.2 ps through the
ungated tree, and the capture clock reaches ``write_low[5]`` at 381.6 ps
through the averager's gated tree, 63.6 ps earlier. Why the repair's swap
pass changed one cell only was not read. Hold is +6.5 ps at FF, skew 81.8 ps, wire
552,282 um, power 131.7 mW.

ECO 2's round on the fixed ECO 1: synthesis 4.2, cones 1.9, edits 7.1 and
route 19.8 minutes, then its clearing (242 markers on counted nets at the
first pass, 0 after 8 passes), then its repair step: setup -22.03 ps and
11 slew misses on the estimate, repaired by 57 threshold voltage swaps, 3
new cells and 23 nets routed again, whose clearing took 7 markers to 0.
``bse_eco2``'s sign-off on 10 jobs (30 minutes)::

   SIGNOFF PASS bse_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +10.4 / +234.7 / +282.7 ps at SS / TT / FF, hold +20.3 / +16.4 /
+5.1 ps, skew 82.0 ps, port registers 43.7 ps, IR 0.98% / 1.09%, power
131.7 mW, wire 556,859 um, 254 cells added or moved (at most 500),
accumulate +97.4 ps from the read registers; every project check passed.
No release run was made of either revision.

This is not a release build: the base and ECO 1's round before its repair
were made with 0a5d689's flow, the repair onward with 4423df8's, in a
clone whose working tree differed from its commit.
