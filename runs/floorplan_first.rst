First floorplan of the full netlist
===================================

The die is sized from the scan netlist after the synthesis buffers are
removed, at 46% of the core, twice as wide as high::

   [INFO RSZ-0026] Removed 6989 buffers.
   cells 13409 um2, macros 9457 um2, core 315.3 x 157.7 um
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 319.194 162.000 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 317.034 159.840 ) um
   [INFO IFP-0104] Effective utilization:                0.460

The standard cells take 13,409 um2, 1.6 times the 8,500 um2 of the plan's
first estimate, so the core is 315 um wide, not 285. That width is what lets
both macro belts fit with 12 um pin channels: the south belt (stage 1 to
stage 5 and averager banks 0 and 1) ends at 241.5 um, and the spectrum and
candidate pair in the north-east column runs from 254.1 to 299.5 um, 17.5 um
short of the core edge. At the plan's 285 um the pair would have ended
outside the core, which is the conflict that the review found in the belt
widths.

.. list-table::
   :header-rows: 1

   * - column
     - south belt (x, um)
     - north belt (x, um)
   * - 1
     - ``ch_*`` pins
     - window 14.2 (R0)
   * - 2
     - stage 1 pairs 35.4 / 55.7 and 68.6 / 89.0
     - twiddle A 47.4 (R0)
   * - 3
     - stage 2 pair 109.2 / 129.6, stage 3 142.4 facing stage 4 162.8,
       stage 5 183.2
     - twiddle B 121.2 (R0)
   * - 4
     - averager banks 0 / 1 at 196.0 / 224.7
     - averager banks 2 / 3 at 196.0 / 224.7
   * - 5
     - search logic
     - spectrum 254.1 (MY) facing candidates 282.8 (R0)

Each facing pair is MY then R0 around a 12 um channel; macros back to back
are 4.5 um apart, which is the two 2.16 um keep-out rings and no row between
them. North macros sit 48 nm below the core edge, because ``place_macro``
moves a macro up onto the M4 pin tracks. The three M7 corridors are
35.5 um wide at 1/6, 1/2 and 5/6 of the die width, and pdngen stops the M7
supply straps at their edges.

Open: the 12 um channels come from the plan and have not yet been set from a
density screen on a repaired placement (see the placement record).
