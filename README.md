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

![placed layout at DATA_WIDTH 14](doc/layout.png)

## Targets and results

Figures are from the placement run `runs/place_gate.rst` (RTL of commit
dd4d381, DATA_WIDTH 14) at SS in the functional mode, with scan flip-flops,
clock gates, 5% OCV derates, 30 ps uncertainty, placement parasitics and
ideal clocks, unless the row names another run. Nothing has been routed yet.

| target (specification) | measured | run |
|---|---|---|
| 1.0 GHz at SS, placed within 5% of the period (WNS >= -50 ps) | met: worst slack +32.6 ps, TNS 0 | place_gate |
| accumulate keeps 150 ps for ECO 1 | +480.7 ps | place_gate |
| front-end inputs 350 ps, channelizer inputs 500 ps | +499.6 ps, +311.3 ps slack | place_gate |
| tune request outputs 450 ps, `ch_tune_ready` to `ch_tune_valid` timed and met | +84.2 ps, +111.3 ps | place_gate |
| register port 1.6 ns each way | +2,261 ps in, +2,218 ps out | place_gate |
| about 50,000 cells; DATA_WIDTH 14 to 16 | 98,781 at 14 (91,661 at 16, flat first synthesis), built at 14 | data_width, place_gate |
| one spectrum every 2,048 clocks | `FIGURE spectrum_cycles 2048`, no drops at N = 37 | bench `+test=workload` |
| rectangle about 2:1, starting utilization 46% | 2.00:1, 46.0% | floorplan_first, floorplan check |
| signals on M1 to M7, a third of M7 free | routing M2 to M7; 4,723 of 5,083 M7 tracks free | place_gate, checks/m7_free |
| SLVT at most 25% of cells | 18.0% | place_gate, checks/slvt |
| static IR drop within 3% per rail | not measured: needs the routed grid and the workload's power | open |
| hold at FF, clock skew, DRC, LVS, antennas, shift mode | not measured: no clock tree or routing yet | open |

## Status

Closed: the specification, interface and review table; the bit-exact model
and its generated cases; the whole RTL at full size with all 18 macros; the
testbench (ten runs, all pass) with mutants (28 of 30 and 18 of 20 caught)
and coverage (99.1% of lines, 97.8% of branches) in CI; constraints for
`func` and `shift`; the flow through placement on the designed floorplan,
which meets the trial timing gate; the project's own checks.

Open: clock trees, routing, GDS and the full sign-off run in both modes;
hold with real clocks; static IR drop. The back-end stages in
`flow/backend.mk` (scan stitching by location, clock tree, global and
detailed route, finish, views) are work in progress: the clock tree and
global route ran only on earlier placements that missed timing (run records
2026-12-20-cts and 2026-12-20-groute), and `make ci` does not include them. Nothing is signed off: the only
sign-off is a SIGNOFF PASS of `signoff run signoff/bse.toml`, which has not
been run in full.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants and coverage through `signoff`, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid, global and detailed placement into `build/flow/` |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` from the reference model (`--check` compares) |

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
