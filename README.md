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

![placed cells by unit with each FFT stage in its own shade, labelled macros, M7 corridors and M7 supply straps of the base of the build of 0a5d689, without fill](doc/units.png)

The picture is drawn by `flow/scripts/unit_picture.py` (`make
unit_picture`) from the base's final DEF of the build of commit 0a5d689,
whose base is signed off. Cells are coloured by unit, and
the eleven FFT stages (S1 to S11) alternate light and dark shades from cyan
to violet, each with the rotator or the multiplier that follows it. Samples
enter at the west edge, run through stages 1 to 5 along the south edge
beside their delay-line macros, come back through stages 6 to 11 in the
middle of the die and reach the averager and the search to the east. Every
macro is labelled, a delay-line macro by its stage and framed in the stage's
shade. The nine M7 corridors are hatched, with the M7 supply straps between
them.

## Since release 1.0

Release 1.0 (commit 5e32c95) is the latest release. To rebuild it, check
out that commit and run `make signoff THREADS=10` from an empty build
folder. Release 1.1 is not declared: no build of one commit has yet signed
off all three revisions.

In release 1.0 the `rtl` check matched no flip-flop to 8 RTL registers,
the top bits of FFT multiplier A's aligned sum, and stopped on them in
`bse_eco1`. Synthesis read the RTL's unpacked register arrays as memories,
widened them and named their flip-flops by the flat bit of a widened word
(`runs/rtl_match.rst`). The flow now maps those arrays to one register per
word before synthesis, every flip-flop keeps its RTL name, the
`[[retimed]]` lists are gone, and `bse_eco1`'s `rtl` row is out of
`signoff/pending`. That netlist's first layout (commit 69e9c3f) signed off
no revision (`runs/rebuild_rtl_names.rst`); the fixes that followed are in
`runs/release_1_1_fixes.rst`.

### The build of 0a5d689

`make signoff THREADS=10 SIGNOFF_ARGS=--record` of commit 0a5d689 ran from
an empty build folder in a fresh clone (`runs/release_1_1_build.rst`):

| revision | verdict | release bars |
|---|---|---|
| `bse` | **SIGNOFF PASS**, 28 passed; every project check passed | **passed**: `--release`, 29 passed |
| `bse_eco1` | SIGNOFF FAIL, 25 passed; failed: `routing`, `lvs`, `parasitics` (2 nets open); with 4423df8's repair script on the same build, SIGNOFF PASS, 28 passed | not run |
| `bse_eco2` | not run: its round's route was killed for memory; with 4423df8's repair script on the same build, SIGNOFF PASS, 28 passed | not run |

The base of that commit is signed off and passes the release bars; it is
not released, since its revisions are not. Against release 1.0 (sign-off
figures of both builds; written by `flow/scripts/release_table.py` on the build's folder):

| figure (build of 0a5d689; revisions with 4423df8's repair step) | `bse` 1.0 | `bse` 0a5d689 + 4423df8 repair | `bse_eco1` 1.0 | `bse_eco1` 0a5d689 + 4423df8 repair | `bse_eco2` 1.0 | `bse_eco2` 0a5d689 + 4423df8 repair |
|---|---|---|---|---|---|---|
| verdict | PASS, 28 passed; release bars 29 | PASS, 28 passed | OPEN, 27 passed (rtl); no release run | PASS, 28 passed | PASS, 28 passed; release bars 29 | PASS, 28 passed |
| synthesis cells / placed cells | 105,811 / 112,593 | 106,278 / 113,088 | 105,751 / not recorded | 106,353 / 113,286 | 105,591 / not recorded | 106,656 / 113,392 |
| setup at SS / TT / FF (ps) | +18.3 / +234.7 / +282.2 | +27.2 / +235.7 / +282.9 | +18.5 / not recorded | +0.8 / +234.6 / +283.1 | +6.1 / not recorded | +10.4 / +234.7 / +282.7 |
| hold at SS / TT / FF (ps) | +11.9 / +10.9 / +4.4 | +19.1 / +16.2 / +6.3 | not recorded / +4.4 at FF | +20.4 / +16.5 / +6.5 | not recorded / +4.4 at FF | +20.3 / +16.4 / +5.1 |
| clock skew at SS, mean latency (ps) | 102.2, 406.8 | 81.8, 403.2 | not recorded | 81.8, 403.4 | not recorded | 82.0, 403.8 |
| port registers from the mean at SS (ps) | 44.4 | 44.3 | 44.0 to 44.4 | 44.0 | 44.0 to 44.4 | 43.7 |
| worst clock-pin slew at TT (ps) | 28.4 | 30.6 | not recorded | 30.6 | not recorded | 31.7 |
| IR drop VDD / VSS | 0.98% / 1.07% | 0.98% / 1.09% | not recorded | 0.98% / 1.09% | not recorded | 0.98% / 1.09% |
| power at TT (mW) | 131.6 | 131.7 | 131.7 | 131.7 | 131.7 | 131.7 |
| wire (um) | 542,068 | 549,413 | 545,577 | 552,282 | 549,949 | 556,859 |
| accumulate slack at SS (ps) | +433.2 | +352.1 | +61.3 | +100.3 | +60.2 | +97.4 |
| cells added / moved / removed (round and repair) | ECO stage: nothing to repair | ECO stage: 3 / 0 / 0, 0 Vt swaps | 459 / 0 / 215 (sign-off's added or moved: 459) | 387 / 0 / 189; repair 0 / 0 / 0, 1 Vt swaps; sign-off's added or moved: 387 | 238 / 0 / 142 (sign-off's added or moved: 238) | 251 / 0 / 148; repair 3 / 0 / 0, 57 Vt swaps; sign-off's added or moved: 254 |
| router markers: clearing / sign-off | none / 0 | 6 to 0 in 3 passes / 0 | 104 to 0 / 0 | 111 to 0 in 4 passes; repair 2 to 0 in 2 passes / 0 | 252 to 0 / 0 | 242 to 0 in 8 passes; repair 7 to 0 in 2 passes / 0 |

Setup gained 8.9 ps at SS and hold 1.9 ps at FF over release 1.0, from the
repair margins of the tree and global route stages; skew fell by 20 ps
after the tree stage moved registers off trunk nets. The accumulate's
slack fell by 81 ps, to +352.1 ps against its 150 ps reserve, with the
netlist of the RTL's register names (69e9c3f: +356.0 ps); we have not
traced that path's change. Wire is 1.4% longer than release 1.0's; the
13% of 69e9c3f came in at that build's tree and global route stages, not
from the netlist (`runs/wire_length.rst`). The port registers are still
44.3 ps from the mean, within the 50 ps limit and above the 40 ps aimed at.

`bse_eco1` failed because its round's repair step swapped one buffer's
threshold voltage, `repair_timing` removed the wires of the buffer's two
nets, and the step, taking a swap to keep its wires, routed nothing.
Commit 4423df8 routes every signal net left without wires after the
repair. `bse_eco2`'s route (14.8 GB) was killed when the base's release
run ran beside it and `bse_eco1`'s sign-off; `make release` now runs the
release bars after `make signoff` has ended. With 4423df8's repair script
in the same clone, ECO 1's repair routed the two nets and its clearing
took 2 markers to 0, and `bse_eco1`'s sign-off then gave **SIGNOFF PASS**,
28 passed, with `rtl` passing and every register matched (table above,
`bse_eco1` column). Its setup margin is +0.8 ps at SS, on a path of
ECO 1's new accumulate logic (release 1.0: +18.5 ps). That is a trial in
a clone whose working tree held 4423df8's script on 0a5d689, not a
release build. ECO 2's round then ran on that ECO 1 in the same clone
(clearing 242 markers to 0 in 8 passes; repair from setup -22.03 ps by 57
threshold voltage swaps and 3 hold buffers, 23 nets routed, 7 markers
cleared) and `bse_eco2` gave **SIGNOFF PASS**, 28 passed, setup +10.4 ps
at SS, hold +5.1 ps at FF. So all three revisions signed off on one
layout chain, but not in one build of one commit: that build is the next
step, with `make release` after it.

## Release 1.0

Release 1.0 is declared from the `make signoff THREADS=10
SIGNOFF_ARGS=--record` that built all three revisions from an empty build
folder in a fresh clone, started at commit cb36319 and ended at commit
35318d9 (the clone moved forward three times while it ran, each time
before the first stage whose inputs changed; `runs/clean_build.rst`,
section "Third build from an empty folder: release 1.0"). Every figure of
this file's tables comes from that build unless a row names another.

| revision | verdict | release bars | hand-off views |
|---|---|---|---|
| `bse` (base) | **SIGNOFF PASS**, 28 passed | passed: `--release`, 29 passed | `build/handoff/bse` |
| `bse_eco1` (ECO 1) | SIGNOFF OPEN, 27 passed; **not signed off** | not run | `build/handoff/bse_eco1` |
| `bse_eco2` (ECO 1 and ECO 2) | **SIGNOFF PASS**, 28 passed | passed: `--release`, 29 passed (`lock` not applicable in the patched copy) | `build/handoff/bse_eco2` |

`bse_eco1` is not signed off. Its one miss, from `signoff/pending`:
`bse_eco1:rtl:run`, with a `tool:` reason. The `rtl` check stops with
"nothing behind [[retimed]] changed in the random cycles" because the 8
compare points that its proof leaves to random cycles (the top bits of an
FFT multiplier's sum, which no ECO touches) never toggle. It stopped the same
way in this build, after being retried. The stand-in is
`flow/scripts/eco_cones.py`. It finds the base's netlist and `bse_eco1`'s
identical in structure at every end point except the 48 accumulate sums, and
`equiv` and the gate-level bench cover those (`runs/eco_signoff.rst`). Every
other check of `bse_eco1` passes, `routing` and `drc` among them.
`bse_eco2` carries ECO 1 as well and is signed off. The base ships if the
ECOs are declined.

## Base: targets and results

These are release 1.0's figures (commit 5e32c95). They are from the
sign-off of the release build (`runs/clean_build.rst`),
with extracted parasitics, unless the row names another source. The clean
build of commit 4fd8cf7, the second clean build and closure run 2 gave the
same figures.

| target (specification) | measured | source |
|---|---|---|
| 1.0 GHz setup at SS, both modes | met: +18.3 ps in `func` (+234.7 at TT, +282.2 at FF) | sign-off `slack` |
| hold at SS, TT and FF, both modes | met: +11.9 ps at SS, +10.9 at TT, +4.4 at FF | sign-off `slack` |
| clock-pin slew at most 60 ps | met: 28.4 ps worst | sign-off `clocks` |
| clock skew (plan's target 110 ps at SS) | 102.2 ps at SS, mean latency 406.8 ps | sign-off `clocks` |
| port registers within 50 ps of the mean arrival (aim 40 ps) | limit met, aim missed: 44.4 ps at SS, 23.5 ps at FF | sign-off `clocks`, checks/clock_skew |
| accumulate keeps 150 ps for ECO 1 | met: +433.2 ps at SS | checks/accumulate_slack |
| front-end inputs 350 ps, channelizer 500 ps, tune outputs 450 ps, register port 1.6 ns | met in the port budgets of the SDC | sign-off `sdc` and `slack` |
| about 50,000 cells; DATA_WIDTH 14 to 16 | 98,763 logic cells at 14, against the check's bar of 1.5 times the specification's 100,000 (150,000); the plan gives the reason for the size | sign-off `size` |
| one spectrum every 2,048 clocks | `bench_spectrum_cycles` 2048, no drops at N = 37 | sign-off `goals`, bench `+test=workload` |
| outline at most 53,600 um2; about 2:1, starting utilization 46% | 325.296 x 164.700 um = 53,576 um2, core 2.00:1, 46.0% | sign-off `goals`, floorplan check |
| signals on M1 to M7, a third of M7 free | routed on M2 to M7; 1,941 of 5,083 M7 tracks (38.2%) free in nine corridors, no M7 wire in a corridor | checks/m7_free, routing stage |
| SLVT at most 25% of cells | 16.5% (18,603 of 112,593 cells) | checks/slvt |
| static IR drop within 3% per rail | met: 0.98% on VDD, 1.07% on VSS | sign-off `ir` |
| DRC, LVS, antennas | DRC and LVS pass; the kit has no antenna rule and check_antennas finds nothing | sign-off `drc`, `lvs`, `antenna` |
| routing | no marker from the router's checker run afresh, no open or short; 542,068 um of wire | sign-off `routing` |
| power on the sustained workload | 131.6 mW at TT (macros 92.3, clock 11.7, leakage 2.6) | sign-off `power` |

## Revisions

Release 1.0's figures. All three layouts come from the release build, and each revision was signed
off in its patched copy of the tree (`runs/eco1_round.rst`,
`runs/eco2_round.rst`, `runs/eco_signoff.rst`, `runs/clean_build.rst`).

| figure | `bse` | `bse_eco1` | `bse_eco2` |
|---|---|---|---|
| verdict | SIGNOFF PASS, release bars passed | SIGNOFF OPEN: `rtl` (tool row) | SIGNOFF PASS |
| checks passed | 28 (29 with the record) | 27 | 28 |
| cells added / moved by the round | | 459 / 0 (215 removed) | 238 / 0 (142 removed) |
| setup at SS / hold at FF (ps) | +18.3 / +4.4 | +18.5 / +4.4 | +6.1 / +4.4 |
| accumulate from the read registers at SS (ps) | +433.2 | +61.3 | +60.2 |
| router markers after the round's clearing step | | 104 to 0 in 9 passes | 252 to 0 in 9 passes |
| router markers (sign-off `routing`) | 0 | 0 | 0 |
| wire (um) | 542,068 | 545,577 | 549,949 |
| power at TT (mW) | 131.6 | 131.7 | 131.7 |
| scan chains | 17, 94 to 998 | 17, 94 to 998 | 17, 94 to 1,006 |

Each round routes its changed nets in a scratch session where every other
net is special wiring, and the router does not apply the LEF58 corner and
end-of-line rules to special wiring. The markers this leaves beside held
wires are cleared by the round's clearing step, which alternates metal
patches with routes under blockages. From commit dce4827 those routes also
take along the held signal neighbours of a marker that has survived a route.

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
  stitching, clock trees, global and detailed route, an ECO stage that
  routes its repairs in a scratch session, fill and GDS;
- the closure of the base: IR drop, clock-pin slew and skew in the closure
  run, and hold in closure run 2, which the global route stage reached by
  repairing the scan inputs with 40 ps more margin
  (`runs/scan_input_hold.rst`); SIGNOFF PASS for `bse` and every project
  check passing, from an empty build folder in three builds, the last
  of them the release build, whose release run also passed the release
  bars (`runs/clean_build.rst`);
- `bse_eco2` (ECO 1 and ECO 2 together) signed off in the release build
  (SIGNOFF PASS, 28 passed), after its round's clearing step took 252
  router markers to 0;
- release 1.0, declared above, with `bse_eco1` listed as not signed off;
- the cause of the `rtl` check's 8 unmatched registers, recorded with the
  tools' lines (`runs/rtl_match.rst`), and its fix in synthesis: in the
  base of the build of 0a5d689 every RTL register has a flip-flop of its
  name, no `[[retimed]]` list is needed and 72 compare points rest on
  random cycles, all of them bits of the delay lines' `write_data` in FFT
  stages 1 to 5 (32, 16, 8, 8 and 8 bits; `rtl/points.txt` of the base's
  sign-off); whether the random cycles move each of them was not read;
- the base of the netlist with the RTL's register names: SIGNOFF PASS
  and the release bars passed in the build of 0a5d689 from an empty
  folder, with setup +27.2 ps at SS, hold +6.3 ps at FF, skew 81.8 ps and
  clock-pin slew 30.6 ps (above; `runs/release_1_1_build.rst`);
- the 13% longer wire of 69e9c3f: not from the netlist, which places
  within 0.3% of release 1.0's; in 0a5d689 the routed wire is 1.4% over
  release 1.0's (`runs/wire_length.rst`);
- the hand-off views of all three revisions (`make views`: GDS, LEF
  abstract, netlist, SPEF, Liberty at SS, TT and FF for each mode, each
  written in a session of its own, and a standalone SDC for each mode), and
  the integration notes in `doc/integration.rst`;
- ECO 1 and ECO 2 in the plan, interface and model, their patches in
  `eco/`, the revision benches, mutants and coverage
  (`runs/eco_benches.rst`), and the round scripts, run by `make signoff` on
  the signed-off base: each within 500 cells, no cell moved, every changed
  net routed, the revision's project checks passing (scan shift with the
  new chains, four-state reset, accumulate slack, SLVT, M7, port skew).

Open:

- release 1.1: no build of one commit has signed off all three revisions
  with the current flow. The next step is `make signoff THREADS=10
  SIGNOFF_ARGS=--record` of the current commit from an empty folder with
  nothing beside it, then `make release`;
- `bse_eco1` and `bse_eco2` with the RTL's register names: in the build of
  0a5d689 `bse_eco1` failed on two nets that its repair step left open,
  and `bse_eco2` was not built (above). With the fix (4423df8) on that
  build, `bse_eco1` and `bse_eco2` both signed off
  (`runs/release_1_1_build.rst`); neither has run in a build from an empty
  folder with the fix, and neither had a release run;
- `bse_eco1`'s setup margin: +0.8 ps at SS on ECO 1's accumulate logic
  (`u_average.shift[2]` to `write_low[5]`), where its repair step aims at
  10 ps with threshold voltage swaps alone and made one; release 1.0 had
  +18.5 ps. Not yet looked into;
- the accumulate's slack fell from +433.2 to +352.1 ps in the base with
  the new netlist, above its 150 ps reserve; the path's change is not
  traced;
- the ECO 1 clearing step of 69e9c3f left 12 router markers and did not
  converge; in 0a5d689 the same step reached 0 markers in 4 passes, which
  shows that the step can converge, not that the oscillation is gone;
- the port registers of `clk` sit 44.3 ps from the mean arrival at SS in
  the base of 0a5d689 (44.4 in release 1.0), within the 50 ps limit but
  above the 40 ps aimed at; the ECO stage's estimate after its port
  subtree buffer was 35.7 ps, so the estimate and sign-off differ by
  about 9 ps there;
- in release 1.0, `bse_eco1` is not signed off, on its `rtl` row (cause
  above), and the release build moved from cb36319 to 35318d9 while it
  ran (`runs/clean_build.rst`); `bse_eco2`'s setup (+6.1 ps) and hold at
  FF (+4.4 ps) are thin margins there.

Only a SIGNOFF PASS of `signoff run signoff/NAME.toml` counts as signed off.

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
| `make signoff` | the base's flow to GDS, then `signoff run` with the project's checks and hand-off views for each of `bse`, `bse_eco1` and `bse_eco2`, each revision's round building beside the sign-off of the one before; a summary at the end fails on any part that failed or did not run. `ECO_THREADS` (7) sets the rounds' threads and `SIDE_JOBS` (6) the jobs of the sign-off beside a round, `ECO_REPAIR=0` keeps the routed database in the ECO stage, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | after `make signoff` with `--record`: each revision's sign-off again with the release bars (`--release`), the three side by side on `RELEASE_JOBS` (5) cores each; fails unless all three give SIGNOFF PASS |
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

A stage runs again only when the content of its inputs changes, and
`build/flow/times.log` records each stage. In the build of 0a5d689 at 10
threads (`runs/release_1_1_build.rst`) the base took 96.9 min from
synthesis to GDS, of which 44.4 was detailed route (37.8 GB at its peak in
the partial build of 33e4c02) and 15.5 the ECO stage with its clearing;
the ECO 1 round took 48.3 min on 7 threads beside the base's sign-off
(48.3 min). The ECO 2 round's route needs about 15 GB: no release run or
other heavy job may run beside the rounds. In release 1.0's build
(`runs/clean_build.rst`) the base took 68.1 min and the whole command
about 3.9 h.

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

The figures of "Since release 1.0" come from the build of commit 0a5d689
from an empty folder and the trial of commit 4423df8's repair script on it
(`runs/release_1_1_build.rst`), from the build of 69e9c3f
(`runs/rebuild_rtl_names.rst`) and from the runs of
`runs/release_1_1_fixes.rst` and `runs/wire_length.rst`. CI (`make ci
THREADS=6` in a fresh clone of 7dc51aa with an empty HOME) passed every
part in 818 s; later commits change only records and this file.
The other figures come from the release build of release 1.0 (commits
cb36319 to 35318d9, `runs/clean_build.rst`). Its base figures equal those
of the earlier clean builds and of closure run 2 (commit 4831cb5).
