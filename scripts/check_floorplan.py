#!/usr/bin/env python3
"""Floorplan and scan check of a placed dpd_estimator"""

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# Pin edges by interface
PIN_EDGES = [
    ("west", ["s_ref_*", "s_obs_*"]),
    ("east", ["m_ref_*", "m_coef_*"]),
    ("north", ["s_cfg_*", "m_cfg_*"]),
    ("south", ["core_clk", "smp_a_clk", "smp_b_clk", "scan_clk", "core_rst_n", "smp_rst_n",
               "test_mode", "scan_en", "scan_in*", "scan_out*"]),
]
SAMPLE_CLOCKS = ["smp_a_clk", "smp_b_clk"]

# Orientations that keep a memory upright (R0 and MY in DEF names)
UPRIGHT = {"N": "R0", "FN": "MY"}
DEF_ORIENT = {"R0": "N", "MY": "FN"}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_ROOTS = {"u_clk.u_core_scan_mux.u_ao": "core", "u_clk.u_smp_scan_mux.u_ao": "sample"}
UTILIZATION_TOLERANCE = 0.005
CHAIN_COUNT = 16
CHAIN_SPREAD = 1.2
FIRST_SYNC_STAGE = "*_sync*.u_stage1"


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes, block class and output pins of every master"""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[macro]["block"] = True
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Die, components, pins and nets of a DEF"""
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    parse_statement(design, section, statement)
                    statement = []
    if "die" not in design:
        sys.exit(f"check_floorplan: no DIEAREA in {path}")
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        location = orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (float(words[index + 2]), float(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "location": location, "orientation": orientation}
    elif section == "PINS":
        layer = location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                location = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = {"layer": layer, "location": location}
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                design["wire_layers"].add(words[index + 1])


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
    parser.add_argument("--place-script", default="flow/place.tcl", help="placement script with the routing layers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--no-scan", action="store_true", help="skip the chain checks, for a floorplan before stitching")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    die = [value / units for value in design["die"]]
    check = Check()

    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown)}")

    def box(component):
        width, height = masters[component["master"]]["size"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"][0] / units, component["location"][1] / units
        return (x, y, x + width, y + height)

    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    cells = {name: c for name, c in design["components"].items() if not masters[c["master"]]["block"]}
    unplaced = [name for name, c in design["components"].items() if c["location"] is None]
    check.result("placed", not unplaced, f"{len(unplaced)} unplaced of {len(design['components'])} instances"
                 + (f", such as {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return finish(check)

    # Utilization at the floorplan, as initialize_floorplan counts it, and after placement
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = plan["utilization"]
    target = plan["utilization_target"]
    check.result("utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                 f"starting {start:.3f} against {target:.3f} +- {UTILIZATION_TOLERANCE}")
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(box, design["components"].values()))
    print(f"check_floorplan: placed utilization {area / core_area:.3f} ({len(cells)} cells, {len(macros)} memories)")
    check.result("die", [round(v, 3) for v in die] == [round(v, 3) for v in plan["die"]],
                 f"die {die} against the plan's {plan['die']}")

    # Memory orientation, slot and keep-outs
    halo = plan["halo"]
    for slot in plan["macros"]:
        found = [name for name in macros if fnmatch.fnmatchcase(name, slot["pattern"])]
        if len(found) != 1:
            check.result("memory slot", False, f"{slot['pattern']} matches {len(found)} memories")
            continue
        component = macros[found[0]]
        x, y = (value / units for value in component["location"])
        at_slot = abs(x - slot["x"]) < 0.01 and abs(y - slot["y"]) < 0.01
        expected = DEF_ORIENT[slot["orientation"]]
        check.result("memory slot", at_slot and component["orientation"] == expected,
                     f"{found[0]} at ({x:.3f}, {y:.3f}) {component['orientation']}, planned "
                     f"({slot['x']:.3f}, {slot['y']:.3f}) {expected}")
    turned = [name for name, c in macros.items() if c["orientation"] not in UPRIGHT]
    check.result("memory orientation", not turned, f"{len(macros) - len(turned)} of {len(macros)} in R0 or MY"
                 + (f", turned: {', '.join(turned)}" if turned else ""))
    zones = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in
             ((name, box(c)) for name, c in macros.items())]
    intruders = []
    for name, component in cells.items():
        cell = box(component)
        for macro, zone in zones:
            if cell[0] < zone[2] - 1e-6 and cell[2] > zone[0] + 1e-6 and cell[1] < zone[3] - 1e-6 and cell[3] > zone[1] + 1e-6:
                intruders.append(f"{name} by {macro}")
    check.result("keep-outs", not intruders, f"{len(intruders)} cells within {halo} um of a memory"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # Pin sides by interface
    def edge(location):
        x, y = location[0] / units, location[1] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    for side, patterns in PIN_EDGES:
        ports = [name for name in design["pins"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        wrong = [name for name in ports if design["pins"][name]["location"] is None
                 or edge(design["pins"][name]["location"]) != side]
        check.result(f"pins {side}", ports and not wrong, f"{len(ports) - len(wrong)} of {len(ports)} on the {side} edge"
                     + (f", misplaced: {', '.join(wrong[:5])}" if wrong else ""))
    channel = plan["regions"][plan["sample_channel"]]
    for port in SAMPLE_CLOCKS:
        location = design["pins"].get(port, {}).get("location")
        x = location[0] / units if location else None
        check.result("sample clock pin", x is not None and channel[0] <= x <= channel[1],
                     f"{port} at x {x} in the {plan['sample_channel']} channel {channel[0]:.1f} to {channel[1]:.1f}")

    # Routing layers
    top = plan["max_signal_layer"]
    high = [layer for layer in design["wire_layers"] | {p["layer"] for p in design["pins"].values() if p["layer"]}
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    signal_pins_high = [name for name, p in design["pins"].items()
                        if name not in ("VDD", "VSS") and p["layer"] in high]
    wires_high = sorted(design["wire_layers"] & set(high))
    with open(args.place_script) as script:
        match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read())
    setting = match.group(2) if match else None
    check.result("routing layers", setting is not None and LAYER_ORDER.index(setting) <= LAYER_ORDER.index(top)
                 and not signal_pins_high and not wires_high,
                 f"signal layers up to {setting} in {args.place_script}, {len(signal_pins_high)} signal pins and "
                 f"{len(wires_high)} wire layers above {top}")

    if not args.no_scan:
        check_scan(check, design, masters)
    return finish(check)


def check_scan(check, design, masters):
    """Chains from scan_in to scan_out, one root each, of near-equal length"""
    driver = {}
    readers = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = design["components"].get(instance, {}).get("master")
            if master and pin in masters[master]["outputs"]:
                driver[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))

    def root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(10):
            if net not in driver:
                return None
            source = driver[net][0]
            if source in SCAN_ROOTS:
                return SCAN_ROOTS[source]
            # the tree builder may copy a root mux, naming the copy after it
            copied = re.sub(r"^clone_\d+_", "", source)
            for name, kind in SCAN_ROOTS.items():
                if copied != source and copied == name.replace(".", "_"):
                    return kind
            master = design["components"][source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def through_buffers(net, pin):
        """Readers on a pin, also behind buffers and inverters that repair put on the net"""
        found = []
        nets = [net]
        for _ in range(40):
            following = []
            for current in nets:
                for instance, reader_pin in readers.get(current, []):
                    master = design["components"][instance]["master"]
                    if reader_pin == pin:
                        found.append((instance, reader_pin))
                    elif re.match(r"^(BUF|HB|INV|CKINV)", master):
                        following.append(net_of.get((instance, "Y")))
            if not following:
                break
            nets = following
        return found

    def buffered_nets(net):
        """A net and the nets behind the buffers that it drives, such as a port buffer"""
        found = [net]
        for _ in range(40):
            following = [net_of.get((instance, "Y")) for instance, pin in readers.get(found[-1], [])
                         if pin == "A" and design["components"][instance]["master"].startswith("BUF")]
            if len(following) != 1:
                break
            found.append(following[0])
        return found

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    kept_off = [name for name in scan_flops if name.startswith("u_clk.")]
    check.result("scan exclusions", not kept_off, f"{len(kept_off)} clock and reset flops on chains")
    chains = []
    seen = set()
    problems = []
    for index in range(CHAIN_COUNT):
        net = f"scan_in[{index}]"
        chain = []
        while True:
            nexts = through_buffers(net, "SI")
            if not nexts:
                break
            if len(nexts) > 1:
                problems.append(f"{net} feeds {len(nexts)} scan inputs")
            flop = nexts[0][0]
            if flop in seen:
                problems.append(f"{flop} is on two chains")
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        gates = [r[0] for r in through_buffers(net, "B") if design["components"][r[0]]["master"].startswith("AND2")]
        reaches = any(f"scan_out[{index}]" in buffered_nets(net_of.get((gate, "Y"))) for gate in gates)
        if not reaches:
            problems.append(f"chain {index} does not reach scan_out[{index}] through its gate")
        if chain and fnmatch.fnmatchcase(chain[-1], FIRST_SYNC_STAGE):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        roots = {root(flop) for flop in chain}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {index} has roots {sorted(map(str, roots))}")
        chains.append((index, len(chain), roots))
    missing = len(scan_flops - seen)
    lengths = [length for _, length, _ in chains]
    check.result("scan chains", not problems and missing == 0,
                 f"{len(chains)} chains, {len(seen)} of {len(scan_flops)} scan flops stitched"
                 + (f"; {problems[0]}" if problems else ""))
    spread = max(lengths) / max(1, min(lengths))
    check.result("scan lengths", spread <= CHAIN_SPREAD,
                 f"lengths {min(lengths)} to {max(lengths)}, ratio {spread:.2f} against {CHAIN_SPREAD}")


def finish(check):
    if check.failures:
        print(f"check_floorplan: FAILED, {check.failures} checks missed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
