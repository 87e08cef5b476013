# Launeddas-BSE

Launeddas-BSE is the blind-scan spectrum engine of a satellite set-top
demodulator chip. It windows one of three complex sample streams (two
front-end half-bands at 1.0 GS/s, or the chip channelizer), runs a 2048-point
streaming radix-2^3 FFT at one sample per clock, averages 16-bit bin power
over 1 to 256 frames and searches the averaged spectrum for carriers. For each
carrier it retunes the channelizer and reads the symbol rate off the squared
envelope's spectral line. The host reads up to 256 candidates over a
request-and-acknowledge register port. The block is one flat level, `bse`, in
ASAP7 at a 1.0 GHz sample clock, with 18 SRAM macros.

![placed cells by unit, macros, M7 corridors and M7 supply straps of the closure run, without fill](doc/units.png)

The picture is drawn from the closure run's final DEF by `make
unit_picture`: macros in dark blue, cells coloured by unit, the nine M7
corridors hatched and the M7 supply straps between them.

The base design is not signed off. The closure run (`runs/closure_pass.rst`,
`make signoff THREADS=10` on the flow of commit 7275f61, RTL of commit
dd4d381) routed the block to GDS and ran the sign-off command in both
modes. 27 checks passed and one failed: `slack`, on a single hold path from
`scan_in[1]` to the first flip-flop of chain 1 (-23.8 ps at SS). The
verdict was SIGNOFF FAIL, since the pending list was empty when the run
started. That miss is now listed in `signoff/pending`. IR drop, clock-pin
slew and skew, which failed or lay near their limits in the first full pass
(`runs/first_pass.rst`), now pass with margin. The two revisions with ECO 1
and ECO 2 are specified, patched and tested at RTL; ECO 1 has been placed
and routed on the closure database by its round script, and neither
revision is signed off.

## Targets and results

Figures are from the sign-off run of the closure run, with extracted
parasitics, unless the row names another run.

| target (specification) | measured | run |
|---|---|---|
| 1.0 GHz setup at SS, both modes | met: worst setup slack +23.4 ps in `func` (+234.7 at TT, +283.4 at FF) | closure_pass, sign-off `slack` |
| hold at SS, TT and FF, both modes | missed: 1 of 33,482 endpoints, `scan_in[1]` to the first flip-flop of chain 1, -23.8 ps at SS, -15.6 ps at FF | closure_pass, sign-off `slack` |
| clock-pin slew at most 60 ps | met: 28.4 ps worst | closure_pass, sign-off `clocks` |
| clock skew (plan's target 110 ps at SS) | 102.2 ps at SS, mean latency 407 ps | closure_pass, sign-off `clocks` |
| port registers within 50 ps of the mean arrival (aim 40 ps) | limit met, aim missed: 44.6 ps at SS, 23.6 ps at FF | closure_pass, sign-off `clocks`, checks/clock_skew |
| accumulate keeps 150 ps for ECO 1 | met: +433.0 ps at SS on the routed, extracted database | closure_pass, checks/accumulate_slack |
| front-end inputs 350 ps, channelizer 500 ps, tune outputs 450 ps, register port 1.6 ns | met in the port budgets of the SDC | closure_pass, sign-off `sdc` and `slack` |
| about 50,000 cells; DATA_WIDTH 14 to 16 | 98,763 logic cells at 14, against the check's bar of 1.5 times the specification's 100,000 (150,000); the plan gives the reason for the size | closure_pass, sign-off `size` |
| one spectrum every 2,048 clocks | `bench_spectrum_cycles` 2048, no drops at N = 37 | closure_pass, sign-off `goals`, bench `+test=workload` |
| outline at most 53,600 um2; about 2:1, starting utilization 46% | 325.296 x 164.700 um = 53,576 um2, core 2.00:1, 46.0% | closure_pass, sign-off `goals`, floorplan check |
| signals on M1 to M7, a third of M7 free | routed on M2 to M7; 1,941 of 5,083 M7 tracks (38.2%) free in nine corridors, no M7 wire in a corridor | closure_pass, checks/m7_free, routing stage |
| SLVT at most 25% of cells | 16.5% (18,603 of 112,579 cells) | closure_pass, checks/slvt |
| static IR drop within 3% per rail | met: 0.98% on VDD, 1.07% on VSS | closure_pass, sign-off `ir` |
| DRC, LVS, antennas | DRC and LVS pass; the kit has no antenna rule and check_antennas finds nothing | closure_pass, sign-off `drc`, `lvs`, `antenna` |
| routing | no marker from the router's checker run afresh, no open or short; 542,027 um of wire | closure_pass, sign-off `routing` |
| power on the sustained workload | 131.6 mW at TT (macros 92.3, clock 11.7, leakage 2.6) | closure_pass, sign-off `power` |

## Status

Closed:

- the specification, interface and review table; the bit-exact model and
  its generated cases; the whole RTL at full size with all 18 macros;
- the testbench (ten runs, all pass) with mutants (100% of the general
  draw and 90% of the control draw caught) and coverage (99.2% of lines,
  98.1% of branches), all in CI. Of the two control survivors, one is
  proved unobservable and the other is proved so at the W8 rotator, with
  the argument for the units behind it written in the plan, not proved
  (`make proofs`, `runs/mutant_survivors.rst`);
- constraints for `func` and `shift`; the flow from synthesis through scan
  stitching, clock trees, global and detailed route, fill and GDS, run by
  `make signoff`, with a stage time log;
- the closure of the first pass's IR drop (nine M7 corridors with supply
  straps between them, a denser macro grid), clock-pin slew and skew;
- the project's checks, all passing on the closure run's final database:
  scan shift, four-state reset, SLVT share, M7 tracks, port-register skew
  and insertion delay, accumulate slack, and the floorplan check;
- the hand-off views of the base (`make handoff`: GDS, LEF abstract,
  netlist, SPEF, Liberty at SS, TT and FF for each mode, each written in a
  session of its own, and a standalone SDC for each mode), and the
  integration notes in `doc/integration.rst`;
- ECO 1 and ECO 2 in the plan, interface and model, their patches in
  `eco/` and the revision benches, mutants and coverage
  (`runs/eco_benches.rst`).

Open:

- hold on one scan input path (`signoff/pending`). The ECO stage's repair
  (one buffer) was tried and left out, because its detailed route of the
  whole block stuck at 399 markers and stopped on DRT-1231
  (`runs/eco_stage_repair.rst`). The global route stage now repairs the
  scan inputs with 40 ps more margin (`runs/scan_input_hold.rst`), judged
  at global route only, so `make signoff` from this commit starts again
  from global route and its result is not yet known;
- the port registers sit 44.6 ps from the mean arrival at SS, within the
  50 ps limit but above the 40 ps aimed at;
- the revisions. The ECO round scripts (`eco/eco.mk`, `flow/scripts/eco_*`)
  ran ECO 1 on the closure run's routed database: 459 cells added, none
  moved, the changed nets routed alone to no marker (`runs/eco1_round.rst`).
  Its extracted timing, project checks, sign-off and hand-off views, and all
  of ECO 2, are still to run, and `make signoff` does not build the
  revisions yet. There is no release.

Nothing is signed off: the only sign-off is a SIGNOFF PASS of
`signoff run signoff/bse.toml`.

## RTL freeze

The RTL is frozen from commit dd4d381, on which every figure above was
built. From there on an RTL change needs a reason from a report, a review or
a failing test, and its commit names it. The revisions change the RTL only
through the patches in `eco/`, applied to a copy of the tree.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage, mutants and proofs beside the flow through global placement, then the floorplan check and `signoff --early` on the placed database, each part with its own log in `build/ci/` and a summary at the end |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `make droute` | scan stitching, clock trees, global and detailed route after `make place` |
| `make signoff` | the base's flow to GDS, then `signoff run` with the project's checks and hand-off views for each of `bse`, `bse_eco1` and `bse_eco2`, each revision's round building beside the sign-off of the one before; a summary at the end fails on any part that failed or did not run. `ECO_THREADS` (4) sets the rounds' threads, `ECO_REPAIR=0` keeps the routed database in the ECO stage, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of all three revisions into `build/handoff/` |
| `make checks`, `make check` | the project's own checks on the latest database, and the floorplan check |
| `make proofs` | the SymbiYosys proofs that two mutants are equivalent |
| `make handoff` | the hand-off views of the base into `build/handoff/bse/` (`handoff_eco1`, `handoff_eco2` for the revisions, after their layouts) |
| `make unit_picture` | the picture above, from the final DEF |
| `make power_sources` | writes the IR feed points of `signoff/bse_power.toml` from the power grid |
| `make eco1_tree`, `eco1_bench`, `eco1_function` | the patched copy of the tree for ECO 1 and its bench, mutants and coverage through `signoff` (`eco2_*` for ECO 1 and ECO 2) |
| `make eco1_layout`, `eco1_checks`, `eco1_signoff` | the ECO 1 round on the base's routed database to GDS, its project checks, and its sign-off in the patched copy (`eco2_*` on ECO 1's database) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model (`--check` compares, `--revision eco1` or `eco2` for the revisions) |

`flow/scripts/ir_estimate.tcl` estimates the static drop of a stage's
database before routing, from the instance powers of a sign-off power run
(`IR_STAGE`, `IR_POWER`, `IR_OUT` and `IR_SOURCES` in the environment; see
`runs/ir_grid.rst`).

A stage runs again only when the content of its inputs changes. The
closure run took 2 h 44 min at 10 threads without the failed ECO repair:
91.5 min from synthesis to the routed database (58 min of it in detailed
route, with 38.3 GB of memory at its peak), 4 min of extraction, 21 min to
the GDS and views, and 55 min of sign-off with the project's checks and the
hand-off views beside it. `build/flow/times.log` records each stage.

Tools that the project needs: the `signoff` command (sign-off of every check;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy. `.ci/run` installs what is missing and calls `make ci`.
SciPy is needed only by the solver in `runs/ir_grid/`, which no build or
test runs.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural models of the five SRAM kinds |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings, our own Tcl stages and the hand-off |
| `checks/` | the project's own checks and proofs |
| `eco/` | the patches of ECO 1 and ECO 2 and their make file |
| `signoff/` | sign-off configurations of the three revisions, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table and a record of each run that decided something |

The figures above come from the closure run on the flow of commit 7275f61;
the records, this file and the pending list were written after it. Later
commits change the global route stage (the scan inputs' hold margin) and
add the ECO round scripts, neither of which has been through a full run.
