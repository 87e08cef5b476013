Runs
====

Setup figures are at SS in the functional mode with the OCV derates and the
uncertainty. Hold, DRC and overflow wait for the clock tree and routing
where a cell reads "not run". Area is the standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC count
     - area (um2)
   * - synthesis_first, first RTL snapshot
     - synthesis
     - +42 (ideal, no wires)
     - 0
     - not run
     - not run
     - not run
     - 22,124
   * - synthesis_first, second RTL snapshot
     - synthesis
     - -18.7 (ideal, no wires)
     - -105.6
     - not run
     - not run
     - not run
     - 22,098
   * - synthesis_first, third snapshot
     - synthesis
     - +10.7 (ideal, no wires)
     - 0
     - not run
     - not run
     - not run
     - 22,272
   * - global_place_timing_driven
     - global placement, stopped after 20 min
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - place_first, development run
     - detailed placement
     - -343.0
     - -247,322
     - not run
     - not read (report incomplete)
     - not run
     - 23,791
   * - scan_synchronizer_stages
     - global placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - place_first
     - detailed placement, global route
     - -738.9
     - -567,566
     - not run
     - 0
     - not run
     - 24,049
   * - synthesis_hierarchical
     - detailed placement
     - -405.5
     - -102,688
     - not run
     - not read
     - not run
     - 25,299
   * - place_timing_driven
     - detailed placement, global route
     - -15.2
     - -168.8
     - not run
     - 0
     - not run
     - 25,119
   * - place_dw14
     - detailed placement, global route
     - -65.7
     - -2,151.6
     - +12.3 (ideal clocks)
     - 0
     - not run
     - 24,088
   * - place_gate
     - detailed placement, global route
     - +32.6 (worst slack)
     - 0
     - +12.3 (ideal clocks)
     - 0
     - not run
     - 24,384
   * - ci_clean_checkout
     - global placement (CI)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - cts_gate
     - clock tree, repair
     - +2.41
     - 0
     - +7.47 (FF, estimated wires)
     - not run
     - not run
     - 25,676
   * - groute_gate
     - global route, repair
     - -7.65
     - -10.4
     - +15.01 (FF, global route)
     - 0
     - not run
     - 25,697
   * - clock_slew_trial
     - clock tree, repair (trial of the stage)
     - +2.41
     - 0
     - +11.61 (FF, estimated wires)
     - not run
     - not run
     - 25,615
   * - first_pass
     - GDS and sign-off, both modes
     - +23.1 (extracted, sign-off)
     - 0
     - -16.3 at SS, -5.1 at FF (one endpoint)
     - 0
     - 0 router markers; DRC passes
     - 25,697
   * - ir_grid, nine corridors and the new grid
     - detailed placement (scratch copy), IR estimate
     - +32.6 (worst slack)
     - 0
     - not run
     - not run
     - not run
     - 24,384
   * - clock_skew_sources, three tree trials
     - clock tree, repair (trials of the stage)
     - +2.41 to -7.45 before repair
     - 0
     - +11.61 (SS, TT and FF, estimated wires)
     - not run
     - not run
     - 25,616
   * - ci_parallel
     - global placement (CI), four cores
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - closure_pass, ECO stage repair (eco_stage_repair)
     - ECO stage, detailed route of one hold buffer stopped (DRT-1231)
     - +23.44 (extracted, before repair)
     - 0
     - -19.41 before, +5.36 after repair (SS, TT and FF in one session)
     - 0
     - 399 router markers after passes 0 and 1
     - not read
   * - closure_pass, nine corridors, macro clock buffers, hold at three corners
     - sign-off (SIGNOFF FAIL on hold alone)
     - +23.4 (sign-off)
     - 0
     - -23.8 at SS, 1 endpoint (sign-off)
     - 0
     - 0 router markers; DRC passes
     - 25,381
   * - scan_input_hold, scan inputs repaired at -40 ps
     - global route (scratch copy, two threads)
     - -10.47 (global route estimate)
     - not read
     - +15.02; scan_in[1] +115.8 at SS with placement parasitics
     - 0
     - not run
     - not read
   * - eco1_round, second run of the ECO 1 round
     - route of the changed nets (scratch session), not finished
     - +7.0 (placement parasitics)
     - not read
     - -46.1 (placement parasitics)
     - not run
     - 0 router markers on the changed nets
     - not read
   * - eco_stage_repair, repair routed in a scratch session
     - ECO stage and finish on a copy of the closure run's routed database
     - +23.44 (extracted, OpenROAD)
     - 0
     - -19.41 before, +5.19 after (SS, TT and FF in one session)
     - 0
     - 1, then 0 router markers on the 4 changed nets
     - not read
   * - closure_signoff, closure run 2 with the scan inputs' hold margin
     - sign-off (SIGNOFF PASS)
     - +18.3 (sign-off)
     - 0
     - +11.9 at SS, +4.4 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - 25,382
   * - closure_signoff, release run of closure run 2
     - sign-off with the release bars (SIGNOFF PASS)
     - +18.3 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - 25,382
   * - eco1_round and eco_signoff, ECO 1 on closure run 2
     - sign-off of bse_eco1 (SIGNOFF FAIL: rtl, routing, drc)
     - +17.4 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 86 router markers, 27 DRC markers in sampled windows
     - 25,408
   * - eco2_round and eco_signoff, ECO 2 on ECO 1
     - sign-off of bse_eco2 (SIGNOFF FAIL: routing, drc)
     - +4.7 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 258 router markers, 105 DRC markers in sampled windows
     - 25,422
   * - eco_signoff, both revisions again with the pending rows
     - sign-off of bse_eco1 and bse_eco2 (SIGNOFF OPEN each)
     - +17.4 and +4.7 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 86 and 258 router markers, listed as open
     - 25,408 and 25,422
   * - clean_build, make signoff of 4fd8cf7 from an empty build folder
     - sign-off of bse (SIGNOFF PASS, 28 passed; release bars passed, 29)
     - +18.3 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - 25,382
   * - eco_signoff, fifth trial: bse_eco1 with metal patches and routes by hand
     - trial sign-off of bse_eco1 (SIGNOFF FAIL: routing, 1 marker; rtl open)
     - +18.8 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 1 router marker; DRC passes
     - 25,408
   * - eco_signoff, clearing step: bse_eco1 rebuilt and signed off in the second clean build's folder
     - sign-off of bse_eco1 (SIGNOFF OPEN, 27 passed; open: rtl, tool row)
     - +18.5 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,951
   * - clean_build, release build: make signoff from an empty build folder (cb36319 to 35318d9), base
     - sign-off of bse (SIGNOFF PASS, 28 passed; release bars passed, 29)
     - +18.3 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,925
   * - clean_build and eco_signoff, release build: bse_eco1 with held neighbours in the clearing
     - sign-off of bse_eco1 (SIGNOFF OPEN, 27 passed; open: rtl, tool row)
     - +18.5 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 104 to 0 router markers in the clearing; sign-off routing and DRC pass
     - cell area 15,951
   * - clean_build and eco_signoff, release build: bse_eco2 with held neighbours in the clearing
     - sign-off of bse_eco2 (SIGNOFF PASS, 28 passed)
     - +6.1 (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 252 to 0 router markers in the clearing; sign-off routing and DRC pass
     - cell area 15,965
   * - rtl_match, trial of the synthesis fix (b364078), base to placement
     - placement; rtl check only (pass, 0 unmatched, 72 points on random cycles)
     - +4.5 (placement, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - cell area 24,461 (synthesis report)
   * - rebuild_rtl_names: make signoff from an empty build folder (69e9c3f), base
     - sign-off of bse (SIGNOFF FAIL, 25 passed; failed: clocks, electrical, goals)
     - +1.1 (sign-off)
     - 0
     - +2.7 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 16,065
   * - rebuild_rtl_names, ECO stage of a67c9ce on a copy of that routed database
     - ECO stage and finish; no sign-off
     - +1.12 (OpenROAD, extracted)
     - 0
     - +4.11 (OpenROAD, extracted)
     - 0
     - 10 nets routed again, no marker in the scratch route
     - not read
   * - release_1_1_fixes, ECO 2 repair step on 69e9c3f's cleared layout (vt swaps only)
     - repair, scratch route and finish; sign-off frozen, slack, clocks, electrical, routing, lvs
     - +1.55 (OpenROAD, extracted)
     - 0
     - +3.96 (OpenROAD, extracted)
     - 0
     - 64 rule markers at sign-off before clearing; 0 on counted nets after the clearing passes
     - not read
   * - release_1_1_fixes, make signoff of 33e4c02 from an empty folder (stopped after the ECO stage)
     - ECO stage after detailed route; no finish, no sign-off
     - +27.24 (OpenROAD, extracted, before the ECO stage)
     - 0
     - +1.45 (OpenROAD, extracted, before the ECO stage)
     - 0
     - detailed route 0 violations; 12 nets routed again by the ECO stage
     - not read
   * - wire_length, 5e32c95 (release 1.0) from an empty folder to global route, 3 threads
     - global route; no detailed route
     - -10.47 (OpenROAD, estimated wires)
     - not read
     - +15.02 (OpenROAD, estimated wires)
     - 0
     - not run
     - not read
   * - release_1_1_build, make signoff of 0a5d689 from an empty folder: base
     - sign-off, SIGNOFF PASS (28), release bars passed (29)
     - +27.2 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,990
   * - release_1_1_build, same build: ECO 1 round
     - sign-off, SIGNOFF FAIL (routing, lvs, parasitics: 2 nets open after the repair step's swap)
     - not read
     - not read
     - not read
     - 0
     - 0 markers on counted nets after clearing; 2 opens
     - not read
   * - release_1_1_build, same build with 4423df8's repair step: bse_eco1 and bse_eco2
     - sign-off, SIGNOFF PASS (28) for both; no release run
     - +0.8 (bse_eco1), +10.4 (bse_eco2) (sign-off)
     - 0
     - +6.5 and +5.1 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - not read
   * - release_1_1, make signoff of 5aca4a6 from an empty folder (build for release 1.1): base
     - sign-off, SIGNOFF PASS (28), release bars passed (29)
     - +27.2 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,990
   * - release_1_1, same build: bse_eco1
     - sign-off, SIGNOFF PASS (28), release bars failed (rtl) beside bse_eco2's release run, passed (29) alone
     - +0.8 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 16,010
   * - release_1_1, same build: bse_eco2
     - sign-off, SIGNOFF PASS (28), release bars failed (rtl) beside bse_eco1's release run, passed (29) alone
     - +10.4 (sign-off)
     - 0
     - +5.1 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 16,025
   * - repair_restore, trial of the repair step that keeps swapped nets' wires, on the build of 5aca4a6: bse_eco1
     - sign-off, SIGNOFF PASS (29)
     - +10.6 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 16,010
   * - repair_restore, same trial, ECO 2 round again on its bse_eco1: bse_eco2
     - sign-off, SIGNOFF PASS (29)
     - +12.3 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 16,025
   * - abort_candidates, build of 049bb66 resumed at 6648359 (the ABORT fix): bse
     - sign-off, SIGNOFF PASS (28)
     - +24.3 (sign-off)
     - 0
     - +2.8 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,964
   * - abort_candidates, same build taken on at 65b46c8: bse_eco1
     - sign-off, SIGNOFF PASS (28) alone; SIGNOFF FAIL (27; rtl) twice beside the ECO 2 round
     - +23.9 (sign-off)
     - 0
     - +2.8 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,984
   * - abort_candidates, same build taken on at 65b46c8: bse_eco2
     - sign-off, SIGNOFF PASS (28)
     - +26.2 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - cell area 15,999
