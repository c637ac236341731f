# ============================================================================
# merge_gds.py
# Layout GDS from the DEF and the cells' own GDS
# ============================================================================

import os
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lef_dir = os.path.join(platform, "lef")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The technology file's own LEF path is relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only. Every LEF is
# therefore named here by its full path.
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag) for tag in ("R", "L", "SL")]
macro_names = macros.split() if "macros" in globals() else []
macro_lefs = [os.path.join(lef_dir, name + ".lef") for name in macro_names]


def lef_macros(path):
    names = set()
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


standard_cells = set()
for path in cell_lefs:
    standard_cells |= lef_macros(path)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Each standard cell takes its drawn layout. The SRAM has no layout in the
# kit, so it stays an empty cell of its own name, a black box.
library = pya.Layout()
for path in cell_gds:
    library.read(path)

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if name in macro_names:
        cell.clear()
    elif name in standard_cells:
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

if missing:
    sys.stderr.write("merge_gds: no layout for %s\n" % " ".join(sorted(missing)))
    sys.exit(1)

# Vias on the lower levels show that the DEF was read with its LEF.
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}
empty = []
for name, number in via_layers.items():
    drawn = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == number and not top.begin_shapes_rec(index).at_end():
            drawn = True
    if not drawn:
        empty.append(name)
if empty:
    sys.stderr.write("merge_gds: no shapes on %s\n" % " ".join(empty))
    sys.exit(1)

# Without time stamps the same layout always gives the same file, so a
# stage that reads the GDS is redone only when the layout changes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("merge_gds: %d cell layouts, top %s, written to %s" % (replaced, top.name, gds_file))
