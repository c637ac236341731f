#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Sign-off power of the top by cell group
# ============================================================================

import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

out = os.environ["DIAG_OUT"]
table_path = layout.need(os.environ["POWER_TABLE"])
report = json.load(open(layout.need(os.environ["POWER_REPORT"])))
limits = tomllib.load(open(layout.need(os.environ["POWER_LIMITS"]), "rb"))
partition_row = os.environ.get("PARTITION_ROW", "smi_port-eco")
clock_mhz = float(os.environ.get("CLOCK_MHZ", "937.5"))
supply_v = float(os.environ.get("SUPPLY_V", "0.7"))
target_pct = float(os.environ.get("POWER_TARGET_PCT", "5"))

GROUPS = ["clock tree", "clock gates", "registers", "repair buffers", "repair remaps", "hold buffers",
          "other logic", "SRAMs", "partitions", "taps and fill"]


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "smi_port":
        return "partitions"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "taps and fill"
    if layout.CLOCK.match(name):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if layout.HOLD.match(name):
        return "hold buffers"
    if name.startswith("remap"):
        return "repair remaps"
    if layout.REPAIR_BUFFER.match(name):
        return "repair buffers"
    return "other logic"


count = Counter()
power = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
register_cells = Counter()
register_master = {}
with open(table_path) as store:
    reader = csv.DictReader(store, delimiter="\t")
    if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        layout.fail("unexpected columns in %s: %s" % (table_path, reader.fieldnames))
    for row in reader:
        group = group_of(row["instance"], row["cell"])
        count[group] += 1
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        for index, value in enumerate(values):
            power[group][index] += value
        if group == "registers":
            register_cells[row["cell"]] += 1
            register_master[row["instance"]] = row["cell"]
if not count:
    layout.fail("no rows in %s" % table_path)

figures = report["figures"]
standard = sum(power[group][3] for group in GROUPS if group not in ("SRAMs", "partitions"))
table_total = sum(power[group][3] for group in GROUPS)

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------
partition_mw = None
with open(layout.need(os.environ["SIGNOFF_CSV"])) as store:
    for row in csv.DictReader(store):
        if row["name"] == partition_row and row["figure"] == "power_mw":
            partition_mw = float(row["value"])
if partition_mw is None:
    layout.fail("no %s power_mw in %s" % (partition_row, os.environ["SIGNOFF_CSV"]))
sram_fixed_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeram_256x64", 0.0)
macro_parts = {
    "SRAM Liberty power (table)": power["SRAMs"][3],
    "SRAM fixed power (%d x %.1f mW)" % (count["SRAMs"], sram_fixed_mw): count["SRAMs"] * sram_fixed_mw,
    "partitions (%d x %.2f mW, own sign-off)" % (count["partitions"], partition_mw): count["partitions"] * partition_mw,
}
macro_sum = sum(macro_parts.values())

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
# Clock pin capacitance from the typical Liberty. The wire and pin charge
# of a clock net is booked to the cell that drives it, so the pins' share
# sits in the clock tree and clock gate rows.
pin_cap = {}
for flavor in ("RVT", "LVT", "SLVT"):
    path = os.path.join(layout.PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib" % flavor)
    text = open(layout.need(path)).read()
    for cell in register_cells:
        start = text.find("cell (%s)" % cell)
        if start < 0:
            continue
        pin = text.find("pin (CLK)", start)
        match = re.search(r"\bcapacitance : ([0-9.]+)", text[pin:pin + 2000])
        pin_cap[cell] = float(match.group(1))
missing = [cell for cell in register_cells if cell not in pin_cap]
if missing:
    layout.fail("no CLK capacitance for %s" % ", ".join(missing))
clock_pin_ff = sum(pin_cap[cell] * number for cell, number in register_cells.items())
clock_pin_full_mw = clock_pin_ff * 1e-15 * supply_v ** 2 * clock_mhz * 1e6 * 1e3

# Each register's clock pin at its own transition rate on the workload,
# which the gated subtrees bring down.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}')
clock_pin_mw = 0.0
annotated = 0
with open(layout.need(os.environ["POWER_ACTIVITY"])) as store:
    for line in store:
        match = ACTIVITY_LINE.match(line)
        if not match:
            continue
        instance = layout.plain(match.group(1))
        if instance in register_master:
            rate = float(match.group(2))
            clock_pin_mw += 0.5 * pin_cap[register_master[instance]] * 1e-15 * supply_v ** 2 * rate * 1e3
            annotated += 1
if annotated != len(register_master):
    layout.fail("clock pin activity for %d of %d registers" % (annotated, len(register_master)))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
rows = []
for group in GROUPS:
    values = power[group]
    share = "%.1f" % (100.0 * values[3] / standard) if group not in ("SRAMs", "partitions") else "-"
    rows.append([group, count[group]] + ["%.3f" % value for value in values] + [share])
rows.append(["total (table)", sum(count.values())] + ["%.3f" % sum(power[g][i] for g in GROUPS) for i in range(4)] + ["-"])
group_table = layout.rst_table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                                "% of top cells"], rows)

rows = [[name, "%.3f" % value] for name, value in macro_parts.items()]
rows.append(["sum", "%.3f" % macro_sum])
rows.append(["macro_power_mw (sign-off)", "%.3f" % figures["macro_power_mw"]])
macro_table = layout.rst_table(["part of macro power", "mW"], rows)

power_mw = figures["power_mw"]
target_mw = power_mw * (1 - target_pct / 100.0)
summary = {
    "power_mw": power_mw, "macro_power_mw": figures["macro_power_mw"], "table_total_mw": table_total,
    "standard_cells_mw": standard, "macro_parts": macro_parts, "macro_sum_mw": macro_sum,
    "groups": {group: {"cells": count[group], "total_mw": power[group][3], "internal_mw": power[group][0],
                       "switching_mw": power[group][1], "leakage_mw": power[group][2]} for group in GROUPS},
    "register_clock_pin_ff": clock_pin_ff, "register_clock_pin_mw": clock_pin_mw,
    "register_clock_pin_ungated_mw": clock_pin_full_mw,
    "target_mw": target_mw, "target_cut_mw": power_mw - target_mw,
    "target_cut_pct_of_cells": 100.0 * (power_mw - target_mw) / standard,
}
with open(os.path.join(out, "power_groups.rst"), "w") as store:
    store.write(group_table)
with open(os.path.join(out, "power_macros.rst"), "w") as store:
    store.write(macro_table)
with open(os.path.join(out, "power_groups.json"), "w") as store:
    json.dump(summary, store, indent=1)
print(group_table)
print(macro_table)
print("register clock pins %.0f fF, %.3f mW on the workload, %.3f mW ungated at %.1f MHz; target %.3f mW needs %.3f mW (%.0f %% of the top's cells)"
      % (clock_pin_ff, clock_pin_mw, clock_pin_full_mw, clock_mhz, target_mw, power_mw - target_mw, summary["target_cut_pct_of_cells"]))
if abs(macro_sum - figures["macro_power_mw"]) > 0.01:
    print("macro power parts leave %.3f mW unexplained" % (figures["macro_power_mw"] - macro_sum))
