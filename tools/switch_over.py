#!/usr/bin/env python3
"""Switch-over simulation of dpd_estimator, measured at its sample root and ports"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
ROOT_CELL = r"\u_clk.u_smp_mux.u_or"
PORTS = ["smp_a_clk", "core_clk", "core_rst_n", "smp_rst_n",
         "s_ref_tdata", "s_ref_tvalid", "s_ref_tready", "m_ref_tdata", "m_ref_tvalid", "m_ref_tready",
         "s_cfg_data", "s_cfg_valid", "s_cfg_ready", "m_cfg_data", "m_cfg_valid", "m_cfg_ready",
         "m_coef_addr", "m_coef_data", "m_coef_last", "m_coef_valid", "m_coef_ready"]

SWITCH = 0x5
RESUME = 0x6
UPDATE_DONE = 0x1
SWITCH_DONE = 0x3

# Beats that the pass-through can hold: five stages, each a skid buffer of two words
PASSTHROUGH_CAPACITY = 10

TRACE = re.compile(r"switch_over: (\w+) (.*)$")


def say(message):
    print(f"switch-over: {message}", flush=True)


class SwitchError(Exception):
    pass


# Simulation

def wait_for_memory(needed_gb, patience_s):
    """Start a netlist job only while the machine has room for it"""
    start = time.time()
    while True:
        with open("/proc/meminfo") as handle:
            fields = dict(line.split(":", 1) for line in handle)
        available = int(fields["MemAvailable"].split()[0]) / 1024 / 1024
        if available >= needed_gb:
            say(f"{available:.0f} GB available")
            return
        if time.time() - start > patience_s:
            raise SwitchError(f"FAIL only {available:.0f} GB available after {patience_s} s, {needed_gb} GB needed")
        say(f"{available:.0f} GB available, waiting for {needed_gb} GB")
        time.sleep(120)


def cell_models(folder):
    """The kit's cell models, with renamed copies for the LVT and SLVT cells, which have none"""
    models = sorted(glob.glob(os.path.join(KIT_VERILOG, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not models:
        raise SwitchError(f"FAIL no cell models in {KIT_VERILOG}")
    models.append(os.path.join(KIT_VERILOG, "empty.v"))
    os.makedirs(folder, exist_ok=True)
    copies = []
    for model in models:
        with open(model) as handle:
            text = handle.read()
        name = os.path.basename(model)
        for prefix, suffix in [("rvt", "R"), ("lvt", "L"), ("slvt", "SL")]:
            path = os.path.join(folder, f"{prefix}_{name}")
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            copies.append(path)
    return copies


def root_net(netlist):
    """The net that the sample mux's OR gate drives"""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(re.escape(ROOT_CELL) + r"\s+\((.*?)\);", text, re.DOTALL)
    if not match:
        raise SwitchError(f"FAIL no instance {ROOT_CELL} in {netlist}")
    output = re.search(r"\.Y\(([^()]+)\)", match.group(1))
    if not output:
        raise SwitchError(f"FAIL {ROOT_CELL} drives no net in {netlist}")
    return output.group(1).strip()


def write_bind(path, root, module):
    connections = [f"  .root ({root} )"] + [f"  .{port} ({port})" for port in PORTS]
    with open(path, "w") as handle:
        handle.write("// Switch-over monitor on the netlist\n\n")
        handle.write(f"bind {module} switch_monitor u_switch_monitor (\n")
        handle.write(",\n".join(connections))
        handle.write("\n);\n")


def port_list(netlist, top):
    """Directions and ranges of the top's ports, from its declarations"""
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(r"module\s+" + top + r"\s*\((.*?)\);(.*?)endmodule", text, re.DOTALL)
    if not body:
        raise SwitchError(f"FAIL no module {top} in {netlist}")
    ports = []
    for direction, span, names in re.findall(r"\b(input|output)\b\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(2)):
        for name in names.split(","):
            ports.append((direction, span, name.strip()))
    return ports


def write_wrapper(path, ports, core_delay_ps, sample_delay_ps, bench_top, clock_delays):
    """A top of the bench's name around the routed netlist. Each data, handshake and reset input reaches
    the netlist as late as the mean clock arrival of its domain, where the port budgets count from, because
    the bench's neighbours launch on the clock ports themselves. A clock given a delay of its period less
    that arrival reaches the netlist early by the arrival instead, in effect, so that the bench's edges
    are the reference points and its inputs need no delay."""
    sample_inputs = {"s_ref_tdata", "s_ref_tvalid", "s_obs_tdata", "s_obs_tvalid", "m_ref_tready", "smp_rst_n"}
    clocks = {"core_clk", "smp_a_clk", "smp_b_clk", "scan_clk", "test_mode", "scan_en"}
    lines = ["// Routed netlist with its inputs at the clock arrival", "", "`timescale 1ns/1ps", "",
             "module dpd_estimator ("]
    lines.append(",\n".join(f"  {direction} wire {span + ' ' if span else ''}{name}" for direction, span, name in ports))
    lines.append(");")
    lines.append("")
    connections = []
    for direction, span, name in ports:
        if name in clock_delays:
            # Delay the clock by transport, since an inertial delay longer than a phase would swallow it
            lines.append(f"  logic {name}_late = 1'b0;")
            lines.append(f"  always @({name}) {name}_late <= #({clock_delays[name] / 1000.0:.4f}) {name};")
            connections.append(f"    .{name} ({name}_late)")
        elif direction == "input" and name not in clocks:
            delay = sample_delay_ps if name in sample_inputs else core_delay_ps
            lines.append(f"  wire {span + ' ' if span else ''}{name}_late;")
            lines.append(f"  assign #({delay / 1000.0:.4f}) {name}_late = {name};")
            connections.append(f"    .{name} ({name}_late)")
        else:
            connections.append(f"    .{name} ({name})")
    lines.append("")
    lines.append("  dpd_estimator_routed u_routed (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Turn off the bench's edge checker, whose rule that outputs change on the clock edges holds at zero")
    lines.append("  // delay only. Static timing stands for it in the annotated run.")
    lines.append(f"  initial force {bench_top}.u_edges.enabled = 1'b0;")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def export(revision, folder):
    """The design, bench and cases of one commit, so that edits in the working tree cannot reach the run"""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", ROOT, "archive", revision, "design.json", "rtl", "tb", "tests/cases/update"],
                             capture_output=True)
    if archive.returncode != 0:
        raise SwitchError(f"FAIL git archive {revision}: {archive.stderr.decode().strip()[-200:]}")
    subprocess.run(["tar", "-x", "-C", folder], input=archive.stdout, check=True)
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", revision], capture_output=True, text=True)
    say(f"design, bench and cases of commit {commit.stdout.strip()}")
    return folder


def simulate(args, build):
    source = export(args.from_commit, os.path.join(build, "source")) if args.from_commit else ROOT
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    macros = sorted(glob.glob(os.path.join(source, "rtl/models/*.v")))
    bench = [os.path.join(source, path) for path in design["bench"]["files"]]
    monitor = os.path.join(ROOT, "tests/switch_over/switch_monitor.sv")
    options = ["-nospecify"]

    # Collect the sources
    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise SwitchError(f"FAIL netlist {args.netlist} not found")
        netlist = os.path.join(build, "netlist.v")
        shutil.copyfile(args.netlist, netlist)
        root = root_net(netlist)
        say(f"netlist {args.netlist}, sample root {root}")
        bind = os.path.join(build, "bind_netlist.sv")
        design_files = [netlist]
        libraries = cell_models(os.path.join(build, "cells"))

        # Rename the netlist's top for a wrapper, and annotate its delays
        if args.sdf:
            if not os.path.isfile(args.sdf):
                raise SwitchError(f"FAIL SDF {args.sdf} not found")
            ports = port_list(netlist, design["top"])
            subprocess.run(["sed", "-i", "-E", rf"s/^module {design['top']}\b/module {design['top']}_routed/", netlist],
                           check=True)
            sdf = os.path.join(build, "routed.sdf")
            subprocess.run(["sed", "-E", rf"s/\(CELLTYPE \"{design['top']}\"\)/(CELLTYPE \"{design['top']}_routed\")/",
                            args.sdf], stdout=open(sdf, "w"), check=True)
            wrapper = os.path.join(build, "wrapper.sv")
            clock_delays = {}
            for item in args.clock_delay_ps:
                name, _, value = item.partition("=")
                if name not in {"core_clk", "smp_a_clk", "smp_b_clk"} or not value.isdigit():
                    raise SwitchError(f"FAIL --clock-delay-ps {item}: give core_clk, smp_a_clk or smp_b_clk=PS")
                clock_delays[name] = int(value)
            write_wrapper(wrapper, ports, args.core_input_ps, args.sample_input_ps, design["bench"]["top"],
                          clock_delays)
            design_files.append(wrapper)
            write_bind(bind, root, f"{design['top']}_routed")
            options = [f"-sdf", f"{args.sdf_corner}:{design['bench']['top']}.dut.u_routed={sdf}",
                       "-tchk_report", os.path.join(build, "timing_checks.txt")]
            say(f"delays from {args.sdf} ({args.sdf_corner}), inputs {args.core_input_ps} ps after core_clk and "
                f"{args.sample_input_ps} ps after the sample clock"
                + "".join(f", {name} {delay} ps late" for name, delay in sorted(clock_delays.items())))
        else:
            write_bind(bind, root, design["top"])
        wait_for_memory(args.memory_gb, args.memory_patience)
    else:
        say("RTL")
        design_files = [os.path.join(source, path) for path in design["files"]]
        bind = os.path.join(ROOT, "tests/switch_over/bind_rtl.sv")
        libraries = sorted(glob.glob(os.path.join(KIT_VERILOG, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources = os.path.join(build, "sources.f")
    with open(sources, "w") as handle:
        for path in design_files + macros + bench + [monitor, bind]:
            handle.write(f"{path}\n")
        for path in libraries:
            handle.write(f"-v {path}\n")

    # Run the bench's switch test from a random start of the design's state, as the bench's own runs start
    # The two-state start does not go with annotation, so an annotated run starts its cells' state tables at random
    start = [f"-initreg", f"random:{args.seed}"] if args.sdf else \
        [f"--two-state=random:{args.seed}", "--two-state-module", design["top"]]

    log = os.path.join(build, "switch.log")
    command = ["poppy", "sim", "-f", sources, "--top", design["bench"]["top"], "--seed", str(args.seed),
               "--threads", str(args.threads), "--build-threads", str(args.threads), "--timescale", "1ns/1ps"] + \
              start + options + \
              ["+test=switch", f"+period_ns={design['clocks'][0]['period_ns']}"]
    if args.window_ns:
        command.append(f"+watchdog_ns={args.window_ns}")
    with open(os.path.join(build, "switch.cmd"), "w") as handle:
        handle.write(f"cd {source} && {' '.join(command)}\n")
    say(f"simulating the switch test, seed {args.seed}, {args.threads} threads")
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise SwitchError(f"FAIL the simulation ran past {args.timeout} s (log {log})")
    say(f"simulation exited {process.returncode} after {time.time() - start:.0f} s (log {log})")
    return log, process.returncode


# Annotated runs

def judge_annotated(errors, verdict, powered_ps, checks_path, crossings_path):
    """An annotated run starts its cells in an unknown state, so the sample root has no defined clock while
    the power-up resets are held, as the interface allows. Bench errors and timing-check violations in that
    window are counted and listed. Later, only a register at the end of a crossing or a reset's bounded
    path may fail a check, because those paths are asynchronous. Anything else fails."""
    failures = []
    early = []
    for line in errors:
        match = re.match(r"BENCH ERROR ([0-9.]+) ns", line)
        if not match:
            failures.append(f"bench error without a time: {line}")
        elif float(match.group(1)) * 1000.0 < powered_ps:
            early.append(line)
        else:
            failures.append(f"bench error after the power-up reset: {line}")
    if not verdict:
        failures.append("the bench gave no verdict")
    elif verdict[-1] != "BENCH PASS" and len(early) != len(errors):
        failures.append("the bench did not pass")
    say(f"{len(early)} bench errors while the power-up resets were held, before {powered_ps / 1000:.3f} ns")

    # Read every timing-check violation that the simulator wrote
    if not os.path.isfile(checks_path):
        return failures + [f"no timing-check report {checks_path}"]
    with open(checks_path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0][:4] != ["t", "instance", "cell", "check"]:
        return failures + [f"{checks_path} has no header of time, instance, cell and check"]
    # Read the registers at the end of a crossing, from the timer
    if not crossings_path or not os.path.isfile(crossings_path):
        return failures + [f"no list of crossing registers {crossings_path}"]
    crossing = {}
    with open(crossings_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                return failures + [f"{crossings_path} line {number} unread: {line.strip()[:120]}"]
            crossing[fields[0]] = fields[1]
    if not crossing:
        return failures + [f"{crossings_path} lists no register"]

    late = []
    crossed = {}
    kinds = {}
    last = None
    for number, row in enumerate(rows[1:], 2):
        if len(row) < 4 or not row[0].isdigit():
            return failures + [f"{checks_path} line {number} unread: {' '.join(row)[:120]}"]
        time_ps = int(row[0])
        instance = row[1].split(".u_routed.", 1)[-1]
        if time_ps >= powered_ps and instance in crossing:
            crossed.setdefault((instance, row[3]), []).append(time_ps)
        elif time_ps >= powered_ps:
            late.append(row)
        else:
            kinds[(row[2], row[3])] = kinds.get((row[2], row[3]), 0) + 1
            last = time_ps if last is None else max(last, time_ps)
    early_count = len(rows) - 1 - len(late) - sum(len(times) for times in crossed.values())
    say(f"{early_count} timing-check violations while the power-up resets were held"
        + (f", the last at {last / 1000:.3f} ns" if last is not None else ""))
    for (cell, check), count in sorted(kinds.items(), key=lambda item: -item[1]):
        say(f"  {count:>6} {check} on {cell}")
    say(f"{sum(len(times) for times in crossed.values())} timing-check violations later on {len(crossed)} checks "
        f"of registers at the end of a crossing ({len(crossing)} such registers)")
    for (instance, check), times in sorted(crossed.items()):
        say(f"  {len(times):>6} {check} on {instance} (from {crossing[instance]}), first at {min(times) / 1000:.3f} ns")
    for row in late[:10]:
        failures.append(f"timing-check violation after the power-up reset: {' '.join(row[:4])} at {row[0]} ps")
    if len(late) > 10:
        failures.append(f"{len(late) - 10} more timing-check violations after the power-up reset")
    return failures


# Measurement

class Trace:
    def __init__(self):
        self.events = []
        self.source = None
        self.bench_lines = []


def read_trace(path):
    trace = Trace()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH ") or line.startswith("bench: ") or line.startswith("FIGURE "):
                trace.bench_lines.append(line)
            match = TRACE.match(line)
            if not match:
                continue
            kind, rest = match.groups()
            fields = rest.split()
            try:
                if kind == "source":
                    trace.source = (int(fields[1]), int(fields[2]))
                    continue
                time_ps = int(fields[0])
            except (IndexError, ValueError):
                raise SwitchError(f"FAIL unreadable trace line {number}: {line}")
            trace.events.append((time_ps, kind, fields[1:], number))
    if not trace.events:
        raise SwitchError(f"FAIL no trace lines in {path}")
    return trace


def hex_words(path, count):
    with open(path) as handle:
        words = [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]
    if len(words) < count:
        raise SwitchError(f"FAIL {path} holds {len(words)} words, {count} expected")
    return words[:count]


def parse_packets(events):
    """Packets on s_cfg and events on m_cfg, by time"""
    requests = []
    pending = 0
    for time_ps, kind, fields, _ in events:
        if kind != "cfg_in":
            continue
        word = int(fields[0], 16)
        if pending:
            pending -= 1
            continue
        kind_code, length, argument = word >> 28, (word >> 20) & 0xFF, word & 0xFFFFF
        pending = length
        if length == 0 and kind_code == SWITCH and argument <= 1:
            requests.append(("switch", time_ps, argument))
        elif length == 0 and kind_code == RESUME and argument == 0:
            requests.append(("resume", time_ps, None))
    replies = []
    for time_ps, kind, fields, _ in events:
        if kind != "cfg_out":
            continue
        word = int(fields[0], 16)
        if word >> 28 == 0x9 and (word >> 20) & 0xF == 0:
            replies.append((time_ps, (word >> 24) & 0xF, word & 0xFFFFF))
    return requests, replies


def measure(trace, case_folder, latency_expected, tolerance_ps, phase_reference="source"):
    events = trace.events
    failures = []

    # Find the end of the power-up reset
    powered = None
    seen_low = False
    for time_ps, kind, fields, _ in events:
        if kind == "reset":
            if fields[0] != "1" or fields[1] != "1":
                seen_low = True
            elif seen_low:
                powered = time_ps
                break
    if powered is None:
        raise SwitchError("FAIL the trace shows no release of the power-up resets")

    # Find the switches: each runs from its request to the next request, or to the end
    requests, replies = parse_packets(events)
    switches = []
    for index, (kind, time_ps, target) in enumerate(requests):
        if kind != "switch":
            continue
        done = next((t for t, code, argument in replies if code == SWITCH_DONE and t > time_ps), None)
        resume = next((t for k, t, _ in requests[index + 1:] if k == "resume"), None)
        switches.append({"request": time_ps, "target": target, "done": done, "resume": resume, "drained": None})
    if not switches:
        raise SwitchError("FAIL the trace holds no SWITCH packet")
    end = events[-1][0]
    for index, switch in enumerate(switches):
        switch["until"] = switches[index + 1]["request"] if index + 1 < len(switches) else end + 1
        if switch["done"] is None or switch["done"] > switch["until"]:
            failures.append(f"switch {index + 1} to {'B' if switch['target'] else 'A'} got no SWITCH_DONE")
        if switch["resume"] is None:
            failures.append(f"switch {index + 1} was never resumed")

    def window_of(time_ps):
        if time_ps < switches[0]["request"]:
            return 0
        for index, switch in enumerate(switches):
            if time_ps < switch["until"]:
                return index + 1
        return len(switches)

    windows = [{"high": None, "low": None, "high_at": None, "low_at": None, "stop": 0, "edges": 0,
                "latencies": [], "in": 0, "out": 0} for _ in range(len(switches) + 1)]

    # Measure the root's phases after the power-up reset
    level_since = None
    level = None
    unknown_after = []
    for time_ps, kind, fields, _ in events:
        if kind == "unknown" and time_ps > powered:
            unknown_after.append(time_ps)
        if kind not in ("rise", "fall"):
            continue
        if level_since is not None and level_since >= powered:
            width = time_ps - level_since
            window = windows[window_of(level_since)]
            phase = "high" if level == "rise" else "low"
            if window[phase] is None or width < window[phase]:
                window[phase] = width
                window[phase + "_at"] = level_since
            if phase == "low" and width > window["stop"]:
                window["stop"] = width
            if phase == "high":
                window["edges"] += 1
        level_since = time_ps
        level = kind
    if unknown_after:
        failures.append(f"sample root unknown at {unknown_after[0] / 1000:.3f} ns, after the power-up reset")

    source_high, source_low = trace.source if trace.source else (None, None)
    if source_high is None:
        raise SwitchError("FAIL the trace does not give smp_a_clk's own phases")
    least = min(source_high, source_low) - tolerance_ps
    reference = "smp_a_clk's {} ps"
    judged = windows
    # With delays the cells' rise and fall differ, so the root's own phases before the first switch, through
    # the same cells, are what a switch must not undercut
    if phase_reference == "root":
        if windows[0]["high"] is None or windows[0]["low"] is None:
            raise SwitchError("FAIL the root has no phases before the first switch to judge the others by")
        least = min(windows[0]["high"], windows[0]["low"]) - tolerance_ps
        reference = "the root's {} ps before the first switch"
        judged = windows[1:]
    for window in judged:
        for phase in ("high", "low"):
            if window[phase] is not None and window[phase] < least:
                failures.append(f"{phase} phase of {window[phase]} ps at {window[phase + '_at'] / 1000:.3f} ns "
                                f"is narrower than {reference.format(least)}")

    # Follow every beat through the pass-through, grouped by root edge
    rises = sorted(time_ps for time_ps, kind, _, _ in events if kind == "rise")
    edge_index = {time_ps: index for index, time_ps in enumerate(rises)}
    by_edge = {}
    for time_ps, kind, fields, number in events:
        if kind in ("in", "out", "offer", "hold"):
            by_edge.setdefault(time_ps, []).append((kind, fields, number))
    queue = []
    delivered_recent = []
    lost = repeated = unexpected = 0
    clean = True
    stray = sorted(time_ps for time_ps in set(by_edge) - set(edge_index) if time_ps >= powered)
    if stray:
        raise SwitchError(f"FAIL a port transfer at {stray[0] / 1000:.3f} ns falls on no root edge")
    for edge, time_ps in enumerate(rises):

        # Count the words held at each SWITCH_DONE
        for switch in switches:
            if switch["done"] is not None and switch["drained"] is None and switch["done"] < time_ps:
                switch["drained"] = len(queue)
        window = windows[window_of(time_ps)]
        items = by_edge.get(time_ps, [])
        for kind, fields, _ in items:
            if kind == "in":
                queue.append((fields[0], edge))
                window["in"] += 1
        for kind, fields, _ in items:
            if kind == "offer" and queue and clean and fields[0] == queue[0][0]:
                window["latencies"].append(edge - 1 - queue[0][1])
        for kind, fields, number in items:
            if kind != "out":
                continue
            window["out"] += 1
            data = fields[0]
            if queue and data == queue[0][0]:
                queue.pop(0)
                delivered_recent = (delivered_recent + [data])[-32:]
                continue
            position = next((index for index, entry in enumerate(queue) if entry[0] == data), None)
            if data in delivered_recent:
                repeated += 1
                failures.append(f"word {data} left twice (trace line {number})")
            elif position is not None:
                lost += position
                failures.append(f"{position} {'word' if position == 1 else 'words'} lost ahead of {data} (trace line {number})")
                del queue[:position + 1]
                delivered_recent = (delivered_recent + [data])[-32:]
            else:
                unexpected += 1
                failures.append(f"word {data} left with no such word taken (trace line {number})")
        if any(kind == "hold" for kind, _, _ in items):
            clean = False
        elif not queue:
            clean = True

        # Check that the pause moves nothing
        for index, switch in enumerate(switches):
            if switch["done"] is not None and switch["resume"] is not None \
                    and switch["done"] < time_ps <= switch["resume"] and any(k in ("in", "out") for k, _, _ in items):
                failures.append(f"transfer at {time_ps / 1000:.3f} ns during the pause of switch {index + 1}")
    for index, switch in enumerate(switches):
        if switch["drained"]:
            failures.append(f"{switch['drained']} words in the pass-through at SWITCH_DONE of switch {index + 1}")
    if len(queue) > PASSTHROUGH_CAPACITY:
        lost += len(queue)
        failures.append(f"{len(queue)} words never left, more than the pass-through holds")

    # Check the latency in every window that timed a beat
    timed = [window for window in windows if window["latencies"]]
    if not timed:
        failures.append("no beat was timed through the pass-through")
    for index, window in enumerate(windows):
        wrong = sorted({latency for latency in window["latencies"] if latency != latency_expected})
        if wrong:
            failures.append(f"pass-through latency {wrong} sample cycles in window {index}, "
                            f"{latency_expected} expected")

    # Hold each update's coefficients to the reference model
    sends = []
    current = []
    for time_ps, kind, fields, _ in events:
        if kind == "coef":
            current.append((int(fields[0]), int(fields[1], 16), fields[2] == "1"))
            if fields[2] == "1":
                sends.append((time_ps, current))
                current = []
    updates = []
    expected = hex_words(os.path.join(case_folder, "coef0.hex"), 64)
    for time_ps, code, argument in replies:
        if code != UPDATE_DONE:
            continue
        before = [send for send in sends if send[0] <= time_ps]
        if not before:
            failures.append(f"UPDATE_DONE at {time_ps / 1000:.3f} ns without a coefficient send")
            continue
        words = before[-1][1]
        addresses = [address for address, _, _ in words]
        differ = sum(1 for address, data, _ in words if address > 63 or data != expected[address])
        if addresses != list(range(64)):
            failures.append(f"update at {time_ps / 1000:.3f} ns sent addresses out of order")
        if differ:
            failures.append(f"update at {time_ps / 1000:.3f} ns differs from the model in {differ} words")
        updates.append({"time": time_ps, "iterations": argument, "differ": differ,
                        "after_last_switch": time_ps > switches[-1]["request"]})
    if not updates:
        failures.append("no update finished")
    elif not updates[-1]["after_last_switch"]:
        failures.append("no update finished after the last switch")

    return {"powered": powered, "source": (source_high, source_low), "least": least, "reference": reference,
            "switches": switches, "windows": windows,
            "lost": lost, "repeated": repeated, "unexpected": unexpected, "in_flight": len(queue),
            "updates": updates, "failures": failures}


def report(result, out_path):
    lines = []
    source_high, source_low = result["source"]
    lines.append(f"smp_a_clk at its port: high {source_high} ps, low {source_low} ps, half period 508.5 ps")
    lines.append(f"{'window':<34} {'high ps':>8} {'low ps':>8} {'stop ns':>8} {'in':>6} {'out':>6} {'latency':>10}")
    names = ["before the first switch"]
    for index, switch in enumerate(result["switches"]):
        names.append(f"switch {index + 1} to {'smp_b_clk' if switch['target'] else 'smp_a_clk'}")
    for name, window in zip(names, result["windows"]):
        latencies = window["latencies"]
        latency = f"{min(latencies)}-{max(latencies)} ({len(latencies)})" if latencies else "none timed"
        if latencies and min(latencies) == max(latencies):
            latency = f"{latencies[0]} ({len(latencies)})"
        high = window["high"] if window["high"] is not None else "-"
        low = window["low"] if window["low"] is not None else "-"
        lines.append(f"{name:<34} {high:>8} {low:>8} {window['stop'] / 1000:>8.3f} {window['in']:>6} "
                     f"{window['out']:>6} {latency:>10}")
    for index, switch in enumerate(result["switches"]):
        done = f"{switch['done'] / 1000:.3f}" if switch["done"] is not None else "none"
        resume = f"{switch['resume'] / 1000:.3f}" if switch["resume"] is not None else "none"
        lines.append(f"switch {index + 1}: requested {switch['request'] / 1000:.3f} ns, SWITCH_DONE {done} ns, "
                     f"RESUME {resume} ns")
    lines.append(f"words lost {result['lost']}, repeated {result['repeated']}, unexpected {result['unexpected']}, "
                 f"in the pass-through at the end {result['in_flight']}")
    for update in result["updates"]:
        lines.append(f"update at {update['time'] / 1000:.3f} ns, {update['iterations']} iterations: "
                     f"{'matches the model' if not update['differ'] else str(update['differ']) + ' words differ'}")
    for line in lines:
        say(line)
    if out_path:
        with open(out_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate the RTL")
    source.add_argument("--netlist", help="simulate this flat netlist with the kit's cell models")
    source.add_argument("--log", help="measure an existing simulation log and run nothing")
    parser.add_argument("--build", default="build/switch_over", help="folder for the sources, log and figures")
    parser.add_argument("--case", default="tests/cases/update/n16_d3_stop",
                        help="case folder whose coefficients the bench's switch test expects")
    parser.add_argument("--latency", type=int, default=4, help="pass-through latency in sample cycles")
    parser.add_argument("--phase-reference", choices=["source", "root"], default="source",
                        help="judge the root's phases against smp_a_clk's, or against the root's own before "
                             "the first switch (for annotated runs)")
    parser.add_argument("--tolerance-ps", type=int, default=0,
                        help="how far a root phase may fall below smp_a_clk's narrowest phase")
    parser.add_argument("--sdf", help="annotate the netlist with these delays")
    parser.add_argument("--sdf-corner", default="max", choices=["min", "typ", "max"])
    parser.add_argument("--core-input-ps", type=int, default=0, help="delay of core-clock inputs with --sdf")
    parser.add_argument("--sample-input-ps", type=int, default=0, help="delay of sample-clock inputs with --sdf")
    parser.add_argument("--clock-delay-ps", action="append", default=[], metavar="CLOCK=PS",
                        help="with --sdf, delay this clock port by its period less its mean arrival")
    parser.add_argument("--window-ns", type=float, help="stop the bench at this time, through its watchdog")
    parser.add_argument("--timing-checks", help="with --log, the annotated run's timing-check report")
    parser.add_argument("--crossings", help="with --sdf, the registers at the end of a crossing, from the timer")
    parser.add_argument("--from-commit", metavar="REVISION",
                        help="take the design, bench and cases from this commit instead of the working tree")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2, help="simulator threads, at most 3")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--memory-gb", type=int, default=14, help="memory a netlist run waits for")
    parser.add_argument("--memory-patience", type=int, default=3600)
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 3))

    try:
        # Simulate, unless a log is given
        build = os.path.abspath(args.build)
        os.makedirs(build, exist_ok=True)
        status = 0
        if args.log:
            log = args.log
            if not os.path.isfile(log):
                raise SwitchError(f"FAIL log {log} not found")
        else:
            log, status = simulate(args, build)

        # Read the bench's verdict and the trace
        trace = read_trace(log)
        verdict = [line for line in trace.bench_lines if line in ("BENCH PASS", "BENCH FAIL")]
        errors = [line for line in trace.bench_lines if line.startswith("BENCH ERROR")]
        for line in errors[:5]:
            say(line)
        say(f"{len(trace.events)} trace lines, bench verdict {verdict[-1] if verdict else 'missing'}")

        # Measure and judge
        result = measure(trace, args.case, args.latency, args.tolerance_ps, args.phase_reference)
        report(result, os.path.join(build, "figures.txt"))
        failures = list(result["failures"])
        if status != 0:
            failures.insert(0, f"the simulator exited {status}")
        if args.sdf or args.timing_checks:
            failures[:0] = judge_annotated(errors, verdict, result["powered"],
                                           args.timing_checks or os.path.join(build, "timing_checks.txt"),
                                           args.crossings)
        elif verdict[-1:] != ["BENCH PASS"]:
            failures.insert(0, "the bench did not pass")
        for failure in failures:
            say(f"FAIL {failure}")
        if failures:
            return 1
        say(f"PASS {len(result['switches'])} switches, no phase narrower than {result['reference'].format(result['least'])}, "
            f"no word lost or repeated, latency {args.latency}, {len(result['updates'])} updates match the model")
        return 0
    except SwitchError as error:
        message = str(error)
        say(message if message.startswith("FAIL") else f"FAIL {message}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
