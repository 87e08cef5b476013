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

![routed layout at DATA_WIDTH 14, with fill](doc/layout.png)

The design is not signed off. The first full pass (`runs/first_pass.rst`,
`make signoff` on the flow of commit 4540ced, RTL of commit dd4d381) routed
the whole block to GDS and ran the sign-off command in full, in both modes.
It passed 25 checks and failed three: `slack` (one hold path), `clocks`
(clock-pin slew at TT) and `ir` (static drop). The run's verdict was
SIGNOFF FAIL, since `signoff/pending` did not yet exist. Those three misses
are now listed there, and a run of the three checks alone with the list
(`--only slack,clocks,ir`) reads them as open.

## Targets and results

Figures are from the sign-off run of the first full pass, with extracted
parasitics, unless the row names another run.

| target (specification) | measured | run |
|---|---|---|
| 1.0 GHz setup at SS, both modes | met: worst setup slack +23.1 ps in `func` | first_pass, sign-off `slack` |
| hold at FF (and SS, TT), both modes | missed: 1 of 33,482 endpoints, `scan_in[1]` to the first flip-flop of chain 1, -16.3 ps at SS, -5.1 ps at FF | first_pass, sign-off `slack` |
| clock-pin slew at most 60 ps at TT | missed: 89 of 16,071 pins, worst 71.5 ps | first_pass, sign-off `clocks` |
| port registers within 50 ps of the mean arrival | met: 48.5 ps at SS, 26.8 ps at FF | first_pass, sign-off `clocks`, checks/clock_skew |
| accumulate keeps 150 ps for ECO 1 | +480.7 ps at placement; open on the routed database, which no script reads for it yet | place_gate |
| front-end inputs 350 ps, channelizer 500 ps, tune outputs 450 ps, register port 1.6 ns | met in the port budgets of the SDC | first_pass, sign-off `sdc` and `slack` |
| about 50,000 cells; DATA_WIDTH 14 to 16 | 98,763 logic cells at 14 (limit 100,000), built at 14 | first_pass, sign-off `size` |
| one spectrum every 2,048 clocks | `FIGURE spectrum_cycles 2048`, no drops at N = 37 | sign-off `goals`, bench `+test=workload` |
| rectangle about 2:1, starting utilization 46% | 2.00:1, 46.0% | floorplan check |
| signals on M1 to M7, a third of M7 free | routed on M2 to M7; 4,525 of 5,083 M7 tracks free, no M7 wire in a corridor | first_pass, checks/m7_free |
| SLVT at most 25% of cells | 16.5% (18,736 of 113,268 cells) | first_pass, checks/slvt |
| static IR drop within 3% per rail | missed: 7.52% on VDD, 6.97% on VSS | first_pass, sign-off `ir` |
| DRC, LVS, antennas | DRC and LVS pass; the kit has no antenna rule and check_antennas finds nothing | first_pass, sign-off `drc`, `lvs`, `antenna` |
| routing | no marker from the router's checker run afresh, no open or short; 541,823 um of wire | first_pass, sign-off `routing` |

## Status

Closed: the specification, interface and review table; the bit-exact model
and its generated cases; the whole RTL at full size with all 18 macros; the
testbench (ten runs, all pass) with mutants (93% and 90% caught) and
coverage (99.2% of lines, 98.1% of branches) in CI; constraints for `func` and `shift`; the flow from
synthesis through scan stitching, clock trees, global and detailed route,
fill and GDS, run by `make signoff`; the full sign-off run in both modes,
whose function, logic, crossings, routing, DRC, LVS, power and all timing
checks but hold and clock slew pass (131.6 mW on the sustained workload at
TT); the project's own checks, which all pass on the final database (the
clock skew check after a fix, see below).

Open, each in `signoff/pending`:

- hold on one scan input path, which the ECO stage found but did not repair
  (`ECO_REPAIR=0`: its incremental route costs a detailed route of the whole
  block);
- clock-pin slew at TT, for which the clock tree change of
  `runs/clock_slew_trial.rst` waits for the next pass;
- static IR drop under the M7 corridors, which have no strap and so no feed.

Nothing is signed off: the only sign-off is a SIGNOFF PASS of
`signoff run signoff/bse.toml`.

## RTL freeze

The RTL is frozen from commit dd4d381, on which every figure above was
built. From there on an RTL change needs a reason from a report, a review or
a failing test, and its commit names it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants through `signoff` beside the flow through global placement, then the floorplan check and `signoff --early` on the placed database, each part with its own log in `build/ci/` and a summary at the end |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `make droute` | scan stitching, clock trees, global and detailed route after `make place` |
| `make signoff` | the whole flow to GDS and the timing views, then `signoff run signoff/bse.toml` and the project's checks; `ECO_REPAIR=0` keeps the routed database in the ECO stage, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks`, `make check` | the project's own checks on the latest database, and the floorplan check |
| `make power_sources` | writes the IR feed points of `signoff/bse_power.toml` from the power grid |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model (`--check` compares) |

A stage runs again only when the content of its inputs changes. A full
`make signoff` took about four and a half hours at 10 to 12 threads in the
first full pass, with 38 GB of memory at its peak in detailed route: 2 h 13
min to the routed database, 25 min to the GDS and views, 66 min of
sign-off and the project's checks after it.

Tools that the project needs: the `signoff` command (sign-off of every check;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. `.ci/run` installs what is missing and calls `make ci`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural models of the five SRAM kinds |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis settings and our own Tcl stages |
| `checks/` | the project's own checks (scan shift, four-state reset, SLVT share, M7 tracks, clock skew) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table and a record of each run that decided something |
