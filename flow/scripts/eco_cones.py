#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of the previous revision, as laid out")
parser.add_argument("--new", required=True, help="synthesis of the new revision")
parser.add_argument("--work", required=True, help="folder for the converted netlists and the proofs")
parser.add_argument("--plan", help="Tcl plan for eco_round.tcl")
parser.add_argument("--report", help="summary of the changed registers")
parser.add_argument("--prefix", default="eco", help="prefix of new gate and net names")
parser.add_argument("--keep-mapping", action="store_true", help="copy the cone gates as synthesized")
parser.add_argument("--expect-change", action="store_true",
                    help="fail when no end point differs in function and no register is added")
parser.add_argument("--expect-unchanged", action="store_true",
                    help="fail when any end point differs in function")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
sys.setrecursionlimit(100000)


def fail(message):
    print(f"FAIL eco_cones: {message}")
    sys.exit(1)


# LIBRARIES
# Yosys reads the SS views, unpacked, as black boxes for the conversion and
# with their functions for the proofs.
library_folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
libraries = []
for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
    for flavour in ("LVT", "RVT", "SLVT"):
        found = sorted(library_folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
        if len(found) != 1:
            fail(f"no single SS library for {group} {flavour} in {library_folder}")
        source = found[0]
        target = work / source.name.removesuffix(".gz")
        if not target.exists():
            if source.suffix == ".gz":
                subprocess.run(f"zcat {source} > {target}", shell=True, check=True)
            else:
                target.write_bytes(source.read_bytes())
        libraries.append(target)
macros = [library_folder / f"{name}.lib" for name in
          ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64", "fakeram_256x128")]


def yosys(script, log):
    path = work / f"{log}.ys"
    path.write_text(script)
    run = subprocess.run(["yosys", "-q", "-l", str(work / f"{log}.log"), "-s", str(path)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"yosys stopped on {path}: {(run.stdout + run.stderr)[-2000:]}")


# NETLISTS
# Each netlist is converted to Yosys JSON once for its content, which also
# resolves assignments and bus slices to bits.
def load(netlist, label):
    digest = hashlib.sha256(pathlib.Path(netlist).read_bytes()).hexdigest()[:16]
    target = work / f"{label}_{digest}.json"
    if not target.exists():
        reads = "".join(f"read_liberty -lib {path}\n" for path in libraries + macros)
        yosys(f"{reads}read_verilog {netlist}\nhierarchy -top bse\nwrite_json {target}\n", f"convert_{label}")
    return Netlist(json.loads(target.read_text())["modules"]["bse"])


CLASS = re.compile(r"^(.*?)x(p\d+|\d+(p\d+)?f?)_ASAP7_75t_(L|R|SL)$")


def cell_class(master):
    found = CLASS.match(master)
    return found.group(1) if found else master


def register_key(name):
    return name.split("$_", 1)[0] if "$_" in name else name


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        self.kind = {}
        for name, cell in self.cells.items():
            master = cell["type"]
            if re.match(r"(DFF|SDF)", master):
                kind = "register"
            elif master.startswith("ICG"):
                kind = "gate"
            elif master.startswith("fake"):
                kind = "macro"
            elif master.startswith("TIE"):
                kind = "tie"
            elif re.match(r"(FILLER|TAPCELL|DECAP)", master):
                kind = "physical"
            elif re.match(r"(BUF|HB)", master):
                kind = "buffer"
            else:
                kind = "logic"
            self.kind[name] = kind
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for index, bit in enumerate(bits):
                    label = f"{pin}[{index}]" if len(bits) > 1 else pin
                    if direction == "output":
                        self.driver[bit] = ("cell", name, label)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append(("cell", name, label))
        self.key = {name: register_key(name) if kind == "register" else name for name, kind in self.kind.items()}
        self.by_key = {}
        for name, kind in self.kind.items():
            if kind in ("register", "gate", "macro"):
                if self.key[name] in self.by_key:
                    fail(f"two cells share the key {self.key[name]}")
                self.by_key[self.key[name]] = name
        self.hashes = {}

    def inputs(self, name):
        cell = self.cells[name]
        found = []
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                found += [(f"{pin}[{index}]" if len(bits) > 1 else pin, bit) for index, bit in enumerate(bits)]
        return sorted(found)

    # Structure of a bit, as a digest of its cone.
    def digest(self, bit):
        if isinstance(bit, str):
            return "constant " + bit
        if bit in self.hashes:
            return self.hashes[bit]
        source = self.driver.get(bit)
        if source is None:
            text = "undriven"
        elif source[0] == "port":
            text = f"port {source[1]}[{source[2]}]"
        else:
            _, name, pin = source
            kind = self.kind[name]
            if kind in ("register", "gate", "macro"):
                text = f"{kind} {self.key[name]} {pin}"
            elif kind == "tie":
                text = "constant " + ("1" if self.cells[name]["type"].startswith("TIEHI") else "0")
            elif kind == "buffer":
                text = self.digest(self.cells[name]["connections"]["A"][0])
            else:
                parts = [f"{cell_class(self.cells[name]['type'])}.{pin}"]
                parts += [f"{input_pin}={self.digest(input_bit)}" for input_pin, input_bit in self.inputs(name)]
                text = hashlib.sha1(" ".join(parts).encode()).hexdigest()
        self.hashes[bit] = text
        return text

    # End points: register, clock gate and macro inputs other than clocks and
    # scan pins, and output ports other than the scan outputs, which the
    # synthesis ties low and the layout drives from the chains.
    def endpoints(self):
        found = {}
        for name, kind in self.kind.items():
            if kind not in ("register", "gate", "macro"):
                continue
            for pin, bit in self.inputs(name):
                if pin in ("CLK", "SI") or (kind == "register" and pin == "SE") or pin.lower() in ("clk", "rclk", "wclk"):
                    continue
                found[(self.key[name], pin)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output" and name != "scan_out":
                for index, bit in enumerate(port["bits"]):
                    found[("port", f"{name}[{index}]")] = bit
        return found

    # The clock gate or port behind a register's clock pin, and the
    # inversions on the way.
    def clock_source(self, name):
        bit = self.cells[name]["connections"]["CLK"][0]
        inversions = 0
        while True:
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", inversions)
            if source[0] == "port":
                return (f"port {source[1]}", inversions % 2)
            _, driver, pin = source
            master = self.cells[driver]["type"]
            if self.kind[driver] == "gate":
                return (f"gate {self.key[driver]}", inversions % 2)
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                return (f"cell {master}", inversions % 2)
            inversions += master.startswith(("INV", "CKINV"))
            bit = self.cells[driver]["connections"]["A"][0]

    # Gates of a cone, buffers included, up to its leaves.
    def cone(self, bits):
        gates = set()
        leaves = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                leaves.add(bit)
                continue
            name = source[1]
            if self.kind[name] in ("register", "gate", "macro", "tie"):
                leaves.add(bit)
                continue
            gates.add(name)
            stack += [input_bit for _, input_bit in self.inputs(name)]
        return gates, leaves


old = load(args.old, "old")
new = load(args.new, "new")
print(f"old netlist {args.old}: {len(old.cells)} cells; new netlist {args.new}: {len(new.cells)} cells")

# STRUCTURE
# Register names match between the netlists, gate and net names do not.
# Each end point's cone is compared by structure first, with buffers, drive
# strength and Vt left out. Synthesis maps an unchanged module differently
# when another module changes, and timing repair swaps like pins, so a
# structural difference is then tried for function below.
old_ends = old.endpoints()
new_ends = new.endpoints()
added_registers = sorted({key for key, _ in new_ends if key != "port" and key not in old.by_key})
removed_registers = sorted({key for key, _ in old_ends if key != "port" and key not in new.by_key})
differing = []
for end, bit in new_ends.items():
    if end[0] in added_registers:
        continue
    if end not in old_ends:
        fail(f"end point {end[0]}/{end[1]} is new on a cell that exists in both netlists")
    if new.digest(bit) != old.digest(old_ends[end]):
        differing.append(end)
clock_changes = []
for key, name in new.by_key.items():
    if new.kind[name] == "register" and key in old.by_key:
        if new.clock_source(name) != old.clock_source(old.by_key[key]):
            clock_changes.append(key)
print(f"end points: {len(new_ends)} new, {len(old_ends)} old; {len(differing)} differ in structure; "
      f"registers added {len(added_registers)}, removed {len(removed_registers)}, clock changed {len(clock_changes)}")


# FUNCTION
# Pairs of old and new bits go into one miter, their cones written as two
# modules with the leaves as inputs, and ABC proves each output of the
# miter on its own cone.
def identifier(text):
    return "x_" + re.sub(r"[^A-Za-z0-9_]", "_", text) + "_" + hashlib.sha1(text.encode()).hexdigest()[:8]


def leaf_name(netlist, bit):
    source = netlist.driver.get(bit)
    if source is None:
        return "undriven"
    if source[0] == "port":
        return f"port {source[1]}[{source[2]}]"
    _, name, pin = source
    if netlist.kind[name] == "tie":
        return None
    return f"{netlist.kind[name]} {netlist.key[name]} {pin}"


def cone_module(netlist, bits, module, leaf_names):
    gates, leaves = netlist.cone(bits)
    body = []
    wires = set()

    def signal(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        if bit in leaves:
            leaf = leaf_name(netlist, bit)
            if leaf is None:
                return "1'b1" if netlist.cells[netlist.driver[bit][1]]["type"].startswith("TIEHI") else "1'b0"
            leaf_names.add(leaf)
            return identifier(leaf)
        wires.add(f"n{bit}")
        return f"n{bit}"

    for gate in sorted(gates):
        cell = netlist.cells[gate]
        pins = ", ".join(f".{pin}({signal(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        body.append(f"  {cell['type']} g{len(body)} ({pins});")
    body += [f"  assign o{index} = {signal(bit)};" for index, bit in enumerate(bits)]
    return lambda names: ([f"module {module} ({', '.join(names + [f'o{index}' for index in range(len(bits))])});"]
                          + [f"  input {name};" for name in names]
                          + [f"  output o{index};" for index in range(len(bits))]
                          + [f"  wire {wire};" for wire in sorted(wires)] + body + ["endmodule", ""])


def prove(pairs, label):
    if not pairs:
        return []
    pairs = [pair if len(pair) == 3 else pair + (0,) for pair in pairs]
    folder = work / label
    folder.mkdir(exist_ok=True)
    leaf_names = set()
    gold = cone_module(old, [old_bit for old_bit, _, _ in pairs], "gold", leaf_names)
    gate = cone_module(new, [new_bit for _, new_bit, _ in pairs], "gate", leaf_names)
    inputs = sorted(identifier(leaf) for leaf in leaf_names)
    count = len(pairs)
    text = gold(inputs) + gate(inputs)
    text.append(f"module miter ({', '.join(inputs + [f'd{index}' for index in range(count)])});")
    text += [f"  input {name};" for name in inputs]
    text += [f"  output d{index};" for index in range(count)]
    for module in ("gold", "gate"):
        text.append(f"  wire [{count - 1}:0] {module}_o;")
        pins = ", ".join([f".{name}({name})" for name in inputs] + [f".o{index}({module}_o[{index}])" for index in range(count)])
        text.append(f"  {module} u_{module} ({pins});")
    text += [f"  assign d{index} = gold_o[{index}] ^ gate_o[{index}] ^ 1'b{pairs[index][2]};" for index in range(count)]
    text += ["endmodule", ""]
    (folder / "cones.v").write_text("\n".join(text))
    reads = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    yosys(f"{reads}read_verilog {folder / 'cones.v'}\nhierarchy -top miter\nflatten\ntechmap\nopt_clean\naigmap\n"
          f"write_aiger -map {folder / 'miter.map'} {folder / 'miter.aig'}\n", f"{label}/miter")

    # Output order in the AIG
    compare = {}
    for line in (folder / "miter.map").read_text().splitlines():
        words = line.split()
        if words[0] == "output" and re.fullmatch(r"d\d+", words[3]):
            compare[int(words[3][1:])] = int(words[1])
    if len(compare) != count:
        fail(f"the miter in {folder} has {len(compare)} outputs for {count} pairs")
    commands = [f"&r {folder / 'miter.aig'}; &cone -O {compare[index]}; &cec -m -C 100000" for index in range(count)]
    (folder / "prove.abc").write_text("\n".join(commands) + "\n")
    proof = subprocess.run(["yosys-abc", "-F", str(folder / "prove.abc")], capture_output=True, text=True)
    (folder / "prove.log").write_text(proof.stdout + proof.stderr)
    verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", proof.stdout)
    if proof.returncode != 0 or len(verdicts) != count:
        fail(f"ABC gave {len(verdicts)} verdicts for {count} pairs, see {folder / 'prove.log'}")
    return verdicts


verdicts = prove([(old_ends[end], new_ends[end]) for end in differing], "ends")
undecided = [end for end, verdict in zip(differing, verdicts) if verdict == "UNDECIDED"]
if undecided:
    fail(f"{len(undecided)} end points undecided, first {undecided[0][0]}/{undecided[0][1]}")
changed = {end for end, verdict in zip(differing, verdicts) if verdict != "equivalent"}

# CHANGED REGISTERS
changed_ends = sorted(changed)
modules = {}
for key, pin in changed_ends:
    module = key.rsplit(".", 1)[0] if "." in key else key
    modules[module] = modules.get(module, 0) + 1
new_ends_of_added = sorted(end for end in new_ends if end[0] in added_registers)
summary = [f"end points differing in structure {len(differing)}, in function {len(changed_ends)}",
           f"registers added {len(added_registers)}, removed {len(removed_registers)}, clock changed {len(clock_changes)}"]
summary += [f"changed in {module}: {count}" for module, count in sorted(modules.items())]
summary += [f"changed {key}/{pin}" for key, pin in changed_ends]
summary += [f"added {key}" for key in added_registers]
summary += [f"removed {key}" for key in removed_registers]
summary += [f"clock changed {key}" for key in clock_changes]
print("\n".join(summary[:2 + len(modules)]))
if args.report:
    pathlib.Path(args.report).write_text("\n".join(summary) + "\n")
if clock_changes:
    fail(f"{len(clock_changes)} registers changed clock, which the round does not handle ({clock_changes[0]})")
if args.expect_unchanged and (changed_ends or added_registers or removed_registers):
    fail(f"{len(changed_ends)} end points differ in function, {len(added_registers)} registers added, "
         f"{len(removed_registers)} removed")
if args.expect_change and not (changed_ends or added_registers):
    fail("no end point differs in function and no register is added, so the new netlist has the old function")
if not args.plan:
    print("PASS eco_cones" if args.expect_unchanged else "eco_cones: no plan written")
    sys.exit(0)

# SHARED NETS
# Random simulation pairs each new cone net with old nets of the same
# value, and ABC proves the pairs. A new net that is proved equal to an old
# one is taken from the database, which keeps the unchanged part of a
# rewritten cone (operand selection, increments) in place.
functions = {}
for path in libraries:
    cell = pin = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if found and cell and pin:
            expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")

WIDTH = 512
MASK = (1 << WIDTH) - 1
generator = random.Random(2048)
leaf_values = {}


def simulate(netlist, bit):
    if isinstance(bit, str):
        return MASK if bit == "1" else 0
    if bit in netlist.values:
        return netlist.values[bit]
    source = netlist.driver.get(bit)
    name = source[1] if source and source[0] == "cell" else None
    if name and netlist.kind[name] == "tie":
        value = MASK if netlist.cells[name]["type"].startswith("TIEHI") else 0
    elif name and netlist.kind[name] == "buffer":
        value = simulate(netlist, netlist.cells[name]["connections"]["A"][0])
    elif name and netlist.kind[name] == "logic":
        master = netlist.cells[name]["type"]
        if master not in functions or source[2] not in functions[master]:
            fail(f"no function for {master} pin {source[2]}")
        inputs = {pin: simulate(netlist, input_bit) for pin, input_bit in netlist.inputs(name)}
        value = eval(functions[master][source[2]], {}, inputs) & MASK
    else:
        leaf = leaf_name(netlist, bit)
        if leaf not in leaf_values:
            leaf_values[leaf] = generator.getrandbits(WIDTH)
        value = leaf_values[leaf]
    netlist.values[bit] = value
    return value


old.values = {}
new.values = {}
target_bits = [new_ends[end] for end in sorted(changed)]
target_bits += [bit for end, bit in new_ends.items() if end[0] in added_registers]
new_gates, _ = new.cone(target_bits)
old_by_value = {}
for bit, source in old.driver.items():
    if source[0] == "cell" and old.kind[source[1]] == "logic":
        old_by_value.setdefault(simulate(old, bit), bit)
candidates = []
for name in sorted(new_gates):
    if new.kind[name] != "logic":
        continue
    for pin, bits in new.cells[name]["connections"].items():
        if new.cells[name]["port_directions"].get(pin) == "output":
            value = simulate(new, bits[0])
            if value in (0, MASK):
                continue
            if value in old_by_value:
                candidates.append((old_by_value[value], bits[0], 0))
            elif value ^ MASK in old_by_value:
                candidates.append((old_by_value[value ^ MASK], bits[0], 1))
verdicts = prove(candidates, "shared")
shared = {new_bit: (old.driver[old_bit][1:], inverted) for (old_bit, new_bit, inverted), verdict
          in zip(candidates, verdicts) if verdict == "equivalent"}
print(f"new cone gates {len(new_gates)}, nets shared with the old netlist {len(shared)}, "
      f"{sum(inverted for _, inverted in shared.values())} of them inverted ({len(candidates)} candidates by simulation)")

# PLAN
# Database references: a new net of the round, an existing cell's output
# pin, a port, or a constant. Buffers of the new netlist are left out, and
# a gate whose output equals an old net in structure is not built again.
old_nets = {}
for bit, source in old.driver.items():
    if source[0] == "cell" and old.kind[source[1]] == "logic":
        old_nets.setdefault(old.digest(bit), (source[1], source[2]))

nets = []
gates = {}
references = {}
reused = set()


def new_net():
    nets.append(f"{args.prefix}_n{len(nets) + 1}")
    return ("new", nets[-1])


def port_name(name, index):
    return name if len(new.ports[name]["bits"]) == 1 else f"{name}[{index}]"


def reference(bit):
    if isinstance(bit, str):
        if bit not in ("0", "1"):
            fail(f"the new netlist has the constant {bit} in a changed cone")
        return ("constant", bit)
    if bit in references:
        return references[bit]
    source = new.driver.get(bit)
    if source is None:
        fail(f"bit {bit} of a changed cone is undriven")
    if source[0] == "port":
        found = ("port", port_name(source[1], source[2]))
    else:
        _, name, pin = source
        kind = new.kind[name]
        if kind in ("register", "gate", "macro"):
            key = new.key[name]
            if key in added_registers:
                found = registers[key]["output"]
            else:
                found = ("pin", old.by_key[key], pin)
        elif kind == "tie":
            found = ("constant", "1" if new.cells[name]["type"].startswith("TIEHI") else "0")
        elif kind == "buffer":
            found = reference(new.cells[name]["connections"]["A"][0])
        elif bit in shared and not shared[bit][1]:
            found = ("pin",) + shared[bit][0]
            reused.add(found)
        elif bit in shared:
            found = new_net()
            reused.add(("pin",) + shared[bit][0])
            gates[f"inverter {bit}"] = {"name": f"{args.prefix}_g{len(gates) + 1}", "master": "INVx1_ASAP7_75t_L",
                                        "pins": {"A": ("pin",) + shared[bit][0], "Y": found}}
        elif new.digest(bit) in old_nets:
            found = ("pin",) + old_nets[new.digest(bit)]
            reused.add(found)
        else:
            found = new_net()
            references[bit] = found
            if name not in gates:
                gates[name] = {"name": f"{args.prefix}_g{len(gates) + 1}", "master": new.cells[name]["type"], "pins": {}}
            gates[name]["pins"][pin] = found
            for input_pin, input_bit in new.inputs(name):
                gates[name]["pins"][input_pin] = reference(input_bit)
    references[bit] = found
    return found


registers = {}
for key in added_registers:
    name = new.by_key[key]
    if new.kind[name] != "register":
        fail(f"new cell {name} is a {new.kind[name]}, and the round adds registers only")
    registers[key] = {"name": name, "master": new.cells[name]["type"], "output": new_net(),
                      "clock": new.clock_source(name), "pins": {}}
for key, record in registers.items():
    for pin, bit in new.inputs(record["name"]):
        if pin != "CLK":
            record["pins"][pin] = reference(bit)
ends = []
for end in changed_ends:
    if end[0] == "port":
        fail(f"output port {end[1]} changed, and the round rewires cell pins only")
    ends.append((old.by_key[end[0]], end[1], reference(new_ends[end])))
if removed_registers:
    fail(f"{len(removed_registers)} registers are gone from the new netlist, and the round keeps every register "
         f"({removed_registers[0]})")


# MAPPING AGAIN
# Synthesis maps a module whole, and the rewritten adder cone of ECO 1 came
# out at 513 gates, more than the round may add. The new gates are
# therefore restructured and mapped again by ABC on the LVT cells that
# synthesis may use, with the old nets and leaves as inputs, and the mapped
# patch is proved equal to the gates it replaces.
def constant(value):
    return "1'b" + value


def patch_text(cells, inputs, outputs, module):
    signals = {found: f"i{index}" for index, found in enumerate(inputs)}
    ports = [f"i{index}" for index in range(len(inputs))] + [f"o{index}" for index in range(len(outputs))]
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [f"  input i{index};" for index in range(len(inputs))]
    lines += [f"  output o{index};" for index in range(len(outputs))]
    for record in cells:
        for found in record["pins"].values():
            if found not in signals and found[0] != "constant":
                signals[found] = f"w_{found[1]}"
                lines.append(f"  wire w_{found[1]};")
    for record in cells:
        pins = ", ".join(f".{pin}({signals[found] if found in signals else constant(found[1])})"
                         for pin, found in sorted(record["pins"].items()))
        lines.append(f"  {record['master']} {record['name']} ({pins});")
    lines += [f"  assign o{index} = {signals[found]};" for index, found in enumerate(outputs)]
    return "\n".join(lines + ["endmodule", ""])


synthesized_gates = len(gates)
if gates and not args.keep_mapping:
    driven = {found for record in gates.values() for pin, found in record["pins"].items()
              if pin in functions[record["master"]]}
    inputs = []
    for record in gates.values():
        for pin, found in sorted(record["pins"].items()):
            if found[0] != "constant" and found not in driven and found not in inputs:
                inputs.append(found)
    outputs = []
    for found in [found for _, _, found in ends] + [found for record in registers.values() for found in record["pins"].values()]:
        if found in driven and found not in outputs:
            outputs.append(found)
    folder = work / "mapping"
    folder.mkdir(exist_ok=True)
    (folder / "patch.v").write_text(patch_text(list(gates.values()), inputs, outputs, "patch"))
    reads = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    mapping_libraries = " ".join(f"-liberty {path}" for path in libraries
                                 if "_LVT_" in path.name and "_SEQ_" not in path.name)
    yosys(f"{reads}read_verilog {folder / 'patch.v'}\nhierarchy -top patch\nflatten\ntechmap\nopt -full\n"
          f"abc {mapping_libraries} -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFF* "
          f"-script +strash;ifraig;scorr;dc2;dc2;strash;&get,-n;&synch2;&nf;&put\n"
          f"opt_clean -purge\nrename patch mapped\nwrite_verilog -noattr {folder / 'mapped.v'}\n"
          f"write_json {folder / 'mapped.json'}\n", "mapping/map")
    yosys(f"{reads}read_verilog {folder / 'patch.v'}\nread_verilog {folder / 'mapped.v'}\n"
          f"flatten\nmiter -equiv -flatten patch mapped miter\nhierarchy -top miter\ntechmap\naigmap\n"
          f"write_aiger {folder / 'miter.aig'}\n", "mapping/miter")
    proof = subprocess.run(["yosys-abc", "-c", f"&r {folder / 'miter.aig'}; &cec -m -C 1000000"],
                           capture_output=True, text=True)
    (folder / "prove.log").write_text(proof.stdout + proof.stderr)
    if "Networks are equivalent" not in proof.stdout:
        fail(f"the area mapping of the patch is not proved equal to it, see {folder / 'prove.log'}")

    # Mapped cells back into references
    mapped = json.loads((folder / "mapped.json").read_text())["modules"]["mapped"]
    signal = {}
    for name, port in mapped["ports"].items():
        index = int(name[1:])
        if port["direction"] == "input":
            signal[port["bits"][0]] = inputs[index]
    alias = {}
    for name, port in mapped["ports"].items():
        index = int(name[1:])
        bit = port["bits"][0]
        if port["direction"] == "output":
            if isinstance(bit, str):
                alias[outputs[index]] = ("constant", bit)
            elif bit in signal:
                alias[outputs[index]] = signal[bit]
            else:
                signal[bit] = outputs[index]
    gates = {}
    for name, cell in sorted(mapped["cells"].items()):
        record = {"name": f"{args.prefix}_g{len(gates) + 1}", "master": cell["type"], "pins": {}}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            if isinstance(bit, str):
                record["pins"][pin] = ("constant", bit)
                continue
            if bit not in signal:
                signal[bit] = new_net()
            record["pins"][pin] = signal[bit]
        gates[name] = record
    ends = [(instance, pin, alias.get(found, found)) for instance, pin, found in ends]
    for record in registers.values():
        record["pins"] = {pin: alias.get(found, found) for pin, found in record["pins"].items()}
    used = {found for record in gates.values() for found in record["pins"].values()}
    used |= {found for _, _, found in ends} | {record["output"] for record in registers.values()}
    nets = [net for net in nets if ("new", net) in used]
    print(f"area mapping: {synthesized_gates} gates as synthesized, {len(gates)} mapped, proved equal")


def tcl(reference):
    return "{" + " ".join("{" + word + "}" for word in reference) + "}"


lines = [f"set plan_nets {{{' '.join(nets)}}}", "set plan_registers {"]
for key, record in registers.items():
    pins = " ".join(f"{pin} {tcl(found)}" for pin, found in sorted(record["pins"].items()))
    lines.append(f"  {{{{{record['name']}}} {record['master']} {{{record['clock'][0]}}} {record['clock'][1]} "
                 f"{record['output'][1]} {{{pins}}}}}")
lines.append("}")
lines.append("set plan_gates {")
for record in gates.values():
    pins = " ".join(f"{pin} {tcl(found)}" for pin, found in sorted(record["pins"].items()))
    lines.append(f"  {{{record['name']} {record['master']} {{{pins}}}}}")
lines.append("}")
lines.append("set plan_ends {")
for instance, pin, found in ends:
    lines.append(f"  {{{{{instance}}} {{{pin}}} {tcl(found)}}}")
lines.append("}")
pathlib.Path(args.plan).write_text("\n".join(lines) + "\n")
print(f"plan {args.plan}: {len(ends)} end points rewired, {len(registers)} registers and {len(gates)} gates added, "
      f"{len(nets)} new nets, {len(reused)} old nets taken over")
