#!/usr/bin/env python3
# ============================================================================
# repair_trees.py
# Repair buffer trees of the routed top by net class
# ============================================================================

import csv
import json
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import netgraph

level = os.environ["DIAG_DIR"]
out = os.environ["DIAG_OUT"]
masters, _ = layout.read_libraries(os.environ["PORT_LEF"])
graph = netgraph.Graph(os.path.join(out, "final_nets.pkl"), masters)

# Buffers that the timing-driven global placement made and kept
placed_early = {name for name, _, _ in layout.read_def_components(os.path.join(level, "global.def"))}

power_mw = {}
with open(layout.need(os.environ["POWER_TABLE"])) as store:
    for row in csv.DictReader(store, delimiter="\t"):
        if layout.REPAIR_BUFFER.match(row["instance"]):
            power_mw[row["instance"]] = float(row["total_w"]) * 1e3

THROUGH = {"repair", "hold"}
SCAN_PINS = {"SI", "SE"}
CLASSES = ["port request buses", "slot heads to schedulers", "bank responses to queues",
           "queues to partitions", "init and register data", "scan enable and chains",
           "bank pipelines", "bank to SRAM pins", "queue internal", "SerDes data pins", "rest"]
BANK = {"bank rmw", "scheduler", "SRAM", "slot entry"}


def tree_class(root_group, root_pin, sink_pins, sink_groups):
    sink_major = netgraph.majority(sink_groups)
    sinks = set(sink_groups)
    if root_group == "scan port" or (sink_pins and all(pin in SCAN_PINS for pin in sink_pins)):
        return "scan enable and chains"
    if root_group == "partition req":
        return "port request buses"
    if root_group in ("slot entry", "request xbar") and "scheduler" in sinks:
        return "slot heads to schedulers"
    if root_group in ("bank rmw", "SRAM", "scheduler") and sink_major == "response queue":
        return "bank responses to queues"
    if root_group == "response queue" and "partition rsp" in sinks:
        return "queues to partitions"
    if root_group == "registers" or sink_major == "registers":
        return "init and register data"
    if sink_major == "SRAM":
        return "bank to SRAM pins"
    if root_group in BANK and sink_major in BANK:
        return "bank pipelines"
    if root_group == "response queue" and sink_major == "response queue":
        return "queue internal"
    if root_group.startswith(("partition tx", "port rx")) or sink_major.startswith(("port tx", "partition rx")):
        return "SerDes data pins"
    return "rest"


roots = set()
for instance in graph.master:
    if graph.kind(instance) == "repair":
        net, _ = graph.root(graph.input_net(instance), THROUGH)
        roots.add(net)

summary = {name: {"trees": 0, "buffers": 0, "area": 0.0, "global": 0, "global_area": 0.0, "mw": 0.0,
                  "wire": [0.0] * len(layout.SIGNAL_LAYERS)} for name in CLASSES}
rest_pairs = Counter()
rest_buffers = Counter()
buffered = 0
for net in sorted(roots):
    _, driver = graph.root(net, THROUGH)
    buffers, nets, sinks = graph.tree(net, THROUGH)
    repair = [name for name in buffers if graph.kind(name) == "repair"]
    if not repair:
        continue
    if driver is None:
        root_groups = Counter({"undriven": 1})
    else:
        root_groups = graph.end_groups(driver[0], driver[1], forward=False)
    root_group = netgraph.majority(root_groups)
    sink_groups = Counter()
    for instance, pin in sinks:
        sink_groups.update(graph.end_groups(instance, pin, forward=True))
    kind = tree_class(root_group, driver[1] if driver else "", [pin for _, pin in sinks], sink_groups)
    record = summary[kind]
    record["trees"] += 1
    record["buffers"] += len(repair)
    record["area"] += sum(masters[graph.master[name]].area for name in repair)
    early = [name for name in repair if name in placed_early]
    record["global"] += len(early)
    record["global_area"] += sum(masters[graph.master[name]].area for name in early)
    for name in repair:
        if name not in power_mw:
            layout.fail("repair buffer %s has no power row" % name)
        record["mw"] += power_mw[name]
    wired = [net] + [graph.output_net(name) for name in repair]
    for wire in wired:
        for index, length in enumerate(graph.lengths[wire]):
            record["wire"][index] += length
    buffered += len(repair)
    if kind == "rest":
        pair = "%s to %s" % (root_group, netgraph.majority(sink_groups))
        rest_pairs[pair] += 1
        rest_buffers[pair] += len(repair)

total = sum(1 for instance in graph.master if graph.kind(instance) == "repair")
if buffered != total:
    layout.fail("trees hold %d repair buffers of %d" % (buffered, total))

header = ["net class", "trees", "buffers", "um2", "of global", "mW"] + layout.SIGNAL_LAYERS + ["wire um"]
rows = []
for name in CLASSES:
    record = summary[name]
    rows.append([name, record["trees"], record["buffers"], "%.1f" % record["area"], record["global"],
                 "%.3f" % record["mw"]]
                + ["%.0f" % value for value in record["wire"]] + ["%.0f" % sum(record["wire"])])
rows.append(["total", sum(r["trees"] for r in summary.values()), sum(r["buffers"] for r in summary.values()),
             "%.1f" % sum(r["area"] for r in summary.values()), sum(r["global"] for r in summary.values()),
             "%.3f" % sum(r["mw"] for r in summary.values())]
            + ["%.0f" % sum(r["wire"][index] for r in summary.values()) for index in range(len(layout.SIGNAL_LAYERS))]
            + ["%.0f" % sum(sum(r["wire"]) for r in summary.values())])
table = layout.rst_table(header, rows)

rest_rows = [[pair, count, rest_buffers[pair]] for pair, count in rest_pairs.most_common(10)]
rest_table = layout.rst_table(["root group to sink group", "trees", "buffers"], rest_rows)

with open(os.path.join(out, "repair_trees.rst"), "w") as store:
    store.write(table)
with open(os.path.join(out, "repair_rest.rst"), "w") as store:
    store.write(rest_table)
with open(os.path.join(out, "repair_trees.json"), "w") as store:
    json.dump({"classes": summary, "global_kept": sum(r["global"] for r in summary.values()), "rest": dict(rest_pairs), "rest_buffers": dict(rest_buffers)}, store, indent=1)
print(table)
print(rest_table)
