Detailed route of the second placement
======================================

Detailed routing ran on the global route database of the second placement
(116,000 instances, 110,000 routed nets) on four threads. The first full
pass took 73 minutes and left 27,039 violations for the repair passes::

   [INFO DRT-0199]   Number of violations = 27039.
   [INFO DRT-0267] cpu time = 04:45:00, elapsed time = 01:12:57, memory = 33565.56 (MB), peak = 34012.71 (MB)

The second pass ran at the same pace (10% in 7 minutes). At that rate the
repair passes would have needed several more hours, which did not fit in
the working day, so we stopped the run there. The router computes pin
access for itself before the first pass, 20 minutes of the total.

To try the stages after routing on real wires, we routed once more with
``DROUTE_END_ITERATION=0``, which stops after the first pass. That database
is not a result: its figures below show that the later stages work, not
the quality of the routing.

The trial route took 89 minutes in all (pin access, the first pass in 70
minutes, the checks and the database). Its checks::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   antenna violations: 0
   M7 wires inside a corridor: 0

.. list-table::
   :header-rows: 1

   * - figure
     - after the first pass
   * - router markers
     - 26,942
   * - of which Recheck / Lef58EolKeepOut / Short / Metal Spacing
     - 10,000 / 9,795 / 2,994 / 2,022
   * - of which Lef58SpacingEndOfLine / Lef58CutSpacingTable / Cut Short
     - 1,822 / 220 / 89
   * - wire length (um)
     - 627,075 (M2 193,932, M3 214,831, M4 117,064, M5 31,997, M6 68,407, M7 841)
   * - vias
     - 1,108,475
   * - antenna violations
     - 0
   * - M7 wire inside a corridor
     - 0

The kit's technology LEF states no antenna rule, so the antenna check has
nothing to hold the wires to, and the zero says only that it ran.

The corridor check was seen to fail on a copy of the routed database with a
10 um M7 segment added across the middle corridor.

Finish, stream and views on the trial route
-------------------------------------------

The finish stage placed 709,710 fillers, found every scan chain as the
scan stitch stage had written it, wrote the database, DEF and netlist, and
extracted the wires with the kit's rules (5.5 minutes). Its first attempt
stopped at the fill::

   [ERROR DPL-0050] No fillers found for RVTN.

The rows carry the implant of the cells beside each gap, so the filler list
now names the plain fillers of all three Vt flavours.

Timing on the extracted trial route, both corners in one session:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - trial route, extracted
   * - setup WNS / TNS at SS (ps / ns)
     - -677 / -590.7
     - -651 / -508.4
   * - hold WNS at FF (ps)
     - +15.0
     - +4.6
   * - mean insertion delay, SS / FF (ps)
     - 462 / 279
     - 404 / 246
   * - register skew, SS / FF (ps)
     - 140 / 111
     - 126 / 102
   * - port registers from the mean, SS / FF (ps)
     - 80.9 / 70.0
     - 72.4 / 64.3
   * - pins over the 320 ps slew limit
     - 3
     - 86 (worst 452 ps)

The extraction left 1,509 drivers without parasitics, and the first pass
left shorts and detours in the wiring, so these figures only show that the
stage runs. KLayout streamed the final DEF with the platform's layer map in
about a minute (187 MB), with the five macro masters left empty by
``GDS_ALLOW_EMPTY``, no orphan cell, and the M7 corridor blockages dropped
as unmapped (``No mapping for layer 'M7', purpose 'BLK'``).

The hand-off views took four sessions, one for each mode and corner, in
10 minutes. The first abstract carried the three M7 corridor blockages as
obstructions, which would have closed the corridors to the top-level buses::

   corridor 1 [35.4784 70.9409] 35.478 0 70.941 162
   corridor 2 [141.866 177.328] 141.866 0 178.416 162

The views session now drops the M7 blockages from its own copy of the
layout before it writes the abstract, and the abstract written again has
M7 obstructions over the supply straps only (64 rectangles, none in a
corridor).

Still open: a complete detailed route. Four threads give about 3.5 hours
by the pace above, and the router's memory peaks near 34 GB, so it should
run alone on the machine, with more threads where they are free.
