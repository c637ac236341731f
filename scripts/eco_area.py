#!/usr/bin/env python3
# ============================================================================
# eco_area.py
# Added area and final density of the patched partition
# ============================================================================
"""Reads the area lines of the release 1.0 and patched layouts and reports
the cells and area that the patch adds and the final density. The added
standard-cell area is held to the patch's written estimate, 2 % of the
release's (ECO_AREA_LIMIT_PCT sets another)."""

import os
import re
import sys

AREA_LIMIT_PCT = float(os.environ.get("ECO_AREA_LIMIT_PCT", "2.0"))


def read(path):
    try:
        text = open(path).read()
    except OSError:
        sys.exit(f"FAIL  eco area: no log {path}\ncheck_eco_area: 1 FAILED")
    match = re.search(r"^area (\S+) cells (\d+) cell_um2 ([\d.]+) macro_um2 ([\d.]+) core_um2 ([\d.]+)$", text, re.M)
    if not match:
        sys.exit(f"FAIL  eco area: no area line in {path}\ncheck_eco_area: 1 FAILED")
    return match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4)), float(match.group(5))


level, start_cells, start_area, macro_area, core_area = read(sys.argv[1])
_, final_cells, final_area, _, _ = read(sys.argv[2])
start_density = 100.0 * (start_area + macro_area) / core_area
final_density = 100.0 * (final_area + macro_area) / core_area
added = final_area - start_area
print(f"info  {level}: standard cells {start_cells} ({start_area:.1f} um2) in release 1.0, "
      f"{final_cells} ({final_area:.1f} um2) patched, {final_cells - start_cells:+d} cells, {added:+.1f} um2")
print(f"info  {level}: final density {start_density:.2f} % in release 1.0, {final_density:.2f} % patched")
with open(sys.argv[3], "w") as channel:
    channel.write(f"eco_added_cells_{level} {final_cells - start_cells}\n")
    channel.write(f"eco_added_area_um2_{level} {added:.1f}\n")
    channel.write(f"final_density_pct_{level} {final_density:.2f}\n")
share = 100.0 * added / start_area
result = f"{level}: added standard-cell area {share:.2f} % of release 1.0 (limit {AREA_LIMIT_PCT:.1f} %)"
if share <= AREA_LIMIT_PCT:
    print(f"PASS  {result}")
    print("check_eco_area: all passed")
else:
    print(f"FAIL  {result}")
    print("check_eco_area: 1 FAILED")
    sys.exit(1)
