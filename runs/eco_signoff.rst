Sign-off of the ECO revisions
=============================

This record runs in the order of the work. Its last sections give the
current state: in the release build, with held neighbours in the clearing
routes, ``bse_eco2`` gave SIGNOFF PASS and ``bse_eco1`` SIGNOFF OPEN on its
``rtl`` tool row alone (section "Held neighbours in the clearing routes",
and the run record of the clean build).

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of commit 4831cb5 built
both rounds on closure run 2's base (run records of the ECO 1 and ECO 2
rounds) and signed off each revision in its patched copy. Neither revision
passes. Both fail ``routing`` and ``drc`` on spacing markers around the
changed logic, and ``bse_eco1`` also stops in ``rtl``::

   SIGNOFF FAIL bse_eco1 (not signed off): 25 passed; failed: rtl, routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bse_eco2 (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

The make file of that commit passed an empty ``-j`` to the revisions'
sign-off, so the ECO 1 run stopped at once, and we ran
``signoff run signoff/bse_eco1.toml --out build/signoff-eco1 -j 10 --record``
by hand in ``build/eco1/tree``. The ECO 2 run is the make file's own, after
the fix. Both wrote their figures, whose rows stand in ``runs/signoff.csv``.
``lock`` is not applicable in the patched copies, which lie outside the
project's folder. Every other check passed in both, ``frozen`` (ports,
clock tree, placement with the listed removals, pins, pin order, outline),
``equiv``, ``bench`` and ``gatesim`` with the revision's bench, ``slack``,
``clocks``, ``ir``, ``power`` and ``goals`` (at most 500 cells added or moved)
among them.

Routing markers
---------------

.. list-table::
   :header-rows: 1

   * - rule (router's check)
     - ``bse_eco1``
     - ``bse_eco2``
   * - corner spacing, M2 / M3 / M4
     - 26 / 38 / 6
     - 80 / 132 / 15
   * - end-of-line keep-out, M3 / M4 / M5
     - 6 / 6 / 0
     - 12 / 9 / 3
   * - end-of-line spacing, M3 / M4
     - 2 / 2
     - 4 / 3
   * - DRC deck, corner-to-corner M2 / M3 (sampled windows)
     - 9 / 18
     - 30 / 75

Every marker pairs a net that a round routed with a net that it held::

   fail rules/Corner_Spacing/M3: 38 in .../signoff-eco1/routing/violations.txt: clknet_3_2__leaf_u_average.u_gate.gclk and u_average.write_high[19] at 220.383 100.253 um, ...

We read the shapes at four of the DRC markers in ``build/eco1/final.odb``.
Each lies between a wire of a net in the round's list and a wire of a net
outside it, 18 to 20 nm apart corner to corner. The round routes the changed
nets in a scratch session in which every other net is special wiring, and
the router does not hold special wiring to the LEF's ``LEF58_CORNERSPACING``
and end-of-line rules. Its own check in that session ended with no marker.
The ECO stage of the base routes its repairs the same way, and the test of
that stage (run record of the ECO stage repair) was not checked for these
markers, because closure run 2 needed no repair.

The mend we tried is a check by the router of the spliced layout, with
every net regular, followed by a second scratch route of both nets of each
marker. The router's check over the whole region of the changed nets (169
by 165 um) took 35 GB and was stopped by the kernel. Run on columns of 20 um
tiles that the rerouted wires touch (``runs/eco_markers/eco_markers.tcl``,
which no build runs), it took 3.5 minutes a pass on ``bse_eco1``'s spliced
layout. We kept the markers between two nets and those of one rerouted net,
since a marker of one old net against a cell stands in the base as well,
and routed their nets again with every other net held:

.. list-table::
   :header-rows: 1

   * - pass
     - markers kept
     - nets routed again
     - route time
     - router markers in the scratch route after each pass
   * - after the round's route
     - 118 (87 corner spacing, 25 end-of-line keep-out, 5 end-of-line
       spacing, 1 metal spacing)
     - 178
     - 13.4 min
     - 939, 150, 86, 5, 5, 0
   * - after one repair
     - 76 (69 corner spacing, 40 of them against a held net)
     - not run
     -
     -

A pass moves the markers to the next held neighbours rather than clearing
them, because the repaired nets meet held special wiring again.

A second trial held the old wiring as routing obstructions, with the held
nets special and without wiring, and routed the round's 1,059 nets of
``bse_eco1`` again from its patched layout, at eight threads. The scratch
route ended with no marker after six passes (1374, 137, 74, 11, 11, 0) in
8.4 minutes, and the same check then kept 74 markers, 54 of them on a
rerouted net: 16 corner spacing (against 64 with special wiring), 30
end-of-line keep-out and 7 end-of-line spacing. The router holds
obstructions to corner spacing in part, and to the end-of-line rules not at
all. 20 of the markers lie between two old nets and were not compared with
the base. Neither trial went into the flow, and the rows in
``signoff/pending`` stand for the markers.

Third and fourth trials
-----------------------

Both ran on ``bse_eco1``'s spliced layout of closure run 2 (the same base
database as the clean build, ``runs/clean_build.rst``), with the router's
check on 20 um tile columns of the nets of the last route and a marker
kept when one of its nets is a net of the round. The first check found 98
such markers on 73 of the round's nets (26 / 39 / 6 corner spacing on M2 /
M3 / M4, 21 end-of-line keep-out, 5 end-of-line spacing, 1 metal spacing)
in 2.4 to 3.9 minutes.

*Blockages over the markers.* The round's nets of each marker were routed
again in the scratch session with a routing blockage over the marker,
bloated by 10 nm, so that the held wire's corner or line end could not be
met again. Where the marker lay within 60 nm of a pin of the round's net, a
blockage would have covered the net's own pin access (a first try without
this exception left the scratch route stuck at 15 markers, shorts and
keep-outs at the blockages among them), so the held net of the marker was routed again instead.

.. list-table::
   :header-rows: 1

   * - pass
     - markers on the round's nets
     - at a pin / blocked
     - nets routed again (held ones among them)
     - scratch route markers per router pass
     - time
   * - 1
     - 98
     - 52 / 46
     - 104 (31)
     - 657, 150, 94, 2, 2, 0
     - 18 min
   * - 2
     - 55
     - 32 / 23
     - 60 (7)
     - 529, 113, 62, 12, 0
     - 13 min

Of the 55 markers of the second check, 3 lay where a marker of the first
had been. 21 were between a net routed again in pass 1 and a net of the
round that pass 1 had held, 15 between a net routed again and an old net,
11 on the held nets that pass 1 routed again, and 8 of one net alone. The
count fell by about half a pass, each pass taking 13 to 18 minutes on four
threads, so that a clean layout was several passes away; we stopped after
the second route.

*Neighbours held as regular nets.* With the spliced layout read whole, the
nets to route unrouted and every other net left a regular net with its
wires, the global router routed the unrouted nets alone (2,839 guides for
104 nets), and the detailed router took only those guides, so that it
checks the new wires against the old ones with every rule of the LEF. Its
first pass still works over every regular net of the die: with all of them
regular it reached 33 GB at 40% of its first pass after 9 minutes on five
threads, where we stopped it, and a run with
``bse_eco1``'s 1,059 nets to route and the 29,897 nets within 2 um of their
pins (counted on 5 um tiles) regular took 24 GB and 9.6 minutes for a first pass that left 2,771
markers. For the 73 nets of the markers, with the 13,251 nets within 1 um
of their old wires (counted on 2 um tiles) regular and the rest special,
the first pass took 21 GB at its peak and 6.5 minutes on eight threads and
left 801 markers, against 628 in the first try of the third trial, where
every other net was special. The count includes markers among the regular
neighbours themselves, which we did not sort. The second pass left 156,
and in the third the router ripped up a regular neighbour and stopped::

   [ERROR DRT-1231] Pin u_average.held_word\[1\]\[24\]$_DFF_P_/SI does not have access point

as the whole-block route of the ECO stage had stopped on another scan
input (run record of the ECO stage repair): the router found no access
point on a pin of a net that it had no guide for, which it had ripped up
near a marker. The same run with the neighbours' wiring marked ``FIXED``
instead of ``ROUTED`` gave the same 801 and 156 markers and stopped in the
same way.

Neither trial went into the flow. The scripts of the fourth, as its last
run used them, are in ``runs/eco_markers/clearing_trial.patch``, a patch to ``flow/`` that
no build applies; the third trial's check differed from them only in the
handling of the markers described above, and its script was not kept.
A clearing step along these lines needs the regular neighbours kept from
being ripped up, or given guides and pin access of their own, and their
reach small enough to route in minutes; that is the next thing to try.

*Metal patches in place (fifth trial).* Most markers are corner spacing
between the corner of a wire or via enclosure of one net and that of a
wire on the next track, the two less than the minimum spacing apart in
one direction only. ``runs/eco_markers/patch_trial.tcl`` writes for each
such marker a patch that extends the first net's shape (the round's net
where it touches the marker's corner, else the held one) 2 nm across the
short gap, so that the two shapes run side by side at the legal gap, and
``runs/eco_markers/patch_apply.py`` adds the patches to the nets' routing
in the DEF. Neither is run by a build. On the same spliced layout and the
same tiles:

.. list-table::
   :header-rows: 1

   * - layout
     - markers on the round's nets
     - corner spacing M2 / M3 / M4
     - end-of-line keep-out / spacing, metal spacing
     - all markers in the tiles
   * - spliced layout of the round
     - 98
     - 26 / 39 / 6
     - 21 / 5, 1
     - 483
   * - with 21 patches (round's nets only, wires)
     - 79
     - 11 / 36 / 5
     - 21 / 5, 1
     - not counted
   * - with 66 patches (both nets, wires and via enclosures)
     - 34
     - 1 / 1 / 5
     - 21 / 5, 1
     - 420

Only the corner spacing count changed, in the round's nets and in all
markers of the tiles (88 to 25), so the patches made no marker of another
kind or between two held nets. The 5 left on M4 have gaps of 24 nm, the M4
spacing, in both directions, which this run's threshold of 18 nm (the M2
and M3 spacing) left alone; the script now takes each layer's spacing. We
expect that an extension can't mend the 27 end-of-line markers, since it
would bring the wider via enclosure that meets the line end beside the
line at less than the spacing; that was reasoned, not tried.

The markers that patches leave were then taken by a second route of their
nets in the scratch session, every other net held as special wiring as in
the round, and the two steps alternated, with the router's check of the
spliced layout (the round's nets' tiles, about 2 minutes at 8 to 10
threads) after each, all by hand with the scripts above and those of the
fourth trial's patch (``ECO_HALO=0``, the round's own route):

.. list-table::
   :header-rows: 1

   * - step
     - markers on the round's nets after it
     - all markers in the tiles
   * - spliced layout of the round
     - 98
     - 483
   * - 66 patches
     - 34 (7 corner, 21 end-of-line keep-out, 5 end-of-line spacing, 1
       metal spacing)
     - 420
   * - route of their 15 nets again (2.7 min, scratch route 127, 7, 8, 8,
       0 markers)
     - 17 (10 corner, 6 end-of-line keep-out, 1 metal spacing)
     - 403
   * - 8 patches
     - 10 on 5 nets
     - 396
   * - route of the 5 nets again, then 3 patches
     - 10, the same: the same nets routed again in the same
       surroundings take the same ways
     - 396
   * - route of the 5 nets again with a blockage over each of their 10
       markers, bloated by 10 nm (scratch route 109, 3, 0)
     - 2 (corner spacing)
     - 388
   * - 2 patches
     - 0
     - 386

The check then found no marker on a net of the round. None of the 386
markers left in the tiles involves a net of the round; we did not run the
same check on the base's layout to compare them.

*Trial sign-off of bse_eco1.* The cleared layout went through the
revision's finish (``flow/scripts/eco_finish.tcl``) and GDS steps by hand,
in the build folder of closure run 2's ECO 1 round, and ``signoff run
signoff/bse_eco1.toml -j 8`` ran in the revision's copy of the tree, with
its ``routing`` and ``drc`` rows taken out of that copy's pending list and
the ``rtl`` row kept::

   SIGNOFF FAIL bse_eco1 (not signed off): 27 passed; failed: routing; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults

``drc`` passed, and ``routing`` found one marker of the 86::

   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net5843 and u_average._0009_ at 220.275 77.512 um

Neither net is a net of the round. The first patches had extended
``net5843``, a held net, to clear its marker against the round's
``u_average.write_pair[2]``, and the extension met ``u_average._0009_``;
our check keeps only markers on the round's nets, so it did not count this
one. A patching step has to count the held nets it patches with the
round's from then on. The router's check on a box around the marker found
it; its gaps are 18 nm both ways, the M3 spacing, which the trial script
leaves alone, and a patch of 20 nm on ``u_average._0009_`` across one of
them cleared it in that box check. With that patch the layout went through the finish
and GDS again, and ``signoff run signoff/bse_eco1.toml --only
routing,drc,slack`` passed all three (``routing`` 5 of 5, no marker). ``slack``, ``frozen``,
``goals``, ``record``, ``equiv``, ``gatesim`` and the other checks passed
with the patches in place. The project's own checks of the revision were
not run on this layout.

The same steps ran on ``bse_eco2``'s spliced layout of closure run 2,
with the nets of both rounds counted, since that layout carries ECO 1's
markers too (1,920 nets). The first check found 309 markers on them (229
corner spacing); 215 patches left 96 (16 corner spacing, 61 end-of-line
keep-out, 11 end-of-line spacing, 8 metal spacing) on 40 nets. The route of
those 40 nets with a blockage over each marker stayed at 6 markers in the
scratch session (a short on M3 and end-of-line and spacing markers on M2,
each against a held wire) through 29 router passes, and we stopped it for lack of
time.


Clearing step in the rounds
---------------------------

The fifth trial's steps became a step of each round, between the route
and the finish (``eco/eco.mk``, ``make ecoN_clear``), at commit 6f5a6dc:

- ``flow/scripts/eco_clear.tcl`` reads the spliced layout with every net
  regular and runs the router's check (``check_drc``) on the tiles of
  20 um that the last step changed, each box 1 um wider on every side; the
  first pass and a full check at the end take the tiles of every counted
  net. It keeps the markers on counted nets: the round's, the previous
  revision's counted nets for ECO 2, and every held net that a patch has
  touched, which counts from then on (the one marker that the trial's
  sign-off found came from such a net);
- a patch pass writes, for each corner spacing marker, a patch that extends
  the shape touching the marker's corner 2 nm past the gap that is under
  the layer's spacing (or the shorter gap, where both are at least the
  spacing), and ``flow/scripts/eco_patch.py`` adds the patches to the DEF;
- where no marker can take a patch, or after a patch pass, a route pass
  unroutes the counted nets of the markers and routes them again in the
  round's scratch session (``flow/scripts/eco_clear_route.tcl`` runs
  ``eco_route.tcl`` with the router's passes bounded to 10), with a routing
  blockage over each marker, bloated by 10 nm, and splices them back;
- ``flow/scripts/eco_clear.sh`` alternates the two for at most 12 passes,
  logs a line a pass in ``build/ecoN/clear.log`` and writes
  ``cleared.def``, which the finish reads. The round's own route and the
  base's ECO stage are unchanged.

On ``bse_eco1``, in the build folder of the second build from an empty
folder (run record of the clean build), with ``make eco1_layout THREADS=4``
at commit 6f5a6dc (the clearing on 8 threads; synthesis, cones, round and
route were taken from that build), ``build/eco1/clear.log``::

   pass 1: 104 markers on counted nets; 74 patches on 72 nets; 122 s
   pass 2: 46 markers on counted nets; route of 20 nets under 46 blockages, 6 router passes, 0 markers in the scratch route; 251 s
   pass 3: 17 markers on counted nets; 5 patches on 4 nets; 51 s
   pass 4: 17 markers on counted nets; route of 6 nets under 17 blockages, 10 router passes, 3 markers in the scratch route; 181 s
   pass 5: 10 markers on counted nets; 4 patches on 4 nets; 35 s
   pass 6: 6 markers on counted nets; route of 3 nets under 6 blockages, 7 router passes, 2 markers in the scratch route; 120 s
   pass 7: 4 markers on counted nets; route of 1 nets under 4 blockages, 4 router passes, 0 markers in the scratch route; 94 s
   pass 8: 1 markers on counted nets; 1 patches on 1 nets; 19 s
   pass 9: 0 markers on counted nets; 15 s
   full check: 0 markers on counted nets after 84 patches and 4 routes; 140 s

The step took 17.2 min. A trial of the same script on a copy of that
spliced layout, on 4 threads, gave the same counts in its first three
passes before we stopped it. The check counts only markers on counted
nets; markers between two held nets stand in the base as well.

*Sign-off of bse_eco1 with the clearing step.* ``make signoff_eco1
SIGNOFF_ARGS=--record SIGNOFF_JOBS=10 THREADS=10`` at commit 3a51791, whose
pending list no longer holds ``bse_eco1``'s ``routing`` and ``drc`` rows,
in the same build folder, beside the ECO 2 round::

   PASS  drc          3 of 3 items passed, 1160 s
   PASS  routing      5 of 5 items passed, 1502 s
   OPEN  rtl          0 of 1 items passed, 1653 s
   SIGNOFF OPEN bse_eco1 (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

``routing`` and ``drc`` pass, and so do ``slack`` (setup +18.5 ps at SS,
hold +4.4 ps at FF), ``frozen``, ``goals`` (459 cells added or moved) and
the other checks; the revision's project checks and views passed beside
it. ``rtl`` stopped again on the same 8 compare points (below), so
``bse_eco1`` stays not signed off on that tool row alone. Its rows in
``runs/signoff.csv`` are those of this run.

*ECO 2 round with the clearing step.* ``make eco2_layout THREADS=4`` on
that ``bse_eco1`` started at the same time; its clearing step had taken
the round's 268 markers to 17 in six passes (patches 164, 36 and 6; routes
of 47, 9 and 6 nets) when the session's time ran out and we stopped it.
``bse_eco2`` has not been built or signed off with the clearing step::

   pass 1: 268 markers on counted nets; 164 patches on 155 nets; 183 s
   pass 2: 153 markers on counted nets; route of 47 nets under 153 blockages, 9 router passes, 13 markers in the scratch route; 650 s
   pass 3: 56 markers on counted nets; 36 patches on 32 nets; 92 s
   pass 4: 24 markers on counted nets; route of 9 nets under 24 blockages, 11 router passes, 2 markers in the scratch route; 302 s
   pass 5: 23 markers on counted nets; 6 patches on 6 nets; 65 s
   pass 6: 17 markers on counted nets; route of 6 nets under 17 blockages, 9 router passes, 1 markers in the scratch route; 203 s

Held neighbours in the clearing routes
--------------------------------------

The markers that ECO 2's clearing left stood against held wiring, which
the router of the scratch session sees only as special wiring and so does
not hold to the LEF58 corner and end-of-line rules. From commit dce4827,
a route pass of ``flow/scripts/eco_clear.tcl`` takes along, for each marker
whose counted net an earlier route pass routed already, the marker's held
signal neighbours: they lose their wiring, are routed with it as regular
nets under the blockages, and count from then on. Clock nets (a net of
kind clock, or one that reaches a clock pin), supply nets and nets of more
than 16 pins stay held. The route pass logs how many held neighbours it
took. On a copy of the placed database's DEF, with a made-up marker
carried over from a pass before, the pass took the held neighbour when the
counted net stood in the list of routed nets, and did not when the list was
empty or the neighbour was the clock ``clk``.

Commit 71b3e65 mended a fault that the new run found at ECO 2's first
pass: a held net whose DEF name escapes the generate block's brackets and
not the bus bit's (``u_average.g_bank\[3\].u_bank.read_data[19]``) was
not found from the check's plain name, and the pass stopped. A held net is
now found, as a last resort, in an index of every net by its plain name.

Both rounds ran with it in the third build from an empty folder (run
record of the clean build), the clearing on 8 threads.
``build/eco1/clear.log`` (commit dce4827)::

   pass 1: 104 markers on counted nets; 74 patches on 72 nets; 157 s
   pass 2: 46 markers on counted nets; route of 20 nets (0 held neighbours) under 46 blockages, 6 router passes, 0 markers in the scratch route; 271 s
   pass 3: 17 markers on counted nets; 5 patches on 4 nets; 50 s
   pass 4: 17 markers on counted nets; route of 8 nets (2 held neighbours) under 17 blockages, 9 router passes, 3 markers in the scratch route; 201 s
   pass 5: 12 markers on counted nets; 6 patches on 6 nets; 42 s
   pass 6: 6 markers on counted nets; route of 3 nets (0 held neighbours) under 6 blockages, 7 router passes, 2 markers in the scratch route; 123 s
   pass 7: 4 markers on counted nets; route of 1 nets (0 held neighbours) under 4 blockages, 4 router passes, 0 markers in the scratch route; 100 s
   pass 8: 1 markers on counted nets; 1 patches on 1 nets; 19 s
   pass 9: 0 markers on counted nets; 15 s
   full check: 0 markers on counted nets after 86 patches and 4 routes; 120 s

``build/eco2/clear.log`` (commit 71b3e65; the ECO 2 round's synthesis,
cones, edits and route were those of the same build, whose keys the
commits did not change). The round's route left 252 markers on counted
nets, against 268 in the trial of the second build, since ECO 1's layout
under it differs by the held neighbours routed in its pass 4::

   pass 1: 252 markers on counted nets; 161 patches on 154 nets; 195 s
   pass 2: 123 markers on counted nets; route of 41 nets (0 held neighbours) under 123 blockages, 9 router passes, 5 markers in the scratch route; 608 s
   pass 3: 54 markers on counted nets; 34 patches on 31 nets; 90 s
   pass 4: 24 markers on counted nets; route of 10 nets (2 held neighbours) under 24 blockages, 9 router passes, 1 markers in the scratch route; 250 s
   pass 5: 20 markers on counted nets; 2 patches on 2 nets; 59 s
   pass 6: 18 markers on counted nets; route of 7 nets (0 held neighbours) under 18 blockages, 9 router passes, 2 markers in the scratch route; 217 s
   pass 7: 6 markers on counted nets; 4 patches on 4 nets; 59 s
   pass 8: 2 markers on counted nets; route of 2 nets (0 held neighbours) under 2 blockages, 7 router passes, 1 markers in the scratch route; 147 s
   pass 9: 0 markers on counted nets; 28 s
   full check: 0 markers on counted nets after 201 patches and 4 routes; 189 s

The two clearings took 18.3 and 30.7 min. Both reached no marker in nine
passes; in each only one route pass took held neighbours (two nets), so
we cannot say how much of the gain over the second build's trial of ECO 2
(17 markers left after six passes) is theirs and how much comes from the
different start. The sign-off verdicts of both revisions are in the run
record of the clean build.

rtl of bse_eco1
---------------

::

   ERROR rtl          0 of 1 items passed, 1761 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_fft.u_multiplier_a.sum_re[24], u_fft.u_multiplier_a.sum_re[25], u_fft.u_multiplier_a.sum_re[26] and 5 more); check the design's clocks and each reset's level

The proof left 8 compare points to the random cycles, against 352 in the
base's passing run, where the same ``sum_re[24]`` to ``[26]`` were among
them. None of the 8 toggled, and the check then stops rather than judging.
``bse_eco2``'s run passed ``rtl`` on the same FFT logic. Tried again
with ``signoff run signoff/bse_eco1.toml --only rtl`` in the revision's
copy of commit 4fd8cf7, the check stopped in the same way on the same 8
points (788 s), so the row stays. We hold this for a
limit of the check and list it with a ``tool:`` reason. As our stand-in,
``flow/scripts/eco_cones.py`` compared the base's ``final.v`` with
``bse_eco1``'s::

   end points: 18252 new, 18252 old; 48 differ in structure; registers added 0, removed 0, clock changed 0
   changed in u_average: 48

Every end point but the 48 accumulate sums has the same structure in both
netlists, so the 8 points are those of the base. The 48 sums are compared
with the revision's synthesis by ``equiv`` and exercised by the revision's
bench at gate level, and both passed. The comparison was seen to fail on a
netlist with one gate changed (run record of the ECO 1 round).

With the pending rows
---------------------

Both revisions were signed off again in their patched copies of commit
80d3fb7, with the rows of ``signoff/pending`` in place and the record rows
committed, at six jobs each side by side. The rows cover every miss, the
record check passed, and the ``rtl`` check of ``bse_eco1`` stopped in the
same way again::

   SIGNOFF OPEN bse_eco1 (not signed off): 26 passed; open: rtl, routing, drc; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bse_eco2 (not signed off): 27 passed; open: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults

Not checked
-----------

- The release bars were not applied to the revisions.
- The revisions' hand-off views were written and their constraint checks
  passed, but they come from layouts with the markers above.
