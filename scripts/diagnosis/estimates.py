#!/usr/bin/env python3
# ============================================================================
# estimates.py
# What each candidate fix can recover
# ============================================================================

import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

out = os.environ["DIAG_OUT"]
assumed_ohm = float(os.environ.get("FLOW_WIRE_OHM_PER_UM", "32"))
upper_ohm = float(os.environ.get("UPPER_WIRE_OHM_PER_UM", "12.2"))


def load(name):
    with open(layout.need(os.path.join(out, name))) as store:
        return json.load(store)


repair = load("repair_trees.json")["classes"]
hold = load("hold_chains.json")
power = load("power_groups.json")
hold_mw_per_cell = power["groups"]["hold buffers"]["total_mw"] / power["groups"]["hold buffers"]["cells"]
rows = []
figures = {}

# Scan restitched by leaf net: one crossing per leaf net is left, buffered
# as often and as deeply as the crossings are now.
scan = hold["chains"]["scan shift, across leaf nets"]
across = hold["neighbours"]["across"]
with open(layout.need(os.path.join(os.environ["DIAG_DIR"], "scan_chains.txt"))) as store:
    chains = sum(1 for line in store if line.strip())
crossings_left = hold["leaf_nets"] - chains
left = crossings_left * across["buffered"] / across["pairs"] * across["hold_cells"] / max(1, across["buffered"])
saved = scan["buffers"] - left
share = saved / scan["buffers"]
figures["scan"] = {"buffers": saved, "area": scan["area"] * share, "wire": scan["wire"] * share,
                   "mw": saved * hold_mw_per_cell}
rows.append(["scan restitched by leaf net", "%.0f" % saved, "%.0f" % (scan["area"] * share),
             "%.0f" % (scan["wire"] * share), "%.2f" % (saved * hold_mw_per_cell), "%.0f" % saved])

# Global placement without its own buffers: half of its buffers on the
# short nets inside a bank or queue are taken as not coming back.
local = ("bank pipelines", "bank to SRAM pins", "queue internal", "slot heads to schedulers",
         "bank responses to queues")
kept = sum(repair[name]["global"] for name in local)
kept_area = sum(repair[name]["global_area"] for name in local)
kept_mw = sum(repair[name]["mw"] * repair[name]["global"] / max(1, repair[name]["buffers"]) for name in local)
figures["global"] = {"buffers": kept / 2, "area": kept_area / 2, "mw": kept_mw / 2, "made": kept}
rows.append(["global placement keeps no buffers", "%.0f" % (kept / 2), "%.0f" % (kept_area / 2), "-",
             "%.2f" % (kept_mw / 2), "0"])

# Buses planned on M6 and M7: repeater spacing grows as the square root of
# the resistance the flow assumes over the layer's own.
fewer = 1.0 - math.sqrt(upper_ohm / assumed_ohm)
buses = ("port request buses", "queues to partitions", "bank responses to queues")
count = sum(repair[name]["buffers"] for name in buses) * fewer
area = sum(repair[name]["area"] for name in buses) * fewer
mw = sum(repair[name]["mw"] for name in buses) * fewer
low_wire = sum(repair[name]["wire"][0] + repair[name]["wire"][1] for name in buses)
figures["buses"] = {"buffers": count, "area": area, "mw": mw, "fewer_pct": 100 * fewer, "low_wire": low_wire}
rows.append(["request and response buses on M6, M7", "%.0f" % count, "%.0f" % area,
             "%.0f (off M2, M3)" % low_wire, "%.2f" % mw, "0"])

# Slot queues by bank: at most the slot-to-scheduler trees
slots = repair["slot heads to schedulers"]
figures["slots"] = {"buffers": slots["buffers"], "area": slots["area"], "mw": slots["mw"], "wire": sum(slots["wire"])}
rows.append(["slot queues placed by bank (at most)", slots["buffers"], "%.0f" % slots["area"],
             "%.0f" % sum(slots["wire"]), "%.2f" % slots["mw"], "0"])

total_mw = figures["scan"]["mw"] + figures["global"]["mw"] + figures["buses"]["mw"] + figures["slots"]["mw"]
figures["total_mw"] = total_mw
figures["total_pct_of_power"] = 100.0 * total_mw / power["power_mw"]
table = layout.rst_table(["fix", "cells", "um2", "wire um", "mW", "hold buffers"], rows)
with open(os.path.join(out, "estimates.rst"), "w") as store:
    store.write(table)
with open(os.path.join(out, "estimates.json"), "w") as store:
    json.dump(figures, store, indent=1)
print(table)
print("all four: %.2f mW, %.2f %% of %.1f mW" % (total_mw, figures["total_pct_of_power"], power["power_mw"]))
