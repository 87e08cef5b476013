Launeddas-BSE integration notes
===============================

The engine is one flat ASAP7 block, ``bse``, of 325.296 x 164.700 um with
its core at 2.160 to 323.136 um in x and 2.160 to 162.540 um in y. It holds
18 SRAM macros along its north and south core edges, routes signals and
clocks on M2 to M7, and brings its supplies up as M7 straps. Nine
full-height M7 corridors are left free for the chip's buses. The chip
connects the block at pins on the west, south and north edges, feeds it from
M8, and times it with the Liberty models of the hand-off.

Every figure below names the run that produced it. The figures of the
clock trees, port budgets, scan chains, hand-off test and revisions below
are those of the build of commit 5aca4a6 from an empty build folder (run
record "Build of 5aca4a6 for release 1.1"), in which all three revisions
gave SIGNOFF PASS and each revision's release run passed (the two ECO
revisions' when run alone). That build is release 1.1, and its views are
the released ones. Its floorplan, pins, corridors and straps are release
1.0's. Earlier runs are cited where a figure was read
on them alone. The closure run is a ``make signoff`` on an empty build folder with the
flow of commit 7275f61 and the RTL of commit dd4d381 (run record "Closure
run to GDS and sign-off"). It missed hold on one scan input. Closure run 2
is the ``make signoff`` of commit 4831cb5 on the same RTL (run record
"Closure run 2"), which took the closure run's floorplan, grid and clock
trees, routed the block again with more hold margin on the scan inputs and
gave SIGNOFF PASS for ``bse``, and a release run of its build passed the
release bars. Release 1.0 delivered the views of its own release build. A ``make
signoff`` of commit 4fd8cf7 from an empty build folder later rebuilt the
base with the same sign-off figures, passed the release bars too and wrote
the same views but for their time stamps (run record "Base from an empty
build folder"). The release build, a third ``make signoff`` from an empty
build folder (same run record, "Third build from an empty folder: release
1.0"), gave the base the same figures and the release bars again, and
built both revisions of release 1.0.
Pins, corridors, straps and clock trees are the same in both runs, and a
figure read on the closure run alone says so. Setup and hold figures of
every revision, the arcs of the timing models that pass through a macro,
and the power and IR figures are estimates: all 18 SRAM macros are timed at SS and FF from Liberty views characterised
at TT only, with a 10% derate on their delays in the constraints that does
not reach their setup and hold checks.

Known defect of release 1.1
---------------------------

In all three revisions of release 1.1, ``ABORT`` clears ``CANDIDATES``
(``COUNT`` and ``OVERFLOW``), against the interface specification's
section Commands, which keeps every counter. The candidate entries
themselves are kept. A host on release 1.1 reads ``CANDIDATES`` before it
writes ``ABORT``: after ``SWEEP_DONE`` of a continuous sweep ``COUNT`` is
final and holds until the next sweep's search starts, at least 4,096
clocks after ``SWEEP_DONE``. Commit 049bb66 fixes the search (run record
"ABORT and the candidate count"); the fix changes no port, pin, clock or
constraint. All three revisions with the fix are signed off in the build
of 049bb66 resumed at 6648359 and 65b46c8, whose views are not yet a
release.

Pins
----

Pins stand on the die edge and reach 0.192 um into it, M4 pins of
0.192 x 0.024 um on the west edge and M5 pins of 0.024 x 0.192 um on the
south and north edges.
There are none on the east edge. Positions are pin centres along the edge,
in um from the die's lower left corner, and a bus runs from bit 0 at the
first position to its top bit at the last. The positions are those of the
closure run's final DEF, and its abstract has the same pins.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
     - dir
     - pins
     - position (um)
   * - west, M4
     - ``fe0_valid``
     - in
     - 1
     - y 41.964
   * -
     - ``fe0_i[11:0]``
     - in
     - 12
     - y 43.548 to 60.972
   * -
     - ``fe0_q[11:0]``
     - in
     - 12
     - y 62.556 to 79.980
   * -
     - ``clk``
     - in
     - 1
     - y 81.564
   * -
     - ``rst_n``
     - in
     - 1
     - y 83.148
   * -
     - ``fe1_valid``
     - in
     - 1
     - y 84.732
   * -
     - ``fe1_i[11:0]``
     - in
     - 12
     - y 86.316 to 103.740
   * -
     - ``fe1_q[11:0]``
     - in
     - 12
     - y 105.324 to 122.748
   * - south, M5
     - ``ch_valid``
     - in
     - 1
     - x 3.420
   * -
     - ``ch_i[15:0]``
     - in
     - 16
     - x 3.900 to 11.292
   * -
     - ``ch_q[15:0]``
     - in
     - 16
     - x 11.820 to 19.212
   * -
     - ``ch_tune_ready``
     - in
     - 1
     - x 19.692
   * -
     - ``ch_tune_valid``
     - out
     - 1
     - x 20.172
   * -
     - ``ch_tune_decim[3:0]``
     - out
     - 4
     - x 20.700 to 22.188
   * -
     - ``ch_tune_freq[23:0]``
     - out
     - 24
     - x 22.668 to 33.996
   * - north, M5
     - ``reg_clk``
     - in
     - 1
     - x 111.612
   * -
     - ``reg_rst_n``
     - in
     - 1
     - x 112.332
   * -
     - ``reg_req``, ``reg_we``
     - in
     - 2
     - x 113.004, 113.676
   * -
     - ``reg_addr[15:0]``
     - in
     - 16
     - x 114.348 to 124.620
   * -
     - ``reg_wdata[31:0]``
     - in
     - 32
     - x 125.292 to 146.508
   * -
     - ``reg_ack``, ``reg_irq``
     - out
     - 2
     - x 147.228, 147.900
   * -
     - ``reg_rdata[31:0]``
     - out
     - 32
     - x 148.572 to 169.788
   * -
     - ``scan_en``, ``test_mode``
     - in
     - 2
     - x 170.460, 171.132
   * -
     - ``scan_in[16:0]``
     - in
     - 17
     - x 171.852 to 182.796
   * -
     - ``scan_out[16:0]``
     - out
     - 17
     - x 183.468 to 194.412

The west pins stand 1.584 um apart. On the south edge the spacing is 0.480
or 0.528 um and on the north edge 0.672 or 0.720 um, since the floorplan
spreads each group evenly and snaps it to the M5 tracks. The floorplan stage
places the groups over fixed fractions of the edge (west 25% to 75% of the
die height, south the first tenth of the core width, north 34% to 60% of it),
so the positions stay as long as the die does.

M7 corridors
------------

M7 runs vertically on a 64 nm pitch, 5,083 tracks over the die width
(first track at x = 0.016 um). The block leaves more than a third of them
to the chip's buses, in nine corridors over the macro-free columns. A corridor spans
the full die height, and the block has no wire, via landing, strap or pin on
M7 inside it. The abstract LEF of the hand-off has no obstruction there.

.. list-table::
   :header-rows: 1

   * - corridor
     - x (um)
     - width (um)
     - free M7 tracks
   * - 1
     - 0.000 to 14.160
     - 14.16
     - 221
   * - 2
     - 76.960 to 88.960
     - 12.00
     - 187
   * - 3
     - 97.320 to 111.292
     - 13.97
     - 218
   * - 4
     - 152.872 to 164.872
     - 12.00
     - 187
   * - 5
     - 173.232 to 185.232
     - 12.00
     - 187
   * - 6
     - 214.812 to 226.812
     - 12.00
     - 187
   * - 7
     - 243.532 to 258.941
     - 15.41
     - 240
   * - 8
     - 275.661 to 287.661
     - 12.00
     - 187
   * - 9
     - 304.381 to 325.296
     - 20.91
     - 327

The corridors take 124.5 um or 38.3% of the die width in the closure run.
A track is free when a minimum-width wire (32 nm) on it lies wholly inside
the corridor and keeps the minimum spacing to every M7 shape of the block.
We counted them on the closure run's hand-off abstract, written from the
routed database, and every track inside a corridor was free there, 1,941
in all (38.2% of the M7 tracks). Routing cannot take them, since the
corridors are routing blockages and the flow stops on any M7 wire inside
one. A bus wider than a corridor must be split over two. The corridor edges
follow the macro columns, which the frozen RTL fixes with the core width, so
they move only with the floorplan.

Supply
------

``VDD`` and ``VSS`` are pins on M7 straps of 0.544 um across the full die
height, a ``VDD`` and a ``VSS`` strap every 2.7 um between the corridors
and none inside them. The closure run's abstract has 75 ``VDD`` and 73
``VSS`` straps. The first ``VDD`` strap is centred at x = 14.510 um, and
every ``VSS`` strap lies 1.35 um east of a ``VDD`` strap, except the two at
x = 185.960 and 288.560 um, which open the groups east of corridors 5 and 8
and lie 1.35 um west of one.

The block's IR figure assumes that the chip feeds every strap from M8 and
nowhere else. This is a requirement the chip must meet:

- M8 straps of each net every 20 um, crossing every M7 strap of the block.
- ``VSS`` rows 1 um above the core's lower edge (y = 3.16 um) and ``VDD``
  rows 11 um above it (y = 13.16 um), then every 20 um from there.
- A via stack at every crossing, 600 points on ``VDD`` and 584 on ``VSS``.

The specification allows 3% of static drop on each rail, fed at the block's
M7. The chip's own drop in M8 and above comes on top.

.. list-table::
   :header-rows: 1

   * - grid and feed
     - run
     - ``VDD``
     - ``VSS``
   * - closure grid, the rows above
     - sign-off of the closure run and of closure run 2, routed
     - 0.98%
     - 1.07%
   * - closure grid, the rows above
     - placement estimate of the closure floorplan
     - 0.97%
     - 0.85%
   * - closure grid, rows 10 um higher
     - same placement
     - 1.33%
     - 0.96%
   * - closure grid, rows 19.5 um higher
     - same placement
     - 2.58%
     - 1.30%

The sign-off row is the static analysis at TT on the sustained workload,
the same to the hundredth of a percent in both runs, with the worst points at the stage 4 delay-line macro
(``VDD``, 6.9 mV) and a macro clock buffer (``VSS``, 7.5 mV). The placement
estimates are those of the run record "Static IR drop: corridors and power
grid". Rows shifted from the assumed places leave the straps' end segments
at the north and south core edges, where the macros stand, fed from one
end, and the drop then rises fast. The shifted rows were not analysed on the
routed block.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - registers
   * - ``clk``
     - west
     - 1.000 ns
     - 10.000 ns
     - everything but the bus half of the register bridge
   * - ``reg_clk``
     - north
     - 4.000 ns, asynchronous to ``clk``
     - 10.000 ns
     - bus half of the bridge and the ``reg_irq`` register

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0, in ``shift``
both at 1. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
loads 10 fF. The constraints carry 30 ps of setup and 8 ps of hold
uncertainty and 5% of on-chip variation early and late (10% on the macros).

Each clock has one tree inside the block. Its insertion delay, from the
clock pin to the registers that the port budgets count from, is the
following in ``func`` (the build of 5aca4a6, hand-off sessions with one
corner each, extracted wires and the driving cell;
``reports/clocks_func_*.txt`` of the hand-off folder):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers
     - ``clk`` mean
     - ``reg_clk`` registers
     - ``reg_clk`` mean
   * - SS
     - 372.1 to 453.9 ps
     - 403.2 ps
     - 76.8 to 80.0 ps
     - 78.2 ps
   * - TT
     - 281.1 to 342.1 ps
     - 303.5 ps
     - 55.5 to 58.5 ps
     - 56.9 ps
   * - FF
     - 229.3 to 282.3 ps
     - 247.4 ps
     - 43.7 to 46.8 ps
     - 45.2 ps

The Liberty models carry this delay in their arcs, so the chip's timing
needs no latency figure for the block. The chip's clock tree must take the
mean as the insertion delay of the block's clock pins, so that the chip
registers that talk to the block are clocked together with the block's own.
The macros' clock pins hang on the same trees as the block's registers.

The port budgets are the specification's. Each counts from the mean clock
arrival at the block's registers, not from the clock pin. An input must
arrive within its budget after the clock edge has reached those registers,
and an output budget is the part of the period left to the chip.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input (ps)
     - ``func`` output (ps)
   * - ``fe0_*``, ``fe1_*``
     - ``clk``
     - 0 to 350
     -
   * - ``ch_valid``, ``ch_i``, ``ch_q``, ``ch_tune_ready``
     - ``clk``
     - 0 to 500
     -
   * - ``ch_tune_valid``, ``ch_tune_freq``, ``ch_tune_decim``
     - ``clk``
     -
     - 0 to 450
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0 to 1,600
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``reg_clk``
     -
     - 0 to 1,600
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 0 to 300
     - 0 to 300
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 0 to 1,200
     - 0 to 1,200

In ``shift`` every port has 0 to 3,000 ps, 30% of the shift period.
``ch_tune_ready`` is the one input that is not registered at its pin,
because it feeds the next state of ``ch_tune_valid`` directly. ``rst_n`` and
``reg_rst_n`` have no budget. Each is bounded by a maximum delay of 1,000 ps
to the first stages of its reset synchronizers, with no hold check.

The hand-off SDC gives the same budgets against the clock pins, with the
clock arrival at the reference register added in. Its ``-max`` delays take
the late arrival at SS and its ``-min`` delays the early arrival at FF, the
corners where setup and hold are signed off. For ``func`` in release
1.1's build the reference arrivals are 433.2 ps (late, SS) and 230.1 ps
(early, FF) on ``clk``, and 84.4 ps and 41.7 ps on ``reg_clk``. ``fe0_i``
thus reads ``-max 783.2`` and ``-min 230.1``, and ``reg_rdata`` reads
``-max 1515.6`` and ``-min -41.7``.

Timed flat at a corner where a bound was not resolved, the hand-off SDC
moves that bound by the difference in the reference arrival between the
corners. At SS, for example, the hold bounds of ``bse_func.sdc`` on
``clk`` lie 143.0 ps earlier than the block's own, and the worst hold
slack reads -123.9 ps where the block's own constraints give +19.1 ps
(the build of 5aca4a6). The per-corner files in
``reports/`` of the hand-off folder (``bse_func_ss.sdc`` and the others)
hold the exact bounds of each corner.

Scan and test
-------------

The flow stitches every flip-flop but the 20 of the reset and level
synchronizers into 17 chains, 16 on ``clk`` and one on ``reg_clk``. Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The kit's scan flip-flop
has an inverted output, so a chain with an odd number of stages inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - ``scan_out`` against ``scan_in``
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15
     - ``clk``
     - 997
     - inverted
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 996
     - true
   * - 16
     - ``reg_clk``
     - 94
     - true

The lengths and polarities are those of the base of the build of 5aca4a6, whose chain
list and order file stand in the build folder
(``build/flow/final_scan_chains.txt`` and ``final_scan_order.txt``).
Stitching runs again in every pass, so each layout writes its own. The
project's shift simulation of that netlist passed through all 17 chains
(16,041 flip-flops), every bit coming out as shifted in; ``bse_eco2``'s
chains hold 16,058 (lengths 94 to 1,004), and its shift simulation passed
too.

Every scan input meets hold in the sign-off of all three
revisions of the build of 5aca4a6, at every corner of both modes. The text below is closure run
2's, where the hold repair of the scan inputs was set. The first flip-flop of
chain 1 (``u_fft.u_twiddle_a.bank_write_data[30]``) sits behind the twiddle
A clock gate, and its clock arrives at SS about 65 ps after that of the
reference register from which the budget of ``scan_in[1]`` counts. In the
closure run that path missed hold by 23.8 ps at SS. The global route stage
now repairs the scan inputs' hold as if they changed 40 ps earlier, and the
path has +74.4 ps of hold at SS in closure run 2 (OpenROAD on its final
database, run record "Hold margin of the scan inputs at global route").

To shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and clocks
``clk`` and ``reg_clk`` at 100 MHz, the period of the ``shift``
constraints. The clock gates take ``scan_en`` as their test enable, so they
are transparent in shift. ``test_mode`` has no load in this block
and is kept for the chip's test controller. The reset synchronizers stay
off the chains, and the tester controls them through ``rst_n`` and
``reg_rst_n``.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - domain
     - assertion
     - release
     - minimum pulse
   * - ``rst_n``
     - west
     - ``clk``
     - asynchronous, active low
     - on ``clk`` and ``reg_clk`` edges, inside the block
     - none
   * - ``reg_rst_n``
     - north
     - ``reg_clk``
     - asynchronous, active low
     - on ``reg_clk`` and ``clk`` edges, inside the block
     - four ``reg_clk`` periods (16 ns)

Each pin is synchronized into both domains by the block, so the chip needs
no synchronizer of its own. The Launeddas-BSE interface (section Resets)
gives what each reset does alone and why ``reg_rst_n`` needs its minimum
pulse. After a shorter pulse the ``clk`` half of the bridge can perform a
cut write a second time.

Macros
------

The macros stand upright along the core's north and south edges, with their
M4 pins facing the logic that uses them. Their power is that of the
sustained workload at TT in the sign-off of the closure run. The Liberty
column gives each instance's figure there, and the total adds the access
power that the specification counts on top of it, 3 mW for a 1R1W register
file and 2 mW for a single-port macro.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - lower left (um), orientation
     - Liberty (mW)
     - total (mW)
   * - ``u_input.u_window.u_macro``
     - fakeram_256x64
     - 14.160, 120.528, R0
     - 1.92
     - 3.92
   * - ``u_fft.u_stage1.u_line.g_macro[0].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 35.380, 2.160, MY
     - 3.70
     - 6.70
   * - ``u_fft.u_twiddle_a.u_table.u_macro``
     - fakeram7_256x32
     - 47.380, 120.528, R0
     - 1.93
     - 3.93
   * - ``u_fft.u_stage1.u_line.g_macro[1].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 55.740, 2.160, R0
     - 3.70
     - 6.70
   * - ``u_fft.u_stage1.u_line.g_macro[2].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 68.600, 2.160, MY
     - 3.70
     - 6.70
   * - ``u_fft.u_stage1.u_line.g_macro[3].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 88.960, 2.160, R0
     - 3.70
     - 6.70
   * - ``u_fft.u_stage2.u_line.g_macro[0].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 111.292, 2.160, MY
     - 3.70
     - 6.70
   * - ``u_fft.u_twiddle_b.u_table.u_macro``
     - fakeram7_256x32
     - 123.292, 120.528, R0
     - 1.92
     - 3.92
   * - ``u_fft.u_stage2.u_line.g_macro[1].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 131.652, 2.160, R0
     - 3.70
     - 6.70
   * - ``u_fft.u_stage3.u_line.g_macro[0].g_rf128.u_sram.u_macro``
     - fakeregfile_128x64
     - 144.512, 2.160, MY
     - 3.72
     - 6.72
   * - ``u_fft.u_stage4.u_line.g_macro[0].g_rf64.u_sram.u_macro``
     - fakeregfile_64x64
     - 164.872, 2.160, R0
     - 3.71
     - 6.71
   * - ``u_fft.u_stage5.u_line.g_macro[0].g_rf64.u_sram.u_macro``
     - fakeregfile_64x64
     - 185.232, 2.160, R0
     - 3.71
     - 6.71
   * - ``u_average.g_bank[0].u_bank.u_macro``
     - fakeram_256x64
     - 198.092, 2.160, MY
     - 1.92
     - 3.92
   * - ``u_average.g_bank[2].u_bank.u_macro``
     - fakeram_256x64
     - 198.092, 120.528, MY
     - 1.92
     - 3.92
   * - ``u_average.g_bank[1].u_bank.u_macro``
     - fakeram_256x64
     - 226.812, 2.160, R0
     - 1.92
     - 3.92
   * - ``u_average.g_bank[3].u_bank.u_macro``
     - fakeram_256x64
     - 226.812, 120.528, R0
     - 1.92
     - 3.92
   * - ``u_search.u_spectrum.u_macro``
     - fakeram_256x128
     - 258.941, 78.528, MY
     - 0.26
     - 2.26
   * - ``u_search.u_candidates.u_macro``
     - fakeram_256x128
     - 287.661, 78.528, R0
     - 0.26
     - 2.26
   * - all 18
     -
     -
     - 47.32
     - 92.32

The block drew 131.6 mW on that workload at TT (closure run, an estimate).
The macros took 92.3 mW of it, 47.3 mW from Liberty and 45.0 mW added by the
specification, and the standard cells 39.3 mW. The macros' layouts are not
in the block's GDS. The kit's fake macros have LEF and Liberty views only,
and their cells stay empty in ``bse.gds``.

Hand-off files
--------------

``make handoff`` writes the base revision into ``build/handoff/bse/`` from
``build/flow/final.odb`` and the SPEF, netlist and GDS beside it.
``make handoff_eco1`` and ``make handoff_eco2`` write the ECO revisions
into ``build/handoff/bse_eco1/`` and ``build/handoff/bse_eco2/`` from
``build/eco1`` and ``build/eco2``. A key file holds the hash of the
revision's layout files, the constraints and the hand-off scripts, so the
views are written again only when one of them changes.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is written
   * - ``bse.gds``
     - layout
     - copy of the revision's final GDS
   * - ``bse.lef``
     - abstract with pins, supply straps and obstructions by layer
     - OpenROAD ``write_abstract_lef``, with the M7 corridor blockages taken
       out of the session's copy of the layout. The M7 shapes of the written
       abstract are read back and none may lie in a corridor.
   * - ``bse_func_ss.lib`` to ``bse_shift_ff.lib``
     - timing models at SS, TT and FF for each mode
     - OpenROAD ``write_timing_model``, one session for each mode and corner
       with that corner's Liberty, the SPEF, propagated clocks and the
       mode's constraints without ``set_driving_cell``; arcs through a
       macro rest on its TT-only view and are estimates at SS and FF
   * - ``bse_func.sdc``, ``bse_shift.sdc``
     - constraints of each mode
     - ``write_sdc`` in the SS and FF sessions, with the driving cells back
       on, and the reference pins resolved as described above
   * - ``bse.v``
     - netlist without taps and fillers
     - copy of the revision's final netlist
   * - ``bse_ss.spef``, ``bse_tt.spef``, ``bse_ff.spef``
     - parasitics
     - copies of one extraction. The kit has one set of extraction rules,
       so the three corners take the same parasitics.
   * - ``reports/``
     - logs, per-corner constraints, port slacks, clock latency, corridor
       track counts, times
     -

Three traps of the timer shape the timing models. With several corners
loaded in one session, ``write_timing_model`` gives the fast model the slow
clock-to-output, which hides hold misses at the chip, so each model has a
session of its own. It also counts the input driving cell into every arc,
the clock's too, so the models are written without it. And in ``shift``
OpenSTA passes no clock through a clock gate whose test enable is held at 1,
so the gated registers lose their clock. A shift model written so had no arc
at 12 of the 17 scan inputs and at 16 of the scan outputs (first full pass).
For the model alone, ``scan_en`` is therefore held at 1 at the scan
flip-flops and left free at the clock gates, and every scan pin keeps its
arcs. The shift SDC keeps the mode as written, so its reference is the mean
over the 1,054 ungated ``clk`` registers (417.0 ps at SS in the build of
5aca4a6, against 403.2 ps over all of them in ``func``), and OpenSTA leaves the gated
registers untimed when it reads it. The sign-off times them.

Every hand-off SDC is checked in a fresh OpenSTA session, without the
layout and without the sign-off installation, against the kit's Liberty,
the hand-off netlist and SPEF. The check fails on a ``source``, a variable,
a reference pin or a port delay that is not a plain number, on any warning
or error while reading, and on any port whose slack differs by more than
0.01 ps from that of the original constraints with reference pins (setup
slack at SS, hold slack at FF). It also reads that corner's model and
compares its pins with the netlist's ports. TT is not checked, since no
bound is resolved there.

Hand-off test
~~~~~~~~~~~~~

The ``make signoff`` of 5aca4a6 wrote the base revision's views from its
final database, SPEF, netlist and GDS, while its sign-off and the ECO 1
round ran beside them. It wrote every file in 11.6 minutes, and every
check passed (``reports/times.txt`` and the check logs of the hand-off
folder). A second ``make handoff`` only hashes the inputs.

.. list-table::
   :header-rows: 1

   * - view or check
     - time (s)
     - result
   * - ``bse.gds``, ``bse.v``, three SPEF copies
     - under 1
     -
   * - ``bse.lef``
     - 25
     - nine corridors open, 1,941 free M7 tracks
   * - ``bse_func_ss.lib``, ``_tt``, ``_ff``
     - 87, 94, 75
     - every port of the netlist a pin, bus bits included
   * - ``bse_shift_ss.lib``, ``_tt``, ``_ff``
     - 90, 74, 87
     - every scan pin with its arcs
   * - ``bse_func.sdc`` in OpenSTA at SS and FF
     - 43, 39
     - 466 port delays, all numbers, setup +27.23 ps at SS and hold
       +6.31 ps at FF
   * - ``bse_shift.sdc`` in OpenSTA at SS and FF
     - 41, 39
     - 466 port delays, all numbers, setup +787.51 ps at SS and hold
       +10.64 ps at FF, the gated registers untimed

In each of the four OpenSTA sessions all 235 data ports took the slack of
the original constraints within 0.0005 ps, and no warning was printed.

The checks were also run once on bad inputs, before the closure run, and
each failed. The constraint checks then read the views of the first full
pass, and the abstract check a power grid database with the nine corridors.
They were not repeated on either closure run.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the grid database with an extra ``VDD`` strap in corridor 5
     - abstract check fails, M7 at 178.960 to 179.504 um inside corridor 5
   * - ``constraints/bse_func.sdc`` as the hand-off SDC
     - 67 lines that do not stand alone (``source``, variables)
   * - ``write_sdc`` output with its reference pins
     - 466 lines that do not stand alone
   * - reference pins struck out without adding the arrival
     - 233 of 235 ports differ, by up to 429.6 ps
   * - a ``set_false_path`` from a missing cell appended
     - two warnings while reading, FAIL
   * - FF constraints without one ``-min`` line
     - the SS and FF merge stops

Revisions
---------

The block is delivered in three revisions, ``bse``, ``bse_eco1`` and
``bse_eco2``, which differ only in function. Ports, clocks and constraints
are the same in all three, and so are the hand-off scripts.

.. list-table::
   :header-rows: 1

   * - item
     - ``bse``
     - ``bse_eco1``
     - ``bse_eco2``
   * - result of a last frame
     - sum shifted right by ``AVERAGE_SHIFT``, truncated
     - rounded half up
     - as ``bse_eco1``
   * - saturated bins
     - clipped to 0xFFFF
     - clipped to 0xFFFF
     - clipped to 0xFFFF, counted and flagged
   * - ``SATURATION`` (0x0013)
     - reads zero, ignores writes
     - reads zero, ignores writes
     - ``COUNT`` and ``AVERAGE_SATURATED``
   * - layout read by the hand-off
     - ``build/flow``
     - ``build/eco1``
     - ``build/eco2``
   * - hand-off folder
     - ``build/handoff/bse``
     - ``build/handoff/bse_eco1``
     - ``build/handoff/bse_eco2``

``ID`` reads 0x42534531 in all three, so the chip must identify the
revision of its engine itself, for example in its own stepping register.
The Launeddas-BSE interface (section Revisions) gives the exact behaviour of
each.

The ECO revisions change logic in the averager and the control unit and the
wiring around it, and keep the base's pins, clock trees, placement and
outline. Each has its own timing models, abstract and parasitics from its
own layout, written by the same scripts as the base's, and every hand-off
constraint check passed on them. All three gave SIGNOFF PASS in the build
of 5aca4a6 (in release 1.0 ``bse_eco1`` was not signed off, on its ``rtl``
row), and each passed its release run there (the two ECO revisions' when
run alone, after failing ``rtl`` side by side). Each round's
clearing step left no router marker on the nets it routed. The figures of
the build of 5aca4a6:

.. list-table::
   :header-rows: 1

   * - figure
     - ``bse``
     - ``bse_eco1``
     - ``bse_eco2``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS / hold at FF, ``func`` (ps, estimates)
     - +27.2 / +6.3
     - +0.8 / +6.5
     - +10.4 / +5.1
   * - ``clk`` mean arrival at SS (ps)
     - 403.2
     - 403.4
     - 403.8
   * - power at TT on the workload (mW)
     - 131.7
     - 131.7
     - 131.7
   * - free M7 tracks in the corridors
     - 1,941
     - 1,941
     - 1,941
   * - scan chains (flip-flops)
     - 94 to 997
     - 94 to 997
     - 94 to 1,004
