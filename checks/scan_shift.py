#!/usr/bin/env python3
"""Scan shift check: with scan_en and test_mode high, a pseudo-random pattern
shifted into every chain of the stitched netlist comes out of scan_out after
exactly the chain's length, with the chain's polarity, in Icarus with the
kit's cell models. Seen to fail on a copy of the placed netlist with the SI
pin of the 400th flip-flop of chain 5 cut (905 of 905 bits wrong on chain 5,
the other 16 chains clean)."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HERE = pathlib.Path(__file__).resolve().parent
FLOW = ROOT / "build/flow"
CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=os.environ.get("CHECK_NETLIST"),
                    help="stitched netlist; default: one written from the flow's latest database")
parser.add_argument("--chains", help="chain report with chain, length and polarity columns; default: build/flow/scan_chains.txt, else traced")
parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# NETLIST
# Written from the flow's latest stitched database unless one is named.
netlist = pathlib.Path(args.netlist) if args.netlist else None
if netlist is None:
    stages = ("final", "droute", "route", "groute", "cts", "scan_stitch", "place", "gplace")
    database = next((FLOW / f"{stage}.odb" for stage in stages if (FLOW / f"{stage}.odb").exists()), None)
    if database is None:
        fail("no netlist named and no stitched database under build/flow")
    netlist = work / f"{database.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                             capture_output=True, text=True)
    if written.returncode != 0 or not netlist.exists():
        fail(f"could not write a netlist from {database}")
if not netlist.exists():
    fail(f"{netlist} does not exist")
print(f"netlist {netlist}")
text = netlist.read_text()

# CONNECTIVITY
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
masters = {}
loads = {}
outputs = {}
for master, name, body in instance_pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    masters[name] = master
    pins = {pin: (net or "").strip() for pin, net in pin_pattern.findall(body)}
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "GCLK"):
            outputs[(name, pin)] = net
        elif net:
            loads.setdefault(net, []).append((name, pin))
aliases = {}
for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    aliases.setdefault(net, []).append(port)
scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
chain_count = int(re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", text).group(1)) + 1


# TRACE
# From scan_in[i] through buffers and inverters to the next SI pin, until a
# net reaches scan_out[i]. Every SDFH stage inverts (QN), and so does an
# inverter.
def follow(net):
    reached = []
    stack = [(net, 0)]
    while stack:
        current, inverted = stack.pop()
        reached += [(port, None, inverted) for port in aliases.get(current, []) + [current] if port.startswith("scan_out[")]
        for name, pin in loads.get(current, []):
            if name in scan_flops and pin == "SI":
                reached.append((None, name, inverted))
            elif re.match(r"(BUF|HB|INV)", masters[name]) and pin == "A":
                stack.append((outputs.get((name, "Y"), ""), inverted + masters[name].startswith("INV")))
    return reached


def trace(chain):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    seen = set()
    while True:
        reached = follow(net)
        flops = [(name, inverted) for port, name, inverted in reached if name]
        ends = [inverted for port, name, inverted in reached if port == f"scan_out[{chain}]"]
        if len(flops) > 1:
            return length, inversions % 2, f"{len(flops)} SI pins on one net after {length} flip-flops"
        if not flops:
            if ends:
                return length, (inversions + ends[0]) % 2, None
            return length, inversions % 2, f"no SI or scan_out[{chain}] after {length} flip-flops"
        name, inverted = flops[0]
        if name in seen:
            return length, inversions % 2, f"loop at {name}"
        seen.add(name)
        length += 1
        inversions += inverted + 1
        net = outputs.get((name, "QN"), "")


traced = {}
for chain in range(chain_count):
    traced[chain] = trace(chain)

# EXPECTED CHAINS
# From the flow's chain report when there is one, so that a cut chain is
# judged by the simulation against lengths found independently of it.
report = pathlib.Path(args.chains) if args.chains else FLOW / "scan_chains.txt"
expected = {}
if report.exists():
    rows = [line.split() for line in report.read_text().splitlines() if line.strip() and not line.startswith("#")]
    header = [word.lower() for word in rows[0]]
    columns = {}
    for key, names in (("chain", ("chain",)), ("length", ("length",)), ("polarity", ("polarity", "scan_out"))):
        columns[key] = next((header.index(name) for name in names if name in header), None)
    if None in columns.values():
        fail(f"{report} has no chain, length and polarity (or scan_out) columns in its first line")
    for row in rows[1:]:
        if not row[0].isdigit():
            continue
        invert = row[columns["polarity"]].lower() in ("inverted", "inverting", "invert", "1", "odd")
        expected[int(row[columns["chain"]])] = (int(row[columns["length"]]), int(invert))
    print(f"lengths and polarity from {report}")
else:
    for chain, (length, invert, broken) in traced.items():
        if broken:
            fail(f"chain {chain} broken: {broken}")
        expected[chain] = (length, invert)
    print("lengths and polarity traced from the netlist")
if sorted(expected) != list(range(chain_count)):
    fail(f"chains {sorted(expected)} expected, the netlist has {chain_count}")
unchained = len(scan_flops) - sum(length for length, _ in expected.values())
traced_lines = ["chain length polarity"]
traced_lines += [f"{chain} {length} {'inverted' if invert else 'true'}" for chain, (length, invert, _) in traced.items()]
(work / "traced_chains.txt").write_text("\n".join(traced_lines) + "\n")

# CELL MODELS
# The kit ships RVT models only: each file is read again with the L and SL
# names. Flip-flops get 50 ps from clock to output, so that zero-delay clock
# buffers and gates cannot race the data. Clock gates use the project's model.
models = work / "models"
models.mkdir(exist_ok=True)
model_files = []
icg_model = (HERE / "ICGx1_ASAP7_75t_R.v").read_text()
for source in sorted(CELLS.glob("asap7sc7p5t_*.v")):
    base = source.read_text()
    base = re.sub(r"`timescale[^\n]*\n`celldefine\nmodule ICG\w+.*?endmodule\n`endcelldefine\n", "", base, flags=re.S)
    base = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", base)
    for flavour in ("R", "L", "SL"):
        target = models / f"{source.stem}_{flavour}.v"
        target.write_text(base.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        model_files.append(str(target))
gates = models / "clock_gates.v"
gates.write_text("".join(icg_model.replace("ICGx1_ASAP7_75t_R", master)
                         for master in sorted({m for m in masters.values() if m.startswith("ICG")})))
model_files.append(str(gates))

# Fill, decap and tap cells have no function and no pins.
physical = models / "physical.v"
physical.write_text("".join(f"module {master};\nendmodule\n"
                            for master in sorted({m for m in masters.values() if re.match(r"(FILLER|DECAP|TAPCELL)", m)})))
model_files.append(str(physical))
model_files += [str(path) for path in sorted((ROOT / "rtl/macros").glob("*.sv"))]

# TESTBENCH
longest = max(length for length, _ in expected.values())
cycles = 2 * longest + 8
lengths = "".join(f"    LENGTH[{chain}] = {expected[chain][0]};\n" for chain in range(chain_count))
inverts = "".join(str(expected[chain][1]) for chain in reversed(range(chain_count)))
testbench = work / "scan_shift_tb.sv"
testbench.write_text(f"""// Generated by checks/scan_shift.py: shift test of every scan chain.
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};
  localparam logic [CHAINS-1:0] INVERT = {chain_count}'b{inverts};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [31:0] lfsr = 32'h1;
  int LENGTH [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  bse dut (
    .clk (clk), .reg_clk (clk), .rst_n (1'b1), .reg_rst_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .fe0_valid (1'b0), .fe0_i (12'd0), .fe0_q (12'd0), .fe1_valid (1'b0), .fe1_i (12'd0), .fe1_q (12'd0),
    .ch_valid (1'b0), .ch_i (16'd0), .ch_q (16'd0), .ch_tune_ready (1'b0),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (16'd0), .reg_wdata (32'd0),
    .ch_tune_valid (), .ch_tune_freq (), .ch_tune_decim (), .reg_ack (), .reg_rdata (), .reg_irq ()
  );

  initial begin
{lengths}    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        pattern[cycle][chain] = lfsr[0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Sample before each rising edge, then present the next bit.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      scan_in = pattern[cycle];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches %0d first %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $finish;
  end
endmodule
""")

# SIMULATION
image = work / "scan_shift.vvp"
build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(testbench), str(netlist), *model_files],
                       capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    print("\n".join(line for line in (build.stdout + build.stderr).splitlines() if "sorry" not in line)[-3000:])
    fail(f"iverilog stopped, see {work / 'build.log'}")
run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
results = re.findall(r"SCAN chain (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+) first (-?\d+)", run.stdout)
if run.returncode != 0 or len(results) != chain_count:
    fail(f"the simulation did not finish, see {work / 'run.log'}")

bad = []
for chain, length, invert, compared, mismatches, first in results:
    if int(mismatches) or int(compared) < int(length):
        bad.append(chain)
        print(f"chain {chain}: {mismatches} of {compared} bits wrong, first at clock {first}")
flops = sum(int(length) for _, length, *_ in results)
if bad:
    fail(f"{len(bad)} of {chain_count} chains do not shift ({', '.join(bad)})")
if unchained:
    fail(f"all {chain_count} chains shift, but {unchained} of {len(scan_flops)} scan flip-flops are on none")
print(f"PASS scan_shift: {chain_count} chains, {flops} scan flip-flops, lengths {min(int(r[1]) for r in results)} to {longest}, "
      f"{cycles} shift clocks, every bit out as shifted in")
