Clock-pin slew at TT after the clock tree
=========================================

The sign-off ``clocks`` check allows at most 60 ps of slew at any clock pin
at TT. On the clock tree of the first full pass, 113 register and macro
clock pins read above 60 ps at TT with placement parasitics, and 100 after a
global route. This trial changes the clock tree stage and runs it alone, on
a copy of the first full pass's ``scan_stitch.odb`` (flow of commit fab9293,
3 threads). The change is ``runs/clock_slew_trial/cts.diff``, not yet in the
flow. The slews were read by ``runs/clock_slew_trial/measure_slew.tcl`` with
the TT Liberty.

Cause
-----

- Cell-dominated leaf nets. A macro clock pin loads 25 fF, as much as twenty
  flip-flops. The tree stage hangs each macro pin on the nearest leaf net,
  so ten BUFx8 leaf buffers carry two macro pins beside their flip-flops
  (about 57 fF in all) and reach 67 to 70 ps at their own output. Every pin
  on those nets sees the same.
- Wire-dominated nets. The ``port_clk`` H-tree places its last buffers at
  the centres of its sub-regions, while the port registers sit along the
  core edges. Two of its last nets run 80 um from a BUFx12 to registers at
  the west edge, with 17 ps at the driver and 65 ps at the registers.
- The averager banks 2 and 3 on one leaf of the averager's gate have both
  (67 ps at the driver, 146 ps at the macro pins 29 um away).

Measured on the unmodified tree after a global route::

   register pins 16071  above 50 ps  111  above 55 ps  100  above 60 ps   96  worst   74.3 ps
   macro    pins    27  above 50 ps   25  above 55 ps   19  above 60 ps    4  worst  146.4 ps
     146.4    67.3 BUFx8_L      10    37.5    9 wire  macro 2 register 7     clknet_leaf_46_u_average.u_gate.gclk
      73.1    70.0 BUFx8_L      13    25.7   13 cell  macro 2 register 11    clknet_leaf_30_u_fft.u_stage3.u_line.u_gate.gclk
      65.8    17.2 BUFx12_L      7    84.1    7 wire  register 7             clknet_4_13_0_port_clk

Change
------

- Each macro gets a clock buffer of its own just outside its halo at its
  clock pins: a BUFx16f for the two pins of a 1R1W macro, a BUFx8 for a
  single pin. The buffer is fed from the net above the nearest leaf, so that
  it stands in for a leaf buffer and the macro keeps its place in the
  latency.
- In the ``port_clk`` subtree, registers more than 30 um from their driver
  are grouped, farthest first, within 20 um of each other, and each group
  gets a BUFx4 at its centre: 14 groups with 49 of the 117 registers.

The change adds 32 cells after ``clock_tree_synthesis`` and before the
constraints are read with the tree, so timing repair sees the final tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - trial
   * - TT slew, placement parasitics: pins above 50 / 55 / 60 ps
     - 140 / 121 / 113
     - 0 / 0 / 0
   * - TT slew, placement parasitics: worst
     - 129.3 ps (macro)
     - 33.5 ps (register)
   * - TT slew after a global route: pins above 50 / 55 / 60 ps
     - 136 / 119 / 100
     - 0 / 0 / 0
   * - TT slew after a global route: worst
     - 146.4 ps (macro)
     - 36.1 ps (macro)
   * - ``clk`` latency at the registers, SS
     - 388.5 to 518.6 ps, skew 130.0 ps
     - 388.5 to 494.3 ps, skew 105.8 ps
   * - ``clk`` latency at the registers, FF
     - 239.0 to 309.0 ps, skew 70.0 ps
     - 239.0 to 299.1 ps, skew 60.2 ps
   * - worst port register off the mean, SS / FF
     - 43.1 / 21.5 ps
     - 43.0 / 21.4 ps
   * - setup WNS / TNS at SS after repair
     - +2.41 ps / 0
     - +2.41 ps / 0
   * - hold WNS / TNS at FF before repair
     - -74.27 / -45,865 ps
     - -74.27 / -32,257 ps
   * - hold WNS at FF after repair
     - +7.47 ps
     - +11.61 ps
   * - hold buffers
     - 6,588
     - 5,926
   * - run time of the stage
     - about 11 min on 10 threads
     - 10 min 12 s on 3 threads, 2.4 GB

The macros, not the registers, were the latest sinks, so their earlier
arrival lowers the maximum latency and the skew at both corners.

Notes and what was not run
--------------------------

- The macros' Liberty states slew between 20% and 80%, and each pin is read
  in its own library's terms. The worst macro pin, 36.1 ps after global
  routing, is about 48 ps in the cells' 10% to 90% terms.
- The worst port register sits on a gated tree that the change leaves
  alone, 43 ps off the mean at SS against the 50 ps limit.
- Feeding each macro buffer from the leaf net itself fixed the slew as well,
  but raised the macro latency to 535 ps at SS and the skew to 144 ps.
- Global route, detailed route, extraction and the ECO stage were not run
  on the new tree, and neither was the sign-off ``clocks`` check. The
  figures are estimates from placement and global-route parasitics, in the
  functional mode only. A wider rule on the ``port_clk`` nets was not tried.
