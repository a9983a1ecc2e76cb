#!/usr/bin/env python3
"""Floorplan plan for dpd_estimator"""

import argparse
import json
import math
import re
import sys
import tomllib

# Core targets
UTILIZATION = 0.63
ASPECT = 1.5
CORE_MARGIN = 2.16
HALO = 2.0

# ASAP7 grids: sites, rows, and the grid that keeps fakeram pins on M4 tracks
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 2.16

# Scan twins swapped in after the floorplan
SCAN_TWINS = {
    "DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
    "DFFHQNx2_ASAP7_75t_R": "SDFHx2_ASAP7_75t_R",
    "DFFHQNx3_ASAP7_75t_R": "SDFHx3_ASAP7_75t_R",
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
    "DFFHQNx1_ASAP7_75t_SL": "SDFHx1_ASAP7_75t_SL",
    "DFFHQNx2_ASAP7_75t_SL": "SDFHx2_ASAP7_75t_SL",
    "DFFHQNx3_ASAP7_75t_SL": "SDFHx3_ASAP7_75t_SL",
}

# Logic regions west to east, with their share of the width left between the macro columns
REGION_SHARES = {
    "west": 0.14,
    "capture": 0.22,
    "lanes_low": 0.22,
    "lanes_high": 0.22,
    "east": 0.20,
}

# Bank columns: name, region to its west, orientation, lower and upper bank patterns.
# MY mirrors a bank about its vertical axis, so its pins face east; R0 pins face west.
COLUMNS = [
    ("C01", "west", "MY", "*u_ref_bank_0*", "*u_ref_bank_1*"),
    ("C23", "capture", "R0", "*u_ref_bank_2*", "*u_ref_bank_3*"),
    ("G01", None, "MY", "*u_bank_0*", "*u_bank_1*"),
    ("G23", "lanes_low", "R0", "*u_bank_2*", "*u_bank_3*"),
    ("G45", None, "MY", "*u_bank_4*", "*u_bank_5*"),
    ("G67", "lanes_high", "R0", "*u_bank_6*", "*u_bank_7*"),
]
OBSERVATION_BANK = "*u_obs_bank*"
REGISTER_FILES = ["*u_x_file*", "*u_r_file*", "*u_p_file*", "*u_q_file*"]

# Room between the register files and the east edge for the port registers
EAST_PORT_STRIP = 12.0


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_die_goal(path):
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        sys.exit(f"plan: {path} gives {len(goals)} die-area goals, not one")
    return float(goals[0])


def largest_core(die_goal):
    """Widest core of the aspect ratio, on the site and row grids, whose die stays within the goal."""
    margin = 2 * CORE_MARGIN
    # die = (sqrt(ASPECT A) + margin) (sqrt(A / ASPECT) + margin), a quadratic in sqrt(A)
    linear = margin * (math.sqrt(ASPECT) + 1 / math.sqrt(ASPECT))
    root = (-linear + math.sqrt(linear ** 2 - 4 * (margin ** 2 - die_goal))) / 2
    core_width = snap_down(root * math.sqrt(ASPECT), SITE_WIDTH)
    core_height = snap_down(die_goal / (core_width + margin) - margin, ROW_HEIGHT)
    return core_width, core_height


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def count_masters(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    counts = {}
    in_module = False
    with open(netlist) as verilog:
        for line in verilog:
            if line.startswith("module"):
                in_module = True
                continue
            if not in_module:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the floorplan script")
    parser.add_argument("--json", required=True, help="plan for the floorplan check")
    parser.add_argument("--limits", required=True, help="the specification's limits, for the die-area goal")
    args = parser.parse_args()
    die_goal = read_die_goal(args.limits)

    # Count cell area after the scan swap
    sizes = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist)
    missing = sorted(master for master in counts if SCAN_TWINS.get(master, master) not in sizes)
    if missing:
        sys.exit(f"plan: no LEF size for {', '.join(missing)}")
    macro_masters = {"fakeram_256x128", "fakeregfile_64x64"}
    cell_area = 0.0
    macro_area = 0.0
    for master, count in counts.items():
        width, height = sizes[SCAN_TWINS.get(master, master)]
        if master in macro_masters:
            macro_area += count * width * height
        else:
            cell_area += count * width * height
    bank_width, bank_height = sizes["fakeram_256x128"]
    file_width, file_height = sizes["fakeregfile_64x64"]
    print(f"plan: {sum(counts.values())} instances, standard cells {cell_area:.0f} um2 after scan, macros {macro_area:.0f} um2")

    # Size the core for the starting utilization
    core_area = (cell_area + macro_area) / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT)

    # Shrink it to the largest that the die-area goal allows, which raises the utilization a little
    if (core_width + 2 * CORE_MARGIN) * (core_height + 2 * CORE_MARGIN) > die_goal:
        core_width, core_height = largest_core(die_goal)
        print(f"plan: core held to {die_goal:.0f} um2 of die by the die-area goal")
    column_height = 2 * bank_height + 3 * HALO
    if core_height < column_height:
        sys.exit(f"plan: core height {core_height} um is below the {column_height} um that a bank column needs")
    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height]
    die = [0.0, 0.0, round(core[2] + CORE_MARGIN, 4), round(core[3] + CORE_MARGIN, 4)]
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"plan: core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.3f}")

    # Share the width left by the bank columns, the observation bank and the register files
    column_widths = []
    for index, column in enumerate(COLUMNS):
        paired = column[1] is None or (index + 1 < len(COLUMNS) and COLUMNS[index + 1][1] is None)
        column_widths.append(bank_width + HALO + (HALO / 2 if paired else HALO))
    observation_width = bank_width + 2 * HALO
    file_strip = file_width + 2 * HALO + EAST_PORT_STRIP
    logic_width = core_width - sum(column_widths) - observation_width - file_strip
    extra = {"west": observation_width, "east": file_strip}
    x = core[0]
    regions = {}
    banks = []
    for (name, region, orientation, lower, upper), width in zip(COLUMNS, column_widths):
        if region:
            region_width = REGION_SHARES[region] * logic_width + extra.get(region, 0.0)
            regions[region] = [round(x, 4), round(x + region_width, 4)]
            x += region_width
        bank_x = snap(x + (HALO / 2 if region is None else HALO), MACRO_X_GRID)
        upper_y = snap_down(core[3] - HALO - bank_height, MACRO_Y_GRID)
        lower_y = snap_down(upper_y - HALO - bank_height, MACRO_Y_GRID)
        banks.append({"column": name, "pattern": lower, "x": bank_x, "y": lower_y, "orientation": orientation})
        banks.append({"column": name, "pattern": upper, "x": bank_x, "y": upper_y, "orientation": orientation})
        x += width
    regions["east"] = [round(x, 4), core[2]]

    # Put the observation bank in the north-west corner, pins facing east
    observation = {
        "column": "C4",
        "pattern": OBSERVATION_BANK,
        "x": snap(core[0] + HALO, MACRO_X_GRID),
        "y": snap_down(core[3] - HALO - bank_height, MACRO_Y_GRID),
        "orientation": "MY",
    }
    banks.append(observation)

    # Stack the register files in the east region, pins facing the scalar logic
    file_pitch = math.ceil((file_height + HALO) / MACRO_Y_GRID) * MACRO_Y_GRID
    stack = (len(REGISTER_FILES) - 1) * file_pitch + file_height
    file_x = snap(core[2] - EAST_PORT_STRIP - HALO - file_width, MACRO_X_GRID)
    file_y = snap_down(core[1] + (core_height - stack) / 2, MACRO_Y_GRID)
    for index, pattern in enumerate(REGISTER_FILES):
        banks.append({"column": "RF", "pattern": pattern, "x": file_x,
                      "y": round(file_y + index * file_pitch, 4), "orientation": "R0"})

    # Choose the channel mouths on the south edge
    middle = (die[0] + die[2]) / 2
    channels = ["capture", "lanes_low", "lanes_high"]
    sample_channel = min(channels, key=lambda name: abs(sum(regions[name]) / 2 - middle))
    plan = {
        "utilization_target": UTILIZATION,
        "utilization": round(utilization, 4),
        "halo": HALO,
        "die": die,
        "core": core,
        "regions": regions,
        "macros": banks,
        "sample_channel": sample_channel,
        "west_pins": [core[1], round(observation["y"] - HALO, 4)],
        "max_signal_layer": "M7",
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)

    # Write the plan as Tcl variables
    with open(args.tcl, "w") as out:
        out.write("# Floorplan plan, written by flow/plan.py\n")
        out.write(f"set die_area {{{' '.join(map(str, die))}}}\n")
        out.write(f"set core_area {{{' '.join(map(str, core))}}}\n")
        out.write(f"set macro_halo {HALO}\n")
        for name, (low, high) in regions.items():
            out.write(f"set region({name}) {{{low} {high}}}\n")
        out.write(f"set sample_channel {sample_channel}\n")
        out.write(f"set west_pins {{{plan['west_pins'][0]} {plan['west_pins'][1]}}}\n")
        out.write("set macro_slots {\n")
        for bank in banks:
            out.write(f"    {{{bank['pattern']} {bank['x']} {bank['y']} {bank['orientation']}}}\n")
        out.write("}\n")
    for bank in banks:
        print(f"plan: {bank['column']:4s} {bank['pattern']:18s} at ({bank['x']:7.3f}, {bank['y']:7.3f}) {bank['orientation']}")
    for name, (low, high) in regions.items():
        print(f"plan: region {name:10s} x {low:7.2f} to {high:7.2f}")


if __name__ == "__main__":
    main()
