#!/usr/bin/env python3
"""Equivalence of a layout netlist to the RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def say(text):
    print(f"equivalence: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", default="", help="FILE=COPY, a copy of the package that replaces it")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the inner stages of synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[], help="an output that only the netlist has")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=480, help="seconds for the search")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when a difference is found")
    return parser.parse_args()


def run_logged(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s and was stopped")


def drop_output_ports(text, top, ports):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Keep the removed ports as wires, so that their drivers stay and read nothing
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def main():
    arguments = parse_arguments()
    started = time.monotonic()

    # Check the inputs
    with open(arguments.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    if arguments.package:
        original, copy = arguments.package.split("=", 1)
        files = [copy if name == original else name for name in files]
    clocks = [clock["port"] for clock in design["clocks"]]
    for path in files + arguments.lib + [arguments.netlist]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not os.path.isdir(arguments.stages):
        fail(f"missing synthesis stages {arguments.stages}")

    # Work in the real folder, with the inputs one folder below, since the checker refuses links
    # and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    say(f"netlist {arguments.netlist}, {len(files)} RTL files, clocks {' '.join(clocks)}")
    say(f"working in {work}")

    # Write the reference
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", reference, "--findings", findings,
               "--ignore-assertions", "--threads", str(arguments.threads)]
    for library in arguments.lib:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    status = run_logged(command + files, os.path.join(work, "reference.log"))
    if status != 0 or not os.path.isfile(reference):
        fail(f"the reference was not written (exit {status}), see {work}/reference.log")
    kinds = {}
    with open(findings) as handle:
        for line in handle:
            if line.strip() and not line.startswith("/*"):
                kind = line.split()[0]
                kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        fail(f"the reference stopped, see {findings}")
    notable = {kind: count for kind, count in kinds.items() if kind not in ("wire", "memory", "module", "file", "warning")}
    say(f"reference written, findings {notable or 'none beyond names and warnings'}")

    # Copy the netlist without the scan outputs
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_output_ports(netlist, arguments.top, arguments.remove_port))
    say(f"netlist copied without {' '.join(arguments.remove_port) or 'no port'}")

    # Write the job
    constants = dict(item.split("=", 1) for item in arguments.constant)
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}",
        f"hints: {quoted([os.path.realpath(arguments.stages)])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Prove, with a margin past the budget for the certificate and the report
    say(f"proving on {arguments.threads} threads, budget {arguments.budget} s")
    status = run_logged(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work,
                        timeout=arguments.budget + 90)
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        fail(f"no report (exit {status}), see {work}/run.log")
    verdict = report.get("verdict", "")
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    resources = report.get("resources", {})
    say(f"verdict {verdict}, exit {status}, {comparison.get('compare_points_compared', '?')} points compared, "
        f"{counted.get('outputs_compared', '?')} outputs, {counted.get('box_pins_compared', '?')} macro pins")
    say(f"instances dropped {counted.get('instances_dropped', '?')} (reference, netlist), "
        f"search {resources.get('wall_s', 0):.0f} s, {resources.get('peak_rss_mb', '?')} MB")
    for line in report.get("assumes", []):
        say(f"assumed: {line}")
    elapsed = time.monotonic() - started

    # Only a full proof passes, and the fault test passes only on a difference found
    if arguments.expect_difference:
        if status == 1 and report.get("exit_code") == 1:
            for difference in comparison.get("differences", [])[:4]:
                say(f"difference: {json.dumps(difference)[:200]}")
            say(f"PASS: the changed netlist was told apart in {elapsed:.0f} s")
            return
        fail(f"the changed netlist was not told apart: {report.get('why') or verdict}")
    if status == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass" \
            and comparison.get("differences_found") == 0:
        say(f"PASS: {arguments.netlist} equals the RTL, in {elapsed:.0f} s")
        return
    fail(f"{report.get('why') or verdict} (exit {status}), see {work}/run.log")


if __name__ == "__main__":
    main()
