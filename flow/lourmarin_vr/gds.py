import argparse
import os
import sys

import klayout.db as db

sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))
import fill  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lefs", default="", help="views of the hardened partitions")
parser.add_argument("--macros", default="", help="the kit's SRAMs placed at this level")
parser.add_argument("--blocks", default="", help="GDS files of the hardened partitions")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = args.macros.split()

# ROUTED LAYOUT
# The layer map puts drawn metal on datatype 0, pin shapes on datatype 2 and pin labels on
# datatype 25, which the kit's decks and the extraction read. LEF paths are given in full,
# since a technology file would count them from the DEF's folder.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(platform, "lef", name + ".lef") for name in macros] + \
                   [os.path.abspath(path) for path in args.lefs.split()]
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

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds: no top cell " + args.top)

# CELL LAYOUTS
# The LEF views of the placed cells are emptied and marked as ghost cells, which the cell
# layouts then fill. The partitions come last and add only the cells that are new, so that
# their standard cells share the kit's layouts with the top's own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True

for name in ["sg13g2_stdcell"] + macros:
    layout.read(os.path.join(platform, "gds", name + ".gds"))

# The cells still without a layout are the partitions, which bring their own fill.
partitions = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]

skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for block in args.blocks.split():
    layout.read(block, skip)

# The cell libraries bring cells that nothing places.
for other in list(layout.top_cells()):
    if other.cell_index() != top.cell_index():
        layout.prune_cell(other.cell_index(), -1)

# CHECKS
# Every instance must have found its layout, so no cell may be left without shapes, apart from
# the SRAMs' empty bit-cell placeholders.
empty = []
for cell in layout.each_cell():
    if (cell.is_empty() or cell.is_ghost_cell()) and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        empty.append(cell.name)
if empty:
    sys.exit("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    sys.exit("gds: cells read twice under new names: " + " ".join(sorted(renamed)[:20]))

# FILL
# The top's fill stays clear of the partitions' outlines on every layer, and of the slab SRAMs'
# outlines on the layers that they draw.
fill.add_fill(layout, top, srams=macros, partitions=partitions)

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
