ECO 2 round: saturation count and flag
======================================

ECO 2 adds the sticky saturation flag and the 8-bit count of saturated bins
per sweep to ECO 1. The round ran in ``make signoff THREADS=10
SIGNOFF_ARGS=--record`` of commit 4831cb5 as ``make eco2_layout
THREADS=4``, on the routed database of the ECO 1 round of the same run
(``build/eco1/final.odb``), beside the sign-off of ``bse_eco1``. The steps
are those of the ECO 1 round.

Changed registers
-----------------

The comparison of ECO 1's final netlist with the synthesis of the ECO 2
copy found 17 new registers and 11 end points changed in function::

   end points: 18269 new, 18252 old; 2642 differ in structure; registers added 17, removed 0, clock changed 0
   changed in u_average: 2
   changed in u_control: 9
   new cone gates 586, nets shared with the old netlist 198, 22 of them inverted (203 candidates by simulation)
   area mapping: 236 gates as synthesized, 218 mapped, proved equal

The 17 registers are ``clip_work[7:0]``, ``clip_count[7:0]`` and
``average_saturated`` of ``u_control``. The 11 end points are the clear of
the averager's two ``bin_clipped`` flip-flops and the nine register read
bits that the ``SATURATION`` leg of the read multiplexer now drives.

Round
-----

Each new flip-flop takes the clock leaf of the chained flip-flop nearest to
its logic and joins that flip-flop's chain after it, on the same leaf. One
link, into ``u_control.base1[14]``, missed hold at FF with placement
parasitics and got two hold buffers of its own::

   eco: 11 end points rewired, 17 registers and 218 gates added, 0 tie cells
   eco: 142 cells of the old cones removed, 10 of them buffers
   eco: changed end points setup +236.3 ps (SS), hold +16.7 ps (FF); whole block setup +6.8 ps, hold -46.2 ps
   eco: u_control.base1\[14\]$_SDFFE_PP0P_       hold -32.6 ps at FF, buffer eco2_h1
   eco: u_control.base1\[14\]$_SDFFE_PP0P_       hold +6.1 ps at FF, buffer eco2_h2
   eco: 238 cells added, 142 removed, 0 moved, 0 resized, 528 nets touched

The whole block's hold of -46.2 ps is a figure of placement parasitics on
the routed database's clock nets. The ECO 1 round read the same, and both
revisions have +4.4 ps after extraction.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - cone comparison and patch
     - 1.7 min
     - 17 registers, 11 end points, 218 gates
   * - round
     - 5.4 min
     - 238 added (218 gates, 17 flip-flops, 3 buffers), 142 removed,
       0 moved, 0 resized, 528 nets touched
   * - route of 930 nets
     - 17.7 min, 13.5 GB peak, 4 threads
     - router markers after each pass 1669, 433, 290, 15, 5, 5, 0
   * - finish and GDS
     - 3.8 min
     - no antenna violation, every scan chain as the round wrote it

The chains now run from 997 to 1,006 flip-flops (chain 9 took eight new
flip-flops, 10 one, 11 and 12 four each), and the scan shift passed through
all 17 with the revision's chain report (16,068 flip-flops, 2,020 shift
clocks).

Timing
------

Extracted parasitics, SS, TT and FF in one OpenROAD session, and the
revision's project checks:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - setup / hold WNS (ps)
     - +17.35 / +4.39
     - +4.67 / +4.43
   * - worst path into the sum registers at SS (ps)
     - +17.35, ``u_average.shift`` to ``write_low[10]``
     - +4.67, ``u_average.shift[2]`` to ``write_low[19]``
   * - accumulate slack from the read registers at SS (ps), project check
     - +61.73
     - +60.96
   * - standard cells / SLVT share
     - 112,837 / 16.4%
     - 112,933 / 16.4%
   * - port registers from the mean arrival at SS (ps)
     - 44.0
     - 44.0

The worst setup path of ECO 2 is ECO 1's half step, from the shift setting
through the rounding operand into the low sum. It lost 12.7 ps when the
round routed again the nets that cross its new cells in the averager. The
project's accumulate check started at the read registers only and did not
see this path, which we found by reading the final timing report. It now
also holds every path into the sum registers to a positive slack, and
passes on all three databases of this run (+433.16, +17.35 and +4.67 ps
from any start point). With a limit of 10 ps on that figure it fails on
ECO 2's database.
