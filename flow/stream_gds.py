"""GDS of srio_port from its final DEF."""

import glob
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Cells with a layout of their own, and the memories, which have none and stay empty
cell_layouts = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
]
empty_allowed = re.compile(r"^fake(ram|regfile)_")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_64x64.lef",
)]

# Read the DEF with the platform's layer map, its LEF paths made absolute
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Empty the cells that the LEF views drew, keeping the vias, and merge the cells' own layouts by name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep only the cells that the design uses
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

# Stop on a used cell without a layout, unless it is a memory
empty = []
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: cells without a layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Count the routing's via cells and shapes, which a wrong LEF path would drop without an error
via_layers = [index for index in final.layer_indexes() if final.get_info(index).layer in (21, 25, 35, 45, 55, 65, 75, 85)]
vias = sum(final_top.shapes(index).size() for index in via_layers)
vias += sum(1 for instance in final_top.each_inst() if instance.cell.name.startswith("VIA"))
if vias == 0:
    print("gds: no vias in the routing; the LEF views were not found")
    sys.exit(1)

final.write(gds_file)
print(f"gds: wrote {gds_file} with {final.cells()} cells and {vias} vias in the routing")
