#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch from a new netlist onto a routed database
# ============================================================================
"""Compares the routed database's netlist with a new synthesized netlist and
writes the edits that make the first compute what the second computes.

Both netlists are simulated on the same random words at their common
sources (ports, registers and macro outputs, paired by name). A sink
(register D, clock gate enable, macro input, output port) whose signature
differs, or that --rebuild names, is changed, and its whole cone is copied
from the new netlist. Signatures only choose the sinks: no net is reused by
its signature, because rare functions look alike on random words. With
--expect-equal the run fails unless every sink agrees."""

import argparse
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Each pattern draws every source with one bias, so that wide compares and
# long products, which equal random words almost never satisfy, are seen
# true as well.
BIASES = [0.5] * 8 + [0.02, 0.1, 0.9, 0.98]
PATTERN_BIAS = []



def random_word():
    if not PATTERN_BIAS:
        PATTERN_BIAS.extend(random.choice(BIASES) for _ in range(WIDTH))
    word = 0
    for index, bias in enumerate(PATTERN_BIAS):
        if random.random() < bias:
            word |= 1 << index
    return word


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def liberty_cells(paths):
    """Pin directions and output functions of every cell in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = {"pins": {}, "functions": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            if re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            if name.startswith("fakeram"):
                cell["kind"] = "macro"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                cell.setdefault("buses", {})[bus.group(1)] = direction.group(1) if direction else "input"
            cells[name] = cell
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise ValueError("liberty: unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK", "ZERO"})
    code = compile(expression.strip(), "<function>", "eval")
    return names, code


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Both are read into the same form: instances with master and pin nets, and
# the ports with their direction and net.


def read_dump(path):
    """Netlist dumped from the database (flow/eco/eco_dump.tcl)."""
    instances = {}
    ports = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                instances[fields[1]] = {"master": fields[2], "pins": {}}
            elif fields[0] == "pin":
                instances[fields[1]]["pins"][fields[2]] = fields[3]
            elif fields[0] == "port":
                ports[fields[1]] = (fields[2].lower(), fields[3])
    return instances, ports


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxzXZ]+)|(\d+)|([(),;.:\[\]{}])")


def verilog_name(escaped, plain):
    """Database form of a Verilog name: escaped names keep their brackets
    escaped, plain bus bits keep them bare."""
    if escaped is not None:
        return escaped.replace("[", "\\[").replace("]", "\\]")
    return plain


def read_verilog(path):
    with open(path) as channel:
        text = re.sub(r"/\*.*?\*/", " ", channel.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, plain, constant, number, punct = match.groups()
        if escaped is not None or plain is not None:
            tokens.append(("id", verilog_name(escaped, plain)))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("p", punct))
    instances = {}
    ports = {}
    widths = {}
    position = 0
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}
    while position < len(tokens):
        kind, value = tokens[position]
        if kind == "id" and value in ("input", "output", "inout"):
            direction = value
            position += 1
            low, high = 0, 0
            bus = False
            if tokens[position] == ("p", "["):
                high = int(tokens[position + 1][1])
                low = int(tokens[position + 3][1])
                position += 5
                bus = True
            while tokens[position] != ("p", ";"):
                if tokens[position][0] == "id":
                    name = tokens[position][1]
                    if bus:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
                    else:
                        ports[name] = (direction, name)
                    widths[name] = bus
                position += 1
            continue
        if kind == "id" and value == "wire":
            while tokens[position] != ("p", ";"):
                position += 1
            continue
        if kind == "id" and value == "assign":
            raise ValueError(f"{path}: assign statements are not handled")
        if kind == "id" and value not in keywords and position + 2 < len(tokens) \
                and tokens[position + 1][0] == "id" and tokens[position + 2] == ("p", "("):
            master = value
            name = tokens[position + 1][1]
            position += 3
            pins = {}
            while tokens[position] != ("p", ")"):
                if tokens[position] == ("p", "."):
                    pin = tokens[position + 1][1]
                    position += 3
                    bits = []
                    concatenation = tokens[position] == ("p", "{")
                    if concatenation:
                        position += 1
                    while tokens[position] not in (("p", ")"), ("p", "}")):
                        net_kind, net = tokens[position]
                        if net_kind == "const":
                            net = "const:" + ("1" if net.endswith("1") else "0")
                        if net_kind != "p":
                            bits.append(net)
                        elif net != ",":
                            raise ValueError(f"{path}: {name}.{pin} is connected to an expression")
                        position += 1
                    if concatenation:
                        position += 1
                    if tokens[position] != ("p", ")"):
                        raise ValueError(f"{path}: {name}.{pin} is not a plain connection")
                    position += 1
                    if concatenation:
                        for index, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    elif bits:
                        pins[pin] = bits[0]
                else:
                    position += 1
            instances[name] = {"master": master, "pins": pins}
            position += 1
            continue
        position += 1
    return instances, ports


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


class Design:
    def __init__(self, label, instances, ports, cells, compiled):
        self.label = label
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.compiled = compiled
        self.driver = {}
        self.loads = {}
        for name, instance in instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                continue
            for pin, net in instance["pins"].items():
                direction = cell["pins"].get(pin) or cell.get("buses", {}).get(pin.split("[")[0], "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in ports.items():
            if direction == "input":
                self.driver[net] = ("port", port)
        self.values = {}

    def kind(self, instance):
        master = self.instances[instance]["master"]
        return self.cells[master]["kind"] if master in self.cells else "macro"

    def source_key(self, net):
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            return "const:0"
        instance, pin = self.driver[net]
        if instance == "port":
            return "port:" + pin
        kind = self.kind(instance)
        if kind in ("flop", "latch", "macro", "clock_gate"):
            return f"{kind}:{instance}:{pin}"
        if instance in self.instances and self.instances[instance]["master"].startswith("TIE"):
            return "const:" + ("1" if self.instances[instance]["master"].startswith("TIEHI") else "0")
        return None

    def value(self, net, words):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                if key == "const:1":
                    self.values[current] = MASK
                elif key == "const:0":
                    self.values[current] = 0
                else:
                    if key not in words:
                        words[key] = random_word()
                    self.values[current] = words[key]
                stack.pop()
                continue
            instance, pin = self.driver[current]
            names, code = self.compiled[(self.instances[instance]["master"], pin)]
            pins = self.instances[instance]["pins"]
            missing = [pins.get(name, "const:0") for name in names if pins.get(name, "const:0") not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise RuntimeError(f"{self.label}: combinational loop at {current}")
                stack.extend(missing)
                continue
            arguments = {name: self.values[pins.get(name, "const:0")] for name in names}
            arguments["MASK"] = MASK
            arguments["ZERO"] = 0
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]

    def sinks(self):
        """Data sinks by name: register D, clock gate enables, macro inputs
        and output ports."""
        found = {}
        for name, instance in self.instances.items():
            master = instance["master"]
            if master not in self.cells and not master.startswith("fakeram"):
                continue
            kind = self.kind(name)
            cell = self.cells.get(master, {"pins": {}})
            if kind == "flop":
                found[f"flop:{name}:D"] = instance["pins"].get("D", "const:0")
            elif kind == "clock_gate":
                for pin in ("ENA", "SE"):
                    found[f"clock_gate:{name}:{pin}"] = instance["pins"].get(pin, "const:0")
            elif kind == "macro":
                for pin, net in instance["pins"].items():
                    direction = cell["pins"].get(pin) or cell.get("buses", {}).get(pin.split("[")[0], "input")
                    if direction != "output" and not pin.startswith("clk"):
                        found[f"macro:{name}:{pin}"] = net
        for port, (direction, net) in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found["port:" + port] = net
        return found

    def cone(self, net, stop):
        """Logic cells in the fan-in of a net, up to sources."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or self.source_key(current) is not None:
                continue
            seen.add(current)
            instance, _ = self.driver[current]
            if instance in stop:
                continue
            stop.add(instance)
            cells.append(instance)
            stack.extend(self.instances[instance]["pins"][pin] for pin, _ in self.inputs(instance))
        return cells

    def inputs(self, instance):
        cell = self.cells[self.instances[instance]["master"]]
        return [(pin, d) for pin, d in cell["pins"].items() if d != "output" and pin in self.instances[instance]["pins"]]

    def outputs(self, instance):
        cell = self.cells[self.instances[instance]["master"]]
        return [pin for pin, d in cell["pins"].items() if d == "output" and pin in self.instances[instance]["pins"]]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist dumped from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--twin", action="append", default=[], help="PLAIN=SCAN flop pairs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rebuild", action="append", default=[],
                        help="sinks (glob on kind:instance:pin) whose cones are rebuilt whatever their signature")
    parser.add_argument("--expect-equal", action="store_true",
                        help="fail unless the two netlists compute the same at every sink")
    parser.add_argument("--edits", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--mapping", help="new netlist nets and the database nets that carry them")
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = liberty_cells(arguments.lib)
    compiled = {}
    for name, cell in cells.items():
        for pin, function in cell["functions"].items():
            if cell["kind"] == "logic":
                compiled[(name, pin)] = compile_function(function)

    old = Design("database", *read_dump(arguments.old), cells, compiled)
    new = Design("new netlist", *read_verilog(arguments.new), cells, compiled)

    unknown = sorted({i["master"] for d in (old, new) for i in d.instances.values()
                      if i["master"] not in cells and not i["master"].startswith("fakeram")
                      and not re.match(r"(TAPCELL|FILLER|DECAP)", i["master"])})
    if unknown:
        sys.exit(f"eco_patch: masters without a Liberty view: {' '.join(unknown)}")

    # Signatures of every sink
    words = {}
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            changed.append(key)
        elif new.value(net, words) != old.value(old_sinks[key], words):
            changed.append(key)
        elif any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.rebuild):
            changed.append(key)
    removed_sinks = sorted(set(old_sinks) - set(new_sinks))

    # Registers
    def flops(design):
        return {name for name in design.instances if design.kind(name) == "flop"}

    old_flops = flops(old)
    new_flops = flops(new)
    added_flops = sorted(new_flops - old_flops)
    removed_flops = sorted(old_flops - new_flops)
    for name in ("clock_gate", "macro"):
        gone = [n for n in old.instances if old.kind(n) == name and n not in new.instances]
        come = [n for n in new.instances if new.kind(n) == name and n not in old.instances]
        if gone or come:
            sys.exit(f"eco_patch: {name} instances differ (removed {gone[:4]}, added {come[:4]}), which a patch does not cover")

    # New cones
    # Each changed sink gets its whole cone from the new netlist, down to the
    # ports, registers and macros, which are paired by name.
    ties = {}
    created = {}
    new_nets = {}
    cell_lines = []
    net_names = []
    counter = [0]

    def map_net(net):
        if net in new_nets:
            return new_nets[net]
        key = new.source_key(net)
        if key is not None:
            kind = key.split(":")[0]
            if kind == "port":
                target = old.ports[key[5:]][1]
            elif kind == "const":
                target = ties.get(key)
                if target is None:
                    counter[0] += 1
                    tie = f"eco_tie_{counter[0]}"
                    target = f"eco_net_{counter[0]}"
                    net_names.append(target)
                    master = "TIEHIx1_ASAP7_75t_R" if key == "const:1" else "TIELOx1_ASAP7_75t_R"
                    pin = "H" if key == "const:1" else "L"
                    cell_lines.append((tie, master, [(pin, target)]))
                    ties[key] = target
            elif kind == "flop" and key.split(":")[1] in added_flops:
                target = "eco_q_" + str(added_flops.index(key.split(":")[1]))
            else:
                _, instance, pin = key.split(":", 2)
                target = old.instances[instance]["pins"][pin]
            new_nets[net] = target
            return target
        instance, _ = new.driver[net]
        if instance not in created:
            counter[0] += 1
            cell_name = f"eco_cell_{counter[0]}"
            created[instance] = cell_name
            for pin in new.outputs(instance):
                output = new.instances[instance]["pins"][pin]
                counter[0] += 1
                new_nets[output] = f"eco_net_{counter[0]}"
                net_names.append(new_nets[output])
            connections = [(pin, map_net(new.instances[instance]["pins"][pin])) for pin, _ in new.inputs(instance)]
            connections += [(pin, new_nets[new.instances[instance]["pins"][pin]]) for pin in new.outputs(instance)]
            cell_lines.append((cell_name, new.instances[instance]["master"], connections))
        return new_nets[net]

    sys.setrecursionlimit(100000)
    for index, name in enumerate(added_flops):
        net_names.append(f"eco_q_{index}")

    sink_lines = []
    for key in changed:
        target = map_net(new_sinks[key])
        kind, rest = key.split(":", 1)
        if kind == "port":
            sink_lines.append(("port", rest, "", target))
        else:
            instance, pin = rest.rsplit(":", 1)
            if instance in added_flops:
                continue
            sink_lines.append((kind, instance, pin, target))

    twins = dict(pair.split("=") for pair in arguments.twin)
    flop_lines = []
    clock_groups = {}
    for index, name in enumerate(added_flops):
        master = new.instances[name]["master"]
        base, flavour = master.split("_ASAP7_75t_")
        scan_master = f"{twins.get(base, base)}_ASAP7_75t_{flavour}"
        data = map_net(new.instances[name]["pins"]["D"])
        clock_driver = new.driver.get(new.instances[name]["pins"]["CLK"])
        if clock_driver is None:
            sys.exit(f"eco_patch: new register {name} has no clock")
        group = "port:" + clock_driver[1] if clock_driver[0] == "port" else clock_driver[0]
        if group not in clock_groups:
            clock_groups[group] = [n for n in sorted(new_flops & old_flops)
                                   if new.driver.get(new.instances[n]["pins"].get("CLK")) == clock_driver]
        if not clock_groups[group]:
            sys.exit(f"eco_patch: new register {name} has no register of its clock in the database")
        flop_lines.append((name, scan_master, data, f"eco_q_{index}", group))

    # Edits
    with open(arguments.edits, "w") as channel:
        channel.write("# Generated by flow/eco/eco_patch.py from the database and the new netlist\n")
        channel.write("set eco_nets {\n")
        for name in net_names:
            channel.write(f"    {tcl_quote(name)}\n")
        channel.write("}\nset eco_cells {\n")
        for name, master, connections in cell_lines:
            pins = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in connections)
            channel.write(f"    {{{name} {master} {{{pins}}}}}\n")
        channel.write("}\nset eco_sinks {\n")
        for kind, instance, pin, net in sink_lines:
            channel.write(f"    {{{kind} {tcl_quote(instance)} {tcl_quote(pin)} {tcl_quote(net)}}}\n")
        channel.write("}\nset eco_new_flops {\n")
        for name, master, data, output, group in flop_lines:
            channel.write(f"    {{{tcl_quote(name)} {master} {tcl_quote(data)} {tcl_quote(output)} {tcl_quote(group)}}}\n")
        channel.write("}\nset eco_clock_groups {\n")
        for group, names in clock_groups.items():
            channel.write(f"    {tcl_quote(group)} {{{' '.join(tcl_quote(n) for n in names)}}}\n")
        channel.write("}\nset eco_removed_flops {\n")
        for name in removed_flops:
            channel.write(f"    {tcl_quote(name)}\n")
        channel.write("}\n")

    if arguments.mapping:
        with open(arguments.mapping, "w") as channel:
            for net, target in sorted(new_nets.items()):
                channel.write(f"{net}\t{target}\n")

    with open(arguments.report, "w") as channel:
        channel.write(f"sinks compared        {len(new_sinks)}\n")
        channel.write(f"sinks changed         {len(changed)}\n")
        channel.write(f"sinks removed         {len(removed_sinks)}\n")
        channel.write(f"registers added       {len(added_flops)}\n")
        channel.write(f"registers removed     {len(removed_flops)}\n")
        channel.write(f"logic cells added     {len(cell_lines)}\n")
    
        for key in changed:
            channel.write(f"changed  {key}\n")
        for key in removed_sinks:
            channel.write(f"removed  {key}\n")
        for name in added_flops:
            channel.write(f"added register    {name}\n")
        for name in removed_flops:
            channel.write(f"removed register  {name}\n")
    print(f"eco_patch: {len(changed)} sinks changed, {len(added_flops)} registers added, "
          f"{len(removed_flops)} removed, {len(cell_lines)} logic cells added")
    if arguments.expect_equal:
        differences = len(changed) + len(removed_sinks) + len(added_flops) + len(removed_flops)
        if differences:
            sys.exit(f"eco_patch: the netlists differ at {differences} sinks and registers ({arguments.report})")
        print(f"eco_patch: the netlists agree at all {len(new_sinks)} sinks")


if __name__ == "__main__":
    main()
