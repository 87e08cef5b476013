ECO 1 round: half step in the last-frame accumulate
===================================================

ECO 1 adds 2^(shift-1) to both sums of a last frame in the one-cycle
accumulate of ``bse_average``, which changes the next state of the 48 sum
registers ``write_low`` and ``write_high`` and nothing else. The round ran
as ``make eco1_layout THREADS=4`` on the base's routed database
(``build/flow/final.odb`` of the pass with ``ECO_REPAIR=0``). The steps are
the revision's synthesis in its patched copy, the cone comparison
(``flow/scripts/eco_cones.py``), the round itself
(``flow/scripts/eco_round.tcl``), the route of the changed nets
(``flow/scripts/eco_route.tcl`` and ``eco_splice.py``) and the finish
(``flow/scripts/eco_finish.tcl``, then the GDS).

Changed registers
-----------------

The comparison reads the base's ``final.v`` and ``build/eco1/synth.v``.
Of 18,252 end points, 2,089 differ in structure and 48 in function, which
are the D pins of ``write_low`` and ``write_high``::

   end points: 18252 new, 18252 old; 2089 differ in structure; registers added 0, removed 0, clock changed 0
   end points differing in structure 2089, in function 48
   changed in u_average: 48

The structural differences come from the synthesis, which does not repeat
itself. Two runs of the same ECO 1 RTL gave netlists that differ in
``bse_control_sequencer``, ``bse_search`` and the B multiplier, and the
base's own netlist differs from either in the same modules. ABC proves each
of those end points equal on its own cone, so only the 48 are taken.

The comparison was seen to fail on bad inputs. With one NAND2 of
``u_search.u_record`` made a NOR2 in a copy of the netlist,
``--expect-unchanged`` failed with 259 end points changed in function,
and the unchanged netlist against itself passed. Our first synthesis of the
copy took the base's RTL, because ``flow/config.mk`` exports
``VERILOG_FILES`` with ``?=`` into the nested make. Its netlist has the
base's function, and ``--expect-change`` stopped it::

   FAIL eco_cones: no end point differs in function and no register is added, so the new netlist has the old function

The recipe now unsets the variable for the copy's make.

Patch
-----

The new cones hold 657 gates. Random simulation and ABC proofs found 139
of their nets equal to nets of the base (41 of them inverted), which the
round takes from the database. That left 513 gates as synthesized, which
with the buffers that repair needs would pass the round's 500 cells, so the
patch is mapped again by ABC on the LVT cells (``&synch2``, ``&nf``) to
456 gates and proved equal to the 513 with ``&cec``.

The round removes the old cones' cells that nothing reads any more, locks
every cell of the base, places the new gates at the mean of their
neighbours and legalizes them. Three old nets whose own loads lost slack to
the new loads drive those loads through a buffer of their own::

   eco: 48 end points rewired, 0 registers and 456 gates added, 0 tie cells
   eco: 215 cells of the old cones removed, 2 of them buffers
   eco: changed end points setup -103.4 ps (SS), hold +30.6 ps (FF); whole block setup -103.4 ps, hold -46.1 ps
   [INFO RSZ-0051] Resized 40 instances: 6 up, 0 up match, 0 down, 34 VT
   eco: changed end points setup +34.7 ps (SS), hold +30.6 ps (FF); whole block setup +7.0 ps, hold -46.1 ps

The timing is on placement parasitics. The base's cells are dont_touch
during repair, so the resizer only swaps Vt and sizes up the new gates. A
first pass that repaired to zero margin (+1.1 ps placed) came out at
-13.99 ps after extraction, on the half step's path from
``u_average.shift[2]`` to ``write_low[18]``, so the round now repairs to
30 ps.

Routing
-------

A detailed route of the whole database rips up and routes every net again
in its first pass. The base's ECO stage, which routed 2 changed nets that
way, peaked at 40 GB, so the round routes in a scratch session instead. It
reads the patched DEF, turns every routed net into a special net with its
shapes as special wiring, which the router avoids but does not touch, and
routes the rest. ``eco_splice.py`` then puts their wiring back into the
patched DEF. The first try routed only the 614 nets whose pins changed and
stopped at 12 shorts between the new nets and held M2 wires over the new
cells' pins. The round now also routes again the 434 nets whose M1 to M3
wires cross a new cell.

The splice was seen to fail on a scratch DEF in which one routed net had an
extra pin::

   FAIL eco_splice: net eco1_n1 has other pins in the scratch route

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis of the copy
     - 6 min
     - 105,769 cells
   * - cone comparison and patch
     - 2 min
     - 48 end points, 456 gates
   * - round
     - 8 min
     - 459 added, 215 removed, 0 moved, 0 of the base's cells resized
   * - route of 1,048 nets
     - 22 min (pin access 10), 9.3 GB peak, 4 threads
     - global route without overflow; router markers after each pass
       973, 93, 84, 1, 1, 0
   * - finish and GDS
     - 6 min
     - no antenna violation, every scan chain as the round wrote it

Timing and checks
-----------------

The finish extracts the routed database and times it with SS, TT and FF in
one session. The accumulate slack is that of ``checks/accumulate_slack.tcl``
at SS on each database's own ``final.spef``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
   * - setup WNS / TNS at SS (ps)
     - +23.44 / 0
     - +20.86 / 0
   * - hold WNS at FF (ps)
     - -19.41
     - -19.28
   * - accumulate slack at SS, read to sum registers (ps)
     - +432.99
     - +62.92
   * - standard cells / SLVT share
     - 112,579 / 16.5%
     - 112,823 / 16.4%
   * - M7 tracks free in the corridors
     - 1,941 of 5,083
     - 1,941 of 5,083

The hold miss is the base's own, from ``scan_in[1]`` to the first flip-flop
of chain 1, which is on the pending list. The remapped patch is slower than
the synthesized cone, and the accumulate keeps +62.92 ps of the base's
+432.99 ps. The check's 150 ps is the base's reserve for this operand, so
``make eco1_checks`` holds the revision to a positive slack. ``scan_shift``
passed on ``final.v`` with the revision's chain report (17 chains, 16,051
flip-flops).

Round on closure run 2's database
---------------------------------

The round ran again in ``make signoff`` on the database of closure run 2,
the signed-off base, at four threads beside the base's sign-off. Its
synthesis was that of the run above (same key). The cone comparison found
the same 48 end points, the plan the same 456 gates, and the round removed
the same 215 cells, whose names the revision's ``[frozen]`` exceptions
list.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - cone comparison and patch
     - 1.5 min
     - 48 end points, 456 gates
   * - round
     - 5.7 min
     - 459 added (456 gates, 3 buffers), 215 removed, 0 moved, 0 resized,
       614 nets touched
   * - route of 1,059 nets
     - 13.7 min, 10.2 GB peak, 4 threads
     - router markers after each pass 1051, 160, 103, 0
   * - finish and GDS
     - 4.1 min
     - no antenna violation, every scan chain as the round wrote it

The route was restarted three times by hand before it ran through, and the
time is that of the last start. The finish's timing on the extracted
parasitics, with SS, TT and FF in one session, and the revision's project
checks (``make eco1_checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - base (closure run 2)
     - ECO 1
   * - setup / hold WNS, OpenROAD (ps)
     - +18.27 / +4.39
     - +17.35 / +4.39
   * - accumulate slack at SS, read to sum registers (ps)
     - +433.16
     - +61.73
   * - accumulate's worst path
     - ``held_word[1][14]`` to ``write_low[10]``, 9 cells, arrival
       893.6 ps, required 1326.7 ps
     - ``held_word[1][2]`` to ``write_low[19]``, 19 cells, arrival
       1274.0 ps, required 1335.7 ps
   * - standard cells / SLVT share
     - 112,593 / 16.5%
     - 112,837 / 16.4%
   * - port registers from the mean arrival at SS (ps)
     - 44.4
     - 44.0
   * - M7 tracks free in the corridors
     - 1,941 of 5,083
     - 1,941 of 5,083

The scan shift passed on the revision's netlist with its chain report, and
so did the four-state reset check on its RTL.

Not checked
-----------

The sign-off of ``signoff/bse_eco1.toml`` has its own record. Before it,
the ``frozen`` check ran on a copy of the base's routed database
against a trial of the round, and passed ports, clock tree, pins, pin order
and outline with the 215 removed cells as its only placement changes
(``cells_added=459 cells_moved=0``). The hold of the new logic was judged
at FF only on its own end points, and no gate-level simulation of the
revision was run.
