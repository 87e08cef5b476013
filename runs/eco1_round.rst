ECO 1 round on the closure run's routed database
================================================

The round scripts (``eco/eco.mk``, ``flow/scripts/eco_cones.py``,
``eco_round.tcl``, ``eco_route.tcl``, ``eco_splice.py`` and
``eco_finish.tcl``) ran on the closure run's ``build/flow/final.odb`` at four
threads, while the base's sign-off and other jobs shared the machine. This
record is read from the round's logs in ``build/eco1``. The revision has not
been through sign-off.

Steps
-----

- Synthesis of the patched copy by the project's own recipe (6 min). A first
  comparison, against a netlist synthesized earlier in the session, found no
  change; synthesis ran again and the comparison then found the changed
  end points below.
- Cone comparison against the base's final netlist: 48 end points of the
  accumulate (``write_low`` and ``write_high``) differ, with no register
  added or removed.
- The round copies the new cones in with their own names, sweeps the old
  ones and places only the new cells, with every other cell locked.
- The route makes every routed net of the patched layout a special net in a
  scratch session read from the DEF, routes the changed nets alone, and
  splices their wiring back into the patched DEF. A detailed route of the
  whole database took 17 minutes a pass at up to 41 GB for one buffer
  (runs/eco_stage_repair.rst); this one took 8 GB.

Second run of the round
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added / removed / moved / resized
     - 459 / 215 / 0 / 0
   * - nets touched by the new cells, nets routed again
     - 614, 1,048 (434 more nets cross the new cells on M1 to M3)
   * - router markers after each pass
     - 973, 93, 84, 1, 1, 0
   * - time of the round, of the scratch route
     - 6.5 min, 20 min
   * - accumulate end points, setup at SS (placement parasitics)
     - -103.4 ps as copied, +34.7 ps after three loads were split
       behind buffers
   * - whole block, setup at SS / hold at FF (placement parasitics)
     - +7.0 ps / -46.1 ps

The first run of the round, finished to a final database and GDS, read
-13.99 ps of setup and -19.10 ps of hold on its extracted parasitics, the
latter being the base's open miss on ``scan_in[1]``. The second run's
final database was not written when this record was made, so its
extracted slack, the accumulate path before and after on extracted
parasitics, the scan shift on the revision's netlist and the sign-off of
``bse_eco1`` are not yet known. ECO 2 has not been run.
