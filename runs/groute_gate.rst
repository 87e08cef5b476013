Global route of the gate placement
==================================

Global route (``make groute``, 12 min on 8 threads, flow of commit e547af2)
ran on the clock tree of cts_gate. Signals route on M2 to M7 and clocks on
M4 to M7, with the three M7 corridor blockages in place.

Layer capacity
--------------

The detailed route of the earlier trial (2026-12-20-droute) left 27,000
markers after its first pass, 90% of them on M2 and M3 at the cell pins
(end-of-line keep-out, shorts and spacing), where M2 and M3 carried two
thirds of the wire. The stock adjustment of 0.25 on every layer leaves the
global router free to crowd them. This run takes 0.6 of M2's capacity, 0.45
of M3's and 0.2 above, which moves the longer wires up:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, stock 0.25 (placement congestion route of place_gate)
     - demand, this run
   * - M2
     - 308,273
     - 217,833
   * - M3
     - 425,068
     - 366,978
   * - M4
     - 56,906
     - 161,290
   * - M5
     - 29,728
     - 111,649
   * - M6
     - 62,584
     - 66,422
   * - M7
     - 946
     - 4,953

The left column has no clock tree or hold buffers, so the comparison shows
the shift between layers, not a like-for-like total. No routing cell
overflows (0 / 0 / 0 on every layer), the wire is 720,160 um on 112,785 nets,
and no M7 guide lies inside a corridor.

Timing
------

With global route parasitics setup read 15 ps worse than after the tree. A
bounded setup repair (five passes) now runs ahead of hold repair:

.. list-table::
   :header-rows: 1

   * - figure
     - after global route
     - after repair
   * - setup WNS / TNS at SS (ps)
     - -15.33 / -109.35
     - -7.65 / -10.38
   * - hold WNS at FF (ps)
     - +7.65
     - +15.01
   * - cells resized for setup / hold buffers
     - 
     - 4 / 195
   * - worst port register from the mean, SS / FF (ps)
     - 
     - 44.2 / 22.7

The repair stopped at -7.65 ps, on paths that the resizer could not improve
further in five passes. They are left to the routed database, whose
extracted wires are usually shorter than the global estimate, and to the
ECO stage after detailed route.
