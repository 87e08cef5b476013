First placement of the full netlist
===================================

The flow ran on the third synthesis snapshot, which still predates the
registering of the search settings in the search unit, from the synthesized
netlist through scan swap, floorplan,
power grid, global placement with stitching, placement repair and detailed
placement, all from ``make place``. Timing is at SS in the functional mode
with the OCV derates, 30 ps of setup uncertainty, placement parasitics and
ideal clocks. The test pins are left free in the flow, so that the shift
paths are timed.

Three problems showed on a development run of the same stages and were
fixed before this run:

- The scan enable reaches 14,914 SE pins. Timed at 1 ns from a 300 ps input
  delay it gave the worst 14,449 endpoints (-1,370 ps) and took all of
  repair. Both sign-off modes hold it by case analysis, so the flow now
  bounds the paths from ``scan_en`` and ``test_mode`` by the 10 ns shift
  period; a false path would have left the SE pins unconstrained, and the
  flow's own check stops on that.
- Synthesis leaves one TIEHI cell for the whole block. Its net reaches 576
  macro write-mask pins and the reset synchronizers (17 ns of slew). Each
  load now gets its own tie cell after global placement.
- ABC buffers high fanout as chains eight BUFx3 deep, for example 480 ps on
  the search's smoothing setting. The floorplan stage removes the 6,989
  synthesis buffers and placement repair buffers the nets again.

Repair and the placed result::

   [INFO RSZ-0038] Inserted 5003 buffers in 960 nets.
       final |       6 |    1917 |      455 |     14 |   388 |    +0.2% | -723.724 |   -91255.7 |  -555197.9 |   2813 | u_search.u_smooth.g_lane\[5\].stage_b\[32\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -567565.94
   wns max -738.94
   Design area 24049 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - unit
     - worst setup slack (ps)
     - failing endpoints
   * - ``u_search``
     - -738.9
     - 1,982
   * - ``u_input``
     - -326.6
     - 129
   * - ``u_fft``
     - -290.0
     - 689
   * - ``u_control``
     - -248.4
     - 1
   * - ``u_power``
     - -167.0
     - 35
   * - ``u_average``
     - +69.2
     - 0
   * - ``u_bridge``
     - +767.8
     - 0

All twenty worst paths start at ``u_search.half_width[2]``, a search
setting, and end in the second stage of the smoothing adders of every lane
(``u_search.u_smooth.g_lane[*].stage_b``). That is a fan-out of one setting
into eight lanes of arithmetic in one cycle, which the RTL must register
per lane or pipeline. The tune-ready path meets its budget: from
``ch_tune_ready`` the worst endpoint has +119.7 ps. The accumulate in the
averager has +69 ps, short of the 150 ps that the plan keeps for the ECO 1
half-step.

Density screen of the pin channels (cell area over the 12 um strip, which
includes the 2.16 um keep-out ring)::

   channel (x y um)              cell area um2   density
    212.7    2.2 u_bank                156.4      0.31
     43.7    2.2 u_sram                147.2      0.37
     77.0    2.2 u_sram                150.6      0.37
    117.6    2.2 u_sram                151.9      0.38
    270.8   75.8 u_spectrum            301.5      0.30

No channel is above 0.38, so the 12 um channels stay for now; they are to
be narrowed only once timing is met, since repair will add hold buffers at
the macro inputs after the clock tree. Global routing of the placed design
(M2 to M7) found no overflow, at 11.4% of the resources (M2 25.3%, M3
17.7%, M7 0.2%)::

   Total          8676729        990154           11.41%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - development run, synthesis buffers kept, one tie cell
     - -343.0
     - -247,322
     - 2,289
   * - this run, buffers removed, tie cells split
     - -738.9
     - -567,566
     - 2,813

The two runs are on different RTL snapshots (the smoothing pipeline of the
search changed in between), so the table records the figures and not a
comparison of the fixes. Not checked: hold, the shift mode and any corner
other than SS, since no clock tree exists yet. The run took 12 min 26 s
from the scan swap on (6 threads).
