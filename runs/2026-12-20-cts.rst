Clock tree on the first placed databases
========================================

The clock tree stage ran on two placed databases of the full netlist: the
first, placed at -343 ps of setup slack, and the second, with the shortened
multiplier stage and the registered search settings, placed at -739 ps.
Both corners were loaded in one session (SS for setup, FF for hold), with
the clock wires estimated as M5 and the 27 macro clock pins taken off before
the tree and hung on a leaf of their own gate afterwards, between 3.8 and
24.9 um from the leaf buffer::

   Total number of Clock Roots: 43.
   Total number of Buffers Inserted: 1961.
   macro clock pins taken off: 27

Arrivals below are the mean of early and late at each register clock pin,
macros left out, as the constraints count them.

Scan enable timed at 1 ns
-------------------------

The first trial showed -1,450 ps at the SE pins::

   u_fft.u_stage5.u_line.read_data[0][19]$_DFF_P_/SE  ...  -1449.60 slack (VIOLATED)

The enable tree that placement built is a chain of 37 BUFx16f, 2 ns long.
The placement stages bound the test pins by the 10 ns shift period
(``set_max_delay 10000``), which the two-corner loader of the back end did
not repeat. It now does, also after the constraints are read again with the
tree built.

Tie cell fanout
---------------

On the first database the slew report after the tree was led by one net::

   u_rst_clk.stage1$_DFF_PN0_/D          320.00 17426.50 -17106.50 (VIOLATED)

A single TIEHI drove every constant-one input on one net: the reset
synchronizers' set and data pins and 1,728 write-mask pins of the macros.
For the second run the stage gave each constant load its own tie cell
before the tree (``repair_tie_fanout``): 588 TIEHI and 66 TIELO cells,
after which the worst slew left was 324 ps against 320, on ordinary nets
that the global route stage repairs. Global placement now does the same
for every placed database, so the clock tree stage no longer does.

Hold repair
-----------

Hold is repaired at FF with 15 ps of margin over the 8 ps of uncertainty.
On the first database, with the HB delay cells barred like all ``*xp*``
cells, that took 13,761 buffers (+4.1% area). Freeing the HB cells for hold
repair alone took 7,606 cells (+3.1%) on the second database. The two runs
are on different netlists, so the comparison is indicative only.

Port registers
--------------

The port registers must lie within 5% of the period (50 ps) of the mean
arrival of clk. On the first database they did (39.6 ps at SS, 25.3 ps at
FF). On the second the channelizer input registers at the south-west
corner arrived 64.4 ps late at SS and 53.8 ps at FF. They sit on the
ungated part of the tree, whose root buffer stands at the middle of the
core, far from the west and south pins.

We tried three ways of moving port registers to other tree nets of the same
gate, each on the same tree-only database:

.. list-table::
   :header-rows: 1

   * - move rule
     - moved
     - worst at SS (ps)
     - worst at FF (ps)
   * - none
     - 0
     - 64.4
     - 53.8
   * - nearest leaf to the mean within 40 um, one pass
     - 82
     - 77.0
     - 63.5
   * - as above, 2 ps counted per moved register, two passes
     - 22
     - 61.6
     - 52.2
   * - also nets further up the register's branch
     - 91
     - 98.7
     - 101.9
   * - a new buffer per late leaf, fed from higher up the branch
     - 94 on 14 buffers
     - 60.5
     - 61.1

The second run, from which the global and detailed route records start,
still used the first rule. The first rule piled 45 registers onto one leaf
that was itself late. Nets
further up the branch slow down everything below them, whether they take
the registers themselves or, in the last trial, 13 new buffers on one net.
The third rule is the one kept in the script. It does not reach the 50 ps, which stays open: the
ungated tree needs its root nearer the west edge, or a branch of its own for
the pin registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first database
     - second database
   * - mean insertion delay, SS / FF (ps)
     - 424 / 256
     - 439 / 265
   * - register skew, SS / FF (ps)
     - 116 / 75
     - 132 / 101
   * - port registers from the mean, SS / FF (ps)
     - 39.6 / 25.3
     - 77.0 / 63.5 (first move rule)
   * - setup WNS / TNS at SS, before repair (ps / ns)
     - -449 / -464.1
     - -785 / -670.3
   * - setup WNS / TNS at SS, after repair (ps / ns)
     - -296 / -270.7
     - -625 / -425.9
   * - hold WNS at FF, before / after repair (ps)
     - -95.4 / +9.8
     - -137.5 / +11.0
   * - hold cells
     - 13,761
     - 7,606

The setup misses are in the search unit (``u_search.u_smooth`` and the
spectrum write data) and the averager, and come from logic depth, not from
the tree. The second run took 42 minutes on two threads.

Not checked here: slew at the clock pins at TT (sign-off's limit is 60 ps),
and the port-register arrivals at TT.
