#!/usr/bin/env python3
# ============================================================================
# congestion.py
# Track use of the strip between partitions and SRAMs
# ============================================================================

import json
import os
import pickle
import re
import struct
import sys
import zlib
from collections import Counter

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

level = os.environ["DIAG_DIR"]
out = os.environ["DIAG_OUT"]
picture = os.environ["DIAG_PICTURE"]
bin_um = float(os.environ.get("BIN_UM", "10"))
halo_um = float(os.environ.get("MACRO_HALO_UM", "1.08"))
words = os.environ.get("LAYER_ADJUSTMENT", "").split()
adjustment = {words[at]: float(words[at + 1]) for at in range(0, len(words) - 1, 2)}
masters, layers = layout.read_libraries(os.environ["PORT_LEF"])

with open(layout.need(os.path.join(out, "final_nets.pkl")), "rb") as store:
    data = pickle.load(store)
units = data["units"]

# ----------------------------------------------------------------------------
# Strip bounds
# ----------------------------------------------------------------------------
port_top = None
sram_bottom = None
die_width = None
with open(layout.need(os.path.join(level, "final.def"))) as text:
    tracks = Counter()
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die_width = (numbers[2] - numbers[0]) / units
        match = re.match(r"TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+)", line)
        if match:
            tracks[(match.group(3), match.group(1))] += units / float(match.group(2))
        if line.startswith("COMPONENTS"):
            break
for name, master_name, place in data["components"]:
    master = masters[master_name]
    if not master.block:
        continue
    x, y, orient = place
    height = master.width if orient in ("E", "W", "FE", "FW") else master.height
    if master_name.startswith("smi_port"):
        top = y / units + height
        port_top = top if port_top is None else max(port_top, top)
    else:
        bottom = y / units
        sram_bottom = bottom if sram_bottom is None else min(sram_bottom, bottom)
if port_top is None or sram_bottom is None or die_width is None:
    layout.fail("no partitions, SRAMs or die area in %s" % level)
strip_low = port_top
strip_high = sram_bottom - halo_um
columns = max(1, round(die_width / bin_um))
rows = max(1, round((strip_high - strip_low) / bin_um))
bin_width = die_width / columns
bin_height = (strip_high - strip_low) / rows

# ----------------------------------------------------------------------------
# Wire per bin and layer
# ----------------------------------------------------------------------------
index, x0, y0, x1, y1 = (numpy.frombuffer(column, dtype=numpy.int8 if n == 0 else numpy.int32).astype(float)
                         for n, column in enumerate(data["segments"]))
x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
wire = numpy.zeros((len(layout.SIGNAL_LAYERS), rows, columns))
capacity = numpy.zeros(len(layout.SIGNAL_LAYERS))
for number, name in enumerate(layout.SIGNAL_LAYERS):
    horizontal = layers[name]["direction"] == "HORIZONTAL"
    per_um = tracks[(name, "Y" if horizontal else "X")]
    if per_um <= 0:
        layout.fail("no preferred tracks of %s in the DEF" % name)
    capacity[number] = per_um * (bin_height if horizontal else bin_width) * (bin_width if horizontal else bin_height)
    chosen = index == number
    for is_horizontal in (True, False):
        if is_horizontal:
            pick = chosen & (y0 == y1)
            fixed, low, high = y0[pick], numpy.minimum(x0[pick], x1[pick]), numpy.maximum(x0[pick], x1[pick])
            size, count, offset = bin_width, columns, 0.0
        else:
            pick = chosen & (x0 == x1) & (y0 != y1)
            fixed, low, high = x0[pick], numpy.minimum(y0[pick], y1[pick]), numpy.maximum(y0[pick], y1[pick])
            size, count, offset = bin_height, rows, strip_low
        for column in range(count):
            start = offset + column * size
            overlap = numpy.clip(numpy.minimum(high, start + size) - numpy.maximum(low, start), 0, None)
            if is_horizontal:
                row_of = numpy.floor((fixed - strip_low) / bin_height).astype(int)
                inside = (row_of >= 0) & (row_of < rows) & (overlap > 0)
                numpy.add.at(wire[number], (row_of[inside], numpy.full(inside.sum(), column)), overlap[inside])
            else:
                column_of = numpy.floor(fixed / bin_width).astype(int)
                inside = (column_of >= 0) & (column_of < columns) & (overlap > 0)
                numpy.add.at(wire[number], (numpy.full(inside.sum(), column), column_of[inside]), overlap[inside])
use = wire / capacity[:, None, None]

# ----------------------------------------------------------------------------
# Router reports
# ----------------------------------------------------------------------------
router = []
for report in ("congestion.rpt", "congestion_repair.rpt"):
    path = os.path.join(level, report)
    if not os.path.isfile(path):
        router.append([report, "not written", "-", "-", "-"])
        continue
    kinds = Counter()
    in_strip = 0
    overflow = 0
    kind = None
    for line in open(path):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip().split()[0]
            kinds[kind] += 1
        elif "congestion:" in line:
            overflow += int(line.rsplit("congestion:", 1)[1])
        elif line.strip().startswith("bbox"):
            numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
            middle = (numbers[1] + numbers[3]) / 2
            if strip_low <= middle <= strip_high:
                in_strip += 1
    if not kinds:
        layout.fail("no violations parsed in %s" % path)
    router.append([report, kinds["Horizontal"], kinds["Vertical"], in_strip, overflow])

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
table_rows = []
for number, name in enumerate(layout.SIGNAL_LAYERS):
    direction = layers[name]["direction"].lower()
    total = wire[number].sum()
    full = capacity[number] * rows * columns
    kept = 1.0 - adjustment.get(name, 0.0)
    table_rows.append([name, direction, "%.3f" % (1.0 / (tracks[(name, "Y" if direction == "horizontal" else "X")])),
                       "%.0f" % total, "%.0f" % full, "%.0f" % (100 * total / full),
                       "%.0f" % (100 * total / (full * kept)),
                       "%.0f" % (100 * use[number].max()), int((use[number] > 0.7).sum()),
                       int((use[number] > 0.9).sum())])
layer_table = layout.rst_table(["layer", "direction", "track pitch", "wire um", "tracks um", "use %",
                                "of adjusted %", "worst bin %",
                                "bins > 70 %", "bins > 90 %"], table_rows)
router_table = layout.rst_table(["router report", "horizontal", "vertical", "in strip", "overflow sum"], router)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# One band per layer, M2 at the top, each bin a block of pixels, scaled
# from 0 (dark blue) through 50 % (green) and 80 % (yellow) to 100 % or
# more (red). A ramp of the scale runs along the foot.
scale = 20
gap = 6
stops = numpy.array([0.0, 0.5, 0.8, 1.0])
colors = numpy.array([[20, 30, 110], [40, 170, 70], [240, 220, 40], [210, 30, 30]], dtype=float)


def color(value):
    value = numpy.clip(value, 0.0, 1.0)
    return numpy.stack([numpy.interp(value, stops, colors[:, channel]) for channel in range(3)], axis=-1)


width = columns * scale
bands = []
for number in range(len(layout.SIGNAL_LAYERS)):
    band = numpy.repeat(numpy.repeat(color(use[number][::-1]), scale, axis=0), scale, axis=1)
    bands.append(band)
    bands.append(numpy.full((gap, width, 3), 255.0))
ramp = color(numpy.linspace(0.0, 1.0, width))[None, :, :].repeat(scale, axis=0)
image = numpy.concatenate(bands + [ramp]).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as store:
        store.write(b"\x89PNG\r\n\x1a\n")
        store.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        store.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        store.write(chunk(b"IEND", b""))


write_png(picture, image)

summary = {"strip_um": [0.0, round(strip_low, 3), round(die_width, 3), round(strip_high, 3)],
           "bins": [columns, rows], "bin_um": [round(bin_width, 2), round(bin_height, 2)],
           "layers": {name: {"wire_um": float(wire[n].sum()), "use_pct": float(100 * wire[n].sum() / (capacity[n] * rows * columns)),
                             "worst_pct": float(100 * use[n].max())} for n, name in enumerate(layout.SIGNAL_LAYERS)},
           "router": router}
with open(os.path.join(out, "congestion_layers.rst"), "w") as store:
    store.write(layer_table)
with open(os.path.join(out, "congestion_router.rst"), "w") as store:
    store.write(router_table)
with open(os.path.join(out, "congestion.json"), "w") as store:
    json.dump(summary, store, indent=1)
print("strip y %.2f to %.2f um, %d x %d bins of %.2f x %.2f um" % (strip_low, strip_high, columns, rows,
                                                                  bin_width, bin_height))
print(layer_table)
print(router_table)
print("picture %s" % picture)
