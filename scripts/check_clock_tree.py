#!/usr/bin/env python3
# Clock tree table and targets

import argparse
import pathlib
import sys

INSERTION_LIMIT_PS = {"core_clk": 380.0, "smp_clk": 450.0}
INSERTION_CORNER = "slow"
SKEW_LIMIT_PS = 60.0
SAMPLE_MODE_LIMIT_PS = 20.0
DOMAIN_NAMES = {"core_clk": "core_clk", "smp_clk": "sample root (smp_clk)"}


def fail(message):
    print(f"clock tree: FAIL {message}")
    sys.exit(1)


def read_report(path, corner, mode):
    if not path.is_file():
        fail(f"no report {path}")
    registers = {}
    memories = []
    header = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if ended:
            fail(f"{path}:{number}: text after the end line")
        if fields[0] in ("corner", "mode") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "registers" and len(fields) == 11:
            clock = fields[1]
            registers[clock] = {
                "count": int(fields[2]),
                "latest": float(fields[4]),
                "latest_pin": fields[5],
                "earliest": float(fields[7]),
                "earliest_pin": fields[8],
                "mean": float(fields[10]),
            }
        elif (fields[0] == "memory" and len(fields) == 13
              and [fields[index] for index in (4, 6, 9, 11)] == ["launching", "earliest", "mean", "lead"]):
            memory = {
                "clock": fields[1],
                "pin": fields[2],
                "time": float(fields[3]),
                "launching": int(fields[5]),
                "earliest": float(fields[7]),
                "earliest_pin": fields[8],
                "mean": float(fields[10]),
                "lead": float(fields[12]),
            }
            if memory["launching"] < 1:
                fail(f"{path}:{number}: no launching register for {memory['pin']}")
            if abs(memory["earliest"] - memory["time"] - memory["lead"]) > 0.011:
                fail(f"{path}:{number}: lead of {memory['pin']} is not its earliest launch minus its arrival")
            memories.append(memory)
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}:{number}: unreadable line: {line}")
    if not ended:
        fail(f"{path} stops before its end line")
    if header != {"corner": corner, "mode": mode}:
        fail(f"{path} is for {header}, not {corner} {mode}")
    for clock in INSERTION_LIMIT_PS:
        if clock not in registers:
            fail(f"{path} has no registers of {clock}")
    if not memories:
        fail(f"{path} has no memory clock pins")
    return registers, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--source", default="", help="the layout files measured, for the title")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--memory-lead", required=True, nargs="+", metavar="CORNER=PS",
                        help="least lead in ps of each memory over its launching registers at a corner;"
                             " at a corner not named the lead must be above 0")
    args = parser.parse_args()
    lead_limits = {}
    for item in args.memory_lead:
        corner, separator, value = item.partition("=")
        if not separator:
            fail(f"--memory-lead {item} is not CORNER=PS")
        if corner in args.corners:
            lead_limits[corner] = float(value)

    # read every corner and mode
    results = {}
    for corner in args.corners:
        for mode in args.modes:
            results[corner, mode] = read_report(args.reports / f"{mode}_{corner}.txt", corner, mode)
            print(f"clock tree: read {corner} {mode}")

    lines = [f"Clock trees of dpd_estimator{': ' + args.source if args.source else ''}", ""]
    lines.append("Insertion is the latest arrival of the rising edge at a register clock pin, counted from")
    lines.append("the clock port, with the tree propagated and the SDC's late derate (5%). Skew is the latest")
    lines.append("minus the earliest of these arrivals over the registers of one domain. Memories and")
    lines.append("clock gates are left out of the registers. Times are in ps.")
    lines.append("")
    misses = []

    # tabulate insertion and skew
    row = "{:<8} {:<7} {:<22} {:>9} {:>9} {:>9} {:>8} {:>7}"
    lines.append(row.format("Corner", "Mode", "Domain", "Registers", "Insertion", "Earliest", "Mean", "Skew"))
    for (corner, mode), (registers, _) in results.items():
        for clock, figures in registers.items():
            skew = figures["latest"] - figures["earliest"]
            lines.append(row.format(corner, mode, DOMAIN_NAMES.get(clock, clock), figures["count"],
                                    f"{figures['latest']:.1f}", f"{figures['earliest']:.1f}",
                                    f"{figures['mean']:.1f}", f"{skew:.1f}"))
            limit = INSERTION_LIMIT_PS.get(clock)
            if corner == INSERTION_CORNER and limit is not None and figures["latest"] > limit:
                misses.append(f"{corner} {mode} {clock} insertion {figures['latest']:.1f} ps over {limit:.0f} ps"
                              f" at {figures['latest_pin']}")
            if skew > SKEW_LIMIT_PS:
                misses.append(f"{corner} {mode} {clock} skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps"
                              f" ({figures['latest_pin']} against {figures['earliest_pin']})")
    lines.append("")

    # compare the sample root between the two source clocks
    if len(args.modes) == 2:
        first, second = args.modes
        row = "{:<8} {:>9} {:>9} {:>10}"
        lines.append(f"Sample root insertion in {first} and {second}")
        lines.append(row.format("Corner", first, second, "Difference"))
        for corner in args.corners:
            a = results[corner, first][0]["smp_clk"]["latest"]
            b = results[corner, second][0]["smp_clk"]["latest"]
            lines.append(row.format(corner, f"{a:.1f}", f"{b:.1f}", f"{a - b:+.1f}"))
            if abs(a - b) > SAMPLE_MODE_LIMIT_PS:
                misses.append(f"{corner} sample root {first} against {second} {a - b:+.1f} ps,"
                              f" over {SAMPLE_MODE_LIMIT_PS:.0f} ps")
        lines.append("")
    else:
        fail("the sample root's two modes are needed for their difference")

    # set each memory clock pin beside its domain's registers
    mode = args.modes[0]
    lines.append(f"Memory clock pins in {mode}, against their domain's registers")
    row = "{:<38} {:<8} " + " ".join(["{:>8} {:>8}"] * len(args.corners))
    lines.append(row.format("Pin", "Domain", *[item for corner in args.corners for item in (corner, "to mean")]))
    pins = {}
    for corner in args.corners:
        registers, memories = results[corner, mode]
        for memory in memories:
            clock = memory["clock"]
            pins.setdefault((memory["pin"], clock), {})[corner] = (memory["time"],
                                                                    memory["time"] - registers[clock]["mean"])
    for (pin, clock), corners in pins.items():
        if set(corners) != set(args.corners):
            fail(f"{pin} is missing at some corner")
        values = [f"{value:+.1f}" if index else f"{value:.1f}"
                  for corner in args.corners for index, value in enumerate(corners[corner])]
        lines.append(row.format(pin, clock, *values))
    lines.append("")

    # set each memory clock pin against the registers that launch into it
    lines.append(f"Memory clock lead in {mode}")
    lines.append("The lead is the earliest arrival at the registers that launch into a memory's inputs minus")
    lines.append("the arrival at the memory's own clock pin.")
    row = "{:<38} {:>9} " + " ".join(["{:>8} {:>8} {:>7}"] * len(args.corners))
    lines.append(row.format("Pin", "Launching",
                            *[item for corner in args.corners for item in (corner, "earliest", "lead")]))
    leads = {}
    for corner in args.corners:
        for memory in results[corner, mode][1]:
            leads.setdefault(memory["pin"], {})[corner] = memory
    for pin, corners in leads.items():
        if set(corners) != set(args.corners):
            fail(f"{pin} has no lead at some corner")
        values = [item for corner in args.corners for item in
                  (f"{corners[corner]['time']:.1f}", f"{corners[corner]['earliest']:.1f}",
                   f"{corners[corner]['lead']:+.1f}")]
        lines.append(row.format(pin, corners[args.corners[0]]["launching"], *values))
    lines.append("")
    for (corner, report_mode), (_, memories) in results.items():
        for memory in memories:
            if corner in lead_limits and memory["lead"] < lead_limits[corner]:
                misses.append(f"{corner} {report_mode} {memory['pin']} lead {memory['lead']:.1f} ps under"
                              f" {lead_limits[corner]:.0f} ps against {memory['earliest_pin']}")
            elif memory["lead"] <= 0.0:
                misses.append(f"{corner} {report_mode} {memory['pin']} lead {memory['lead']:.1f} ps, not above 0 ps,"
                              f" against {memory['earliest_pin']}")

    # judge the targets
    lines.append(f"Targets: insertion at {INSERTION_CORNER} at most "
                 + ", ".join(f"{limit:.0f} ps on {clock}" for clock, limit in INSERTION_LIMIT_PS.items())
                 + f"; skew at most {SKEW_LIMIT_PS:.0f} ps and the sample root's modes within"
                 f" {SAMPLE_MODE_LIMIT_PS:.0f} ps at every corner; memory lead at least "
                 + ", ".join(f"{limit:.0f} ps at {corner}" for corner, limit in lead_limits.items())
                 + " and above 0 ps at every corner")
    for miss in misses:
        lines.append(f"MISS {miss}")
    verdict = f"FAIL, {len(misses)} targets missed" if misses else "PASS"
    lines.append(f"Result: {verdict}")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock tree: wrote {args.out}")
    if misses:
        print(f"clock tree: FAIL {len(misses)} targets missed")
        return 1
    print("clock tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
