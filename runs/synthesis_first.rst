First synthesis of the full RTL
===============================

We synthesized the whole block as soon as every unit had landed, with the
settings of the flow's synthesis section: SS (WC) libraries, LVT first, then
RVT and SLVT, no adder map, ``-noabc`` on the coarse pass and ABC's speed
script at 1000 ps, DFFHQx4 barred so that every flip-flop maps to DFFHQN.
The netlist was read back in OpenROAD at SS with the functional constraints,
ideal clocks and no wires.

Three snapshots of the RTL were run as the units landed; the third is the
netlist that the placement record uses::

   cells 97048, buffers 6473, ties 2, logic 90573, flip-flops 14444
   cells 96831, buffers 6626, ties 2, logic 90203, flip-flops 14694
   cells 98652, buffers 6989, ties 2, logic 91661, flip-flops 14934

.. list-table::
   :header-rows: 1

   * - figure
     - first snapshot
     - second snapshot
     - third snapshot
   * - cells without buffers and ties
     - 90,573
     - 90,203
     - 91,661
   * - flip-flops
     - 14,444
     - 14,694
     - 14,934
   * - standard-cell area (um2)
     - 12,667
     - 12,641
     - 12,815
   * - SLVT share of cells
     - 16.3%
     - 15.4%
     - 15.5%
   * - worst setup slack at SS, ideal (ps)
     - +42
     - -18.7
     - +10.7
   * - yosys run time
     - about 9 min
     - 8 min 3 s
     - 6 min 44 s

The block is 1.8 times the planned 50,000 cells, inside the 1.5 times
100,000 that the limits allow. The cell area sets the die (see the floorplan
record).

In the second snapshot two paths miss at SS before any wire is counted. The
worst runs from ``u_fft.u_twiddle_b.coefficient_im[2]`` to
``u_fft.u_multiplier_b.x_wi_low[22]`` through 34 gates (973 ps of arrival),
so the first stage of multiplier B holds more than a quarter of the
16 x 16 product. The other runs from ``u_power.re_square[3]`` to
``u_power.p_power[*]`` (-12.6 ps). Both went back to the RTL owners, since
a long path is cut with a pipeline stage and not with an exception. In the
third snapshot the worst path is ``u_power.im_square[2]`` to
``u_power.p_power[14]`` at +10.7 ps.

Not checked here: hold (no clock tree yet) and the shift mode.
