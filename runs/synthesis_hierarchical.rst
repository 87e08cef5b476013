Hierarchical synthesis against stretched adders
===============================================

The first placement missed by 739 ps, and the worst paths were not long by
design. A stage-6 butterfly, one 17-bit add and a clamp in the RTL, came out
of synthesis as a ripple chain of twelve MAJ cells (about 400 ps), and the
window multiplier's final add in the input stage as a chain of AO21 cells::

   2  2.3  51.2  183.7 v _138733_/Y (MAJx2_ASAP7_75t_R)
   3  3.2  33.7  217.4 v _138734_/Y (MAJx2_ASAP7_75t_SL)
   ...
   5  4.3  59.1  603.5 v _138745_/Y (MAJx2_ASAP7_75t_R)
                -249.8   slack (VIOLATED)   u_fft.u_stage6.out_re[2]

We reproduced it on the butterfly alone. Between registers it arrives at
about 370 ps; put in the same netlist as an unrelated 32 x 32 multiplier,
the same butterfly arrives at 780 ps. ABC maps the whole flat netlist
against its deepest path and recovers area on every other path up to that
depth, and neither ``-D`` (1000 and 400 gave the same netlist) nor the
area script changes that:

.. list-table::
   :header-rows: 1

   * - butterfly slack at SS, 1000 ps, no wires
     - alone
     - beside a 32 x 32 multiplier
   * - speed script, -D 1000
     - +629 ps
     - +218 ps
   * - speed script, -D 400
     -
     - +218 ps
   * - area script
     -
     - +188 ps

Synthesis now keeps every module (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``), so that ABC maps each module against its
own critical path. ``flow/scripts/flatten.tcl`` then flattens the mapped
netlist with the flat flow's instance names, which the floorplan, scan and
check scripts and the SDC use.

.. list-table::
   :header-rows: 1

   * - same RTL, placed at SS
     - flat synthesis
     - hierarchical synthesis
   * - logic cells (no buffers or ties)
     - 91,661
     - 104,820
   * - standard-cell area after synthesis
     - 12,623 um2
     - 13,978 um2
   * - WNS after placement repair
     - -738.9 ps
     - -405.5 ps
   * - TNS
     - -567,566 ps
     - -102,688 ps
   * - failing endpoints
     - 2,813
     - 894

What is left is RTL: the search's address logic (-405 ps, a state decode
with fan-outs of 13 to 28 in front of the spectrum address), the smoothing
setting that fans out into eight lanes, and multipliers B and W32 (-181 and
-170 ps), whose input bits each drive about 50 partial-product gates from a
register in the stage before, through 250 ps of buffer tree. Both runs used
the RTL of commit 33ada9d; the flat run is place_first.
