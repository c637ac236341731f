# ============================================================================
# netgraph.py
# Drivers, sinks and register groups of the routed top
# ============================================================================

import pickle
import re
from collections import Counter

import layout

CONE_LIMIT = 400
CLOCK_PINS = {"CLK", "clk", "cclk", "rxclk"}
PORT_PARTITION = re.compile(r"^u_port[0-9]+$")


class Graph:
    def __init__(self, nets_pickle, masters):
        with open(layout.need(nets_pickle), "rb") as store:
            data = pickle.load(store)
        self.masters = masters
        self.ports = data["ports"]
        self.lengths = data["lengths"]
        self.master = {name: master for name, master, _ in data["components"]}
        self.driver = {}
        self.sinks = {}
        self.pin_net = {}
        for net, pins in data["connections"].items():
            sinks = []
            for instance, pin in pins:
                if instance == "PIN":
                    direction = self.ports.get(pin)
                    if direction is None:
                        layout.fail("port %s of net %s has no direction" % (pin, net))
                    is_driver = direction == "INPUT"
                else:
                    master = self.master.get(instance)
                    if master is None:
                        layout.fail("net %s names unknown instance %s" % (net, instance))
                    direction = masters[master].pins.get(pin)
                    if direction is None:
                        layout.fail("no pin %s on %s (%s)" % (pin, master, instance))
                    is_driver = direction == "OUTPUT"
                    self.pin_net[(instance, pin)] = net
                if is_driver:
                    self.driver[net] = (instance, pin)
                else:
                    sinks.append((instance, pin))
            self.sinks[net] = sinks

    # ------------------------------------------------------------------------
    # Cell kinds
    # ------------------------------------------------------------------------
    def kind(self, instance):
        if instance == "PIN":
            return "port"
        master = self.masters[self.master[instance]]
        if master.block:
            return "macro"
        name = master.name
        if layout.is_flop(name) or layout.is_clock_gate(name):
            return "register"
        if layout.HOLD.match(instance):
            return "hold"
        if layout.REPAIR_BUFFER.match(instance):
            return "repair"
        return "logic"

    def inputs(self, instance):
        master = self.masters[self.master[instance]]
        return [self.pin_net[(instance, pin)] for pin, direction in master.pins.items()
                if direction == "INPUT" and (instance, pin) in self.pin_net]

    def outputs(self, instance):
        master = self.masters[self.master[instance]]
        return [self.pin_net[(instance, pin)] for pin, direction in master.pins.items()
                if direction == "OUTPUT" and (instance, pin) in self.pin_net]

    def input_net(self, instance):
        nets = self.inputs(instance)
        if len(nets) != 1:
            layout.fail("buffer %s has %d inputs" % (instance, len(nets)))
        return nets[0]

    def output_net(self, instance):
        nets = self.outputs(instance)
        if len(nets) != 1:
            layout.fail("buffer %s has %d outputs" % (instance, len(nets)))
        return nets[0]

    def clock_net(self, instance):
        for pin in ("CLK", "clk"):
            if (instance, pin) in self.pin_net:
                return self.pin_net[(instance, pin)]
        return None

    # ------------------------------------------------------------------------
    # Walks through buffers
    # ------------------------------------------------------------------------
    def root(self, net, through):
        """Net and driver above a run of buffers whose kinds are in through."""
        seen = set()
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return net, None
            if self.kind(driver[0]) not in through or driver[0] in seen:
                return net, driver
            seen.add(driver[0])
            net = self.input_net(driver[0])

    def tree(self, net, through):
        """Buffers, nets and final sinks below a net, through buffer kinds."""
        buffers = []
        nets = []
        sinks = []
        stack = [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            for instance, pin in self.sinks.get(current, []):
                if instance != "PIN" and self.kind(instance) in through:
                    buffers.append(instance)
                    stack.append(self.output_net(instance))
                else:
                    sinks.append((instance, pin))
        return buffers, nets, sinks

    # ------------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------------
    def group(self, instance, pin):
        if instance == "PIN":
            if pin.startswith(("scan_en", "scan_in", "scan_out", "test_mode")):
                return "scan port"
            return "port " + re.sub(r"\[.*", "", pin)
        if PORT_PARTITION.match(instance):
            if pin.startswith("req_") and pin != "req_credit" and not pin.startswith("req_credit["):
                return "partition req"
            if pin.startswith("rsp_"):
                return "partition rsp"
            if pin.startswith("scan_"):
                return "scan port"
            return "partition " + re.sub(r"\[.*", "", pin)
        return register_group(instance)

    def cone(self, instance, forward):
        """Register groups around a logic cell, by count of registers."""
        found = Counter()
        seen = {instance}
        frontier = [instance]
        while frontier and len(seen) < CONE_LIMIT:
            cell = frontier.pop()
            nets = self.outputs(cell) if forward else self.inputs(cell)
            for net in nets:
                if forward:
                    ends = self.sinks.get(net, [])
                else:
                    ends = [self.driver[net]] if net in self.driver else []
                for other, pin in ends:
                    if other != "PIN" and self.kind(other) in ("logic", "repair", "hold"):
                        if other not in seen:
                            seen.add(other)
                            frontier.append(other)
                    elif other == "PIN" or pin not in CLOCK_PINS:
                        found[self.group(other, pin)] += 1
        return found

    def end_groups(self, instance, pin, forward):
        if instance != "PIN" and self.kind(instance) == "logic":
            return self.cone(instance, forward)
        return Counter({self.group(instance, pin): 1})


def register_group(name):
    if name.startswith("u_req_xbar."):
        if re.match(r"u_req_xbar\.g_port\[\d+\]\.g_bank\[\d+\]\.entry", name):
            return "slot entry"
        return "request xbar"
    match = re.match(r"u_bank\d+\.(u_\w+)", name)
    if match:
        if ".u_macro" in name:
            return "SRAM"
        return {"u_sched": "scheduler", "u_rmw": "bank rmw"}.get(match.group(1), "bank other")
    if name.startswith("u_rsp_xbar."):
        return "response queue"
    if name.startswith(("u_core_regs.", "u_ahb.")):
        return "registers"
    if name.startswith("u_rst_"):
        return "reset sync"
    return name.split(".")[0]


def majority(counter):
    if not counter:
        return "none"
    return counter.most_common(1)[0][0]
