Timing-driven global placement
==============================

The first global placement of the full netlist (97,000 cells, 14,427 scan
flip-flops) ran with ``global_placement -timing_driven``. Its first timing
pass buffered the whole netlist again and then started the rebuffering
sweep, which moved through the pins on a single thread::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 902 buffers in 169 nets.
       Iter   |    Area   | Removed | Inserted |   Pins
      36400 |     +1.0% |     947 |     3948 |     55364

After 20 minutes it had covered 40% of the pins of the first of two
passes, so the stage would have taken well over an hour. We stopped it and
dropped ``-timing_driven``. Timing is repaired after placement instead
(``repair_design`` and ``repair_timing`` at SS in the placement stage).

.. list-table::
   :header-rows: 1

   * - global placement
     - run time
   * - timing-driven
     - over 20 min, stopped at 40% of the first pass
   * - wirelength-driven
     - 1 min 40 s, with scan stitching and the constraint check

What this leaves open: the placer no longer weights critical nets, so the
long wires of the search unit (see the placement record) are not pulled
together before repair.
