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
unit_picture`) from the base's final DEF of the build of commit 0a5d689;
drawn from the base of the build of 5aca4a6, it is the same file byte
for byte. Cells are coloured by unit, and
the eleven FFT stages (S1 to S11) alternate light and dark shades from cyan
to violet, each with the rotator or the multiplier that follows it. Samples
enter at the west edge, run through stages 1 to 5 along the south edge
beside their delay-line macros, come back through stages 6 to 11 in the
middle of the die and reach the averager and the search to the east. Every
macro is labelled, a delay-line macro by its stage and framed in the stage's
shade. The nine M7 corridors are hatched, with the M7 supply straps between
them.

## Since release 1.1

Release 1.1 has a defect in all three revisions: `ABORT` cleared
`CANDIDATES`, so a host that ends a continuous sweep with `ABORT`, as the
interface specification says, read `COUNT` 0 and lost the candidates of
the last search. Commit 049bb66 fixes it in the search: `ABORT` keeps
`COUNT` and `OVERFLOW`, and an entry that an `ABORT` stops before it is
written is taken back out of `COUNT`. Every bench case now reads
`CANDIDATES` across an `ABORT`, and the `dense` run aborts its search at
twelve points; release 1.1's RTL fails all ten runs of the new bench
(`runs/abort_candidates.rst`).

Main also changes the ECO repair step and `make release`
(`runs/repair_restore.rst`):

- A net that only a threshold voltage swap left without wires takes its
  wires back from the layout that the repair started from, instead of
  being routed anew: in release 1.1, `bse_eco1`'s one swap read +10.62 ps
  of setup at SS on estimated wires and came out at +0.8 ps once its two
  nets were routed again.
- A round's repaired layout is extracted and timed again, and dropped for
  the cleared layout if setup or hold got worse under its margin or slew
  or capacitance misses grew. On release 1.1's ECO 1 repair it says
  "drop" (+0.79 ps against the start's +4.04).
- `make release` runs the three release runs one after the other on 14
  jobs.

A trial on release 1.1's build, with the base unchanged and both rounds'
repair, finish and sign-off run again (the ECO 2 round whole), gave:

| revision | sign-off | setup at SS (ps, estimate) | hold at FF (ps, estimate) | release 1.1 setup at SS (ps, estimate) |
|---|---|---|---|---|
| `bse_eco1` | SIGNOFF PASS, 29 passed | +10.6 | +6.5 | +0.8 |
| `bse_eco2` | SIGNOFF PASS, 29 passed | +12.3 | +5.9 | +10.4 |

### Build of main with the `ABORT` fix

All three revisions with the fix are signed off in one build folder:
commit 049bb66, resumed at 6648359 (which changes only the repair step's
splice) and taken on at 65b46c8 (which changes only this file and the run
records, so no stage key changed). Since the build was resumed, it is not
one uninterrupted build from an empty folder, and it makes no release.
Its figures (run record "ABORT and the candidate count", sections
"Sign-off of the base with the fix" and "Rounds and sign-off of the ECO
revisions with the fix"):

| figure | `bse` | `bse_eco1` | `bse_eco2` |
|---|---|---|---|
| sign-off | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 28 passed | **SIGNOFF PASS**, 28 passed |
| project checks (scan shift, four-state reset, SLVT, M7 tracks, accumulate, port skew, hand-off constraints) | all passed | all passed | all passed |
| setup at SS / TT / FF (ps, estimates) | +24.3 / +234.4 / +295.1 | +23.9 / +234.6 / +294.9 | +26.2 / +234.3 / +298.0 |
| hold at SS / TT / FF (ps, estimates) | +14.1 / +11.5 / +2.8 | +14.1 / +11.5 / +2.8 | +14.1 / +12.0 / +6.9 |
| port registers from the mean at SS (ps) | 37.6 | 37.8 | 37.8 |
| worst clock-pin slew at TT (ps) | 26.7 | 26.7 | 26.8 |
| IR drop VDD / VSS (estimates) | 0.98% / 0.99% | 0.98% / 0.99% | 0.98% / 0.99% |
| power at TT (mW, estimates) | 131.5 | 131.5 | 131.5 |
| synthesis cells / wire (um) | 106,180 / 542,637 | 106,724 / 545,108 | 106,409 / 549,655 |
| accumulate slack at SS (ps) | +422.3 | +139.4 | +137.0 |
| cells added / moved / removed | ECO stage: 3 / 0 / 0 | round 384 / 0 / 189; repair one threshold voltage swap | round 248 / 0 / 147; repair 3 cells, one a hold buffer |
| router markers: clearing / sign-off | 0 | 97 to 0 in 5 passes / 0 | 221 to 0 in 10 passes, repair 1 to 0 in 2 / 0 |

Against release 1.1 (section "Release 1.1: commit 5aca4a6"), setup at SS
is 3 ps lower in the base, 23 ps higher in `bse_eco1` and 16 ps higher in
`bse_eco2`, and the port registers are within the aim of 40 ps in all
three.

Open on this build:

- no release has the fix;
- `bse_eco1`'s `rtl` check fails when it runs beside an ECO round and
  passes alone on the same RTL, netlist and layout; in the failing runs
  it reads the RTL a second time with Yosys's coarse optimisation and
  finds no partner for about 160 RTL registers, as release 1.1's release
  runs of the two ECO revisions did side by side. The cause is not found,
  so sign-off and release runs of the ECO revisions are made alone;
- hold at FF is +2.8 ps in `bse` and `bse_eco1`, under the ECO stage's
  5 ps margin, on one scan hop (`u_input.stage2_envelope` to the scan-in
  pin of `u_fft.u_multiplier_a.wi_for_x[1]`) that neither the ECO stage's
  nor ECO 1's hold repair changed (same run record, "Hold at FF on one
  scan hop").

## Release 1.1: commit 5aca4a6

Release 1.1 is commit 5aca4a6, the latest release. It is declared from one
uninterrupted `make signoff THREADS=10 SIGNOFF_ARGS=--record` of that
commit, started at 00:12 on 2026-12-24 in a fresh clone whose `build/` was
an empty folder and run to its end with the clone unchanged, which gave
SIGNOFF PASS for all three revisions, and from a release run
(`--release`) of each revision on that build, each of which passed: the
base's beside other jobs, `bse_eco1`'s and `bse_eco2`'s each alone, after
their first release runs, side by side, had failed on `rtl`
(`runs/release_1_1.rst`, "Build of 5aca4a6 for release 1.1"). Every
figure of this section comes from that build, except the "1.0" columns.

| revision | sign-off | release bars (`--release`) | hand-off views |
|---|---|---|---|
| `bse` (base) | **SIGNOFF PASS**, 28 passed; every project check passed | **passed**: SIGNOFF PASS, 29 passed | `build/handoff/bse` |
| `bse_eco1` (ECO 1) | **SIGNOFF PASS**, 28 passed; every project check passed | **passed** when run alone (14 jobs): SIGNOFF PASS, 29 passed, `rtl` in 1,514 s without a second reading; its first release run, beside `bse_eco2`'s, failed `rtl` | `build/handoff/bse_eco1` |
| `bse_eco2` (ECO 1 and ECO 2) | **SIGNOFF PASS**, 28 passed; every project check passed | **passed** when run alone (14 jobs): SIGNOFF PASS, 29 passed, `rtl` in 1,650 s without a second reading; its first release run, beside `bse_eco1`'s, failed `rtl` | `build/handoff/bse_eco2` |

In the sign-off runs `rtl` passes in all three with every RTL register
matched to a flip-flop of its name; in each, 72 compare points rest on
random cycles, all of them bits of the delay lines' `write_data` in FFT
stages 1 to 5 (32, 16, 8, 8 and 8). In the release runs of the two
revisions, on the same netlists, layouts and RTL, the check also read the
RTL a second time with Yosys's coarse optimisation and memory mapping
(its folder `rtl/read_slang-optimised`, absent from every other run of
this build), found no partner for 160 and 157 RTL registers (the stage 2
delay line's `read_row` among them) and 239 and 234 flip-flops, and
failed 460 and 459 registers' next states and 31 macro inputs. Why it took
that reading only there has not been found; the two release runs ran
side by side beside other jobs, and `bse_eco1`'s used a conflict limit of
100 in its last ABC call where every other run used 3,000. Each revision's
release run was then made alone on 14 jobs, on the same build folder:
both gave SIGNOFF PASS with 29 passed, `rtl` passing with the same 72
points on random cycles as in sign-off and without a second reading.
Until the cause is known, release runs are made one at a time.
`signoff/pending` is empty.

Against release 1.0 (sign-off figures of release 1.0's release build and
of this build; the table is written by `python3
flow/scripts/release_table.py --build build` on this build's folder):

| figure | `bse` 1.0 | `bse` 1.1 | `bse_eco1` 1.0 | `bse_eco1` 1.1 | `bse_eco2` 1.0 | `bse_eco2` 1.1 |
|---|---|---|---|---|---|---|
| verdict | PASS, 28 passed; release bars 29 | PASS, 28 passed; release bars 29 | OPEN, 27 passed (rtl); no release run | PASS, 28 passed; release bars 29 (alone) | PASS, 28 passed; release bars 29 | PASS, 28 passed; release bars 29 (alone) |
| synthesis cells / placed cells | 105,811 / 112,593 | 106,278 / 113,088 | 105,751 / not recorded | 106,353 / 113,286 | 105,591 / not recorded | 106,656 / 113,392 |
| setup at SS / TT / FF (ps, estimates) | +18.3 / +234.7 / +282.2 | +27.2 / +235.7 / +282.9 | +18.5 / not recorded | +0.8 / +234.6 / +283.1 | +6.1 / not recorded | +10.4 / +234.7 / +282.7 |
| hold at SS / TT / FF (ps, estimates) | +11.9 / +10.9 / +4.4 | +19.1 / +16.2 / +6.3 | not recorded / +4.4 at FF | +20.4 / +16.5 / +6.5 | not recorded / +4.4 at FF | +20.3 / +16.4 / +5.1 |
| clock skew at SS, mean latency (ps) | 102.2, 406.8 | 81.8, 403.2 | not recorded | 81.8, 403.4 | not recorded | 82.0, 403.8 |
| port registers from the mean at SS (ps) | 44.4 | 44.3 | 44.0 to 44.4 | 44.0 | 44.0 to 44.4 | 43.7 |
| worst clock-pin slew at TT (ps) | 28.4 | 30.6 | not recorded | 30.6 | not recorded | 31.7 |
| IR drop VDD / VSS | 0.98% / 1.07% | 0.98% / 1.09% | not recorded | 0.98% / 1.09% | not recorded | 0.98% / 1.09% |
| power at TT (mW) | 131.6 | 131.7 | 131.7 | 131.7 | 131.7 | 131.7 |
| wire (um) | 542,068 | 549,413 | 545,577 | 552,282 | 549,949 | 556,859 |
| accumulate slack at SS (ps) | +433.2 | +352.1 | +61.3 | +100.3 | +60.2 | +97.4 |
| cells added / moved / removed (round and repair) | ECO stage: nothing to repair | ECO stage: 3 / 0 / 0, 0 resized | 459 / 0 / 215 (sign-off's added or moved: 459) | 387 / 0 / 189; repair 0 / 0 / 0, 1 resized; sign-off's added or moved: 387 | 238 / 0 / 142 (sign-off's added or moved: 238) | 251 / 0 / 148; repair 3 / 0 / 0, 57 resized; sign-off's added or moved: 254 |
| router markers: clearing / sign-off | none / 0 | 6 to 0 in 3 passes / 0 | 104 to 0 / 0 | 111 to 0 in 4 passes; repair 2 to 0 in 2 passes / 0 | 252 to 0 / 0 | 242 to 0 in 8 passes; repair 7 to 0 in 2 passes / 0 |

Stage times of the build, in minutes (`build/flow/times.log` and each
round's `times.log`; the base on 10 threads, each round on 7 beside the
sign-off of the revision before it on 6 jobs):

| step | minutes |
|---|---|
| base: synthesis, scan, floorplan, grid / placement / scan stitching, tree, global route | 6.5 / 4.0 / 13.2 |
| base: detailed route / ECO stage / finish and GDS | 39.9 / 14.2 / 4.8 |
| base: synthesis to GDS | 82.7 |
| base's sign-off beside the ECO 1 round (synthesis 4.2, cones 1.6, edits 4.7, route 8.8, clearing 13.7, repair 11.8, finish and GDS 4.5) | 49.4 |
| `bse_eco1`'s sign-off beside the ECO 2 round (synthesis 4.6, cones 2.3, edits 5.3, route 13.4, clearing 34.2, repair 18.6, finish and GDS 4.5) | 83.1 |
| `bse_eco2`'s sign-off | 34.8 |
| whole `make signoff` | 250.0 |
| release runs: `bse` (4 jobs) / `bse_eco1` (4 jobs, second start, failed) / `bse_eco2` (6 jobs, failed) | 60.6 / 68.4 / 53.5 |
| release runs alone on 14 jobs: `bse_eco1` / `bse_eco2` | 33 / 35 |

### What changed since release 1.0, and why

- Synthesis maps the RTL's unpacked register arrays to one register per
  word before its coarse pass, so that every flip-flop keeps its RTL
  name. In release 1.0 the `rtl` check found no flip-flop for 8 registers
  (the top bits of FFT multiplier A's aligned sum, named by the flat bit
  of a widened memory word) and stopped on them in `bse_eco1`, which was
  therefore not signed off (`runs/rtl_match.rst`). The `[[retimed]]`
  lists are gone.
- The new netlist's first layout missed port skew, two slews and the die
  area (`runs/rebuild_rtl_names.rst`). The floorplan now keeps release
  1.0's core; the clock tree stage moves registers off trunk nets and a
  lone or gated port register onto the tree nearest the mean, and repairs
  setup to 15 ps after the tree and 10 ps after global route
  (`runs/release_1_1_fixes.rst`).
- The ECO stage repairs a routed database that meets timing but misses a
  margin or a limit (setup under 10 ps by threshold voltage swaps alone,
  hold under 5 ps, a slew or capacitance miss, a port register over 40 ps
  from the mean by a delay in front of the port subtree), clears the
  router markers of its repair route, and routes again every net that the
  repair left without wires (in the build of 0a5d689 a swap left two nets
  of `bse_eco1` open; `runs/release_1_1_build.rst`).
- `make release` runs the three release runs once `make signoff` has
  ended.

Setup at SS gained 8.9 ps in the base and 4.3 ps in `bse_eco2`, hold at FF
1.9 ps in the base, from the tree and global route stages' margins; skew
fell by 20 ps. Three margins are thinner, each with its cause traced in the
run record: `bse_eco1`'s setup (+0.8 ps against release 1.0's +18.5; its
repair step timed its one threshold voltage swap with the swapped buffer's
two nets unrouted, and the register's output net, as routed again, costs
the sibling branch about 10 ps), the accumulate's slack in the base
(+352.1 against +433.2 ps, 202 ps above its reserve: the path's data take
110 ps longer, on cells that no repair sizes at that slack), and the wire
(1.4% longer; the two netlists place within 0.3% of each other and route
globally within 1.2%, `runs/wire_length.rst`).
The port registers stay at 44.3 ps from the mean (aim 40, limit 50).

Release 1.1 can be rebuilt: check out commit 5aca4a6, run `make signoff
THREADS=10` from an empty build folder, then each revision's release run
one at a time (the commands of `make release`). Release 1.0 (commit
5e32c95) can be rebuilt the same way from its commit.

## Release 1.0

Release 1.0, the release before 1.1, is commit 5e32c95, declared from a `make signoff THREADS=10
SIGNOFF_ARGS=--record` from an empty build folder in a fresh clone that
started at commit cb36319 and ended at 35318d9 (`runs/clean_build.rst`,
section "Third build from an empty folder: release 1.0"). It signed off
`bse` and `bse_eco2` (SIGNOFF PASS, 28 passed each, and the release bars),
and left `bse_eco1` SIGNOFF OPEN on its `rtl` row: the check found no
flip-flop for 8 RTL registers (the top bits of FFT multiplier A's aligned
sum) and stopped on them (`runs/rtl_match.rst`). Its figures are the
"1.0" columns of the table above.

## Base: targets and results

Figures of the build of 5aca4a6, from its sign-off with extracted
parasitics (`runs/release_1_1.rst`), unless the row names another source.
Every setup and hold figure in this file, of every revision and build, is
an estimate, as are power and IR drop: all 18 SRAM macros are timed at SS and FF from Liberty views characterised
at TT only, with a 10% derate on their delays in the constraints that does
not reach their setup and hold checks.

| target (specification) | measured | source |
|---|---|---|
| 1.0 GHz setup at SS, both modes | met (estimate): +27.2 ps in `func` (+235.7 at TT, +282.9 at FF) | sign-off `slack` |
| hold at SS, TT and FF, both modes | met (estimate): +19.1 ps at SS, +16.2 at TT, +6.3 at FF | sign-off `slack` |
| clock-pin slew at most 60 ps | met: 30.6 ps worst | sign-off `clocks` |
| clock skew (plan's target 110 ps at SS) | 81.8 ps at SS, mean latency 403.2 ps | sign-off `clocks` |
| port registers within 50 ps of the mean arrival (aim 40 ps) | limit met, aim missed: 44.3 ps at SS, 38.6 at TT, 35.0 at FF | sign-off `clocks`, checks/clock_skew |
| accumulate keeps 150 ps for ECO 1 | met: +352.1 ps at SS | checks/accumulate_slack |
| front-end inputs 350 ps, channelizer 500 ps, tune outputs 450 ps, register port 1.6 ns | met in the port budgets of the SDC | sign-off `sdc` and `slack` |
| about 50,000 cells; DATA_WIDTH 14 to 16 | 99,175 logic cells at 14, against the check's bar of 1.5 times the specification's 100,000 (150,000); the plan gives the reason for the size | sign-off `size` |
| one spectrum every 2,048 clocks | `bench_spectrum_cycles` 2048, no drops at N = 37 | sign-off `goals`, bench `+test=workload` |
| outline at most 53,600 um2; about 2:1, starting utilization 46% | 325.296 x 164.700 um = 53,576 um2, core 2.00:1, 46.1% | sign-off `goals`, floorplan check |
| signals on M1 to M7, a third of M7 free | routed on M2 to M7; 1,941 of 5,083 M7 tracks (38.2%) free in nine corridors, no M7 wire in a corridor | checks/m7_free, routing stage |
| SLVT at most 25% of cells | 16.7% (18,897 of 113,088 cells) | checks/slvt |
| static IR drop within 3% per rail | met (estimate): 0.98% on VDD, 1.09% on VSS | sign-off `ir` |
| DRC, LVS, antennas | DRC and LVS pass; the kit has no antenna rule and check_antennas finds nothing | sign-off `drc`, `lvs`, `antenna` |
| routing | no marker from the router's checker run afresh, no open or short; 549,413 um of wire | sign-off `routing` |
| power on the sustained workload | 131.7 mW at TT (estimate) (macros 92.3, clock 11.8, leakage 2.6) | sign-off `power` |

## Revisions

Each revision is signed off in its patched copy of the tree
(`build/ecoN/tree`); its round builds on the routed database of the
revision before it, within 500 cells added or moved and with no cell
moved (`runs/eco1_round.rst`, `runs/eco2_round.rst`,
`runs/eco_signoff.rst`). Scan: 17 chains of 94 to 997 flip-flops in `bse`
and `bse_eco1`, 94 to 1,004 in `bse_eco2`, each flushed by
`checks/scan_shift.py`. Their setup and hold figures are estimates for
the same reason as the base's: the macros have TT-only Liberty views.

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
  repairs margins and routes its repairs in a scratch session, fill and
  GDS;
- ECO 1 and ECO 2 in the plan, interface and model, their patches in
  `eco/`, the revision benches, mutants and coverage
  (`runs/eco_benches.rst`), and the round scripts, run by `make signoff`
  on the signed-off base;
- the `rtl` check's unmatched registers: cause recorded with the tools'
  lines (`runs/rtl_match.rst`) and fixed in synthesis; every RTL register
  now has a flip-flop of its name in all three revisions;
- release 1.1 (commit 5aca4a6): all three revisions SIGNOFF PASS in one
  build of that commit from an empty folder, every project check passing,
  `rtl` with every register matched, and each revision's release run
  passing on that build (the two ECO revisions' when run alone);
- the hand-off views of all three revisions (`make views`: GDS, LEF
  abstract, netlist, SPEF, Liberty at SS, TT and FF for each mode, each
  written in a session of its own, and a standalone SDC for each mode), and
  the integration notes in `doc/integration.rst`;
- the causes of three thin or lower margins, traced in
  `runs/release_1_1.rst`: `bse_eco1`'s setup, the accumulate's slack and
  the port registers; and of the longer wire of 69e9c3f
  (`runs/wire_length.rst`).

- the `ABORT` defect of release 1.1 (`CANDIDATES` cleared): fixed in the
  search in 049bb66, with bench checks that release 1.1's RTL fails in all
  ten runs and two mutants of the fix that they catch
  (`runs/abort_candidates.rst`);
- the splice of a repair that both restores swapped nets and routes new
  ones (6648359, nine splice cases);
- all three revisions with the fix signed off (SIGNOFF PASS, 28 passed
  each, every project check passing; "Build of main with the `ABORT`
  fix");
- the documents' corrections after the fix (commit c1c8125): the search
  time at `STEP_LIMIT` 1, setup and hold figures marked as estimates, the
  `ABORT` rule for a cut search and a continuous sweep, `reg_ack`
  latency, `LINE.FRAMES`, the entry of a plain envelope sweep, row 0 of
  twiddle table A, window staging, busy from a command's execution and
  `SOURCE` 3.

Open:

- the `ABORT` fix is in no release: a release needs one uninterrupted
  `make signoff` of main from an empty folder and the three release
  runs, about 8 to 9 hours on this machine; release 1.1 keeps the defect,
  and the integration notes give the host's way round it;
- the `rtl` check of an ECO revision fails beside other heavy jobs and
  passes alone on the same inputs ("Build of main with the `ABORT` fix",
  and release 1.1's release runs); cause not found;
- hold at FF is +2.8 ps in `bse` and `bse_eco1` with the fix, under the
  ECO stage's 5 ps margin, on one scan hop ("Build of main with the
  `ABORT` fix");
- `bse_eco1`'s setup margin is +0.8 ps at SS in release 1.1 (release
  1.0: +18.5): its repair step timed its one threshold voltage swap with
  the swapped buffer's two nets unrouted and read nothing after routing
  them. Main's repair step keeps those nets' wires and judges the routed
  repair ("Since release 1.1"): the trial gave +10.6 ps and the build
  with the fix +23.9 ps, but no release has it;
- the port registers of `clk` sit 44.3 ps from the mean at SS in release
  1.1 (aim 40, limit 50): the port subtree spreads 60 ps, and the ECO
  stage's delay in front of it came out about 9 ps later than its
  estimate. In the build with the fix they sit at 37.6 to 37.8 ps
  (`checks/clock_skew`), within the aim: its base ECO stage read them at
  37.6 ps at its start, under the stage's 40 ps trigger, so it put no delay
  in front of the port subtree (its changes are three hold buffers);
- the accumulate's slack in the base is +352.1 ps (release 1.0: +433.2),
  202 ps above its reserve; its data path is 110 ps longer, on cells that
  no repair sizes at that slack; release 1.0's path was not compared cell
  by cell;
- the ECO 1 clearing step of 69e9c3f did not converge; in the build of
  5aca4a6 it reached 0 markers in 4 passes and ECO 2's in 8, and in the
  build with the fix in 5 and 10, which shows that the step can
  converge, not that the oscillation is gone;
- the base's ECO stage repairs without the round's judgement, since
  dropping its repair would drop the hold buffers that take hold at FF
  from +1.45 ps to its margin; whether its delay in front of the port
  subtree helps is not judged after routing either (in release 1.1 the
  stage read its port registers 42.4 ps from the mean at its start, and
  sign-off 44.3 after the delay).

The `record` check lets a slack lie within 2% of the period (20 ps) of
its row in `runs/signoff.csv` (`signoff help limits`, `record_percent`),
so a sign-off run without `--record` passes it after a setup move of
10 ps, as the trial of the repair step did.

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
| `make release` | after `make signoff` with `--record`: each revision's sign-off again with the release bars (`--release`), one after the other on `RELEASE_JOBS` (14) jobs; fails unless all three give SIGNOFF PASS |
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
`build/flow/times.log` records each stage. In the build of 5aca4a6 at 10
threads (`runs/release_1_1.rst`) the base took 82.7 min from synthesis to
GDS, of which 39.9 was detailed route (38.4 GB at its peak), and the whole
`make signoff` 4.2 h. The ECO 2 round's route needs about 15 GB, and one
sign-off run up to about 24 GB at its peak: run no release run beside the
rounds, and at most two sign-off runs at once.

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

The figures of "Release 1.1", "Base: targets and results",
"Revisions" and "Status" come from the build of commit 5aca4a6 from an
empty folder and the release runs on it (`runs/release_1_1.rst`), unless a
row names another run; the "1.0" columns come from release 1.0's build
(commits cb36319 to 35318d9, `runs/clean_build.rst`). The figures of
"Since release 1.1" come from the trial on the build of 5aca4a6
(`runs/repair_restore.rst`), except those of "Build of main with the
`ABORT` fix", which come from the build named there. The latest CI run,
`.ci/run` in a fresh clone of 0fbd60b with an empty HOME, alone, passed
every part in 1,628 s; the commit after it changes only this file and
that run's row in `runs/ci_clean_checkout.rst`, which lists the CI runs.
