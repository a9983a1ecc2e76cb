#!/usr/bin/env python3
# Threshold flavours of the netlist's cells

import argparse
import collections
import pathlib
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"vt share: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")

    # count the instances by master
    masters = collections.Counter()
    modules = 0
    with args.netlist.open() as stream:
        for line in stream:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
    if modules != 1:
        fail(f"{args.netlist} holds {modules} modules; only a flat netlist is read")
    if not masters:
        fail(f"{args.netlist} has no instances")

    # sort the masters into flavours
    counts = collections.Counter()
    left_out = collections.Counter()
    for master, number in masters.items():
        if PHYSICAL.match(master):
            left_out["fill, tap and decap"] += number
        elif MACRO.match(master):
            left_out["macros"] += number
        elif CELL.match(master):
            counts[CELL.match(master).group(1)] += number
        else:
            fail(f"{master} is neither a kit cell of a known flavour nor a macro")
    total = sum(counts.values())
    print(f"vt share: {args.netlist}, {total} cells counted")
    for group, number in sorted(left_out.items()):
        print(f"vt share: left out {number} {group}")

    # tabulate and judge
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>7}")
    for suffix, name in FLAVOURS.items():
        print(f"{name:<8} {counts[suffix]:>8} {100.0 * counts[suffix] / total:>6.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.max_slvt:
        fail(f"SLVT is {share:.1f}% of cells, over {args.max_slvt:g}%")
    print(f"vt share: PASS, SLVT {share:.1f}% of cells, limit {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
