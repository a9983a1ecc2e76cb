#!/usr/bin/env python3
"""Scan shift simulation of a dpd_estimator netlist"""

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
SCAN_PERIOD_NS = 10.0
SMP_A_PERIOD_NS = 1.017
SMP_B_PERIOD_NS = 2.034
LIBRARY_FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REQUIRED_PORTS = ["scan_clk", "scan_en", "test_mode", "core_clk", "smp_a_clk", "smp_b_clk",
                  "core_rst_n", "smp_rst_n"]

# Cells that pass a chain on from pin A to pin Y, and those that invert it
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)


def say(message):
    print(f"scan: {message}", flush=True)


class ScanError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ScanError(f"unreadable netlist text near '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        raise ScanError(f"unreadable netlist text near '{text[position:position + 40]}'")


def read_netlist(path):
    """Flat structural Verilog: ports, wires, assigns and cell instances"""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = Netlist()
    index = 0

    def peek(offset=0):
        return stream[index + offset][1] if index + offset < len(stream) else None

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ScanError("netlist ends early")
        value = stream[index][1]
        if expected is not None and value != expected:
            raise ScanError(f"netlist: expected '{expected}', found '{value}' (token {index})")
        index += 1
        return value

    def width_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def bits(name):
        if name in netlist.ranges and netlist.ranges[name] is not None:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        if peek() == "{":
            take("{")
            parts = expression()
            while peek() == ",":
                take(",")
                parts += expression()
            take("}")
            return parts
        kind, value = stream[index]
        take()
        if kind == "constant":
            return [value]
        if peek() == "[":
            take("[")
            bit = take()
            if peek() == ":":
                raise ScanError(f"netlist: part-select of {value} is not supported")
            take("]")
            return [f"{value}[{bit}]"]
        return bits(value)

    modules = 0
    while index < len(stream):
        word = take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise ScanError("netlist holds more than one module; a flat netlist is expected")
            netlist.top = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout"):
            span = width_range()
            while True:
                name = take()
                netlist.ports[name] = word
                netlist.ranges[name] = span
                if take() == ";":
                    break
        elif word in ("wire", "tri", "supply0", "supply1"):
            span = width_range()
            while True:
                name = take()
                netlist.ranges.setdefault(name, span)
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise ScanError(f"netlist: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif word == "endmodule":
            continue
        else:
            cell = word
            if peek() == "#":
                raise ScanError(f"netlist: parameters on an instance of {cell} are not supported")
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)
    if netlist.top is None:
        raise ScanError("netlist holds no module")
    return netlist


def trace_chains(netlist, chains):
    """Follow each chain from scan_in[k] through SI and QN to scan_out_gate_k"""
    readers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if len(nets) == 1:
                readers.setdefault(netlist.root(nets[0]), []).append((name, pin))

    def reachable(net):
        """Scan inputs and chain-end gates reached from a net through buffers and inverters"""
        found = []
        pending = [(netlist.root(net), 0, 0)]
        seen = set()
        while pending:
            current, inversions, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in readers.get(current, []):
                cell, pins = netlist.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((name, inversions, depth))
                elif name.startswith("scan_out_gate_") and pin == "B":
                    found.append((name, inversions, depth))
                elif PASS_CELL.match(cell) and pin == "A" and pins.get("Y"):
                    flip = 1 if INVERTING_CELL.match(cell) else 0
                    pending.append((netlist.root(pins["Y"][0]), inversions + flip, depth + 1))
        return found

    # Buffers by output net, for the walks between the end gates and their ports
    buffers = {}
    for name, (cell, pins) in netlist.instances.items():
        if PASS_CELL.match(cell) and not INVERTING_CELL.match(cell) and pins.get("A") and pins.get("Y"):
            buffers[netlist.root(pins["Y"][0])] = netlist.root(pins["A"][0])
    buffered = {}
    for output, source in buffers.items():
        buffered.setdefault(source, []).append(output)

    def reaches_port(net, port):
        pending = [netlist.root(net)]
        while pending:
            current = pending.pop()
            if current == netlist.root(port):
                return True
            pending.extend(buffered.get(current, []))
        return False

    def driven_by_port(net, port):
        current = netlist.root(net)
        seen = set()
        while current != netlist.root(port):
            if current not in buffers or current in seen:
                return False
            seen.add(current)
            current = buffers[current]
        return True

    for port in ["scan_in", "scan_out"]:
        span = netlist.ranges.get(port)
        if port not in netlist.ports or span is None or min(span) != 0 or max(span) < chains - 1:
            raise ScanError(f"port {port}[{chains - 1}:0] missing from the netlist")
    for port in REQUIRED_PORTS:
        if port not in netlist.ports:
            raise ScanError(f"port {port} missing from the netlist")

    result = []
    on_chain = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        passed_cells = 0
        while True:
            found = reachable(net)
            where = f"after {flops[-1]}" if flops else "at its scan_in port"
            if not found:
                raise ScanError(f"FAIL chain {chain} cannot be traced: it stops {where}, "
                                f"link {len(flops)}, reaching no scan input")
            if len(found) > 1:
                names = ", ".join(entry[0] for entry in found[:4])
                raise ScanError(f"FAIL chain {chain} cannot be traced: it forks {where}, "
                                f"link {len(flops)}, into {names}")
            name, extra, depth = found[0]
            inversions += extra
            passed_cells += depth
            if name.startswith("scan_out_gate_"):
                break
            if name in on_chain:
                raise ScanError(f"FAIL chain {chain} cannot be traced: {name} at link {len(flops)} "
                                f"is already on chain {on_chain[name]}")
            on_chain[name] = chain
            flops.append(name)
            inversions += 1
            qn = netlist.instances[name][1].get("QN")
            if not qn:
                raise ScanError(f"FAIL chain {chain} cannot be traced: {name} has no QN net")
            net = qn[0]

        # Check the chain's end gate and its port
        if name != f"scan_out_gate_{chain}":
            raise ScanError(f"FAIL chain {chain} cannot be traced: it ends at {name}, "
                            f"not scan_out_gate_{chain}")
        cell, pins = netlist.instances[name]
        if not cell.startswith("AND2") or not pins.get("A") or not pins.get("Y"):
            raise ScanError(f"FAIL chain {chain}: {name} is a {cell}, not an AND2 gate")
        if not driven_by_port(pins["A"][0], "scan_en"):
            raise ScanError(f"FAIL chain {chain}: {name} pin A is not driven by scan_en")
        if not reaches_port(pins["Y"][0], f"scan_out[{chain}]"):
            raise ScanError(f"FAIL chain {chain}: {name} does not drive scan_out[{chain}]")
        result.append({"chain": chain, "flops": flops, "parity": inversions % 2, "buffers": passed_cells})

    # Check that no scan flop is left off the chains
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        raise ScanError(f"FAIL {len(missing)} scan flops are on no chain, first {missing[0]}")
    return result


def build_cell_models(netlist, folder, library_dir):
    """Functional models of the used cells, from the slow-corner Liberty"""
    used = sorted({cell for cell, _ in netlist.instances.values()})
    connected = {cell for cell, pins in netlist.instances.values() if any(pins.values())}
    kit_cells = [cell for cell in used if "_ASAP7_75t_" in cell]
    vts = sorted({VT_OF_SUFFIX.get(cell.rsplit("_", 1)[1], "?") for cell in kit_cells})
    if "?" in vts:
        raise ScanError("netlist uses a cell of unknown threshold voltage")

    # Unpack the views that the netlist needs
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for family in LIBRARY_FAMILIES:
        for vt in vts:
            found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise ScanError(f"no slow-corner Liberty for {family} {vt} in {library_dir}")
            source = found[-1]
            target = os.path.join(folder, f"{family}_{vt}.lib")
            if source.endswith(".gz"):
                with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
            else:
                shutil.copyfile(source, target)
            libraries.append(target)

    # Translate the cell functions
    everything = os.path.join(folder, "liberty_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {everything}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise ScanError(f"yosys could not read the Liberty: {run.stderr.strip()[-300:]}")
    with open(everything) as handle:
        text = handle.read()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.MULTILINE | re.DOTALL)}

    # Keep the used cells, and add the clock gates and the cells without logic
    parts = []
    for cell in kit_cells:
        if CLOCK_GATE.match(cell):
            parts.append(clock_gate_model(cell))
        elif cell in modules:
            parts.append(modules[cell])
        elif cell not in connected:
            parts.append(f"module {cell};\nendmodule\n")
        else:
            raise ScanError(f"no functional model for {cell}")
    models = os.path.join(folder, "cells.v")
    with open(models, "w") as handle:
        handle.write("// Functional cell models, written by scripts/scan_shift.py from the kit's Liberty\n")
        handle.write("\n".join(parts))
    return models, [cell for cell in used if "_ASAP7_75t_" not in cell]


def clock_gate_model(cell):
    # The Liberty gives the gate as a state table, which yosys does not translate
    return f"""module {cell} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def make_patterns(chains, lengths, seed):
    """Walking 1, walking 0 and a random word longer than the longest chain, per chain"""
    generator = random.Random(seed)
    longest = max(lengths)
    streams = []
    for chain in range(chains):
        walking_one = [0] * 48
        walking_one[8 + chain] = 1
        walking_zero = [1] * 48
        walking_zero[8 + chain] = 0
        word = [generator.randint(0, 1) for _ in range(longest + 64)]
        streams.append(walking_one + walking_zero + word)
    pattern_bits = len(streams[0])
    cycles = pattern_bits + longest
    for stream in streams:
        stream.extend(generator.randint(0, 1) for _ in range(cycles - pattern_bits))
    return streams, pattern_bits, cycles


def write_testbench(path, netlist, traced, pattern_file, cycles):
    chains = len(traced)
    lengths = ", ".join(str(len(entry["flops"])) for entry in traced)
    parities = "".join(str(entry["parity"]) for entry in reversed(traced))
    idle_inputs = [name for name, direction in netlist.ports.items()
                   if direction == "input" and name not in REQUIRED_PORTS + ["scan_in"]]
    declarations = []
    connections = []
    for name, direction in netlist.ports.items():
        span = netlist.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declarations.append(f"  logic {width}{name};")
        connections.append(f"    .{name} ({name})")
    idle = "\n".join(f"    {name} = '0;" for name in idle_inputs)
    text = f"""// Scan shift testbench, written by scripts/scan_shift.py
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] PARITY = {chains}'b{parities};

{chr(10).join(declarations)}

  logic [CHAINS-1:0] pattern [CYCLES];
  int checked [CHAINS];
  int bad [CHAINS];
  int first_bad [CHAINS];
  logic [CHAINS-1:0] first_got;

  dpd_estimator dut (
{("," + chr(10)).join(connections)}
  );

  // run the sample sources as in shift, with the core source held
  initial begin
    smp_a_clk = 1'b0;
    forever #({SMP_A_PERIOD_NS / 2:.4f}) smp_a_clk = !smp_a_clk;
  end

  initial begin
    smp_b_clk = 1'b0;
    forever #({SMP_B_PERIOD_NS / 2:.4f}) smp_b_clk = !smp_b_clk;
  end

  initial begin
    $readmemb("{pattern_file}", pattern);
    core_clk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
{idle}
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      bad[chain] = 0;
      first_bad[chain] = -1;
    end

    // drive each bit after the falling edge and check the outputs a quarter period before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #({SCAN_PERIOD_NS / 4:.4f});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
            if (bad[chain] == 0) begin
              first_bad[chain] = cycle - LENGTH[chain];
              first_got[chain] = scan_out[chain];
            end
            bad[chain]++;
          end
        end
      end
      #({SCAN_PERIOD_NS / 4:.4f}) scan_clk = 1'b1;
      #({SCAN_PERIOD_NS / 2:.4f}) scan_clk = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan: %0d of %0d shift cycles", cycle + 1, CYCLES);
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (bad[chain] == 0)
        $display("scan: chain %0d ok, %0d bits checked", chain, checked[chain]);
      else
        $display("scan: FAIL chain %0d first bad bit %0d (of %0d checked, %0d bad): got %b, expected %b",
                 chain, first_bad[chain], checked[chain], bad[chain], first_got[chain],
                 pattern[first_bad[chain]][chain] ^ PARITY[chain]);
    end
    $display("scan: shift done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run_step(command, log_path, timeout, what):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"FAIL {what} timed out after {timeout} s (log {log_path})")
    elapsed = time.time() - start
    if process.returncode != 0:
        with open(log_path) as log:
            tail = [line.rstrip() for line in log.readlines()[-8:]]
        for line in tail:
            print(f"  {line}")
        raise ScanError(f"FAIL {what} exited {process.returncode} (log {log_path})")
    return elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--build", required=True, help="folder for the models, testbench and simulator build")
    model_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "models")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob(os.path.join(model_dir, "*.v"))),
                        help="behavioural models of the macros")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--threads", type=int, default=3, help="simulator build jobs, at most 4")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compile-level", default="-O0", help="C++ optimization of the simulation model")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))

    try:
        # Copy the netlist, so that the trace and the build read the same text while the flow runs on
        start = time.time()
        if not os.path.isfile(args.netlist):
            raise ScanError(f"FAIL netlist {args.netlist} not found")
        build = os.path.abspath(args.build)
        os.makedirs(build, exist_ok=True)
        netlist_copy = os.path.join(build, "netlist.v")
        shutil.copyfile(args.netlist, netlist_copy)

        # Read the netlist and trace the chains
        netlist = read_netlist(netlist_copy)
        say(f"read {args.netlist}: {len(netlist.instances)} instances, top {netlist.top} "
            f"({time.time() - start:.1f} s)")
        traced = trace_chains(netlist, args.chains)
        for entry in traced:
            say(f"chain {entry['chain']}: {len(entry['flops'])} flops, {entry['buffers']} buffers and inverters, "
                f"{'inverting' if entry['parity'] else 'non-inverting'}")
        lengths = [len(entry["flops"]) for entry in traced]
        say(f"{len(traced)} chains traced, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
        if args.trace_only:
            return 0

        # Write the models, patterns and testbench
        models, macro_cells = build_cell_models(netlist, os.path.join(build, "cells"), args.library_dir)
        macro_files = [os.path.abspath(path) for path in args.macros]
        if not macro_files:
            raise ScanError("FAIL no macro models given")
        defined = set()
        for path in macro_files:
            with open(path) as handle:
                defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
        for cell in macro_cells:
            if cell not in defined:
                raise ScanError(f"FAIL no model for {cell} among the macro models")
        streams, pattern_bits, cycles = make_patterns(args.chains, lengths, args.seed)
        pattern_file = os.path.join(build, "pattern.mem")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
        testbench = os.path.join(build, "scan_shift_tb.sv")
        write_testbench(testbench, netlist, traced, pattern_file, cycles)
        say(f"{pattern_bits} pattern bits a chain, {cycles} shift cycles at {SCAN_PERIOD_NS:g} ns")

        # Build the simulation
        say(f"building the simulation on {threads} threads")
        binary_dir = os.path.join(build, "obj")
        shutil.rmtree(binary_dir, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
                   "--Mdir", binary_dir, "-o", "scan_shift", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
                   "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-MAKEFLAGS", f"OPT_FAST={args.compile_level}",
                   testbench, models] + macro_files + [netlist_copy]
        elapsed = run_step(command, os.path.join(build, "build.log"), args.build_timeout, "simulator build")
        say(f"built in {elapsed:.0f} s")

        # Shift every chain at once
        say(f"shifting {args.chains} chains, seed {args.seed}")
        log_path = os.path.join(build, "shift.log")
        elapsed = run_step([os.path.join(binary_dir, "scan_shift"), "+verilator+rand+reset+2",
                            f"+verilator+seed+{args.seed}"], log_path, args.run_timeout, "shift simulation")
        with open(log_path) as handle:
            lines = [line.rstrip() for line in handle]
        results = {}
        for line in lines:
            if line.startswith("scan:"):
                print(line, flush=True)
            match = re.match(r"scan: (FAIL )?chain (\d+) (ok|first bad bit)", line)
            if match:
                results[int(match.group(2))] = match.group(1) is None
        if "scan: shift done" not in lines:
            raise ScanError(f"FAIL the shift simulation ended without its summary (log {log_path})")
        missing = [chain for chain in range(args.chains) if chain not in results]
        if missing:
            raise ScanError(f"FAIL no result for chain {missing[0]} (log {log_path})")
        failed = [chain for chain, good in results.items() if not good]
        if failed:
            raise ScanError(f"FAIL {len(failed)} of {args.chains} chains lost, flipped or delayed bits")
        total = sum(cycles - length for length in lengths)
        say(f"PASS {args.chains} chains, {sum(lengths)} flops, {total} bits checked at scan_out "
            f"(shift {elapsed:.0f} s, total {time.time() - start:.0f} s)")
        return 0
    except ScanError as error:
        message = str(error)
        say(message if message.startswith("FAIL") else f"FAIL {message}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
