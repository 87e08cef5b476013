Hold margin of the scan inputs at global route
==============================================

The closure run's one sign-off miss is the hold of ``scan_in[1]`` at the
first flip-flop of chain 1 (runs/closure_pass.rst). The input budget counts
from the register at the mean arrival, and the chain's first flip-flop can
sit on any subtree, so the check rests on the skew between two subtrees.
Global route left 15 ps on it at every corner, and the routed clock wires
took away about 35 ps at SS and 30 ps at FF.

The global route stage now repairs hold with the minimum input delay of
``scan_in[0]`` to ``scan_in[15]`` at -40 ps instead of 0, and sets the
budget back after the repair. The functional inputs end at port registers
near the mean arrival and keep the common 15 ps. A first attempt gave every
``clk`` input the extra margin: the repair then added about 110 ps at SS to
the channelizer inputs, whose setup slack fell from +121.7 ps to +9.4 ps,
because delay added for FF is about twice as long at SS. It was dropped.

Both attempts ran the global route stage on two threads on a copy of the
closure run's clock tree database. Slacks of the paths from ``scan_in[1]``
were then read with placement parasitics, at SS and FF:

.. list-table::
   :header-rows: 1

   * - global route
     - hold buffers
     - ``scan_in[1]`` hold SS / FF (ps)
     - ``scan_in[1]`` setup SS (ps)
     - worst setup / hold, global route estimate (ps)
   * - closure run
     - 134 (133 endpoints)
     - +20.0 / +17.4
     - +440.2
     - -10.47 / +15.02
   * - scan inputs at -40 ps for the repair
     - 148 (147 endpoints)
     - +115.8 / +60.0
     - +346.3
     - -10.47 / +15.02

The change was judged at global route only.

After detailed route
--------------------

The next ``make signoff`` ran the changed stage at ten threads, routed the
block to no marker in 34 minutes, and its ECO stage found nothing to repair
on the extracted parasitics::

   worst slack max 18.27
   worst slack min 4.39
   eco: no setup or hold miss after detailed route, nothing changed

The path from ``scan_in[1]`` now has +74.4 ps of hold at SS, read in
OpenROAD on the final database and SPEF with the three corners loaded. The
sign-off's ``slack`` check of the same run passed 42 of 42 items, hold in
every mode and corner included (run record "Closure run 2").

.. list-table::
   :header-rows: 1

   * - routed and extracted
     - ``scan_in[1]`` hold SS (ps)
     - worst hold SS / TT / FF, OpenROAD (ps)
   * - closure run
     - -19.41
     - -19.41 / -14.31 / -14.59
   * - scan inputs at -40 ps for the repair
     - +74.42
     - +11.89 / +10.95 / +4.39

