# ============================================================================
# top_merge_gds.py
# Tile GDS from the DEF, the cells and the partition
# ============================================================================

import os
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lef_dir = os.path.join(platform, "lef")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Every LEF is named by its full path, because the technology file's own
# LEF path is relative to the DEF's folder.
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag) for tag in ("R", "L", "SL")]
macro_names = macros.split()
macro_lefs = [os.path.join(lef_dir, name + ".lef") for name in macro_names]
port_lef = os.path.abspath(port_lef)
port_gds = os.path.abspath(port_gds)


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
port_names = lef_macros(port_lef)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs + [port_lef]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The abstracts of the partition, the SRAMs and the cells are emptied. The
# partition's GDS then fills its own cell and those of the cells it uses,
# which hold the same drawn layout as the kit's.
for cell in list(layout.each_cell()):
    if cell.name in standard_cells or cell.name in macro_names or cell.name in port_names:
        cell.clear()

layout.read(port_gds)
for name in port_names:
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        sys.stderr.write("merge_gds: %s has no layout in %s\n" % (name, port_gds))
        sys.exit(1)
if len(layout.top_cells()) != 1:
    names = " ".join(cell.name for cell in layout.top_cells())
    sys.stderr.write("merge_gds: more than one top cell after the partition: %s\n" % names)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Each cell still empty takes the kit's layout. The SRAMs have none in the
# kit and stay empty cells of their own name.
library = pya.Layout()
for path in cell_gds:
    library.read(path)

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.name not in standard_cells or not cell.is_empty():
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1

if missing:
    sys.stderr.write("merge_gds: no layout for %s\n" % " ".join(sorted(missing)))
    sys.exit(1)

# Vias from V1 to V6 show that the DEF was read with its LEF.
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}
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
print("merge_gds: %d cell layouts from the kit, partition from %s, top %s, written to %s"
      % (replaced, port_gds, top.name, gds_file))
