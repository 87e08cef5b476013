Build of 5aca4a6 for release 1.1
================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` of commit 5aca4a6 ran
from 00:12:49 to 04:22:46 on 2026-12-24, in a fresh clone whose
``build/`` pointed at an empty folder. The clone's working tree was never
changed. Beside it ran, from 03:18, the release runs of ``bse`` and
``bse_eco1`` (below), and between 03:20 and 03:35 seven one-thread
OpenROAD timing sessions of the section "Three margins traced", each under
3 GB, beside the ECO 2 round's clearing and repair. The machine has 15 cores and 47 GB. Its output is kept in that
clone's ``log`` and ``build/`` (not committed); the figures below are read
from them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - revision
     - ``make signoff`` (with ``--record``)
     - release run (``--release``)
   * - ``bse``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
     - SIGNOFF PASS, 29 passed (``record`` 16 of 16); 4 jobs, 60.6
       minutes, beside the ECO 2 round and then ``bse_eco2``'s sign-off
   * - ``bse_eco1``
     - SIGNOFF PASS, 28 passed; not applicable: lock, antenna, rebuilt,
       levels, faults, record
     - SIGNOFF FAIL, 28 passed; failed: ``rtl``; 4 jobs, second start,
       68.4 minutes, beside ``bse_eco2``'s release run. Run again alone:
       SIGNOFF PASS, 29 passed (``record`` 17 of 17); 14 jobs, 33 minutes
   * - ``bse_eco2``
     - SIGNOFF PASS, 28 passed; not applicable: lock, antenna, rebuilt,
       levels, faults, record
     - SIGNOFF FAIL, 28 passed; failed: ``rtl``; 6 jobs, 53.5 minutes,
       beside ``bse_eco1``'s release run. Run again alone: SIGNOFF PASS,
       29 passed; 14 jobs, 35 minutes

Every project check passed in each revision (four-state reset, scan shift
through 17 chains, accumulate slack, SLVT, M7 tracks, port skew), and so
did the constraint checks of the hand-off views. ``make signoff`` ended
with every part passing.

``rtl`` passed in all three with every RTL register matched; in each, 72
compare points rest on the 20,000 random cycles, all of them undecided
bits of the delay lines' ``write_data``: 32 in FFT stage 1, 16 in stage 2
and 8 in each of stages 3 to 5 (``rtl/points.txt`` of each run; 50,149,
50,149 and 50,206 points). ``points.txt`` also lists 296 flip-flops only in
the netlist (294 in ``bse_eco2``), of the kinds that run record "RTL
register names through synthesis" explains.

Each revision's release run has passed on this build: the base's beside
other jobs, ``bse_eco1``'s and ``bse_eco2``'s each alone, after their
first release runs, side by side, had failed ``rtl`` (next section). So
release 1.1 is declared from this build, with commit 5aca4a6.

The release runs were started by hand, with the commands of ``make
release`` and their output folders but with 4 and 6 jobs in place of its
5, as each revision's sign-off ended, to save time; ``bse_eco1``'s first release run (4 jobs, started 03:18
beside the base's) was killed by the kernel's memory killer at 03:50,
when ``bse_eco2``'s sign-off started beside the two release runs (the
kernel log names the process, 11.0 GB resident). It was started again at
04:22, as ``bse_eco2``'s sign-off ended, beside ``bse_eco2``'s release
run; from 04:24 to 04:39 ``make ci THREADS=4`` of 5aca4a6 ran beside
them in another clone (passed, 946 s). Three sign-off runs side by side
need more than this machine's 47 GB at their peaks.

The release runs' ``rtl``
-------------------------

Both revisions' release runs failed ``rtl`` on the same netlists, layouts
and RTL on which their sign-off runs had passed it. ``report.json`` of
``bse_eco1``'s release run::

   registers: 460 of 16006 registers' next states differ from the RTL: average_shift, search_smooth, u_control.sweep_source, u_average.shift[1], u_control.abort and 455 more
   macros: 31 of 2049 macro inputs differ from the RTL: u_fft.u_stage5.u_line.g_macro[0].g_rf64.u_sram.u_macro/ren_in, ...
   note: 160 registers of the RTL have no partner: u_fft.u_stage2.u_line.read_row[0][5], ...
   note: 239 registers of the final netlist have no partner: u_average.bin_clipped[0], u_average.bin_clipped[1], u_control.average_shift[0], ...

``bse_eco2``'s: 459 of 16,027 registers and the same 31 macro inputs, 157
RTL registers and 234 flip-flops without a partner. In both, the check's
folder holds ``read_slang-optimised``, a second reading of the RTL by
``read_slang`` with ``synth -run coarse:fine``, ``opt -full`` and
``memory_map``, which no other run of this build made (the base's,
``bse_eco1``'s and ``bse_eco2``'s sign-off runs and the base's release
run). The last ABC call of ``bse_eco1``'s release run used a conflict
limit of 100 (``&fraig -x -C 100``), every other run's 3,000;
``bse_eco2``'s used 3,000 and took the second reading too. Why the check
read the RTL a second time in those two runs alone was not found. They
ran side by side, with 4 and 6 jobs, beside CI for their first 15
minutes, and took 3,491 and 3,208 s in ``rtl`` against 2,414 and 2,037 s
in the sign-off runs; the base's release run, also beside other jobs,
took 3,286 s and did not read the RTL twice. A release run of
``bse_eco2`` alone on 14 jobs, 05:32 to 06:07, with nothing beside it,
gave::

   SIGNOFF PASS bse_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``rtl`` passing in 1,650 s and no second reading of the RTL in its
folder. ``bse_eco1``'s release run alone on 14 jobs, 06:24 to 06:57 the
next session (2026-12-24, the build folder unchanged, nothing else
running), gave::

   SIGNOFF PASS bse_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``rtl`` passing in 1,514 s, 72 of 50,149 compare points on the
random cycles as in its sign-off run, ``record`` passing 17 of 17, and no
second reading of the RTL in its folder (``rtl`` holds
``read_slang-written`` and ``read_verilog-written`` only). Its figures
line: setup 0.000788 ns, hold 0.00645 ns, 387 cells added or moved, 131.7
mW, wire 5.5228e+05 um, as in its sign-off run.

So each release run that failed passed when run again alone on the same
build folder. What made the check read the RTL a second time in the two
side-by-side runs is still not known; the release runs are to be made one
at a time until it is.

Stage times
-----------

From ``build/flow/times.log`` and each round's ``times.log``. The base ran
on 10 threads; each round on 7 (its clearing on 8), beside the sign-off of
the revision before it on 6 jobs; ``bse_eco2``'s sign-off on 10.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis, scan, floorplan, grid
     - 6.5
   * - global and detailed placement
     - 4.0
   * - scan stitching, clock tree, global route
     - 13.2
   * - detailed route
     - 39.9
   * - ECO stage (repair, route of 12 nets, clearing 6 markers to 0 in 3
       passes)
     - 14.2
   * - finish and GDS
     - 4.8
   * - base, synthesis to GDS
     - 82.7
   * - base's sign-off with its checks and views, beside the ECO 1 round
       (the step ends when both have)
     - 49.4
   * - ECO 1 round: synthesis 4.2, cones 1.6, edits 4.7, route 8.8,
       clearing 13.7, repair 11.8, finish 4.2, GDS 0.3
     - 49.4
   * - ``bse_eco1``'s sign-off beside the ECO 2 round (the step ends when
       both have)
     - 83.1
   * - ECO 2 round: synthesis 4.6, cones 2.3, edits 5.3, route 13.4,
       clearing 34.2, repair 18.6, finish 4.2, GDS 0.3
     - 83.1
   * - ``bse_eco2``'s sign-off with its checks and views
     - 34.8
   * - whole ``make signoff``
     - 250.0

The build of 0a5d689 on the machine of run record "Build of 0a5d689 from
an empty folder" took 96.9 minutes from synthesis to GDS (detailed route
44.4); this machine took 82.7 (39.9).

Figures
-------

Every figure of the before-and-after table (``release_table.py`` on this
build's folder) equals, row by row, that of the same table on the build of
0a5d689 with 4423df8's repair step (run record "Build of 0a5d689 from an
empty folder"): the base equals that build's base, and ``bse_eco1`` and
``bse_eco2`` equal the trial of the fixed repair step on it. Only the
table script's wording changed ("resized" for "Vt swaps", since the
repair's resized cells include one size change). The unit
picture drawn from this build's base DEF by ``flow/scripts/unit_picture.py``
is the same file, byte for byte, as ``doc/units.png``, drawn from 0a5d689's.

- base: setup +27.2 / +235.7 / +282.9 ps at SS / TT / FF, hold +19.1 /
  +16.2 / +6.3 ps, skew 81.8 ps, mean latency 403.2 ps, port registers
  44.3 / 38.6 / 35.0 ps from the mean, clock-pin slew 30.6 ps, IR 0.98% /
  1.09%, power 131.7 mW (macros 92.3, clock 11.8, leakage 2.6), wire
  549,413 um, 113,088 placed cells (106,278 from synthesis, 99,175 logic
  cells), SLVT 16.7% (18,897), accumulate +352.1 ps;
- ``bse_eco1``: setup +0.8 / +234.6 / +283.1 ps, hold +20.4 / +16.5 / +6.5
  ps, skew 81.8 ps, port registers 44.0 ps, wire 552,282 um, 113,286
  placed cells, SLVT 16.6%, accumulate +100.3 ps from the read registers
  and +0.8 ps from any start point; the round added 387 cells and removed
  189, moved none, and its repair made one threshold voltage swap and
  routed 2 nets again; ``goals`` counted 387 cells added or moved (at most
  500);
- ``bse_eco2``: setup +10.4 / +234.7 / +282.7 ps, hold +20.3 / +16.4 /
  +5.1 ps, skew 82.0 ps, port registers 43.7 ps, clock-pin slew 31.7 ps,
  wire 556,859 um, 113,392 placed cells, SLVT 16.6%, accumulate +97.4 ps
  from the read registers and +10.4 from any start point; the round added
  251 cells and removed 148, its repair (from setup -22.03 ps on its
  estimate, 11 slew misses) swapped the threshold voltage of 56 cells,
  resized one inverter (``u_search._08271_``, now ``INVx2`` RVT), added a
  slew buffer and two hold buffers, and routed 23 nets again, whose
  clearing took 7 markers to 0; ``goals`` counted 254 cells added or
  moved.

The README's table against release 1.0 is written from this build's
folder by ``flow/scripts/release_table.py``.

Three margins traced
--------------------

These were read in the build of this record, on its databases and
reports, with one-thread OpenROAD sessions at SS that load the flow's
libraries, the functional SDC with the test pins free, propagated clocks
and the named SPEF. The scripts were scratch files and are not kept; the
figures below are what they printed.

*The accumulate's slack in the base, +352.1 ps (release 1.0: +433.2).*
The accumulate check writes its worst path to
``build/checks/accumulate_paths.txt``. Here it runs from
``u_average.held_word[3][26]`` to ``u_average.write_high[1]``: the launch
clock reaches the read register at 443.8 ps and the capture clock the sum
register at 385.6 ps, both through the averager's gated tree, and the data
take 569.2 ps from the launch clock pin to D. The same check's path in the
first full pass (run record "Accumulate slack on the routed database", flow
of commit 4540ced, +433.84 ps) took 459.4 ps from the clock pin to D,
with the capture clock 82.8 ps before the launch clock. So the data path is
109.8 ps longer and the clocks give back 24.6 ps of it (capture 58.2 ps
before launch, against 82.8); setup time and pessimism account for the
other 3.5 ps of the 81.7 ps. The path's cells now carry far more load than
their size suggests: the read register's ``QN`` drives 10.3 fF at a 138 ps
slew (115.0 ps clock to output), an ``AO221x1`` drives 8.7 fF at a 98 ps
slew (64.1 ps), and a placement buffer ``BUFx2`` drives 15 loads and 26.0
fF (81.0 ps). With 352 ps of slack, no repair looks at this path, so its
cells keep the sizes of synthesis and placement. Release 1.0's own path
through these registers was not kept, and this build's was not compared
with it cell by cell; the 150 ps reserve is kept with 202 ps to spare.

*``bse_eco1``'s setup, +0.8 ps at SS.* ECO 1's repair step read setup
+4.04 ps on the cleared layout, under its 10 ps margin, at
``u_average.write_low[5]``. Its worst path then ran from
``u_average.shift[2]`` through ``place6972`` (``BUFx3``), an ``AND2x2``
and ECO 1's inverter ``eco1_g22`` into ``eco1_g39`` and on through ECO 1's
logic (``repair/paths_before.txt`` of the round). ``repair_timing``
swapped ``place6972`` to SLVT and then read +10.62 ps (``repair.log``:
"Resized 1 instances: ... 1 VT"). The swap removed the wires of the
buffer's two nets, ``net6943`` and ``u_average._0757_``, so the +10.62 ps
was timed with those nets unrouted. ``u_average._0757_`` is
``shift[2]``'s output net, with five pins: besides the buffer it feeds
``u_average._2033_`` (an RVT inverter with ten loads), which leads through
``eco1_g35`` (``OR4x1``) into the same ``eco1_g39``. Routed again in the
scratch session it has 43.1 um of wire in 98 segments (41.2 um in 58
before). Sign-off's worst path is that second branch: ``QN`` 114.3 ps at a
132 ps slew into 9.8 fF, the inverter 76.6 ps, the ``OR4x1`` 90.4 ps,
arriving at 1330.3 ps against 1331.1 required, +0.8 ps. From ``eco1_g39``
to ``write_low[5]`` the twelve cells have the same delays in the repair's
report and in sign-off's, to 0.1 ps, and so do both clocks (launch 445.2
ps through the ungated register tree, capture 381.6 ps through the
averager's gated tree). The margin is thus lost between the repair's
estimate with two unrouted nets and the nets as routed: the repair step
times nothing after its route. Not changed in this build: a repair step
that extracts and times again after routing its nets, and repairs again
when the margin is not kept, is the flow change that this calls for.

*The port registers, 44.3 ps from the mean (aim 40).* The latest port
register, ``u_control.u_sequencer.ch_tune_freq[2]``, is one of the 115
port registers among the 117 sinks of the port subtree. On the
detailed-route database with its own SPEF, those 115 lay from -42.4 ps
(``u_input.ch_q_pin[12]``) to +17.7 ps (``ch_tune_freq[2]``) from the
mean, a spread of 60.1 ps, and the 30 port registers elsewhere from -25.7
to +35.8 ps (``u_fft.u_twiddle_b.bank_address[0]``). The ECO stage
therefore put a delay in front of the subtree's root. On its estimate,
with the delay's two nets unrouted, ``BUFx2``, ``BUFx3``, ``BUFx4`` and
``HB1xp67`` all gave 35.7 ps to one decimal, the floor set by the
register off the subtree, and it kept ``BUFx4``, the lowest of them
below that decimal; timed the same way here, ``BUFx4`` moved
``ch_tune_freq[2]`` by 17.4 ps, to +35.0. On the final database the
subtree's port registers lie from -15.9 to +44.2 ps from the stage's mean
(+44.3 from the check's, which leaves out the 18 macros' clock pins; the
flow's SPEF and sign-off's SS SPEF give the same figures), so the delay
moved them by 26.5 ps, not 17.4. In the capture-clock path the root's
output switches 25.3 ps later than on the detailed-route database: the delay cell takes 34.2 ps, the root is 9.2 ps
faster on the sharper slew, and the routed feed net carries 10.1 fF
against 9.3. So the stage's estimate of its own delay was about 9 ps
short. The 50 ps limit is kept at every corner (44.3 / 38.6 / 35.0 ps
at SS / TT / FF). The subtree's registers needed a shift of 6.7 to 18.0
ps to sit within 35.7 ps of the mean; a smaller delay, a stage estimate
that routes and extracts the delay's nets before choosing, or balance
inside the port subtree at the clock tree stage, is the change that this
calls for; none was made.

Left open
---------

- ``bse_eco1``'s setup margin, +0.8 ps at SS, and its cause above: the
  round's repair step does not time its layout again after routing the
  nets it changed.
- The port registers at 44.3 ps from the mean in the base (aim 40 ps,
  limit 50), and the ECO stage's choice of delay, above.
- The accumulate's path in the base has 202 ps above its reserve; release
  1.0's path was not compared with it cell by cell.
- The release runs of ``bse_eco1`` and ``bse_eco2`` failed ``rtl`` side
  by side as above and passed each alone; the cause of the second reading
  of the RTL was not found.
- ``make release`` runs the three release runs side by side; three
  sign-off runs at once exceeded this machine's memory here, as
  ``bse_eco1``'s first release run showed beside two others.
