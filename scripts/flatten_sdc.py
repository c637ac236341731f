#!/usr/bin/env python3
# ============================================================================
# flatten_sdc.py
# Self-contained SDC from a mode's constraint files
# ============================================================================

import os
import re
import sys

# The sign-off procedures belong to the sign-off command, so their source line
# stays as it is and the file is never inlined. The layout run that reads the
# flat file resolves their calls, and --written then checks what it wrote.
SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"

PLAIN_SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ANY_SOURCE = re.compile(r"(^|[;{\[])\s*source\b")

SDC_COMMANDS = {
    "current_design", "set_units",
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "group_path", "set_max_time_borrow", "set_data_check",
    "set_clock_gating_check", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_disable_timing", "set_sense", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_load", "set_driving_cell", "set_drive", "set_input_transition", "set_fanout_load",
    "set_port_fanout_number", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_min_pulse_width", "set_timing_derate", "set_operating_conditions", "set_wire_load_model",
    "set_wire_load_mode", "set_max_area", "set_voltage",
}
OBJECT_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

MACHINE_PATH = re.compile(r"(^|[\s{\[\"])/\w")
CLOCK_WORDS = re.compile(r"-clock \[get_clocks (?:\{([^}]*)\}|([^\s\]]+))\]")
REFERENCE_WORDS = re.compile(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]")


# ----------------------------------------------------------------------------
# Mode files
# ----------------------------------------------------------------------------
def flatten(path, chain, faults):
    lines = []
    with open(path) as handle:
        text = handle.read().split("\n")
    if text and text[-1] == "":
        text.pop()

    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        if line.lstrip().startswith("#"):
            lines.append(line)
            continue

        match = PLAIN_SOURCE.match(line)
        if not match or match[1] == "\\":
            if ANY_SOURCE.search(line):
                faults.append(f"{where}: source line not in the plain form 'source FILE'")
            # Inlined, a file's own return would end the whole flat file.
            elif chain and re.match(r"^return\b", line):
                faults.append(f"{where}: return at the top of a sourced file")
            lines.append(line)
            continue

        inner = match[1]
        if inner == SIGNOFF_PROCEDURES:
            lines.append(line)
            continue

        normal = os.path.normpath(inner)
        if not normal.startswith("constraints/") or normal != inner:
            faults.append(f"{where}: sources {inner}, which is not under constraints/")
        elif not os.path.isfile(inner):
            faults.append(f"{where}: sources {inner}, which does not exist")
        elif inner in chain + [path]:
            faults.append(f"{where}: sources {inner} within itself")
        else:
            lines.append(f"# begin {inner}")
            lines.extend(flatten(inner, chain + [path], faults))
            lines.append(f"# end {inner}")
    return lines


# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------
# Commands of a written file as (first line number, physical lines)
def commands(path):
    with open(path) as handle:
        text = handle.read().split("\n")
    found = []
    current = None
    for number, line in enumerate(text, 1):
        if current is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            current = (number, [])
        current[1].append(line)
        if not line.endswith("\\"):
            found.append(current)
            current = None
    if current is not None:
        found.append(current)
    return found


# Tcl substitutions and command breaks outside braces
def substitutions(text):
    found = []
    depth = 0
    index = -1
    while index + 1 < len(text):
        index += 1
        char = text[index]
        if char == "\\":
            index += 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth = max(depth - 1, 0)
        elif depth:
            continue
        elif char == "$":
            found.append("substitutes a variable")
        elif char == ";":
            found.append("holds a second command")
        elif char == "[":
            word = re.match(r"\[\s*(\S+)", text[index:])
            name = word[1].rstrip("]") if word else ""
            if name not in OBJECT_QUERIES:
                found.append(f"substitutes the command {name or '[]'}")
    return found


def check_written(written, flat, faults):
    references = {}
    lines = []
    for number, physical in commands(written):
        where = f"{written}:{number}"
        text = "\n".join(physical)
        first = text.split(None, 1)[0]
        if first not in SDC_COMMANDS:
            faults.append(f"{where}: {first} is not a plain SDC command")
        for kind in dict.fromkeys(substitutions(text)):
            faults.append(f"{where}: {kind}")
        if MACHINE_PATH.search(text):
            faults.append(f"{where}: names a file path")
        reference = REFERENCE_WORDS.search(text)
        clock = CLOCK_WORDS.search(text)
        if reference and clock:
            references.setdefault(clock[1] or clock[2], set()).add(reference[1] or reference[2])
        lines.extend(physical)

    for clock, pins in sorted(references.items()):
        if len(pins) > 1:
            faults.append(f"{written}: clock {clock} has {len(pins)} reference pins ({', '.join(sorted(pins))})")

    with open(flat) as handle:
        calls = [line for line in handle if "at_mean_arrival" in line and not line.lstrip().startswith("#")]
    if calls and not references:
        faults.append(f"{written}: no reference pin, though {flat} calls at_mean_arrival; "
                      "the clock tree was not taken as built")
    return lines, {clock: min(pins) for clock, pins in references.items()}


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def fail(faults):
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"flatten_sdc: {len(faults)} FAILED")
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    written = title = None
    while arguments and arguments[0] in ("--written", "--title") and len(arguments) > 1:
        if arguments[0] == "--written":
            written = arguments[1]
        else:
            title = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2 or (written is None) != (title is None):
        sys.exit("usage: flatten_sdc.py MODE_SDC OUTPUT\n"
                 "       flatten_sdc.py --written WRITTEN_SDC --title TITLE FLAT_SDC OUTPUT")
    source, output = arguments

    for path in (source, written):
        if path is not None and not os.path.isfile(path):
            sys.exit(f"flatten_sdc: {path} does not exist")

    faults = []
    if written is None:
        lines = flatten(source, [], faults)
        head = [f"# {source} with its constraint files inlined"]
    else:
        lines, references = check_written(written, source, faults)
        head = [f"# {title}"]
        if references:
            head.append("# Port budgets count from these clock pins, each the register whose clock")
            head.append("# arrival is nearest the mean arrival of its clock at this corner:")
            width = max(len(clock) for clock in references)
            head.extend(f"#   {clock:<{width}}  {pin}" for clock, pin in sorted(references.items()))
    if faults:
        fail(faults)

    with open(output, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")
    print(f"flatten_sdc: {written or source} to {output}")


if __name__ == "__main__":
    main()
