Closure run to GDS and sign-off
===============================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on an empty build
folder with the flow of commit 7275f61 (RTL of commit dd4d381, DATA_WIDTH
14). It carries the closure changes: nine M7 corridors over the macro-free
columns with M7 straps between them, a denser M5 grid over the macros, the
clock tree change of clock_slew_trial (a buffer for each macro, clusters for
the port registers), hold repaired at SS, TT and FF together before detailed
route, and the sign-off beside the project's checks and the hand-off views.
The stages up to detailed route ran with the scripts of commit bde78a0,
which differ from 7275f61 only in the ECO stage's script. The ECO stage's
repair was tried and failed (runs/eco_stage_repair.rst), so the stage ran
again with ``ECO_REPAIR=0`` and the run went on from the routed database.

Stages
------

Times are from ``build/flow/times.log`` at 10 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5.7 min
     - 105,811 cells
   * - scan swap, floorplan, power grid
     - 2.8 min
     - 16,051 scan flip-flops; die 325.296 x 164.700 um
   * - global and detailed placement
     - 6.0 min
     - setup +32.62 ps at SS with placement parasitics and ideal clocks
   * - scan stitch
     - 0.3 min
     - 16 chains of 997 or 998 on ``clk``, 94 on ``reg_clk``
   * - clock tree
     - 6.8 min
     - skew 105.8 ps at SS (estimated wires), worst port register 43.0 ps
       from the mean; 5,930 hold buffers for 6,405 endpoints; setup
       +2.41 ps, hold +11.61 ps
   * - global route
     - 6.6 min
     - no overflow (M7 at 0.91%); setup -10.47 ps, hold +15.02 ps after
       134 more hold buffers
   * - detailed route
     - 58.3 min (38.3 GB peak)
     - markers after each pass 22,710, 1,611, 723, 14, 0; no antenna
       violation; no M7 wire in a corridor
   * - ECO stage (extraction, no repair)
     - 4.1 min
     - setup +23.44 ps, hold -19.41 ps at one endpoint, with SS, TT and
       FF in one session
   * - finish, GDS, views
     - 13.6 min
     - fill, final database, DEF, netlist, parasitics, GDS, timing views
   * - sign-off, beside the project's checks and the hand-off views
     - 55.1 min
     - see below

Synthesis to the routed database took 91.5 minutes and the whole run 2 h 44
min without the failed repair (45 min), against about 4.5 hours for the
first full pass. Synthesis took 5.7 minutes here against about 9 before.

Sign-off
--------

``signoff run signoff/bse.toml -j 10 --record``::

   FAIL  slack        36 of 42 items passed, 1663 s
         fail hold/func/SS: -0.023785 ns (at least 0), scan_in[1] to u_fft.u_twiddle_a.bank_write_data[30]$_DFFE_PP_/SI; 1 of 33482 endpoints miss, by 0.02379 ns in all
         fail hold/func/TT: -0.016733 ns (at least 0), ...
         fail hold/func/FF: -0.01558 ns (at least 0), ...
   PASS  clocks       16 of 16 items passed, 2188 s
   PASS  ir           2 of 2 items passed, 2607 s
   SIGNOFF FAIL bse (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode fails the same hold items. The pending list was empty when
the run started. All other checks passed: lock, size, design, structure,
bench, placement, coverage, crossings, equiv, grid, lvs, gatesim, mutants,
power, electrical, parasitics, corners, macros, drc, exceptions,
constrained, sdc, rtl, routing and goals. With the hold miss on the pending
list, ``signoff run signoff/bse.toml --only slack`` reads it as open (see
the end of this record).

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - closure run
   * - setup slack, ``func`` at SS / TT / FF (ps)
     - +23.1 / +219.7 / +278.7
     - +23.4 / +234.7 / +283.4
   * - hold slack at SS / TT / FF, both modes (ps)
     - -16.3 / -7.5 / -5.1
     - -23.8 / -16.7 / -15.6
   * - clock latency, skew at SS (ps)
     - 401, 126
     - 407, 102.2
   * - port registers from the mean arrival at SS (ps)
     - 48.5
     - 44.6
   * - worst clock-pin slew (ps)
     - 71.5 at TT
     - 28.4
   * - static IR drop, VDD / VSS
     - 7.52% / 6.97%
     - 0.98% / 1.07%
   * - hold buffers at the clock tree stage
     - 6,588
     - 5,930
   * - power on the sustained workload at TT (mW)
     - 131.6
     - 131.6 (macros 92.3, clock 11.7, leakage 2.6)
   * - logic cells, placed cells, utilisation
     - 98,763, 113,268, 49.9%
     - 98,763, 112,579, 49.8%
   * - wire length (um), vias
     - 541,823, 1,010,832
     - 542,027, 1,007,332
   * - mutants caught, all modules / control
     - 93.3% / 90.0%
     - 100% / 90.0%

Wire by layer (um)::

   M2 122,861   M3 217,903   M4 101,186   M5 61,034   M6 37,211   M7 1,831

The DRC deck found no violation, and 51,997 markers of the stock rules
that stock blocks also break were not judged.

Project checks
--------------

``make signoff`` ran the floorplan check and the project's checks on the
final database beside the sign-off. All passed::

   PASS scan_shift: 17 chains, 16051 scan flip-flops, lengths 94 to 998, 2004 shift clocks, every bit out as shifted in
   PASS xprop: 0 unknown of 998 samples of reg_ack, reg_irq and ch_tune_valid, inputs defined and unknown
   PASS slvt: 18603 SLVT of 112579 standard cells (16.5%), limit 25%, in build/flow/final.odb
   PASS m7_free: 1941 of 5083 M7 tracks free in the corridors over the die height (38.19%), a third is 1694.3
   PASS clock_skew: port registers within their limit of the mean arrival (SS clk 44.6 of 50.0 ps, reg_clk 2.5 of 200.0 ps; TT clk 31.1 of 50.0 ps, reg_clk 2.3 of 200.0 ps; FF clk 23.6 of 50.0 ps, reg_clk 2.3 of 200.0 ps)
   PASS accumulate_slack: worst setup slack +432.99 ps at SS, limit 150 ps, 0 of 48 sum register inputs below it, u_average.held_word[1][14]$_DFF_P_/QN to u_average.write_low[10]$_DFF_P_/D

The floorplan check passed all its rules (corridors hold 38.26% of the die
width, no supply shape on M7 inside a corridor, every chain reached).

What the changes gained
-----------------------

- IR drop. The corridors over the macro-free columns put an M7 strap, and
  so a feed point, within a few microns of every macro, and the macro grid's
  M5 at 2.16 um reaches each register file's supply bars. The drop fell
  from 7.52% to 0.98% on VDD, close to the 0.97% that OpenROAD's analysis
  of the placed database gave (runs/ir_grid.rst).
- Clock-pin slew. With a buffer for each macro and the port clusters, no
  clock pin is above 28.4 ps.
- Skew. 102.2 ps at SS against the plan's target of 110 ps, and 658 fewer
  hold buffers.
- Setup. Global route read -10.47 ps and the extracted wires +23.4 ps, as
  on the first pass.

Misses and margins
------------------

- Hold, one endpoint (``signoff/pending``). The first flip-flop of chain 1
  is clocked 65 ps after the register at the mean arrival, from which the
  input budget of ``scan_in[1]`` counts, and routing widened that gap by
  about 35 ps beyond the 15 ps margin of the global route repair. The
  repair by the ECO stage is recorded in runs/eco_stage_repair.rst.
- Port registers 44.6 ps from the mean at SS. This is within the 50 ps
  limit but above the 40 ps aimed at. The worst is a stage 5 line register
  on a late subtree (43.0 ps at the clock tree stage). Of the tree trials
  in runs/clock_skew_sources.rst, smaller sink clusters brought it to
  35.3 ps but raised the skew to 112.9 ps, above the plan's target, so the
  flow keeps the larger clusters.

With the hold miss on the pending list
--------------------------------------

``signoff run signoff/bse.toml --only slack --out build/signoff-slack -j 4``
on the same build read the miss as open in 824 s::

   OPEN  slack        36 of 42 items passed, 824 s
   SIGNOFF PARTIAL bse (not signed off): 0 passed; open: slack; not run: ...
