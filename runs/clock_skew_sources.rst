Clock skew: where it comes from
===============================

The first full pass's ``clk`` tree spread 130 ps at SS on the placement
estimate (388.5 to 518.6 ps), and the hold repair after it took 6,588
buffers. With the macro buffers and port clock clusters of
``runs/clock_slew_trial.rst`` the spread was 105.8 ps. We grouped the
15,984 ``clk`` register and macro clock pins of that tree by the clock gate
whose subtree they hang on, and read each group's latency at SS
(``runs/clock_skew_sources/skew_groups.tcl``, on the tree stage's database
of the trial, with the stage's own clock wire setting of M5). The overall
mean is 435.4 ps, as the stage reports.

.. list-table::
   :header-rows: 1

   * - subtree (clock gate)
     - pins
     - latency (ps)
     - mean (ps)
     - spread (ps)
   * - ``u_average.u_gate``
     - 547
     - 388.5 to 422.2
     - 402.6
     - 33.7
   * - ``u_fft.u_stage1.u_line.u_gate``
     - 853
     - 400.4 to 421.9
     - 410.1
     - 21.6
   * - ``u_input.u_gate``
     - 999
     - 405.3 to 460.9
     - 417.0
     - 55.6
   * - ``u_search.u_clock_gate``
     - 4,204
     - 402.1 to 439.0
     - 420.8
     - 36.9
   * - ``port_clock_root``
     - 117
     - 407.5 to 457.6
     - 428.5
     - 50.1
   * - ungated (``clk``)
     - 937
     - 421.2 to 467.5
     - 446.8
     - 46.3
   * - ``u_fft.u_stage6.u_delay_gate``
     - 896
     - 468.8 to 476.3
     - 472.2
     - 7.6
   * - ``u_fft.u_stage5.u_line.u_gate``
     - 423
     - 477.6 to 483.3
     - 480.0
     - 5.6
   * - ``u_fft.u_stage6.u_stage_gate``
     - 43
     - 492.3 to 494.3
     - 493.0
     - 2.0

The other 38 groups lie between these. Two causes add up:

- The subtrees' means lie 90 ps apart (402.6 to 493.0 ps). The builder
  balances the arrival at the clock gates, not at the registers below
  them, and the gates' subtrees differ in depth and wire. The early ones
  are the large gated subtrees along the south belt and in the search, the
  late ones the small FFT stage gates.
- The largest subtrees spread within themselves by 34 to 56 ps (input
  stage, search, averager, the ungated registers and the port root).

The macros' clock buffers lie within their subtrees' range.

Attempts
--------

Each was a run of the tree stage alone on the first pass's stitched
database, with the hold repair at SS, TT and FF from 15 ps of margin.

.. list-table::
   :header-rows: 1

   * - tree
     - skew SS (ps)
     - skew FF (ps)
     - port registers off the mean, SS (ps)
     - hold buffers
   * - first pass (hold at FF only)
     - 130.0
     - 70.0
     - 43.1
     - 6,588
   * - macro buffers and port clusters (hold at FF only)
     - 105.8
     - 60.2
     - 43.0
     - 5,926
   * - the same, hold at SS, TT and FF
     - 106.8
     - 60.8
     - 43.5
     - 5,930
   * - the same with ``-balance_levels``
     - 106.8
     - 60.8
     - 43.5
     - 5,930
   * - smaller sink clusters (30 um, 16 sinks)
     - 112.9
     - 81.5
     - 35.3
     - 5,678

The balanced levels changed nothing, and smaller clusters raised the skew
while they lowered the port registers' offset. The flow keeps the builder's
defaults with the macro buffers and port clusters, and the plan sets the
target at 110 ps at SS after the tree. Lowering it further needs delay at
the inputs of the early gates, or a trunk of our own, and was not tried in
this pass. The first-pass figures are from that run's tree stage log; the
others from the trial runs' logs.
