Placement at DATA_WIDTH 14
==========================

The full flow (``make place``, 27 minutes on 6 threads) ran on commit
1dd1636: DATA_WIDTH 14, synthesis module by module, timing-driven global
placement with two reweights and placement repair at SS with the OCV
derates and the setup uncertainty, ideal clocks::

   cells 104933, buffers 7566, ties 23, logic 97344, flip-flops 14313
       0* | ... |  -155.074 |     -981.3 |   -36911.8 |    384 | u_search.spectrum_wdata\[103\]
    final | ... |   -64.212 |     -529.0 |    -1874.9 |    114 | u_search.u_smooth.g_lane\[2\].sum\[16\]
   tns max -2151.59
   wns max -65.71
   Design area 24088 um^2 48% utilization.

Every failing endpoint (138) is in the search, in the window sums of the
smoothing lanes: a 20-bit add of the window's words behind a 17-cell carry
path, 1,007 ps of arrival. The rest of the block meets with margin:

.. list-table::
   :header-rows: 1

   * - path group, SS, func
     - worst slack (ps)
   * - whole block
     - -65.7 (search smoothing)
   * - front-end inputs (350 ps budget)
     - +503.0
   * - channelizer inputs (500 ps)
     - +316.2
   * - ``ch_tune_ready`` to ``ch_tune_valid``
     - +132.7
   * - tune request outputs (450 ps)
     - +76.0
   * - register port in and out (1.6 ns)
     - +2,260.2 and +2,206.7
   * - accumulate (``u_average.write_high``)
     - +483.9
   * - hold, ideal clocks
     - +12.3

Global route after placement: no overflow at 10.5% usage, 708,313 um of
wire. The densest pin channel holds 0.36 of its area in cells. This misses
the 50 ps gate by 16 ps, where the DATA_WIDTH 16 run of the same flow
(place_timing_driven) met it at -15.2 ps; the smoothing lanes are being
cut into shorter adds in the RTL.
