#!/usr/bin/env python3
"""Adds the metal patches of a clearing pass (eco_clear.tcl, patches.txt:
"net layer x0 y0 x1 y1" in database units) to the nets' routing in a DEF,
each as "NEW layer ( x0 y0 ) RECT ( 0 0 dx dy )" at the end of the net.

usage: eco_patch.py IN.def PATCHES OUT.def
"""
import sys


def fail(message):
    print(f"FAIL eco_patch: {message}")
    sys.exit(1)


source, patch_file, target = sys.argv[1:4]
lines = open(source).read().split("\n")
patches = []
for number, line in enumerate(open(patch_file), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 6:
        fail(f"{patch_file} line {number} is not 'net layer x0 y0 x1 y1': {line.strip()}")
    name, layer, *box = fields
    x0, y0, x1, y1 = map(int, box)
    if x1 <= x0 or y1 <= y0:
        fail(f"{patch_file} line {number} has an empty box")
    patches.append((name, layer, x0, y0, x1, y1))
if not patches:
    fail(f"no patches in {patch_file}")
start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
if start is None or end is None:
    fail(f"no NETS section in {source}")
# The last line of each net's entry, by its name without escapes.
entries = {}
current = None
for index in range(start + 1, end):
    stripped = lines[index].strip()
    if current is None and stripped.startswith("- "):
        current = stripped.split()[1]
    if current is not None and stripped.endswith(";"):
        entries[current.replace("\\", "")] = index
        current = None
added = {}
for name, layer, x0, y0, x1, y1 in patches:
    key = name.replace("\\", "")
    if key not in entries:
        fail(f"net {name} of a patch is not in {source}")
    added.setdefault(entries[key], []).append(f"    NEW {layer} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )")
output = []
for index, line in enumerate(lines):
    if index in added:
        body = line.rstrip()
        output.append(body[:-1].rstrip())
        output.extend(added[index][:-1])
        output.append(added[index][-1] + " ;")
    else:
        output.append(line)
open(target, "w").write("\n".join(output))
print(f"eco_patch: {len(patches)} patches on {len(added)} nets")
