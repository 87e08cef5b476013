Cell count and the choice of DATA_WIDTH
=======================================

The specification plans about 50,000 cells and lets ``DATA_WIDTH`` (the
bits of each I or Q component from the window to the bin power) be 14, 15
or 16. We counted the cells of the whole block at the first synthesis and
set the width that comes nearest the plan.

.. list-table::
   :header-rows: 1

   * - synthesis
     - DATA_WIDTH
     - cells without buffers and ties
     - flip-flops
     - standard-cell area
   * - first, flat (synthesis_first, third snapshot)
     - 16
     - 91,661
     - 14,934
     - 12,815 um2
   * - module by module (synthesis_hierarchical)
     - 16
     - 104,820
     - 14,953
     - 13,978 um2
   * - module by module, commit 1dd1636
     - 14
     - 97,344
     - 14,313
     - 13,039 um2

Every width leaves the block above the plan, so the smallest, 14, is the
nearest, and the block is built at 14. It is still 1.9 times the planned
50,000 cells (and 0.65 times the 150,000 that the size check allows). We
neither pad nor cut function to move the figure: the datapath widths follow
the arithmetic of the specification, and the largest contributors are the
three complex multipliers of the FFT (about 6,500 cells each at 16 bits),
the 63 samples of flip-flop delay line in FFT stages 6 to 11 and the search
(about 21,000 cells, of which the eight-lane smoothing window is the
largest part).

Synthesis module by module costs about 14% more cells than flat synthesis
at the same width, and is kept because it removes the stretched adders that
flat mapping produced (see synthesis_hierarchical).
