#!/usr/bin/env python3
# ============================================================================
# stage_cells.py
# Instances and cell area added per layout stage
# ============================================================================

import json
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

level = os.environ["DIAG_DIR"]
out = os.environ["DIAG_OUT"]
port_lef = os.environ["PORT_LEF"]
expected_area = float(os.environ.get("SIGNOFF_CELL_AREA", "0"))

masters, _ = layout.read_libraries(port_lef)

STAGES = [("synthesis", "synth.v"), ("global placement", "global.def"), ("placement repair", "placed.def"),
          ("clock tree and hold", "cts.def"), ("routing", "routed.def"), ("routed repair", "final.def")]


def tally(instances, synthesis):
    count = Counter()
    area = defaultdict(float)
    other = Counter()
    for name, master_name, _ in instances:
        if master_name not in masters:
            layout.fail("no LEF master %s (instance %s)" % (master_name, name))
        master = masters[master_name]
        if master.block or master.physical:
            continue
        if synthesis and layout.short_master(master_name) in layout.SCAN_TWINS:
            master_name = master_name.replace(layout.short_master(master_name),
                                              layout.SCAN_TWINS[layout.short_master(master_name)])
            master = masters[master_name]
        kind = layout.instance_class(name, master_name)
        count[kind] += 1
        area[kind] += master.area
        if kind == "other":
            other[name.rstrip("0123456789").rstrip("_") or name] += 1
    return count, area, other


results = []
for stage, file_name in STAGES:
    path = os.path.join(level, file_name)
    if file_name.endswith(".v"):
        instances = [(name, master, None) for name, master in layout.read_netlist_instances(path)]
    else:
        instances = layout.read_def_components(path)
    count, area, other = tally(instances, file_name.endswith(".v"))
    results.append({"stage": stage, "file": file_name, "count": dict(count), "area": dict(area),
                    "total_area": sum(area.values()),
                    "other": dict(other.most_common(8))})

# Stage table, instances and area per class
header = ["class"]
for result in results:
    header += [result["file"], "um2"]
rows = []
for kind in layout.CLASSES:
    row = [kind]
    for result in results:
        row += [result["count"].get(kind, 0), "%.1f" % result["area"].get(kind, 0.0)]
    rows.append(row)
total_row = ["total"]
for result in results:
    total_row += [sum(result["count"].values()), "%.1f" % sum(result["area"].values())]
rows.append(total_row)
stage_table = layout.rst_table(header, rows)

# Added per stage
header = ["class"] + [result["file"] for result in results[1:]]
rows = []
for kind in layout.CLASSES:
    row = [kind]
    for before, after in zip(results, results[1:]):
        added = after["count"].get(kind, 0) - before["count"].get(kind, 0)
        grown = after["area"].get(kind, 0.0) - before["area"].get(kind, 0.0)
        row.append("%+d / %+.1f" % (added, grown))
    rows.append(row)
added_table = layout.rst_table(header, rows)

final_area = sum(results[-1]["area"].values())
summary = {"stages": results, "final_area_um2": round(final_area, 1)}
if expected_area:
    summary["signoff_cell_area_um2"] = expected_area
    summary["area_matches"] = abs(final_area - expected_area) < 0.5
os.makedirs(out, exist_ok=True)
with open(os.path.join(out, "stage_cells.rst"), "w") as table:
    table.write(stage_table)
with open(os.path.join(out, "stage_added.rst"), "w") as table:
    table.write(added_table)
with open(os.path.join(out, "stage_cells.json"), "w") as store:
    json.dump(summary, store, indent=1)
print(stage_table)
print(added_table)
for result in results:
    if result["other"]:
        print("%s other: %s" % (result["file"], result["other"]))
print("final cell area %.1f um2" % final_area)
if expected_area and not summary["area_matches"]:
    layout.fail("final cell area %.1f um2 differs from sign-off's %.1f um2" % (final_area, expected_area))
