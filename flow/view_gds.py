"""GDS view of srio_port, with the memories drawn from their abstracts."""

import os
import sys

import klayout.db as db

gds_in, gds_out, *memory_lefs = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
layer_map_file = os.path.join(os.environ["PDK_ROOT"], "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")

# The die outline stays on the flow's layer, which the kit's map does not list
die_layer = (235, 0)
blockage_datatype = 4

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
print(f"view_gds: read {gds_in}, top cell {top.name}")

# Read the memories' abstracts: pins and labels as the platform's LEF reader draws them, obstructions
# on the kit's blockage datatype and the outline on its BOUNDARY layer
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map
blockages = []
for name in [f"M{index}" for index in range(1, 8)]:
    metal = layer_map.mapping(layer_map.logical(db.LayerInfo(name)))
    blockages.append(f"{name}.OBS : {metal.layer}/{blockage_datatype}")
config.layer_map = db.LayerMap.from_string(layer_map.to_string() + "\n" + "\n".join(blockages))
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"
config.cell_outline_layer = "BOUNDARY"
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
abstracts = db.Layout()
abstracts.dbu = layout.dbu
for path in memory_lefs:
    abstracts.read(path, options)
    print(f"view_gds: read {path}")

# Fill each memory cell, which the stream left empty, from its abstract
filled = 0
for source in abstracts.each_cell():
    target = layout.cell(source.name)
    if target is None:
        print(f"view_gds: {source.name} is not used in {top.name}")
        continue
    if not target.is_empty():
        print(f"view_gds: {source.name} already has a layout")
        sys.exit(1)
    for index in abstracts.layer_indexes():
        info = abstracts.get_info(index)
        shapes = source.shapes(index)
        if shapes.size():
            target.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    uses = sum(1 for instance in top.each_inst() if instance.cell.name == source.name)
    print(f"view_gds: drew {source.name} from its abstract, {uses} instances")
    filled += 1
if filled == 0 or filled != len(memory_lefs):
    print(f"view_gds: {filled} of {len(memory_lefs)} memories drawn")
    sys.exit(1)

# Drop what the DEF reader drew on layers outside the kit's map, the notch's placement blockage among them
known = {die_layer}
with open(layer_map_file) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            known.add((int(fields[2]), int(fields[3])))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in known:
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        print(f"view_gds: dropped layer {info.layer}/{info.datatype} with {count} shapes, not in the kit's map")
        layout.clear_layer(index)
        layout.delete_layer(index)

layout.write(gds_out)
print(f"view_gds: wrote {gds_out} with {layout.cells()} cells")
