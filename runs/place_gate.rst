Placement that meets the trial gate
===================================

The full flow (``make place``, 21 minutes on 6 threads) ran on the RTL of
commit dd4d381 at DATA_WIDTH 14. Against place_dw14 it has three RTL
changes, each cut at its cause:

- The sweep command handshake between the input stage and the sequencer is
  registered (the placed path was -248 ps before timing-driven placement).
- The smoothing lanes decode their selects into registers of their own and
  multiply by K[h] in four short stages (the -65.7 ps of place_dw14).
- FFT multipliers register a private copy of each operand for each real
  product, so P is 43 (-181 and -170 ps in synthesis_hierarchical).

Global placement left no setup miss for repair::

   cells 105829, buffers 7024, ties 24, logic 98781, flip-flops 16071
   [INFO RSZ-0098] No setup violations found
   tns max 0.00
   wns max 0.00
   worst slack max 32.62
   Design area 24384 um^2 47% utilization.

.. list-table::
   :header-rows: 1

   * - path group, SS, func, placement parasitics, ideal clocks
     - place_dw14
     - this run
   * - worst setup slack
     - -65.7 ps
     - +32.6 ps (``u_search.left3``, edge stepping)
   * - TNS
     - -2,151.6 ps
     - 0
   * - front-end inputs (350 ps budget)
     - +503.0
     - +499.6
   * - channelizer inputs (500 ps)
     - +316.2
     - +311.3
   * - ``ch_tune_ready`` to ``tune_accepted``
     - +132.7
     - +111.3
   * - tune request outputs (450 ps)
     - +76.0
     - +84.2
   * - register port in / out (1.6 ns)
     - +2,260 / +2,207
     - +2,261 / +2,218
   * - accumulate (``u_average.write_high``)
     - +483.9
     - +480.7
   * - hold, ideal clocks
     - +12.3
     - +12.3
   * - SLVT share (checks/slvt)
     -
     - 18.0%
   * - free M7 tracks (checks/m7_free)
     -
     - 4,723 of 5,083 (92.9%)
   * - global route overflow
     - 0
     - 0 (9.8% usage)

The flip-flop count rose by 1,758 with the operand copies and the per-lane
select registers. The densest pin channel holds 0.36 of its area in cells.
Not run here: the clock tree, hold at FF with real clocks, the shift mode's
timing and routing.
