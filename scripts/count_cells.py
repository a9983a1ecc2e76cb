#!/usr/bin/env python3
"""Cell count of one synthesis run"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--usage", required=True, help="cell usage report of the synthesis run")
    parser.add_argument("--package", required=True, help="package that sets LANES")
    parser.add_argument("--table", required=True, help="table of counts, one line per lane count")
    args = parser.parse_args()

    # Read the lane count the run was built with
    with open(args.package) as package:
        match = re.search(r"(?:local)?param(?:eter)?\s+(?:int\s+)?(?:unsigned\s+)?LANES\s*=\s*(\d+)", package.read())
    if not match:
        sys.exit(f"count_cells: no LANES parameter in {args.package}")
    lanes = int(match.group(1))

    # Add up cells, flops and memories
    total = area = flops = memories = None
    flops = memories = 0
    with open(args.usage) as usage:
        for line in usage:
            words = line.split()
            if len(words) >= 3 and words[2] == "cells" and total is None:
                total, area = int(words[0]), float(words[1])
            elif len(words) == 3 and re.match(r"^(DFF|SDF|DHL|DLL)", words[2]):
                flops += int(words[0])
            elif len(words) == 3 and words[2].startswith("fake"):
                memories += int(words[0])
    if total is None:
        sys.exit(f"count_cells: no cell total in {args.usage}")
    cells = total - memories
    print(f"count_cells: lanes {lanes}, {cells} standard cells ({flops} flops), {memories} memories, area {area:.0f} um2")

    # Replace this lane count's line in the table
    header = "lanes cells flops memories area_um2"
    rows = {}
    try:
        with open(args.table) as table:
            for line in table:
                if line.strip() and not line.startswith("lanes"):
                    rows[int(line.split()[0])] = line.rstrip("\n")
    except FileNotFoundError:
        pass
    rows[lanes] = f"{lanes} {cells} {flops} {memories} {area:.1f}"
    with open(args.table, "w") as table:
        table.write(header + "\n")
        for key in sorted(rows):
            table.write(rows[key] + "\n")


if __name__ == "__main__":
    main()
