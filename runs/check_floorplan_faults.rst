Floorplan check on bad inputs
=============================

The floorplan check reads the flow's stage settings and the placed
database. It passed on the first globally placed database (17 passed,
0 failed). We then ran it twice on deliberately wrong inputs, each kept in
the build folder only.

A copy of the stage settings with ``CORE_UTILIZATION = 50``::

   FAIL settings:utilization: CORE_UTILIZATION 50, target 46
   16 passed, 1 failed

A copy of the placed database in which the stage 4 delay-line macro was
moved west by 23 um and mirrored, so that its pins face the stage 3 macro::

   FAIL macros:channels: pin edge faces a free channel of 12 um u_fft.u_stage4.u_line.g_macro\[0\].g_rf64.u_sram.u_macro (faces u_fft.u_stage3.u_line.g_macro\[0\].g_rf128.u_sram.u_macro)
   FAIL macros:keepout: blockage ring of 2.16 um and no row under it u_fft.u_stage4.u_line.g_macro\[0\].g_rf64.u_sram.u_macro
   15 passed, 2 failed

Both runs exited with status 1.

.. list-table::
   :header-rows: 1

   * - input
     - passed
     - failed
     - exit
   * - flow settings, global placement
     - 17
     - 0
     - 0
   * - utilization set to 50%
     - 16
     - 1
     - 1
   * - stage 4 macro moved and mirrored
     - 15
     - 2
     - 1

Not tried on a bad input yet: a broken scan chain, a pin on the wrong edge
and a supply strap inside a corridor. Cell clearance around the macros is
judged only on a legalized database; on a global placement the check says
so in a NOTE line and relies on the blockage ring.

A fourth input came from the flow itself: the database in which the scan
swap had turned three synchronizer first stages into scan flip-flops (see
the scan record) failed the ``scan:synchronizers`` item, 17 passed and
1 failed, and passed once the swap was fixed (18 passed, 0 failed).
