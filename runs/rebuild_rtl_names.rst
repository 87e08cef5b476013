Rebuild with the RTL's register names
=====================================

The netlist changes when synthesis keeps the RTL's register names (run
record of RTL register names through synthesis), so the base was laid out
again on the same scripts and both ECO rounds ran again on it. ``make
signoff THREADS=10 SIGNOFF_ARGS=--record`` ran from an empty build folder
in a fresh clone of commit 69e9c3f, which also holds the clock tree stage's
move of gated port registers (below). A first start at commit b364078 was
stopped in its detailed route, because the global route already showed a
scan chain's last flip-flop 61.1 ps from the mean clock arrival.

None of the three revisions is signed off by this build. The ``rtl``
check passes in ``bse`` with every RTL register matched, and the other
misses come from the changed netlist meeting a layout that was tuned on
the old one. Release 1.0 (commit 5e32c95) stays the latest release, and
``runs/signoff.csv`` keeps its rows, since the ``--record`` of this build
wrote only the clone's copy.

RTL comparison
--------------

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.0
     - this build
   * - ``bse``
     - pass, 352 of 50044 points on random cycles, 8 registers unmatched
     - pass, 72 of 50146 points on random cycles (stage 1's pad bits), none
       unmatched, no ``[[retimed]]`` list
   * - ``bse_eco1``
     - stopped: "nothing behind [[retimed]] changed in the random cycles"
       on the same 8 registers
     - see the revisions below
   * - ``bse_eco2``
     - pass, 72 points on random cycles
     - see the revisions below

Base
----

Sign-off gave::

   SIGNOFF FAIL bse (not signed off): 25 passed; failed: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail port_skew/func/SS/clk: 0.061031 ns (at most 0.05), u_input.fe0_q_pin[4]$_DFF_P_/CLK at 0.3468, mean 0.4078; 3 of 145 port registers over
   fail slew/func/TT: 60.05 ps (at most 60), u_power.offset[4]$_DFF_P_/CLK; 1 of 16061 pins over
   fail slew/func/SS: 2 pins over; worst u_search._11281_/B 0.3342 ns (at most 0.32), u_search._11280_/Y 0.3308 ns (at most 0.32)
   fail die_area_um2: 53691 (at most 53600)

The project's ``clock_skew`` check failed on the same register (61.0 ps at
SS), and every other project check passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted parasitics)
     - release 1.0
     - this build
   * - synthesis cells / logic cells
     - 105,811 / 98,763
     - 106,278 / 99,175
   * - placed standard cells, SLVT share
     - 112,593, 16.5%
     - 113,988, 16.6%
   * - die (um2)
     - 53,576
     - 53,691, over the 53,600 outline
   * - setup at SS / TT / FF (ps)
     - +18.3 / +234.7 / +282.2
     - +1.1 / +220.7 / +280.3
   * - hold at SS / TT / FF (ps)
     - +11.9 / +10.9 / +4.4
     - +16.5 / +9.7 / +2.7
   * - clock skew at SS, mean latency (ps)
     - 102.2, 406.8
     - 112.2, 407.8
   * - port registers from the mean, SS / FF (ps)
     - 44.4 / 23.5
     - 61.0 / 32.5
   * - worst clock-pin slew at TT (ps)
     - 28.4
     - 60.05
   * - IR drop, VDD / VSS
     - 0.98% / 1.07%
     - 0.98% / 1.05%
   * - power at TT (mW)
     - 131.6
     - 132.0
   * - wire (um)
     - 542,068
     - 612,652
   * - accumulate slack at SS (ps)
     - +433.2
     - +356.0
   * - M7 tracks free in the corridors
     - 1,941 of 5,083
     - 1,943 of 5,085

Causes, as far as we read them:

- Die area. The floorplan sized the core from the cell area at 46%, and
  the netlist has 52 um2 more cell area than release 1.0's. Commit 69f6b82
  holds the core at release 1.0's 320.976 x 160.380 um, which gives a die
  of 53,576 um2 again at a starting utilization of 46.1%
  (``make floorplan`` and ``make check`` on the trial database).
- Setup. The worst paths run from the search unit's result tag through
  the lane select and the level compare into ``peak_level``, 28 cells,
  +1.12 ps at SS. The same end points had +60.1 ps at placement with the
  release 1.0 netlist and +4.5 ps with this one (``report_checks`` on both
  placed databases), so the loss comes from synthesis. Mapping the arrays
  before the coarse pass changes how the search unit's arrays (``tag``,
  ``line_best``) are optimized with the logic around them. We have not
  found a setting that gives the old structure back with the new names.
- Port registers. At the clock tree stage the worst port register was
  42.9 ps from the mean, and at global route 45.3 ps. The extracted wires
  moved the port subtree 15 to 20 ps earlier against the gated subtrees,
  so ``u_input.fe0_q_pin[4]`` on that subtree came out 61.0 ps early.
- Slew. Two pins on a net of the search unit are 14 ps over the 320 ps
  limit after detailed route. The routed database is not repaired for
  slew, because the ECO stage acted only on setup and hold misses.
- Clock-pin slew. One register of the ungated tree
  (``clknet_3_7__leaf_clk_regs``) sees 60.05 ps at TT against the limit of
  60 ps. We have not looked into that leaf yet.
- Wire length rose by 13%. We have not looked into its cause.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bse_eco1``, release 1.0
     - ``bse_eco1``, this build
     - ``bse_eco2``, release 1.0
     - ``bse_eco2``, this build
   * - verdict
     - SIGNOFF OPEN, 27 passed, ``rtl`` open
     - SIGNOFF FAIL, 21 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 23 passed
   * - ``rtl``: points on random cycles, unmatched
     - stopped, 8 unmatched
     - pass, 72, none
     - pass, 72, none
     - pass, 72, none
   * - round: cells added / moved / removed
     - 459 / 0 / 215
     - 385 / 0 / 189
     - 238 / 0 / 142
     - 244 / 0 / 142
   * - router markers after the clearing step
     - 104 to 0 in 9 passes
     - 121 to 12 in 12 passes and a full check
     - 252 to 0 in 9 passes
     - 242 to 0 in 12 passes and a full check
   * - setup at SS / hold at FF (ps)
     - +18.5 / +4.4
     - -3.3 / -0.07
     - +6.1 / +4.4
     - -4.0 / -16.1
   * - accumulate slack at SS (ps)
     - +61.3
     - +140.3
     - +60.2
     - +136.3
   * - port registers from the mean at SS (ps)
     - 44.0
     - 61.5
     - 44.0
     - 61.4
   * - wire (um), power at TT (mW)
     - 545,577, 131.7
     - 615,103, 132.1
     - 549,949, 131.7
     - 618,926, 132.1

``bse_eco1``'s other failures: ``frozen``, because the ``[frozen]`` list
names the 215 cells that release 1.0's round removed, and this round
removed 189 others (125 listed names match no change, 99 changes are not
listed); ``routing`` and ``lvs`` on the one short that the clearing step
left (``eco1_n538`` to ``eco1_n558`` on M2); ``electrical``, ``clocks``
and ``goals`` as in the base. Its round's cone comparison found the same
48 changed end points in ``u_average`` as in release 1.0 and planned 381
gates (456 in release 1.0).

``bse_eco2``'s round added 244 cells and removed 142, and its clearing
step took 242 markers to none. Its timing after the round misses hold at
FF by up to 16.1 ps on 14 end points in the control sequencer, which ECO 2
changes (``ch_tune_valid`` and ``tune_accepted`` into ``timer``,
``state`` and ``tune_current``), and setup at SS by 4.0 ps on the base's
search paths. Its ``[frozen]`` list, like ``bse_eco1``'s, names release
1.0's cells.

Clock tree stage
----------------

The netlist stitches stage 1's line registers at the ends of chains 0 to
3, and the last flip-flop of a chain drives ``scan_out``, so it is a port
register. The clock tree stage balances only the ungated port registers
on a subtree of their own. In the first start, chain 3's last register sat
on a late leaf of stage 1's gate tree::

   clock clk     slow registers 15974 latency 397.7 to 503.3 mean 440.7 skew 105.6 ps,  145 port registers, worst  56.7 ps off the mean (u_fft.u_stage1.u_line.read_data[3][12]$_DFF_P_/CLK)

Ending each chain on an ungated flip-flop instead was tried first and
dropped: chain 2's strip holds none, and the nearest ones lie 54 to 115 um
from the chains' last flip-flops. The stage now moves a gated port register
more than 35 ps from the mean to the leaf of the same gate's tree whose
registers arrive nearest the mean, among the leaves whose driver lies
within 25 um::

   port register u_fft.u_stage1.u_line.read_data[3][12]$_DFF_P_ from clknet_leaf_58_u_fft.u_stage1.u_line.u_gate.gclk (+56.7 ps) to clknet_leaf_45_u_fft.u_stage1.u_line.u_gate.gclk (+37.7 ps)
   clock clk     slow registers 15974 latency 396.2 to 500.0 mean 438.8 skew 103.9 ps,  145 port registers, worst  42.6 ps off the mean (u_input.fe0_q_pin[4]$_DFF_P_/CLK)

ECO stage trial
---------------

The ECO stage of this build found no setup or hold miss and left the
routed database as it was. In a scratch copy of that database, with its
own extraction, we tried the stage of commit a67c9ce, which also acts on
hold under 5 ps, slew and capacitance misses and port registers more than
40 ps from the mean. It puts a delay cell in front of the port subtree's
root, chosen among seven sizes by the port registers' spread on the
extracted wires (``HB2xp67``), repairs slew, and routes the changed nets
with every other wire held.

.. list-table::
   :header-rows: 1

   * - figure, after extraction of the repaired database
     - routed database
     - ECO stage of a67c9ce
   * - port registers from the mean, SS / TT / FF (ps)
     - 61.0 / 41.8 / 32.5
     - 46.0 / 39.7 / 35.5
   * - slew misses
     - 2
     - 0
   * - setup at SS, hold (ps)
     - +1.12, +2.70
     - +1.12, +4.11
   * - nets routed again, markers
     -
     - 10, none

A first version also repaired setup to a 10 ps margin. It resized three
cells in the search unit, and the nets crossing them were routed again,
among them a 35-pin net on the paths into ``peak_level``, which then lost
60 ps (-50.5 ps at SS). That version was dropped. The clock-pin slew at TT
was not checked in the trial, and the stage does not act on it.

Stage times
-----------

From the build's ``times.log`` files, at 10 threads for the base, with the
rounds on 7 threads beside sign-offs on 6 jobs. For release 1.0 the run
record of the clean builds gives the detailed route, the base's total and
the ECO 1 round of the release build, and the other base stages of the
first clean build (commit 4fd8cf7). Its first-pass marker count is that
of closure run 2.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (min)
     - this build (min)
   * - synthesis
     - 4.4
     - 4.7
   * - scan swap, floorplan, power grid
     - 1.9
     - 1.8
   * - global and detailed placement
     - 4.7
     - 4.7
   * - scan stitch, clock trees
     - 6.2
     - 7.4
   * - global route
     - 6.2
     - 8.0
   * - detailed route (first pass markers)
     - 38.6 (22,710)
     - 50.4 (23,964)
   * - ECO stage, finish, GDS
     - 7.9
     - 7.1
   * - base, synthesis to GDS
     - 68.1
     - 84.4
   * - base's sign-off with its checks and views
     - 30.9
     - 42.3, beside the ECO 1 round
   * - ECO 1 round: synthesis, cones, edits, route, clearing, finish
     - 5.4, 2.3, 5.9, 15.1, 18.3, 4.1 (51.0)
     - 4.9, 1.6, 5.2, 13.2, 31.5, 4.4 (60.8)
