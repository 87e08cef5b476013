Wire length of the netlist with the RTL's register names
=========================================================

The build of commit 69e9c3f, the first with every flip-flop under its RTL
name, routed 612,652 um of signal wire against release 1.0's 542,068 um
(+13%; run record "Rebuild with the RTL's register names"). This record
finds where the extra wire came in.

What was run
------------

- ``make place THREADS=4`` and then ``make groute THREADS=3`` of commit
  5e32c95 (release 1.0) in a fresh clone with an empty build folder;
- the ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of commit 0a5d689
  from an empty build folder (the release build of release 1.1), read at
  placement, global route and detailed route;
- the build folder of 69e9c3f, read at the same stages;
- ``runs/wire_units/hpwl_units.py``, which sums the half-perimeter wire
  length of a placed DEF by unit (signal nets only, each net to the unit of
  its driver), on both ``place.def`` files. Its output is
  ``runs/wire_units/place_hpwl.txt``.

Both placements have the same floorplan (die 325.296 x 164.700 um, core
320.976 x 160.380 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - 5e32c95 (release 1.0)
     - 0a5d689
     - 69e9c3f
   * - half-perimeter wire at placement, signal nets (um)
     - 508,522
     - 510,240
     - not read
   * - hold buffers inserted at the clock tree stage
     - 5,930
     - 5,873
     - 6,686
   * - global route wire, GRT-0018 (um)
     - 720,936
     - 729,440
     - 794,283
   * - M4 / M6 usage at global route
     - 14.1% / 6.4%
     - 14.6% / 6.1%
     - 22.2% / 12.6%
   * - setup at SS after global route (ps, OpenROAD)
     - -10.47
     - +6.86
     - -26.87
   * - detailed route wire (um)
     - 542,068 (sign-off)
     - 552,487 (router's report)
     - 612,652 (sign-off)

Findings:

- The netlist is not the cause. At placement the two netlists differ by
  0.3% in half-perimeter wire, and unit by unit by at most a few thousand
  um either way (``u_search`` 49.0k against 44.9k, ``u_fft.u_stage1``
  41.0k against 43.4k; ``place_hpwl.txt``).
- The current flow's global route wire lies 1.2% above release 1.0's, and
  its detailed route 1.9% above it. The 13% belonged to 69e9c3f's clock
  tree and global route stages: that build inserted 813 more hold buffers
  at the tree stage than the current flow, missed setup by 26.87 ps at
  global route, and used half as much again of M4 and twice as much of M6.
  We did not trace the extra wire net by net to those repairs. Between
  that build and this one the flow changed in the core size (held at
  release 1.0's), the setup repair margins of the tree and global route
  stages and the tree stage's moves of registers off trunk nets (run
  record of the fixes for release 1.1), and not in the placement or the
  router's settings.
