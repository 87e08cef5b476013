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

## Status

The trial netlist is being closed: the RTL is complete at full size and
passes the bench; placed timing at SS misses the period (see `runs/`). Nothing
is signed off. The table of targets against measured results follows with
the first placement that meets the timing gate.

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
