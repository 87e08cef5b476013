#!/usr/bin/env python3
"""Writes the before-and-after table of a release build against release 1.0.

Reads, from one build folder made by `make signoff`, each revision's
sign-off report (build/signoff/bse, build/signoff-eco1, build/signoff-eco2),
the project checks' logs, the rounds' change records and clearing logs, and
the stage times, and prints a Markdown table with release 1.0's figures
beside them. Release 1.0's figures are written out below from the record of
its release build (run record "Clean builds", section "Third build from an
empty folder: release 1.0", and the README's tables of that release); a
figure that release did not record is shown as "not recorded".

Every figure it cannot find is an error: the script stops and names it.

    python3 flow/scripts/release_table.py --build build > table.md
"""
import argparse
import json
import re
import sys
from pathlib import Path

ALL = ("bse", "bse_eco1", "bse_eco2")
REVISIONS = list(ALL)

# Release 1.0 (commit 5e32c95, release build from cb36319 to 35318d9).
NR = "not recorded"
RELEASE_1_0 = {
    "bse": {
        "verdict": "PASS, 28 passed; release bars 29",
        "synthesis cells / placed cells": "105,811 / 112,593",
        "setup at SS / TT / FF (ps, estimates)": "+18.3 / +234.7 / +282.2",
        "hold at SS / TT / FF (ps, estimates)": "+11.9 / +10.9 / +4.4",
        "clock skew at SS, mean latency (ps)": "102.2, 406.8",
        "port registers from the mean at SS (ps)": "44.4",
        "worst clock-pin slew at TT (ps)": "28.4",
        "IR drop VDD / VSS": "0.98% / 1.07%",
        "power at TT (mW)": "131.6",
        "wire (um)": "542,068",
        "accumulate slack at SS (ps)": "+433.2",
        "cells added / moved / removed (round and repair)": "ECO stage: nothing to repair",
        "router markers: clearing / sign-off": "none / 0",
    },
    "bse_eco1": {
        "verdict": "OPEN, 27 passed (rtl); no release run",
        "synthesis cells / placed cells": "105,751 / " + NR,
        "setup at SS / TT / FF (ps, estimates)": "+18.5 / " + NR,
        "hold at SS / TT / FF (ps, estimates)": NR + " / +4.4 at FF",
        "clock skew at SS, mean latency (ps)": NR,
        "port registers from the mean at SS (ps)": "44.0 to 44.4",
        "worst clock-pin slew at TT (ps)": NR,
        "IR drop VDD / VSS": NR,
        "power at TT (mW)": "131.7",
        "wire (um)": "545,577",
        "accumulate slack at SS (ps)": "+61.3",
        "cells added / moved / removed (round and repair)": "459 / 0 / 215 (sign-off's added or moved: 459)",
        "router markers: clearing / sign-off": "104 to 0 / 0",
    },
    "bse_eco2": {
        "verdict": "PASS, 28 passed; release bars 29",
        "synthesis cells / placed cells": "105,591 / " + NR,
        "setup at SS / TT / FF (ps, estimates)": "+6.1 / " + NR,
        "hold at SS / TT / FF (ps, estimates)": NR + " / +4.4 at FF",
        "clock skew at SS, mean latency (ps)": NR,
        "port registers from the mean at SS (ps)": "44.0 to 44.4",
        "worst clock-pin slew at TT (ps)": NR,
        "IR drop VDD / VSS": NR,
        "power at TT (mW)": "131.7",
        "wire (um)": "549,949",
        "accumulate slack at SS (ps)": "+60.2",
        "cells added / moved / removed (round and repair)": "238 / 0 / 142 (sign-off's added or moved: 238)",
        "router markers: clearing / sign-off": "252 to 0 / 0",
    },
}


class Missing(Exception):
    pass


def need(value, what):
    if value is None:
        raise Missing(what)
    return value


def figure(report, name, where):
    value = report["figures"].get(name)
    return need(value, f"{where}: figure {name}")


def ps(ns):
    return f"{ns * 1000:+.1f}"


def checks_passed(report):
    checks = report["checks"]
    passed = sum(1 for c in checks.values() if c.get("status") == "pass")
    failed = [k for k, c in checks.items() if c.get("status") not in ("pass", "n/a", "na", "not applicable")]
    return passed, failed


def item(report, check, name, where):
    for it in report["checks"].get(check, {}).get("items", []):
        if it.get("name") == name:
            return it.get("text", "")
    raise Missing(f"{where}: item {check}/{name}")


def ir_rail(report, rail, where):
    text = item(report, "ir", f"drop/{rail}", where)
    match = re.match(r"\s*([0-9.]+) %", text)
    return f"{float(need(match, where + ': IR text ' + text).group(1)):.2f}%"


def accumulate(log, where):
    text = Path(log).read_text() if Path(log).exists() else ""
    match = re.search(r"^(PASS|FAIL) accumulate_slack: worst setup slack ([+-][0-9.]+) ps", text, re.M)
    need(match, f"{where}: accumulate_slack line in {log}")
    return f"{float(match.group(2)):+.1f}" + ("" if match.group(1) == "PASS" else " (FAIL)")


def changes(path):
    """Counts of a change record: one line 'added|moved|removed|resized NAME CELL' a cell, and
    in a round's record summary lines 'cells_added N', which must agree with the lines."""
    counts = {"added": 0, "moved": 0, "removed": 0, "resized": 0}
    summary = {}
    if not Path(path).exists():
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in counts:
            counts[words[0]] += 1
        elif words[0].startswith("cells_") and words[0][6:] in counts and len(words) == 2:
            summary[words[0][6:]] = int(words[1])
        elif words[0] == "nets_touched" and len(words) == 2:
            continue
        else:
            raise Missing(f"{path}: unread line {line!r}")
    for kind, number in summary.items():
        if counts[kind] != number:
            raise Missing(f"{path}: {kind} {number} in the summary, {counts[kind]} in the lines")
    return counts


def clearing(log):
    """First and last marker counts of a clearing log, or None without one."""
    if not Path(log).exists():
        return None
    text = Path(log).read_text()
    counts = [int(m) for m in re.findall(r"^pass \d+: (\d+) markers on counted nets", text, re.M)]
    last = re.search(r"^full check: (\d+) markers on counted nets", text, re.M)
    need(last, f"{log}: no 'full check' line")
    first = counts[0] if counts else int(last.group(1))
    return f"{first} to {last.group(1)} in {len(counts)} passes"


def times(path):
    starts, spans = {}, []
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 2)
        if len(words) < 3:
            raise Missing(f"{path}: unread line {line!r}")
        stamp, kind, what = int(words[0]), words[1], words[2]
        if kind == "start":
            starts[what] = stamp
        elif kind == "end" and what in starts:
            spans.append((Path(what).stem if "/" in what else what, (stamp - starts.pop(what)) / 60))
    return spans


def revision(build, name):
    folder = {"bse": build / "signoff" / "bse", "bse_eco1": build / "signoff-eco1",
              "bse_eco2": build / "signoff-eco2"}[name]
    report = json.loads(need(folder / "report.json" if (folder / "report.json").exists() else None,
                             f"{folder}/report.json").read_text())
    where = str(folder)
    f = lambda n: figure(report, n, where)
    passed, failed = checks_passed(report)
    row = {}
    row["verdict"] = f"{report['verdict']}, {passed} passed" + (f"; not passed: {', '.join(failed)}" if failed else "")
    row["synthesis cells / placed cells"] = f"{int(f('synth_cells')):,} / {int(f('placed_cells')):,}"
    row["setup at SS / TT / FF (ps, estimates)"] = " / ".join(ps(f(f"setup_slack_func_{c}_ns")) for c in ("SS", "TT", "FF"))
    row["hold at SS / TT / FF (ps, estimates)"] = " / ".join(
        ps(min(f(f"hold_slack_func_{c}_ns"), f(f"hold_slack_shift_{c}_ns"))) for c in ("SS", "TT", "FF"))
    row["clock skew at SS, mean latency (ps)"] = f"{f('clock_skew_ns') * 1000:.1f}, {f('clock_latency_ns') * 1000:.1f}"
    row["port registers from the mean at SS (ps)"] = f"{f('port_skew_ns') * 1000:.1f}"
    row["worst clock-pin slew at TT (ps)"] = f"{f('clock_slew_ps'):.1f}"
    row["IR drop VDD / VSS"] = f"{ir_rail(report, 'VDD', where)} / {ir_rail(report, 'VSS', where)}"
    row["power at TT (mW)"] = f"{f('power_mw'):.1f}"
    row["wire (um)"] = f"{int(round(f('wire_length_um'))):,}"
    checks_log = build / f"checks_{name}.log"
    row["accumulate slack at SS (ps)"] = accumulate(checks_log, name)
    if name == "bse":
        stage = changes(build / "flow" / "eco" / "changes.txt")
        row["cells added / moved / removed (round and repair)"] = (
            "ECO stage: " + (f"{stage['added']} / {stage['moved']} / {stage['removed']}, {stage['resized']} resized"
                             if stage else "no repair"))
        clear = clearing(build / "flow" / "eco" / "clear.log")
    else:
        n = name[-1]
        rnd = need(changes(build / f"eco{n}" / "round_changes.txt"), f"eco{n}/round_changes.txt")
        rep = changes(build / f"eco{n}" / "repair" / "changes.txt")
        text = f"{rnd['added']} / {rnd['moved']} / {rnd['removed']}"
        if rep:
            text += f"; repair {rep['added']} / {rep['moved']} / {rep['removed']}, {rep['resized']} resized"
        else:
            text += "; no repair"
        text += f"; sign-off's added or moved: {int(f('eco_cells_added_moved'))}"
        row["cells added / moved / removed (round and repair)"] = text
        parts = [clearing(build / f"eco{n}" / "clear.log"), clearing(build / f"eco{n}" / "repair" / "clear.log")]
        clear = "; repair ".join(p for p in parts if p) or None
    row["router markers: clearing / sign-off"] = f"{clear or 'none'} / {int(f('router_violations'))}"
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--revisions", nargs="+", default=list(ALL), choices=ALL,
                        help="the revisions to show (default: all three)")
    parser.add_argument("--label", default="1.1", help="the heading of the build's columns (default: 1.1)")
    args = parser.parse_args()
    REVISIONS[:] = args.revisions
    try:
        rows = {name: revision(args.build, name) for name in REVISIONS}
    except (Missing, KeyError, ValueError) as error:
        print(f"release_table: cannot read {error}", file=sys.stderr)
        return 1
    header = "| figure | " + " | ".join(f"`{n}` 1.0 | `{n}` {args.label}" for n in REVISIONS) + " |"
    print(header)
    print("|---" * (1 + 2 * len(REVISIONS)) + "|")
    for key in RELEASE_1_0["bse"]:
        cells = []
        for name in REVISIONS:
            cells += [RELEASE_1_0[name][key], rows[name][key]]
        print(f"| {key} | " + " | ".join(cells) + " |")
    print()
    print("| stage | minutes |")
    print("|---|---|")
    logs = [args.build / "flow" / "times.log"] + [args.build / f"eco{n[-1]}" / "times.log" for n in REVISIONS if n != "bse"]
    for log in logs:
        prefix = "" if log.parent.name == "flow" else log.parent.name + " "
        for what, minutes in times(log):
            print(f"| {prefix}{what} | {minutes:.1f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
