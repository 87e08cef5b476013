Global route of the second placement
====================================

Global routing ran on the clock tree database of the second placement, with
signals on M2 to M7, clocks on M4 to M7 and the platform's adjustment of
0.25 on every layer. It took 33 seconds and left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1092642        368101           33.69%             0 /  0 /  0
   M3             1458417        351340           24.09%             0 /  0 /  0
   M4             1120717        161847           14.44%             0 /  0 /  0
   M5             1178056         55464            4.71%             0 /  0 /  0
   M6              838542        117608           14.03%             0 /  0 /  0
   M7              568264           645            0.11%             0 /  0 /  0
   Total          6256638       1055005           16.86%             0 /  0 /  0

The three corridor blockages take 32.4% of the M7 resource (840,793 down to
568,264), which is the third of the tracks that the specification keeps for
the top-level buses. No M7 route guide lies inside a corridor.

Repair with global route parasitics found 59 slew and 1 capacitance
violation (117 buffers) and 362 hold endpoints within the 15 ps margin
(362 hold cells). Setup is not repaired at this stage. In a first attempt,
two passes of setup repair on global route parasitics were still in their
first pass after 20 minutes, and the misses come from logic depth in the
search unit, which sizing does not remove.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - setup WNS at SS (ps)
     - -625
     - -674
     - -677
   * - setup TNS at SS (ns)
     - -425.9
     - -603.1
     - -590.7
   * - hold WNS at FF (ps)
     - +11.0
     - +0.7
     - +15.0
   * - mean insertion delay, SS / FF (ps)
     - 439 / 265
     - 
     - 462 / 279
   * - register skew, SS / FF (ps)
     - 132 / 101
     - 
     - 140 / 111
   * - port registers from the mean, SS / FF (ps)
     - 77.0 / 63.5
     - 
     - 80.9 / 70.0
   * - cell area (um2)
     - 
     - 
     - 25,520 (51%)

The stage took 12.5 minutes on three threads.

Two slow steps were taken out after a trial on the first placement. Pin
access ahead of global routing took 80 minutes on two threads, and the
detailed router computes it again anyway. In the same trial the parasitics
estimate after the incremental route took about 30 minutes. On the second
placement, without pin access, the whole stage took 12.5 minutes, and we
have not found what made that estimate slow.

Still open: the port registers (see the clock tree record), the setup
misses, and a few slew violations under 1 ps (``hold9391/Y`` at 320.07 ps
against 320).
