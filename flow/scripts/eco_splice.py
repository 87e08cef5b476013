#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF of the round, changed nets unrouted")
parser.add_argument("routed", help="DEF of the scratch route")
parser.add_argument("output")
parser.add_argument("--nets", help="file of net names, one a line: only these nets take their wiring from the "
                    "routed DEF, which may then be any routed layout of the same cells, such as the one that "
                    "the repair started from")
parser.add_argument("--later", help="with --nets, file of net names, one a line, that are routed after this "
                    "splice and may stay without wires; default: round_nets.txt beside the --nets file, where "
                    "eco.tcl writes the nets that it leaves to the route, if that file exists")
args = parser.parse_args()


def fail(message):
    print(f"FAIL eco_splice: {message}")
    sys.exit(1)


# NETS SECTION
# An entry starts with "- name" and runs to the line that ends with ";".
def nets(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail("no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        stripped = lines[index].strip()
        if current is None:
            if not stripped.startswith("- "):
                fail(f"line {index + 1} is outside a net: {stripped[:80]}")
            current = [index]
            name = stripped.split()[1]
        current.append(index)
        if stripped.endswith(";"):
            entries[name] = (current[0], index)
            order.append(name)
            current = None
    return start, end, entries, order


def pins(lines, first, last):
    text = " ".join(lines[first:last + 1])
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


patched = pathlib.Path(args.patched).read_text().splitlines()
scratch = pathlib.Path(args.routed).read_text().splitlines()
start, end, patched_nets, order = nets(patched)
_, _, routed_nets, _ = nets(scratch)

# SPLICE
# A net routed in the scratch session must be unrouted in the patched DEF
# and have the same pins there. The scratch DEF lists the held nets too, unrouted there, since their wires
# went to special wiring.
def has_wires(lines, first, last):
    return any("+ ROUTED" in line for line in lines[first:last + 1])


# A repair can leave both kinds of nets without wires: those of threshold
# voltage swaps alone, restored here with --nets, and those of new or
# resized cells, which the scratch route lays after this splice. The
# latter may stay open here, and only they: the splice of that route checks
# them again.
wanted = None
later = set()
if args.nets:
    wanted = set(pathlib.Path(args.nets).read_text().split())
    missing = sorted(name for name in wanted if name not in routed_nets)
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.routed}, {missing[0]} among them")
    later_file = args.later
    if later_file is None:
        beside = pathlib.Path(args.nets).parent / "round_nets.txt"
        if beside.exists():
            later_file = str(beside)
    if later_file is not None:
        later = set(pathlib.Path(later_file).read_text().split())
        both = sorted(wanted & later)
        if both:
            fail(f"{len(both)} nets are both restored and routed later, {both[0]} among them")
elif args.later:
    fail("--later needs --nets")
taken = {}
for name, (first, last) in routed_nets.items():
    if wanted is not None and name not in wanted:
        continue
    if not has_wires(scratch, first, last):
        if wanted is not None:
            fail(f"listed net {name} has no wires in {args.routed}")
        continue
    if name not in patched_nets:
        fail(f"net {name} of the scratch route is not in the patched DEF")
    old_first, old_last = patched_nets[name]
    if has_wires(patched, old_first, old_last):
        fail(f"net {name} is routed in the patched DEF already")
    if pins(patched, old_first, old_last) != pins(scratch, first, last):
        fail(f"net {name} has other pins in the scratch route")
    taken[name] = (first, last)
output = patched[:start + 1]
open_nets = []
for name in order:
    if name in taken:
        first, last = taken[name]
        output += scratch[first:last + 1]
    else:
        first, last = patched_nets[name]
        output += patched[first:last + 1]
        if not has_wires(patched, first, last) and len(pins(patched, first, last)) > 1 and name not in later:
            open_nets.append(name)
output += patched[end:]
if open_nets:
    fail(f"{len(open_nets)} nets with two or more pins have no wires after the splice, {open_nets[0]} among them")
pathlib.Path(args.output).write_text("\n".join(output) + "\n")
left = sum(1 for name in order if name in later and name not in taken)
print(f"eco_splice: {len(taken)} nets take their wiring from {args.routed}, {left} left to the route that "
      f"follows, {len(order)} nets in {args.output}")
