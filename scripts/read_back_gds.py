"""Read-back of the GDS view of srio_port."""

import argparse
import re
import sys

import klayout.db as db

# Layers of the platform's map: die outline, cell boundary, pin and drawing datatypes
DIE_LAYER = (235, 0)
BOUNDARY_LAYER = (100, 0)
PIN_DATATYPE = 251
# Bounding box of all shapes may pass the die by half a rail or via
DIE_TOLERANCE = 0.05
# Minimum spacing of M2 and M3, which hold the PCS pins
RUN_CLEARANCE = 0.018
PIN_LENGTH = 0.2

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--design", default="srio_port")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro-lef", action="append", default=[])
arguments = parser.parse_args()
failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item:<22} {detail}")
    if not ok:
        failures += 1


def finish():
    if failures:
        print(f"FAIL read-back gds: {failures} checks failed on {arguments.gds}")
        sys.exit(1)
    print(f"PASS read-back gds: {arguments.gds} read with its top cell, memories and die")
    sys.exit(0)


# Read the memory masters and their sizes from their LEF
memory_sizes = {}
for path in arguments.macro_lef:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if "CLASS BLOCK" in body and size:
            memory_sizes[name] = (float(size.group(1)), float(size.group(2)))
print(f"read-back: memory masters {' '.join(sorted(memory_sizes))}")
if not memory_sizes:
    verdict("lef/memories", False, "no memory master in the given LEF files")
    finish()

# Read the die and the memories' instances from the final DEF
def_units = 0
outline = []
memory_uses = dict.fromkeys(memory_sizes, 0)
with open(arguments.def_file) as def_file:
    in_components = False
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            outline = list(zip(numbers[0::2], numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            fields = line.split()
            if len(fields) > 2 and fields[2] in memory_uses:
                memory_uses[fields[2]] += 1
if not def_units or len(outline) < 4:
    verdict("def/outline", False, f"no UNITS or DIEAREA in {arguments.def_file}")
    finish()
die = db.DPolygon([db.DPoint(x / def_units, y / def_units) for x, y in outline])
die_box = die.bbox()
print(f"read-back: the DEF's die {die_box}, {len(outline)} corners, memories "
      + ", ".join(f"{count} {name}" for name, count in memory_uses.items()))

# Open the GDS
print(f"read-back: reading {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    verdict("gds/read", False, str(error).splitlines()[0])
    finish()
tops = [cell.name for cell in layout.top_cells()]
verdict("gds/top_cell", tops == [arguments.design], f"top cells {' '.join(tops) or 'none'}")
top = layout.cell(arguments.design)
if top is None:
    finish()
dbu = layout.dbu

# Check every memory master's cell: present, drawn with pins and boundary, placed as often as in the DEF
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == PIN_DATATYPE]
boundary = layout.find_layer(*BOUNDARY_LAYER)
for name, (width, height) in sorted(memory_sizes.items()):
    cell = layout.cell(name)
    if cell is None:
        verdict(f"gds/{name}", False, "no cell")
        continue
    pins = sum(cell.shapes(index).size() for index in pin_layers)
    outline_box = cell.dbbox(boundary) if boundary is not None else db.DBox()
    uses = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    ok = pins > 0 and outline_box == db.DBox(0, 0, width, height) and uses == memory_uses[name]
    verdict(f"gds/{name}", ok, f"{pins} pin shapes, boundary {outline_box}, {uses} instances, "
            f"LEF size {width} x {height}, {memory_uses[name]} in the DEF")

# Check the die: the outline layer holds the DEF's die, and no shape passes it by more than a rail
die_layer = layout.find_layer(*DIE_LAYER)
die_region = db.Region(top.begin_shapes_rec(die_layer)) if die_layer is not None else db.Region()
polygons = [polygon.to_dtype(dbu) for polygon in die_region.each()]
same_die = len(polygons) == 1 and polygons[0] == die
verdict("gds/die_outline", same_die,
        f"{DIE_LAYER[0]}/{DIE_LAYER[1]} holds {' '.join(str(polygon) for polygon in polygons) or 'nothing'}")
box = top.dbbox()
deviation = max(abs(die_box.left - box.left), abs(die_box.bottom - box.bottom), abs(box.right - die_box.right),
                abs(box.top - die_box.top))
verdict("gds/bounding_box", deviation <= DIE_TOLERANCE,
        f"{box}, its sides {deviation:.3f} um from the die's at most, {DIE_TOLERANCE} um allowed")

# Check that the notch holds no shape on any layer
notch = (db.Region(die_box.to_itype(dbu)) - db.Region(die.to_itype(dbu)))
crowded = []
for index in layout.layer_indexes():
    inside = db.Region(top.begin_shapes_rec_overlapping(index, notch.bbox())) & notch
    if not inside.is_empty():
        info = layout.get_info(index)
        crowded.append(f"{info.layer}/{info.datatype} {inside.bbox().to_dtype(dbu)}")
verdict("gds/notch", not crowded and not notch.is_empty(),
        f"notch {notch.bbox().to_dtype(dbu)}, " + ("shapes on " + ", ".join(crowded[:5]) if crowded else "empty on every layer"))

# Check the runs between the notch's edges and the pins set just inside them, which the LEF draws as pin:
# no other metal on the pin's layer within the minimum spacing
edge = notch.bbox()
band = (db.Region(die.to_itype(dbu)) & notch.sized(int(round(PIN_LENGTH / dbu)))) - notch
clearance = int(round(RUN_CLEARANCE / dbu)) - 1
runs = 0
blocked = []
for index in pin_layers:
    info = layout.get_info(index)
    metal_index = layout.find_layer(info.layer, 0)
    pins = db.Region(top.shapes(index)).interacting(band).outside(notch.sized(1))
    if metal_index is None or pins.is_empty():
        continue
    metal = db.Region(top.begin_shapes_rec_overlapping(metal_index, band.bbox()))
    foreign = metal - metal.interacting(pins)
    for pin in pins.each():
        box = pin.bbox()
        if box.left >= edge.left and box.right <= edge.right and box.bottom >= edge.top:
            run = db.Box(box.left, edge.top, box.right, box.bottom)
        elif box.left >= edge.left and box.right <= edge.right and box.top <= edge.bottom:
            run = db.Box(box.left, box.top, box.right, edge.bottom)
        elif box.bottom >= edge.bottom and box.top <= edge.top and box.left >= edge.right:
            run = db.Box(edge.right, box.bottom, box.left, box.top)
        else:
            run = db.Box(box.right, box.bottom, edge.left, box.top)
        runs += 1
        if not foreign.interacting(db.Region(run.enlarged(clearance, clearance))).is_empty():
            blocked.append(f"{info.layer}/{info.datatype} {box.to_dtype(dbu)}")
verdict("gds/pin_runs", runs > 0 and not blocked,
        f"{runs} pins set inside the notch's edges, " + (f"metal beside {', '.join(blocked[:5])}" if blocked else
                                                          f"each with a run to the edge clear by {RUN_CLEARANCE} um"))

finish()
