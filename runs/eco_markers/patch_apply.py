#!/usr/bin/env python3
# TRIAL, run by hand and by no build (runs/eco_signoff.rst, fifth trial).
# Adds the metal patches of patch_trial.tcl to the nets of a DEF, as
# "NEW layer ( x y ) RECT ( 0 0 dx dy )" at the end of each net's routing.
# usage: patch_apply.py IN.def PATCHES OUT.def
import sys

source, patch_file, target = sys.argv[1:4]
lines = open(source).read().split("\n")
patches = [line.split() for line in open(patch_file) if line.strip()]
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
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
    x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
    key = name.replace("\\", "")
    if key not in entries:
        sys.exit(f"net {name} of a patch is not in {source}")
    added.setdefault(entries[key], []).append(f"    NEW {layer} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )")
output = []
for index, line in enumerate(lines):
    if index in added:
        body = line.rstrip()
        if not body.endswith(";"):
            sys.exit(f"line {index + 1} does not end a net")
        output.append(body[:-1].rstrip())
        output.extend(added[index][:-1])
        output.append(added[index][-1] + " ;")
    else:
        output.append(line)
open(target, "w").write("\n".join(output))
print(f"patch_apply: {len(patches)} patches on {len(added)} nets")
