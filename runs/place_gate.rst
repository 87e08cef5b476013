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

The worst path of the run, in the edge stepping of the search::

   Startpoint: u_search.state[0]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_search.left3[4]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
    Delay   Time   Description
   -------------------------------------------------------
      0.0    0.0   clock clk (rise edge)
      0.0    0.0   clock network delay (ideal)
      0.0    0.0 ^ u_search.state[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     85.2   85.2 v u_search.state[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     45.7  130.9 v place6159/Y (BUFx3_ASAP7_75t_L)
     26.6  157.5 v u_search._09116_/Y (XOR2x2_ASAP7_75t_SL)
     70.7  228.2 v u_search._09117_/Y (OR4x2_ASAP7_75t_SL)
     97.5  325.7 v place4843/Y (BUFx2_ASAP7_75t_L)
     47.5  373.2 v u_search._09303_/Y (AO221x1_ASAP7_75t_L)
     53.3  426.4 v u_search._09304_/Y (OA211x2_ASAP7_75t_SL)
     40.8  467.3 ^ u_search._09305_/Y (NOR2x1_ASAP7_75t_SL)
     65.9  533.1 v u_search._09306_/Y (XNOR2x2_ASAP7_75t_R)
     43.4  576.6 v u_search._09327_/Y (OR5x1_ASAP7_75t_SL)
     40.3  616.9 v u_search._09339_/Y (OA31x2_ASAP7_75t_SL)
     64.0  680.9 v place4630/Y (BUFx2_ASAP7_75t_L)
     26.5  707.4 v u_search._09340_/Y (AND3x1_ASAP7_75t_SL)
     50.3  757.7 v u_search._09537_/Y (OA31x2_ASAP7_75t_SL)
     48.0  805.7 v u_search._09746_/Y (AND2x2_ASAP7_75t_SL)
     65.8  871.5 ^ u_search._09747_/Y (NAND2x1_ASAP7_75t_SL)
     37.0  908.5 ^ u_search._09765_/Y (OA21x2_ASAP7_75t_SL)
      0.0  908.6 ^ u_search.left3[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           908.6   data arrival time
   1000.0 1000.0   clock clk (rise edge)
      0.0 1000.0   clock network delay (ideal)
    -30.0  970.0   clock uncertainty
      0.0  970.0   clock reconvergence pessimism
           970.0 ^ u_search.left3[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -28.8  941.2   library setup time
           941.2   data required time
   -------------------------------------------------------
           941.2   data required time
          -908.6   data arrival time
   -------------------------------------------------------
            32.6   slack (MET)
