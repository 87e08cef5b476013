Timing-driven global placement on the hierarchical netlist
==========================================================

With synthesis module by module, placement repair still left -405.5 ps and
894 failing endpoints, most of them in the search and in multipliers B and
W32, whose input bits fan out to about 50 product gates through long buffer
trees. Global placement had been wirelength-driven, because its
timing-driven mode with the default six net reweights had not finished a
fifth of its first pass in 20 minutes (see global_place_timing_driven).

We ran it timing-driven with reweights at two overflows only, 60% and 30%
(``-timing_driven_net_reweight_overflow {60 30}``). Each reweight rebuffers
the netlist once::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 3308 buffers in 913 nets.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-1001] Global placement finished at iteration 403

The stage took 6.5 minutes on 4 threads. Placement repair then starts from
-187 ps and 448 endpoints instead of -1,102 ps and 2,952::

       0* | ... |  -187.301 |    -1106.8 |   -39464.7 |    448 | u_search.spectrum_wdata\[68\]
    final | ... |   -11.202 |     -324.8 |     -119.2 |     16 | u_search.spectrum_wdata\[96\]
   tns max -168.78
   wns max -15.20
   Design area 25119 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - figure, SS, func, placement parasitics, ideal clocks
     - wirelength-driven
     - timing-driven, two reweights
   * - WNS
     - -405.5 ps
     - -15.2 ps
   * - TNS
     - -102,688 ps
     - -168.8 ps
   * - failing endpoints
     - 894
     - 23, all in ``u_search``
   * - accumulate (``u_average.write_high``)
     -
     - +478.8 ps
   * - ``ch_tune_ready`` to ``tune_accepted``
     -
     - +156.1 ps
   * - global route overflow
     -
     - 0 (12.1% usage)
   * - design area
     - 25,299 um2
     - 25,119 um2

This is within the 50 ps gate of the trial netlist. The accumulate keeps
far more than the 150 ps that ECO 1 needs, and the tune-ready path meets
its budget. The densest pin channel holds 0.37 of its area in cells. The run
used the RTL of commit 33ada9d at DATA_WIDTH 16; hold was not run, since
there is no clock tree yet.
