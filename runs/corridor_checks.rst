Corridor checks on bad inputs
=============================

With the corridors moved to the macro-free columns, the floorplan check and
the M7 check hold the rule that a third of the M7 tracks is left to the
top-level buses in corridors. We ran both on the new grid and on two bad
inputs. The first pass's databases are those of commit 4540ced; the new grid
is that of commit eb0beff, built in a scratch copy of the flow from the same
scan database.

M7 check
--------

``checks/m7_free.tcl`` counts a track as free only when it lies inside a
corridor over the whole die height and no M7 shape comes within spacing of
it::

   new grid, pdn database
   PASS m7_free: 1941 of 5083 M7 tracks free in the corridors over the die height (38.19%), a third is 1694.3

   new grid with every corridor blockage deleted before pdngen
   M7 track length under corridor blockages 0.0%, taken by block wires and straps with their spacing 46.7%, 2710 empty tracks outside the corridors not counted
   FAIL m7_free: 0 of 5083 M7 tracks free in the corridors over the die height (0.00%), a third is 1694.3

   first pass, final database
   FAIL m7_free: 1693 of 5083 M7 tracks free in the corridors over the die height (33.31%), a third is 1694.3

The old check passed the second database, counting the 2,710 empty tracks
between straps. The first pass's three corridors of a ninth each held one
track less than a third once the tracks at their edges are left out.

Floorplan check
---------------

``flow/check_floorplan.tcl`` on the first pass's placed database, with the
new settings::

   FAIL corridors:share: 3 M7 blockages hold 33.330% of the die width, target 33.333%
   PASS corridors:size: each full height and at least 10 um wide
   FAIL corridors:macros: 8 macros under a corridor u_fft.u_stage1.u_line.g_macro\[0\]...
   18 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - new grid
     - m7_free
     - PASS, 1,941 tracks
   * - new grid without corridors
     - m7_free
     - FAIL, 0 tracks
   * - first pass, final
     - m7_free
     - FAIL, 1,693 tracks
   * - first pass, placed
     - check_floorplan
     - FAIL, share (33.330%) and macros under corridors

The floorplan check on the new floorplan runs in ``make signoff``.
