#!/usr/bin/env python3
# ============================================================================
# hold_chains.py
# Hold buffer chains by launch and capture group
# ============================================================================

import csv
import json
import os
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import netgraph

out = os.environ["DIAG_OUT"]
uncertainty = float(os.environ.get("HOLD_UNCERTAINTY_PS", "8"))
masters, _ = layout.read_libraries(os.environ["PORT_LEF"])
graph = netgraph.Graph(os.path.join(out, "final_nets.pkl"), masters)

GROUPS = ["scan shift, same leaf net", "scan shift, across leaf nets", "top port to register",
          "partition pin to top register", "partition pin to top port", "top register to partition pin",
          "top register to SRAM pin",
          "register to register, direct", "register to register with logic", "other"]
BUFFERS = {"hold", "repair"}


def split_pin(name):
    if "/" not in name:
        return "PIN", name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def group_of(start, end):
    """Group of a launch (instance, pin) and a capture (instance, pin)."""
    start_kind = graph.kind(start[0]) if start[0] != "PIN" else "port"
    end_kind = graph.kind(end[0]) if end[0] != "PIN" else "port"
    if start_kind == "port":
        return "top port to register"
    if netgraph.PORT_PARTITION.match(start[0]):
        if end_kind == "port":
            return "partition pin to top port"
        return "partition pin to top register"
    if netgraph.PORT_PARTITION.match(end[0]):
        return "top register to partition pin"
    if end_kind == "macro":
        return "top register to SRAM pin"
    if end_kind == "port":
        return "other"
    if start_kind == "logic" or end_kind == "logic":
        return "register to register with logic"
    if start_kind == "register" and end[1] == "SI":
        if graph.clock_net(start[0]) == graph.clock_net(end[0]):
            return "scan shift, same leaf net"
        return "scan shift, across leaf nets"
    if start_kind == "register" and end_kind == "register":
        net = graph.pin_net.get(end)
        _, driver = graph.root(net, BUFFERS) if net else (None, None)
        if driver is not None and driver[0] == start[0]:
            return "register to register, direct"
        return "register to register with logic"
    return "other"


# ----------------------------------------------------------------------------
# Chains in the routed DEF
# ----------------------------------------------------------------------------
holds = [name for name in graph.master if graph.kind(name) == "hold"]
chains = defaultdict(lambda: {"chains": 0, "buffers": 0, "area": 0.0, "wire": 0.0, "sinks": Counter()})
first_count = 0
sink_pins = Counter()
counted = 0
for name in holds:
    driver = graph.driver.get(graph.input_net(name))
    if driver is not None and driver[0] != "PIN" and graph.kind(driver[0]) == "hold":
        continue
    first_count += 1
    buffers, _, sinks = graph.tree(graph.output_net(name), {"hold"})
    chain = [name] + buffers
    _, root = graph.root(graph.input_net(name), BUFFERS)
    ends = []
    for instance, pin in sinks:
        if instance != "PIN" and graph.kind(instance) == "repair":
            _, _, below = graph.tree(graph.output_net(instance), BUFFERS)
            ends.extend(below)
        else:
            ends.append((instance, pin))
    if root is None or not ends:
        group = "other"
    else:
        group = group_of(root, ends[0])
    record = chains[group]
    record["chains"] += 1
    record["buffers"] += len(chain)
    record["area"] += sum(masters[graph.master[cell]].area for cell in chain)
    record["wire"] += sum(sum(graph.lengths[graph.output_net(cell)]) for cell in chain)
    for end in ends:
        record["sinks"][end[1]] += 1
        sink_pins[end[1]] += 1
    counted += len(chain)
if counted != len(holds):
    layout.fail("chains hold %d of %d hold buffers" % (counted, len(holds)))

# ----------------------------------------------------------------------------
# Timed paths at FF
# ----------------------------------------------------------------------------
nominal = {}
with open(layout.need(os.path.join(out, "clock_arrivals.tsv"))) as store:
    for row in csv.DictReader(store, delimiter="\t"):
        nominal[row["pin"]] = float(row["nominal_ps"])

timed = defaultdict(list)
endpoints = 0
worst_slack = None
neighbours = {"same": [], "across": []}
with open(layout.need(os.path.join(out, "hold_paths.tsv"))) as store:
    for row in csv.DictReader(store, delimiter="\t"):
        start = split_pin(row["startpoint"])
        end = split_pin(row["endpoint"])
        for instance, _ in (start, end):
            if instance != "PIN" and instance not in graph.master:
                layout.fail("timed pin on unknown instance %s" % instance)
        group = group_of(start, end)
        slack = float(row["slack_ps"])
        endpoints += 1
        worst_slack = slack if worst_slack is None else min(worst_slack, slack)
        hold_delay = float(row["hold_delay_ps"])
        path = {"slack": slack, "hold_delay": hold_delay, "bare": slack - hold_delay,
                "cells": int(row["hold_cells"]), "hold_time": float(row["hold_time_ps"])}
        launch, capture = row["launch_clock_pin"], row["capture_clock_pin"]
        if launch and capture and launch in nominal and capture in nominal:
            insertion = nominal[capture] - nominal[launch]
            derated = float(row["capture_late_ps"]) - float(row["launch_early_ps"]) - float(row["crpr_ps"])
            path["insertion"] = insertion
            path["derate"] = derated - insertion
            path["data"] = float(row["arrival_ps"]) - float(row["launch_early_ps"])
        if path["cells"]:
            timed[group].append(path)
        if group.startswith("scan shift"):
            neighbours["same" if "same" in group else "across"].append(path)


def mean(values):
    return statistics.fmean(values) if values else None


def shown(value):
    if value is None:
        return "-"
    return "%.1f" % (0.0 if abs(value) < 0.05 else value)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
rows = []
for group in GROUPS:
    record = chains.get(group)
    if not record or not record["chains"]:
        continue
    sinks = ", ".join("%s %d" % item for item in record["sinks"].most_common(3))
    rows.append([group, record["chains"], record["buffers"], "%.1f" % record["area"], "%.0f" % record["wire"], sinks])
rows.append(["total", first_count, len(holds), "%.1f" % sum(r["area"] for r in chains.values()),
             "%.0f" % sum(r["wire"] for r in chains.values()), "-"])
chain_table = layout.rst_table(["launch to capture", "chains", "buffers", "um2", "wire um", "capture pins"], rows)

rows = []
for group in GROUPS:
    paths = timed.get(group)
    if not paths:
        continue
    split = [path for path in paths if "insertion" in path]
    need = [-path["bare"] for path in paths]
    rows.append([group, len(paths), shown(mean([path["cells"] for path in paths])),
                 shown(mean([path["hold_delay"] for path in paths])),
                 shown(mean([path["slack"] for path in paths])), shown(mean([path["bare"] for path in paths])),
                 shown(mean([path["derate"] for path in split])), shown(mean([path["insertion"] for path in split])),
                 "%.0f" % uncertainty, shown(mean([path["hold_time"] for path in paths])),
                 shown(mean([path["data"] for path in split]))])
timing_table = layout.rst_table(["launch to capture", "paths", "holds", "hold ps", "slack", "bare slack",
                                 "derate", "insertion", "uncert.", "hold time", "CLK to pin"], rows)

rows = []
for kind, label in (("same", "same leaf net"), ("across", "across leaf nets")):
    paths = neighbours[kind]
    buffered = [path for path in paths if path["cells"]]
    split = [path for path in paths if "insertion" in path]
    late_launch = sum(1 for path in split if path["insertion"] <= 0)
    rows.append([label, len(paths), len(buffered), sum(path["cells"] for path in buffered),
                 sum(1 for path in paths if path["bare"] < 0),
                 shown(mean([path["bare"] for path in paths])),
                 "%.1f" % min(path["bare"] for path in paths) if paths else "-",
                 shown(mean([path["insertion"] for path in split])),
                 shown(mean([path["derate"] for path in split])), late_launch])
neighbour_table = layout.rst_table(["chain neighbours", "pairs", "buffered", "holds on paths", "bare < 0",
                                    "mean bare", "worst bare", "insertion", "derate", "launch not earlier"],
                                   rows)

leaf_nets = {graph.clock_net(name) for name, master in graph.master.items() if layout.is_flop(master)}
summary = {"endpoints": endpoints, "worst_slack_ps": worst_slack, "first_of_chain": first_count, "leaf_nets": len(leaf_nets), "hold_buffers": len(holds),
           "hold_area": sum(r["area"] for r in chains.values()),
           "sink_pins": dict(sink_pins.most_common(12)),
           "chains": {group: {key: (dict(value) if isinstance(value, Counter) else value)
                              for key, value in record.items()} for group, record in chains.items()},
           "timed": {group: {"paths": len(paths), "bare_mean": mean([p["bare"] for p in paths]),
                             "derate_mean": mean([p["derate"] for p in paths if "derate" in p]),
                             "insertion_mean": mean([p["insertion"] for p in paths if "insertion" in p]),
                             "hold_delay_mean": mean([p["hold_delay"] for p in paths]),
                             "hold_cells": sum(p["cells"] for p in paths)}
                     for group, paths in timed.items()},
           "neighbours": {kind: {"pairs": len(paths), "buffered": sum(1 for p in paths if p["cells"]),
                                 "hold_cells": sum(p["cells"] for p in paths),
                                 "bare_negative": sum(1 for p in paths if p["bare"] < 0)}
                          for kind, paths in neighbours.items()}}
with open(os.path.join(out, "hold_chains.rst"), "w") as store:
    store.write(chain_table)
with open(os.path.join(out, "hold_timing.rst"), "w") as store:
    store.write(timing_table)
with open(os.path.join(out, "hold_neighbours.rst"), "w") as store:
    store.write(neighbour_table)
with open(os.path.join(out, "hold_chains.json"), "w") as store:
    json.dump(summary, store, indent=1)
print(chain_table)
print(timing_table)
print(neighbour_table)
print("first-of-chain %d, sink pins %s" % (first_count, dict(sink_pins.most_common(8))))
