#!/usr/bin/env python3
"""Writes the [frozen] except list of an ECO revision's configuration in its
patched copy from the round's own change records.

The committed configuration lists what is known before the round runs: the
registers that the round adds (by pattern). The cells that the round removes
(the old cones) and those that its repair step moves or removes get names
from the layout of the base, which change whenever the base is laid out
again, so they are taken from the round's records: round_changes.txt, which
the round writes, and repair/changes.txt, which the repair step writes. The
list is rewritten in place in the copy (never in the committed file), with
a comment that says so.

A removed cell of the round with a hierarchical name must lie in one of the
units given by --scope, else the script fails: a round that removed cells
outside the unit that its patch changes is an error, not an exception. A
line of a record that does not parse fails too, as does a configuration
without an except list in [frozen].

Usage: eco_except.py --config tree/signoff/bse_eco1.toml
         --round build/eco1/round_changes.txt
         [--repair build/eco1/repair/changes.txt] --scope u_average.
"""
import argparse
import os
import re
import sys


def read_record(path, kinds):
    """Names of the lines of the given kinds in a change record."""
    names = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[0] in ("cells_added", "cells_removed", "cells_moved",
                                                  "cells_resized", "nets_touched") and fields[1].isdigit():
                continue
            if len(fields) != 3 or fields[0] not in ("added", "removed", "moved", "resized"):
                sys.exit(f"eco_except: {path}:{number}: line not understood: {line.rstrip()}")
            if fields[0] in kinds:
                names.append(fields[1].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--round", required=True)
    parser.add_argument("--repair")
    parser.add_argument("--scope", nargs="+", required=True)
    args = parser.parse_args()

    removed = read_record(args.round, ("removed",))
    outside = [name for name in removed if "." in name and not name.startswith(tuple(args.scope))]
    if outside:
        sys.exit(f"eco_except: the round removed {len(outside)} cells outside {' '.join(args.scope)}: "
                 + ", ".join(outside[:10]))
    repaired = []
    if args.repair and os.path.exists(args.repair):
        repaired = read_record(args.repair, ("removed", "moved"))

    with open(args.config) as file:
        text = file.read()
    section = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_except: no [frozen] section in {args.config}")
    array = re.search(r"^except = \[(.*?)\]\n", section.group(1), re.S | re.M)
    if not array:
        sys.exit(f"eco_except: no except list in [frozen] of {args.config}")
    committed = re.findall(r'"([^"]*)"', array.group(1))
    names = committed + [name for name in removed + repaired if name not in committed]
    body = "".join(f'  "{name}",\n' for name in names)
    comment = (f"# The list below was written by flow/scripts/eco_except.py in this copy: the\n"
               f"# {len(committed)} committed entries, the {len(removed)} cells that the round removed\n"
               f"# and the {len(repaired)} that its repair moved or removed.\n")
    start = section.start(1) + array.start()
    end = section.start(1) + array.end()
    text = text[:start] + comment + "except = [\n" + body + "]\n" + text[end:]
    with open(args.config, "w") as file:
        file.write(text)
    print(f"eco_except: {args.config}: {len(committed)} committed, {len(removed)} removed by the round, "
          f"{len(repaired)} moved or removed by its repair")


if __name__ == "__main__":
    main()
