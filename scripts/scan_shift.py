#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain flush bench and its verdict
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

EXTRA_CYCLES = 160
SEED = 7
PERIOD_NS = 10


def fail(message):
    print(f"FAIL  {message}")
    print("scan_shift: FAILED")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chains of a stitch report as {scan_in bit: (clock, length)}."""
    if not os.path.isfile(path):
        fail(f"no stitch report {path}")
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.match(r"^scan_in\[(\d+)\]\s+(\S+)\s+(\d+)\s+\S+\s+\.\.\s+\S+\s*$", line)
            if not match:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            bit, clock, length = int(match[1]), match[2], int(match[3])
            if bit in chains:
                fail(f"{path}:{number}: scan_in[{bit}] listed twice")
            chains[bit] = (clock, length)
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_ports(path, module):
    """Ports of a netlist module as {name: (direction, width)}."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
                ports[match[4]] = (match[1], width)
            elif re.match(r"^\s*(wire|reg)\b|^\s*\w+\s+\\?\w", line) and ports:
                break
    if not ports:
        fail(f"no ports of module {module} found in {path}")
    return ports


def cell_types(paths):
    """Cell types instantiated in netlists, each with whether it has pins."""
    types = {}
    pattern = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)$")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = pattern.match(line)
                if match and match[1] not in ("input", "output", "inout", "wire", "assign", "module"):
                    has_pins = not match[3].lstrip().startswith(")")
                    types[match[1]] = types.get(match[1], False) or has_pins
    return types


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    names.add(match[1])
    return names


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    design = json.load(open(arguments.design))
    level = design["top"]
    ports = read_ports(arguments.netlist[0], level)

    chains = read_chains(arguments.chains)
    reports = [arguments.chains]
    for spec in arguments.partition_chains or []:
        offset, path = spec.split(":", 1)
        reports.append(path)
        for bit, chain in read_chains(path).items():
            chains[int(offset) + bit] = chain

    # A report written after a netlist may describe a later build
    for report in sorted(set(reports)):
        for netlist in arguments.netlist:
            if os.path.dirname(report) == os.path.dirname(netlist) and \
                    os.path.getmtime(report) > os.path.getmtime(netlist):
                print(f"info  {report} is newer than {netlist}, so the two may be of different builds")

    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{level}: netlist has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail(f"{level}: scan_in has {width} bits, scan_out {ports['scan_out'][1]}")
    missing = [bit for bit in range(width) if bit not in chains]
    if missing:
        fail(f"{level}: scan_in bits without a chain in the reports: {missing[:8]}")
    extra = [bit for bit in chains if bit >= width]
    if extra:
        fail(f"{level}: chains on scan_in bits beyond the port: {extra[:8]}")

    # Cells: models from the cell libraries and the project, empty modules
    # for fill and taps, which have no pins
    modelled = module_names(arguments.models)
    needed = cell_types(arguments.netlist)
    defined = module_names(arguments.netlist)
    unknown = sorted(cell for cell, pins in needed.items() if pins and cell not in modelled | defined)
    if unknown:
        fail(f"{level}: cells without a model: {unknown[:8]}")
    empty = sorted(cell for cell, pins in needed.items() if not pins and cell not in modelled | defined)
    with open(os.path.join(arguments.out, "empty_cells.v"), "w") as cells:
        for cell in empty:
            cells.write(f"module {cell};\nendmodule\n")

    # Stimulus: random bits on every chain, long enough to flush the longest
    cycles = max(length for _, length in chains.values()) + EXTRA_CYCLES
    generator = random.Random(SEED)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]

    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + (design.get("more_resets") or [])
    tied = {}
    for reset in resets:
        tied[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    for clock in clocks:
        tied[clock] = "clock"
    tied["scan_en"] = "1'b1"
    tied["test_mode"] = "1'b1"
    tied["scan_in"] = "scan_in_value"

    connections = []
    for name, (direction, bits) in ports.items():
        if name == "scan_out":
            connections.append(f"        .scan_out (scan_out_value)")
        elif direction == "input":
            value = tied.get(name, f"{bits}'d0")
            connections.append(f"        .{name} ({value})")
        elif name not in clocks:
            connections.append(f"        .{name} ()")
    for name in tied:
        if name not in ports:
            fail(f"{level}: netlist has no port {name}")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "    reg clock = 1'b0;",
        f"    always #{PERIOD_NS / 2} clock = ~clock;",
        "",
        f"    reg  [{width - 1}:0] scan_in_value = {width}'d0;",
        f"    wire [{width - 1}:0] scan_out_value;",
        f"    reg  [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "    integer cycle;",
        "",
        f"    {level} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    initial begin",
    ]
    for cycle, bits in enumerate(stimulus):
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"        stimulus[{cycle}] = {width}'b{text};")
    lines += [
        "        for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "            @(negedge clock);",
        "            $display(\"OUT %0d %b\", cycle, scan_out_value);",
        "            scan_in_value = stimulus[cycle];",
        "        end",
        "        $display(\"SCAN SHIFT DONE\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(os.path.join(arguments.out, "scan_shift_tb.v"), "w") as bench:
        bench.write("\n".join(lines) + "\n")

    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as saved:
        for bits in stimulus:
            saved.write("".join(str(bit) for bit in bits) + "\n")
    with open(os.path.join(arguments.out, "chains.json"), "w") as saved:
        json.dump({"level": level, "width": width, "chains": {str(bit): chain for bit, chain in chains.items()}},
                  saved, indent=1)

    files = [os.path.join(arguments.out, "scan_shift_tb.v")] + arguments.models + \
        [os.path.join(arguments.out, "empty_cells.v")] + arguments.netlist
    with open(os.path.join(arguments.out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    print(f"info  {level}: {len(chains)} chains, {cycles} shift cycles, netlists {' '.join(arguments.netlist)}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def best_delay(inputs, outputs, start):
    """Delay and polarity under which the output follows the input longest."""
    best = (0, None, None)
    for delay in range(0, len(outputs) - EXTRA_CYCLES // 2):
        for inverted in (False, True):
            run = 0
            for cycle in range(max(delay, start), len(outputs)):
                value = outputs[cycle]
                if value not in "01" or (int(value) ^ inverted) != inputs[cycle - delay]:
                    break
                run += 1
            if run > best[0]:
                best = (run, delay, inverted)
    return best


def judge(arguments):
    setup = json.load(open(os.path.join(arguments.out, "chains.json")))
    level, width = setup["level"], setup["width"]
    chains = {int(bit): chain for bit, chain in setup["chains"].items()}
    stimulus = [line.strip() for line in open(os.path.join(arguments.out, "stimulus.txt"))]
    cycles = len(stimulus)

    if not os.path.isfile(arguments.log):
        fail(f"{level}: no simulation log {arguments.log}")
    samples = {}
    done = False
    for line in open(arguments.log, errors="replace"):
        if line.startswith("OUT "):
            match = re.match(r"^OUT (\d+) ([01xzXZ]+)\s*$", line)
            if not match or len(match[2]) != width:
                fail(f"{level}: log line not understood: {line.rstrip()}")
            samples[int(match[1])] = match[2].lower()
        elif line.strip() == "SCAN SHIFT DONE":
            done = True
    if arguments.status != 0:
        fail(f"{level}: simulation exited with {arguments.status} ({arguments.log})")
    if not done or len(samples) != cycles:
        fail(f"{level}: simulation ended after {len(samples)} of {cycles} cycles ({arguments.log})")

    figures = []
    misses = 0
    for bit in sorted(chains):
        clock, length = chains[bit]
        inputs = [int(stimulus[cycle][bit]) for cycle in range(cycles)]
        outputs = [samples[cycle][width - 1 - bit] for cycle in range(cycles)]
        inverted = length % 2 == 1
        compared = range(length, cycles)
        unknown = sum(outputs[cycle] not in "01" for cycle in compared)
        wrong = sum(outputs[cycle] in "01" and (int(outputs[cycle]) ^ inverted) != inputs[cycle - length]
                    for cycle in compared)
        polarity = "inverting" if inverted else "true"
        label = f"{level}: chain scan_in[{bit}] {clock} {length} flops, {polarity}"
        if unknown == 0 and wrong == 0:
            print(f"PASS  {label}, {len(compared)} bits matched")
        else:
            run, delay, seen_inverted = best_delay(inputs, outputs, 0)
            seen = "no delay matches" if delay is None else \
                f"best fit {delay} cycles {'inverting' if seen_inverted else 'true'} over the last {run} bits"
            print(f"FAIL  {label}, {wrong} wrong and {unknown} unknown of {len(compared)} bits ({seen})")
            misses += 1
        figures.append(f"scan_chain_errors_{level}_{bit} {wrong + unknown}")
    figures.append(f"scan_chains_{level} {len(chains)}")
    figures.append(f"scan_chains_failed_{level} {misses}")
    figures.append(f"scan_shift_cycles_{level} {cycles}")
    if arguments.figures:
        with open(arguments.figures, "w") as output:
            output.write("\n".join(figures) + "\n")

    if misses:
        print(f"scan_shift: {misses} of {len(chains)} chains FAILED")
        sys.exit(1)
    print(f"scan_shift: all {len(chains)} chains passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("prepare")
    bench.add_argument("--design", required=True)
    bench.add_argument("--netlist", action="append", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--partition-chains", action="append")
    bench.add_argument("--model", dest="models", action="append", default=[])
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--figures")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
