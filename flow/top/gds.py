import json
import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
fill_rules = json.load(open(os.path.join(platform, "fill.json")))


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# DEF
# Cells come in as empty ghosts, filled below from their own GDS.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# CELLS
# Each GDS fills the ghosts that it holds. A cell that is already filled keeps its first layout, so the
# lanes' copies of the kit's cells are not laid twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge)

# A ghost left over is a cell that no GDS holds. Some of the memory's own cells are empty in the kit.
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.parent_cells() > 0]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# METAL FILL
# Fill goes where the layer leaves room, outside the lanes, which carry their own. Large squares come
# first, then smaller ones in what is left, since the top's area must bring the die's Metal2 and Metal3
# up to the kit's global minimum of 35%.
die = top.bbox()
lanes = pya.Region()
lane_cells = []
for instance in top.each_inst():
    if instance.cell.name == "arc_lane":
        lanes.insert(instance.bbox())
        lane_cells.append(instance.cell_index)
outline = pya.Region(die)
top_area = (outline - lanes).area()
report = ["layer      drawn_pct  filled_pct  (the top's area outside the lanes)"]


def top_shapes(layer):
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_cells(lane_cells)
    return pya.Region(shapes)


for name, rule in fill_rules["layers"].items():
    shape = rule["non-opc"]
    metal = layout.layer(rule["layer"], rule["datatype"])
    fill_layer = layout.layer(rule["layer"], shape["datatype"])
    existing = top_shapes(metal)
    # The platform keeps fill 1 um off other metal and 1.2 um apart. The kit asks 0.42 um from other metal
    # (MFil.c), and 0.5 um off other metal and 0.6 um apart leave room for the Metal2 and Metal3 that the
    # die needs, as in the lanes. TopMetal keeps the platform's values.
    thick = name.startswith("TopMetal")
    clearance = int((shape["space_to_non_fill"] if thick else 0.5) / layout.dbu)
    space = int((shape["space_to_fill"] if thick else 0.6) / layout.dbu)
    room = (outline.sized(-int(2.0 / layout.dbu)) - existing.sized(clearance) - lanes.sized(clearance)).merged()
    # Squares keep to the kit's filler sizes (1.0 um at least on Metal1 to Metal5, 5 to 10 um on the
    # top metals), as in the lanes.
    sizes = (10.0, 5.0) if thick else (5.0, 2.5, 1.2)
    for scale, size in enumerate(sizes, 1):
        width = height = int(round(size / layout.dbu / 5)) * 5
        tile = layout.create_cell(f"{design}_fill_{name}_{scale}")
        tile.shapes(fill_layer).insert(pya.Box(0, 0, width, height))
        pitch = pya.Box(-space // 2, -space // 2, width + space - space // 2, height + space - space // 2)
        top.fill_region(room, tile.cell_index(), pitch, None)
        room -= top_shapes(fill_layer).sized(space)
    drawn = existing.area()
    filled = top_shapes(fill_layer).area()
    report.append(f"{name:10s} {100 * drawn / top_area:9.1f} {100 * (drawn + filled) / top_area:11.1f}")

# TOPMETAL2 SLITS
# The kit allows TopMetal2 wider than 30 um only with slits (Slt.c), and a plate over 35 um square needs at
# least 6% of slits (Slt.i). The collector bars are 40 um wide, so each gets two rows of slits along its
# length, at a third and two thirds of its width, which keeps the middle of the bar, with the taps' centres
# and labels, unbroken. Slits are 3 um wide (at least 2.8, Slt.a) and at most 18 um long (20 at most, Slt.b),
# with 6 um bridges between them, and keep 2 um from the bar's ends (Slt.f asks 1 um) and from the TopVia2
# arrays (Slt.h4 asks 1 um). The longest unslit run is then well under the 30 um that Slt.c allows.
grid = 10
slit_width = 3000
slit_length = 18000
bridge = 6000
clearance = 2000
slit_layer = layout.layer(134, 24)
top_metal = top_shapes(layout.layer(134, 0)).merged()
via_keepout = top_shapes(layout.layer(133, 0)).merged().sized(clearance)
plates = top_metal.sized(-14500).sized(14500).merged()


def snap(value):
    return int(round(value / grid)) * grid


def free_runs(start, end, blocked):
    runs = []
    for low, high in sorted(blocked):
        if high <= start or low >= end:
            continue
        if low > start:
            runs.append((start, low))
        start = max(start, high)
    if start < end:
        runs.append((start, end))
    return runs


slits = []
report.append("TopMetal2 slits in each plate wider than 29 um:")
for plate in plates.each():
    box = plate.bbox()
    if box.height() > 60000 or box.width() < 4 * box.height():
        fail(f"TopMetal2 plate at {box} is not an east-west bar, and the slits are drawn for bars alone")
    plate_slits = []
    longest = 0
    for fraction in (1 / 3, 2 / 3):
        centre = box.bottom + snap(box.height() * fraction)
        band = pya.Box(box.left, centre - slit_width // 2, box.right, centre + slit_width // 2)
        blocked = [(shape.bbox().left, shape.bbox().right) for shape in via_keepout.interacting(pya.Region(band)).each()]
        cuts = []
        for low, high in free_runs(box.left + clearance, box.right - clearance, blocked):
            length = high - low
            if length < 2800:
                continue
            count = max(1, -(-(length + bridge) // (slit_length + bridge)))
            piece = snap((length - (count - 1) * bridge) / count - grid / 2)
            for index in range(count):
                left = low + index * (piece + bridge)
                cuts.append(pya.Box(left, band.bottom, left + piece, band.top))
        edges = [box.left] + [edge for cut in cuts for edge in (cut.left, cut.right)] + [box.right]
        longest = max(longest, max(edges[index + 1] - edges[index] for index in range(0, len(edges), 2)))
        plate_slits += cuts
    area = sum(cut.area() for cut in plate_slits)
    for cut in plate_slits:
        top.shapes(slit_layer).insert(cut)
    slits += plate_slits
    report.append(f"  bar {box.left / 1000:.2f} to {box.right / 1000:.2f} by {box.bottom / 1000:.2f} to "
                  f"{box.top / 1000:.2f} um: {len(plate_slits)} slits, {100 * area / box.area():.2f}% of the bar, "
                  f"longest unslit run along a row {longest / 1000:.2f} um")
if not slits:
    fail("no TopMetal2 plate wider than 29 um was found")
with open(os.environ["GDS_SLITS"], "w") as handle:
    for cut in slits:
        handle.write(f"{cut.left / 1000:.3f} {cut.bottom / 1000:.3f} {cut.right / 1000:.3f} {cut.top / 1000:.3f}\n")

# ACTIV FILL
# The lanes' rows and the top's rows bring the die's Activ to about 34%, under the kit's global minimum of
# 35% (layout rules 5.6, AFil.g). Activ filler goes where no cell or lane lies: the ring between core and
# die edge and the gaps beside the lanes. It keeps 1.2 um from every cell and lane outline, which holds
# the rules' spacing to Activ (0.42 um), to Cont and GatPoly (1.1 um) and to NWell (1.0 um), and comes in
# squares of 4.6, 2.3 and 1.15 um (widths 1 to 5 um) 0.6 um apart (at least 0.42 um).
activ = layout.layer(1, 0)
activ_filler = layout.layer(1, 22)
fill_tiles = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(f"{design}_fill_")}
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index not in fill_tiles:
        outlines.insert(instance.bbox())
outlines.merge()
clearance = int(1.2 / layout.dbu)
space = int(0.6 / layout.dbu)
room = (outline.sized(-int(2.0 / layout.dbu)) - outlines.sized(clearance)).merged()
for index, size in enumerate((4.6, 2.3, 1.15)):
    width = int(round(size / layout.dbu))
    tile = layout.create_cell(f"{design}_fill_Activ_{index}")
    tile.shapes(activ_filler).insert(pya.Box(0, 0, width, width))
    pitch = pya.Box(-space // 2, -space // 2, width + space - space // 2, width + space - space // 2)
    top.fill_region(room, tile.cell_index(), pitch, None)
    room -= top_shapes(activ_filler).sized(space)
die_activ = pya.Region(top.begin_shapes_rec(activ)).merged().area() + top_shapes(activ_filler).area()
for instance in top.each_inst():
    if instance.cell.name == "arc_lane":
        die_activ += pya.Region(instance.cell.begin_shapes_rec(activ_filler)).area()
report.append(f"Activ filler {top_shapes(activ_filler).area() * layout.dbu ** 2:.0f} um2 in the top's area; "
              f"die Activ with fill {100 * die_activ / die.area():.2f}% (at least 35%)")

# Fill tiles that found no room are dropped, so that the GDS has one top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# The GDS is written without timestamps, so that a rebuild gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
with open(os.environ["GDS_REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
print(f"gds: wrote {out_file}")
