#!/usr/bin/env python3
"""Four-state reset check: after both resets, reg_ack, reg_irq and ch_tune_valid
are never X or Z in Icarus over 400 clk clocks and five register accesses. The
stream payloads, the request fields between accesses, ch_tune_ready while no
request is pending and scan_in are defined in the first run and unknown in the
second. Seen to fail on a copy of the RTL without the reset of ch_tune_valid
(399 of 399 samples unknown in both runs)."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL, with macros/ inside")
parser.add_argument("--work", default=str(ROOT / "build/checks/xprop"))
args = parser.parse_args()

rtl = pathlib.Path(args.rtl)
work = pathlib.Path(args.work)
copy = work / "rtl"
copy.mkdir(parents=True, exist_ok=True)
for old in copy.glob("*.sv"):
    old.unlink()

# RTL COPY
# Icarus has no streaming concatenation, so a bit reversal {<<{x[h:l]}} is
# written out bit by bit in a run-time copy.
def reverse(match):
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return "{" + ", ".join(f"{name}[{bit}]" for bit in range(low, high + 1)) + "}"

sources = []
for path in sorted(rtl.glob("*.sv")) + sorted((rtl / "macros").glob("*.sv")):
    text = re.sub(r"\{<<\{(\w+)\[(\d+):(\d+)\]\}\}", reverse, path.read_text())
    target = copy / path.name
    target.write_text(text)
    sources.append(str(target))

# BUILD
here = pathlib.Path(__file__).resolve().parent
image = work / "xprop.vvp"
build = subprocess.run(
    ["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(image),
     str(here / "xprop_tb.sv"), str(here / "ICGx1_ASAP7_75t_R.v"), *sources],
    capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    print(build.stdout + build.stderr)
    print(f"FAIL xprop: iverilog stopped, see {work / 'build.log'}")
    sys.exit(1)

# RUNS
unknown = 0
samples = 0
verdicts = []
for name, plusargs in (("defined", []), ("unknown", ["+unknown"])):
    run = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True)
    (work / f"{name}.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("XPROP"):
            print(line)
    result = re.search(r"XPROP (PASS|FAIL) .*unknown=(\d+) clk_samples=(\d+) reg_clk_samples=(\d+)", run.stdout)
    if run.returncode != 0 or not result:
        print(f"FAIL xprop: the run with {name} inputs did not finish, see {work / name}.log")
        sys.exit(1)
    unknown += int(result.group(2))
    samples += int(result.group(3)) + int(result.group(4))
    verdicts.append(result.group(1))

if verdicts == ["PASS", "PASS"]:
    print(f"PASS xprop: {unknown} unknown of {samples} samples of reg_ack, reg_irq and ch_tune_valid, inputs defined and unknown")
    sys.exit(0)
print(f"FAIL xprop: {unknown} unknown of {samples} samples of reg_ack, reg_irq and ch_tune_valid, or an access without reg_ack")
sys.exit(1)
