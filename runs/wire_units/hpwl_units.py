#!/usr/bin/env python3
"""Half-perimeter wire length of a placed DEF, summed by unit.

Each net's length is the half perimeter of the box around its cells'
origins and its ports (pin offsets inside a cell are ignored, which is
within a cell's size). A net is given to the unit of its driving cell, and
a unit is the first two levels of a cell's name (u_fft.u_stage3), or the
first level alone, or "top" for a cell without hierarchy. Clock nets and
power nets are left out (NETS with USE CLOCK, and the SPECIALNETS).

Generated tables in runs/wire_units/ were written by this script.

    python3 hpwl_units.py A.def [B.def]     one or two DEFs, side by side
"""
import re
import sys
from collections import defaultdict


def unit(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top"
    if len(parts) >= 3 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def read(path):
    place, ports = {}, {}
    nets = defaultdict(float)
    fanout = defaultdict(int)
    count = defaultdict(int)
    text = open(path).read()
    comp = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for m in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", comp, re.M):
        p = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", m.group(3))
        if p:
            place[m.group(1)] = (int(p.group(1)), int(p.group(2)))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        p = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if p:
            ports[block.split()[0]] = (int(p.group(1)), int(p.group(2)))
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for m in re.finditer(r"^\s*- (\S+)([^;]*);", body, re.M):
        rest = m.group(2)
        if "USE CLOCK" in rest:
            continue
        points, owner = [], None
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
            if inst == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                continue
            if inst in place:
                points.append(place[inst])
                if owner is None:
                    owner = inst
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        u = unit(owner) if owner else "top"
        nets[u] += (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        fanout[u] += len(points) - 1
        count[u] += 1
    return nets, count, fanout


def main():
    runs = [read(p) for p in sys.argv[1:]]
    units = sorted(set().union(*[r[0] for r in runs]), key=lambda u: -max(r[0].get(u, 0) for r in runs))
    head = "unit".ljust(28) + "".join(f"{'hpwl um':>12}{'nets':>8}{'sinks':>8}" for _ in runs)
    print(head)
    totals = [[0, 0, 0] for _ in runs]
    for u in units:
        line = u.ljust(28)
        for i, (nets, count, fanout) in enumerate(runs):
            line += f"{nets.get(u, 0):12.0f}{count.get(u, 0):8d}{fanout.get(u, 0):8d}"
            totals[i][0] += nets.get(u, 0)
            totals[i][1] += count.get(u, 0)
            totals[i][2] += fanout.get(u, 0)
        print(line)
    print("total".ljust(28) + "".join(f"{t[0]:12.0f}{t[1]:8d}{t[2]:8d}" for t in totals))


if __name__ == "__main__":
    main()
