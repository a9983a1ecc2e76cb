#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import math
import pathlib
import re
import sys

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_input_transition",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "current_design", "set_units",
}
QUERY_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
MACHINE_PATH = re.compile(r"(^|[\s{\"\[=])(/[A-Za-z]|~/|\.\./)")
INTERFACES = [
    ("reference", re.compile(r"^[sm]_ref_")),
    ("observation", re.compile(r"^s_obs_")),
    ("coefficients", re.compile(r"^m_coef_")),
    ("configuration", re.compile(r"^[sm]_cfg_")),
    ("test", re.compile(r"^(test_mode|scan_en|scan_in|scan_out)")),
    ("resets", re.compile(r"^(core|smp)_rst_n$")),
    ("clocks", re.compile(r"")),
]


def fail(message):
    print(f"handoff sdc: FAIL {message}")
    sys.exit(1)


def statements(text):
    """Yield (line number, statement) with continued lines joined, comments and blanks left out."""
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        if pending.count("{") != pending.count("}") or pending.count("[") != pending.count("]"):
            pending += " "
            continue
        yield start, pending.strip()
        pending = ""
    if pending:
        yield start, pending.strip()


def check_text(path):
    if not path.is_file():
        fail(f"no hand-off SDC {path}")
    text = path.read_text()
    count = 0
    for number, statement in statements(text):
        where = f"{path}:{number}"
        command = statement.split()[0]
        bare = statement
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "()", bare)
        if command == "source":
            fail(f"{where}: sources another file: {statement}")
        if command not in SDC_COMMANDS:
            fail(f"{where}: '{command}' is not a plain SDC command")
        for token in ("$", "{*}", ";"):
            if token in bare:
                fail(f"{where}: '{token}' needs Tcl beyond plain SDC: {statement}")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERY_COMMANDS:
                fail(f"{where}: '[{query}' is not an SDC object query")
        count += 1
    for number, line in enumerate(text.splitlines(), 1):
        if MACHINE_PATH.search(line):
            fail(f"{path}:{number}: machine path in '{line.strip()}'")
    if count == 0:
        fail(f"{path} holds no constraint")
    print(f"handoff sdc: {path} stands alone, {count} constraints")


def read_slack(path):
    if not path.is_file():
        fail(f"no slack report {path}")
    header = None
    references = {}
    ports = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if ended:
            fail(f"{path}:{number}: text after the end line")
        if fields[0] == "mode" and len(fields) == 6:
            header = (fields[1], fields[3])
        elif fields[0] == "reference" and len(fields) == 6:
            references[(fields[1], fields[2])] = (fields[3], float(fields[5]))
        elif fields[0] == "register" and len(fields) == 4:
            continue
        elif fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = (fields[2], slack(fields[3], path, number), slack(fields[4], path, number))
        elif fields == ["end"]:
            ended = True
        else:
            fail(f"{path}:{number}: unread line '{line}'")
    if header is None or not ended or not ports:
        fail(f"{path} is cut short")
    return header, references, ports


def slack(word, path, number):
    if word in ("clock", "constant"):
        return word
    if word in ("INF", "-INF", "inf", "-inf", "Inf", "-Inf"):
        return math.inf if not word.startswith("-") else -math.inf
    try:
        return float(word)
    except ValueError:
        fail(f"{path}:{number}: '{word}' is no slack")


def interface(port):
    return next(name for name, pattern in INTERFACES if pattern.match(port))


def worst(ports):
    table = {}
    for port, (direction, setup, hold) in ports.items():
        key = (interface(port), direction)
        old = table.get(key, (math.inf, math.inf))
        table[key] = tuple(old[index] if isinstance(value, str) else min(old[index], value)
                           for index, value in enumerate((setup, hold)))
    return table


def show(value):
    if isinstance(value, str):
        return value
    return "-" if math.isinf(value) else f"{value:.1f}"


def table(header, references, ports, lines, other=None):
    mode, corner = header
    for (clock, at), (pin, mean) in sorted(references.items()):
        lines.append(f"{mode:7s} {at:9s} reference {clock} {pin}, mean of the domain {mean:.1f}")
    ours = worst(ports)
    theirs = worst(other) if other else {}
    order = [name for name, _ in INTERFACES]
    for key in sorted(ours, key=lambda key: (order.index(key[0]), key[1])):
        setup, hold = ours[key]
        if math.isinf(setup) and math.isinf(hold):
            continue
        line = f"{mode:7s} {corner:9s} {key[0]:18s} {key[1]:7s} {show(setup):>8s} {show(hold):>8s}"
        if key in theirs:
            line += f" {show(theirs[key][0]):>8s} {show(theirs[key][1]):>8s}"
        lines.append(line)


def compare(project_path, handoff_path, tolerance, lines):
    project_header, references, project = read_slack(project_path)
    handoff_header, _, handoff = read_slack(handoff_path)
    if project_header != handoff_header:
        fail(f"{handoff_path} is {handoff_header}, {project_path} is {project_header}")
    mode, corner = project_header
    if set(project) != set(handoff):
        fail(f"{mode} {corner}: ports differ, {sorted(set(project) ^ set(handoff))[:5]}")
    misses = []
    largest = 0.0
    for port in sorted(project):
        for index, kind in ((1, "setup"), (2, "hold")):
            old = project[port][index]
            new = handoff[port][index]
            if isinstance(old, str) or isinstance(new, str) or math.isinf(old) or math.isinf(new):
                same = old == new
            else:
                largest = max(largest, abs(old - new))
                same = abs(old - new) <= tolerance
            if not same:
                misses.append(f"{port} {kind} {show(old)} with the project's SDC, {show(new)} with the hand-off's")
    for miss in misses[:10]:
        print(f"handoff sdc: {mode} {corner} {miss}")
    if misses:
        fail(f"{mode} {corner}: {len(misses)} port slacks differ by more than {tolerance} ps")
    table(project_header, references, project, lines, handoff)
    print(f"handoff sdc: {mode} {corner}, {len(project)} ports, setup and hold within {tolerance} ps "
          f"(largest difference {largest:.2f} ps)")


def main():
    parser = argparse.ArgumentParser(description="Check that each hand-off SDC stands alone and times the ports as the project's SDC does")
    parser.add_argument("--sdc", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--compare", type=pathlib.Path, nargs=2, action="append", default=[],
                        metavar=("PROJECT", "HANDOFF"))
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--table", type=pathlib.Path, nargs="+", default=[], metavar="REPORT",
                        help="only tabulate the worst slack of each interface in these reports")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    columns = "Mode    Corner    Interface          Dir       Setup     Hold"

    # Tabulate the reports alone
    if args.table:
        lines = [columns]
        for path in args.table:
            table(*read_slack(path), lines)
        text = "Worst port slack in ps, by interface and direction\n" + "\n".join(lines) + "\n"
        if args.out:
            args.out.write_text(text)
        print(text, end="")
        return
    if not args.sdc and not args.compare:
        fail("nothing to check")

    # Read each hand-off SDC as text
    for path in args.sdc:
        check_text(path)

    # Compare port slack, mode by mode and corner by corner
    lines = [columns + "   HSetup    HHold"]
    for project_path, handoff_path in args.compare:
        compare(project_path, handoff_path, args.tolerance, lines)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(
            "Worst port slack in ps with the project's SDC (Setup, Hold) and the hand-off SDC (HSetup, HHold)\n"
            + "\n".join(lines) + "\nResult: PASS\n")
    print("handoff sdc: PASS")


if __name__ == "__main__":
    main()
