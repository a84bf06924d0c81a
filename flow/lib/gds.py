import argparse
import os
import sys

import klayout.db as db

import fill

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macros", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = args.macros.split()

# CELL LAYOUTS
# The kit's cells and SRAMs stand in for the LEF views of the DEF's instances.
layouts = []
for name in ["sg13g2_stdcell"] + macros:
    layout = db.Layout()
    layout.read(os.path.join(platform, "gds", name + ".gds"))
    layouts.append(layout)

# ROUTED LAYOUT
# The layer map puts drawn metal on datatype 0, pin shapes on datatype 2 and pin labels on
# datatype 25, which both the kit's decks and the top's merge read. LEF paths are given in
# full, since a technology file would count them from the DEF's folder.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(platform, "lef", name + ".lef") for name in macros]
config.read_lef_with_def = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = False
config.produce_via_geometry = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = True
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 2
config.macro_layouts = layouts

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
# Every instance must have found its layout, so no cell may be left without shapes, apart from
# the SRAMs' empty bit-cell placeholders.
top = layout.cell(args.top)
if top is None:
    sys.exit("gds: no top cell " + args.top)
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        empty.append(cell.name)
if empty:
    sys.exit("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))
for other in list(layout.top_cells()):
    if other.cell_index() != top.cell_index():
        sys.exit("gds: a second top cell " + other.name)

# FILL
# The kit's filler shapes go in the top cell, clear of the SRAMs on the layers that they draw.
fill.add_fill(layout, top, srams=macros)

layout.write(args.out)

pins = 0
labels = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    if info.datatype == 2:
        pins += top.shapes(index).size()
    if info.datatype == 25:
        labels += top.shapes(index).size()
print(f"gds: {args.out} top {args.top}, {top.child_instances()} instances, "
      f"{pins} pin shapes, {labels} pin labels")
