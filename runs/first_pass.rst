First full pass to GDS and sign-off
===================================

``ECO_REPAIR=0 make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a
clean build folder with the flow of commit 4540ced (RTL of commit dd4d381,
DATA_WIDTH 14). The stages up to detailed route ran on 10 threads, in a
first invocation of ``make signoff THREADS=10`` that was stopped once the
routed database was written, and the rest on 12. Every stage reproduced the
figures of the earlier run records of placement, clock tree and global
route to the last digit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis to detailed placement
     - 24 min
     - setup +32.62 ps at SS with placement parasitics and ideal clocks
   * - scan stitch
     - 0.5 min
     - 16 chains of 997 or 998 on ``clk``, 94 on ``reg_clk``
   * - clock tree
     - 11 min
     - skew 129 ps at SS, worst port register 43.6 ps from the mean;
       6,588 hold buffers; setup +2.41 ps, hold +7.47 ps
   * - global route
     - 9 min
     - no overflow; setup -7.65 ps (TNS -10.4 ps), hold +15.01 ps
   * - detailed route
     - 92 min (82 in the router, 37.8 GB peak)
     - markers after each pass 22,578, 1,667, 697, 2, 0; no antenna
       violation; no M7 wire in a corridor; 541,823 um of wire, 1,010,832
       vias
   * - ECO (extraction, no repair)
     - 5 min
     - setup +23.07 ps, hold -11.82 ps at 8 endpoints, with SS and FF in
       one session
   * - finish, GDS, views
     - 18 min
     - fill, final database, DEF, netlist and parasitics, GDS, four timing
       views

Setup came out 31 ps better on the extracted wires than on the global route
estimate. Wire by layer after detailed route (um)::

   M2 123,656   M3 216,370   M4 98,776   M5 61,320   M6 38,474   M7 3,224

ECO repair
----------

A first run of the ECO stage repaired the 8 hold endpoints with 7 buffers
and routed their 14 nets again. The router visits every tile in each pass
even so: the first pass took 25 minutes and left 348 markers, and the
second had reached 30% in 8 minutes with 400. At that pace the stage would
have taken as long as the detailed route, so it was stopped, and the pass
went on with ``ECO_REPAIR=0``, which keeps the routed database. The hold
misses are listed for sign-off below.

Sign-off
--------

``signoff run signoff/bse.toml -j 12 --record`` took 66 minutes. Its
verdict was SIGNOFF FAIL, since the pending list did not exist yet, with
these checks failing::

   FAIL  slack        36 of 42 items passed, 1813 s
         fail hold/func/SS: -0.016251 ns (at least 0), scan_in[1] to u_fft.u_twiddle_a.bank_write_data[30]$_DFFE_PP_/SI; 1 of 33482 endpoints miss
         fail hold/func/FF: -0.005094 ns (at least 0), scan_in[1] to u_fft.u_twiddle_a.bank_write_data[30]$_DFFE_PP_/SI; 1 of 33482 endpoints miss
   FAIL  clocks       14 of 16 items passed, 2725 s
         fail slew/func/TT: 71.534 ps (at most 60), u_fft.u_stage3.u_line.write_data[0][59]$_DFFE_PP_/CLK; 89 of 16071 pins over
   FAIL  ir           0 of 2 items passed, 3104 s
         fail drop/VDD: 7.52 % (at most 3), 52.6 mV at u_fft.u_stage4.u_line.g_macro[0].g_rf64.u_sram.u_macro (169.052, 16.08)
         fail drop/VSS: 6.9664 % (at most 3), 48.8 mV at u_fft.u_stage4.u_line.g_macro[0].g_rf64.u_sram.u_macro (169.052, 16.08)

The shift mode fails the same hold and slew items. With the three misses
on the pending list, ``signoff run signoff/bse.toml --only slack,clocks,ir``
on the same build read them as open::

   OPEN  slack        36 of 42 items passed, 1225 s
   OPEN  clocks       14 of 16 items passed, 1822 s
   OPEN  ir           0 of 2 items passed, 2728 s

In the full run everything else passed or had nothing to judge: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, power,
drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions and
goals; antenna, frozen, rebuilt, levels, faults and record are N/A (the
record was written by this run). The routing check ran the router's checker
afresh and found no marker, open or short.

- Hold. The one endpoint is the first flip-flop of chain 1, late on the
  twiddle A gate's tree. At SS its hold requirement is 447 ps, and the data
  from ``scan_in[1]`` arrives at 431 ps, counted from the 372 ps mean
  arrival at which the input budget starts. The flow repairs hold at FF only,
  and sign-off reads the worst miss at SS. The ECO stage saw it at FF
  (-11.8 ps with both corners loaded) and would have buffered it.
- Clock slew. 89 pins above 60 ps at TT are the flip-flops and macros on
  leaf nets that carry macro clock pins, and the registers at the far ends
  of the ``port_clk`` tree. runs/clock_slew_trial.rst has the change.
- IR drop. The drop is highest under the first and the middle M7 corridor,
  where no M7 strap lies and so no feed point, and the macros there (stage
  1 and stage 4 delay lines) draw their current through the M5 and M6
  straps from the corridor's edges. East of x = 200 um the drop stays under
  5 mV. Worst drop by 18 um column on VDD (mV), from the check's
  ``ir/VDD.voltage.csv``::

     x   0   18   36   54   72   90  108  126  144  162  180  198 ... 306
        5.2 17.0 39.7 44.6 34.1 14.5 13.3 19.1 42.9 52.6 30.8  4.9 ...  0.9

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS / TT / FF
     - +23.1 / +219.7 / +278.7 ps
   * - setup slack, ``shift`` at SS
     - +788.5 ps
   * - hold slack at SS / TT / FF, both modes
     - -16.3 / -7.5 / -5.1 ps
   * - clock latency, skew and port skew (``clk``, SS)
     - 401 ps mean, 126 ps, 48.5 ps
   * - clock-pin slew at TT
     - 71.5 ps
   * - power on the sustained workload at TT
     - 131.6 mW (macros 92.3, clock 11.6, leakage 2.6)
   * - static IR drop, VDD / VSS
     - 7.52% / 6.97%
   * - logic cells, placed cells, utilisation
     - 98,763, 113,268, 49.9%
   * - coverage of lines / branches, mutants caught
     - 99.2% / 98.1%, 93.3% and 90.0%

The rtl check notes that 349 of 50,044 compare points rest on 20,000
random cycles rather than a proof, all behind the registers that synthesis
renames. The DRC deck ran on 113 of the die's 561 windows, and 40,113
markers of 17 rules that stock blocks also break were not judged.

Project checks
--------------

``make signoff`` then ran the floorplan check and the project's checks on
the final database. All passed but the clock skew check::

   PASS scan_shift: 17 chains, 16051 scan flip-flops, lengths 94 to 998, 2004 shift clocks, every bit out as shifted in
   PASS xprop: 0 unknown of 998 samples of reg_ack, reg_irq and ch_tune_valid, inputs defined and unknown
   PASS slvt: 18736 SLVT of 113268 standard cells (16.5%), limit 25%, in build/flow/final.odb
   PASS m7_free: 4525 of 5083 M7 tracks free over the die height (89.02%), a third is 1694.3
   FAIL clock_skew: a port register is off the mean arrival by more than its limit (SS clk 62.0 of 50.0 ps, ...)

On a routed database the clock skew check called extract_parasitics, which
leaves the timer without wires, so its arrivals were 100 ps short of sign-off's (mean 305.7 ps at SS against
400.9 ps). It now reads the extraction back as SPEF (commit e8b1c5e), and
run by hand on the same database it agrees with sign-off's port skew::

   CORNER SS PASS clk 48.5 of 50.0 ps, reg_clk 2.5 of 200.0 ps
   CORNER TT PASS clk 34.7 of 50.0 ps, reg_clk 2.4 of 200.0 ps
   CORNER FF PASS clk 26.8 of 50.0 ps, reg_clk 2.4 of 200.0 ps

Next pass
---------

- Hold: repair hold at SS as well as FF before detailed route, so that the
  ECO stage has nothing to route.
- Clock slew: the clock tree change of clock_slew_trial.
- IR drop: more M5 and M6 under the corridors, where M7 can carry no
  supply.
- The port skew, 48.5 ps against 50 ps at SS, has little margin left.
