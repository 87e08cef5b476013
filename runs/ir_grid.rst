Static IR drop: corridors and power grid
=======================================

The sign-off run of the first full pass read 7.52% of static drop on VDD
and 6.97% on VSS, against the specification's 3%::

   Worstcase IR drop: 5.26e-02 V
   Percentage drop  : 7.52 %

Where the drop is
-----------------

We solved the sign-off's resistor network of that run again: the network
from ``write_pg_spice`` on the sign-off's layout database, with the
sign-off's own instance powers and feed points (``runs/ir_grid/ir_split.py``,
SciPy's sparse solver). The solution reproduces the run's figure to the
digit, 52.64 mV at the pins of the stage 4 register file at (169.1, 16.1) um,
under the middle corridor of 35.5 um. Drops along the path from those pins
to the feed (``runs/ir_grid/probe.py`` reads them by layer and place):

.. list-table::
   :header-rows: 1

   * - node
     - drop (mV)
   * - macro pin (M4)
     - 52.6
   * - M5 strap over the macro, x = 170.1 um
     - 46.6 to 48.2
   * - M6 straps at x = 170.1 um, y = 3 to 25 um
     - 42.8 to 44.1
   * - M6 straps at x = 188.9 um, the first M7 strap east of the corridor
     - 4.5 to 15.7
   * - that M7 strap, 10 um from its feed point
     - 15.3

So about 5 mV fall in the macro's M4 bars and V4 cuts, 4 to 5 mV in M5 and
V5, 28 to 40 mV in the M6 straps that carry the macro's current 19 um
sideways out of the corridor, and up to 15 mV along the M7 strap. The
corridor over the macro is the cause: the south belt's nine register files
draw 6.7 mW each, and the old corridors lay over five of them and over the
spectrum memory.

Change
------

- The corridors move to the macro-free columns: nine of 12.0 to 20.9 um,
  124.5 um in all (38.3% of the die width), so that no macro lies under a
  corridor.
- The M7 straps stand at 2.7 um a pair (0.544 um wide) between the
  corridors, three of each net over an 8.36 um macro column.
- Over each macro the M5 straps stand at 2.16 um a pair.
- The feed points stay at the assumed M8 crossings, every 20 um on every M7
  strap: 600 on VDD and 584 on VSS in place of 144 and 152.

The derivation is in the plan (Routing and power grid).

Results
-------

``flow/scripts/ir_estimate.tcl`` runs OpenROAD's static analysis on a placed
database with the first pass's sign-off instance powers (plus the
specification's macro access power) and the configuration's feed points.
Placement has no clock tree or hold buffers, so it counts 119.5 mW of the
131.6 mW.

.. list-table::
   :header-rows: 1

   * - grid
     - database
     - VDD
     - VSS
   * - first pass
     - sign-off, routed (first_pass)
     - 7.52%
     - 6.97%
   * - first pass
     - ``ir_estimate``, first pass placement
     - 7.31%
     - 6.77%
   * - nine corridors, first grid (M7 offset 0.4 um, macro M5 offset 0.5 um)
     - ``ir_estimate``, placement of the new floorplan
     - 0.96%
     - 0.82%
   * - nine corridors, final grid (M7 offset 0.2 um, macro M5 offset 1.0 um)
     - ``ir_estimate``, placement of the new floorplan
     - 0.97%
     - 0.85%
   * - final grid, feed rows 10 um higher (VDD and VSS rows swapped)
     - ``ir_estimate``, same placement
     - 1.33%
     - 0.96%
   * - final grid, feed rows 19.5 um higher (seven rows a strap, not eight)
     - ``ir_estimate``, same placement
     - 2.58%
     - 1.30%

The placement was otherwise unchanged (worst setup slack +32.62 ps at SS,
as in the first pass). The first grid left stage 1's fourth register file
with two VSS straps and put the last macro M5 strap of the 16.72 um macros
across their pin edge (493 missing-via warnings). The final offsets give
every macro three to seven straps of each net and no such warning.

The drop depends on where the chip's M8 rows lie. With the rows 19.5 um
higher, each strap has seven feed points instead of eight and the segments
at the north and south edges, where the macros stand, are fed from one end
over up to 20 um. The VDD figure then nearly triples. The rows assumed here
are therefore a requirement on the chip, stated in the integration notes.
The feed rows of the shifted runs came from ``FEED_SHIFT`` in
``flow/scripts/power_sources.tcl``, and the estimate read them through
``IR_SOURCES``.
