Sign-off of the ECO revisions
=============================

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

rtl of bse_eco1
---------------

::

   ERROR rtl          0 of 1 items passed, 1761 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_fft.u_multiplier_a.sum_re[24], u_fft.u_multiplier_a.sum_re[25], u_fft.u_multiplier_a.sum_re[26] and 5 more); check the design's clocks and each reset's level

The proof left 8 compare points to the random cycles, against 352 in the
base's passing run, where the same ``sum_re[24]`` to ``[26]`` were among
them. None of the 8 toggled, and the check then stops rather than judging.
``bse_eco2``'s run passed ``rtl`` on the same FFT logic. We hold this for a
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
