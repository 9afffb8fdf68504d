import os

import pya

# Variables from the command line: def_file, lefs, gds, tech, out, report.
lef_files = lefs.split()
cell_files = gds.split()

# READ
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(tech), "sg13g2.map")
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# A lost LEF shows only as a warning and a layout without vias, so both are counted here.
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
via_instances = sum(
    1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
lines = [
    f"top_cell        {top.name}",
    f"cells           {layout.cells()}",
    f"via_cells       {len(via_cells)}",
    f"via_instances   {via_instances}",
    f"empty_cells     {len(empty)} {' '.join(empty[:10])}",
]
if not via_cells or empty:
    raise SystemExit("stream_gds: " + "; ".join(lines[2:]))

# FILL
# Fill shapes go into the lane's own top cell on the filler datatype (22), in squares of the widest
# size that the kit allows, then smaller ones in what is left.
dbu = layout.dbu
die = pya.Region(top.bbox())


# Every fill size, pitch and keep-out lies on the kit's 5 nm grid.
def grid(value):
    return int(round(value / dbu / 5)) * 5


area = die.area()
lines.append("")
lines.append("layer      drawn_pct  filled_pct")


def drawn_shapes(number):
    drawn = pya.Region()
    for datatype in (0, 2, 4):
        drawn += pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    drawn.merge()
    return drawn


def add_fill(name, number, blocked, sizes, space, edge):
    fill_layer = layout.layer(number, 22)
    free = die.sized(-grid(edge)) - blocked
    for size in sizes:
        side = grid(size)
        fill_cell = layout.create_cell(f"FILL_{name}_{side}")
        fill_cell.shapes(fill_layer).insert(pya.Box(0, 0, side, side))
        pitch = grid(size + space)
        top.fill_region(free, fill_cell.cell_index(), fill_cell.bbox(), pya.Vector(pitch, 0),
                        pya.Vector(0, pitch), die.bbox().p1, None, pya.Vector(0, 0), None,
                        fill_cell.bbox())
        free -= pya.Region(top.begin_shapes_rec(fill_layer)).sized(grid(space))
    drawn = drawn_shapes(number)
    filled = pya.Region(top.begin_shapes_rec(fill_layer))
    lines.append(f"{name:10s} {100 * drawn.area() / area:9.1f}  {100 * (drawn.area() + filled.area()) / area:10.1f}")


# Cell outlines, memories included, are kept clear of Activ fill, which stays 1.1 um from any
# Cont, GatPoly or NWell inside them.
cells = pya.Region()
memories = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    cells.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
cells.merge()
add_fill("Activ", 1, cells.sized(grid(1.1)), (3.4, 1.5), 1.6, 1.1)

# Metal fill keeps 0.6 um to other fill and 0.5 um to other metal. The memories' own layers
# (Metal1 to Metal4) get no fill over them.
for name, number in {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}.items():
    blocked = drawn_shapes(number).sized(grid(0.5))
    if name != "Metal5":
        blocked += memories.sized(grid(0.5))
    add_fill(name, number, blocked, (5.0, 2.5, 1.2), 0.6, 0.5)

# TopMetal1 carries the supply straps, and its fill stays 3 um from them.
add_fill("TopMetal1", 126, drawn_shapes(126).sized(grid(3.0)), (10.0, 5.0), 3.0, 3.0)

# TopMetal2 belongs to the top, whose straps run north to south over each pair of TopMetal1 supply
# straps, one on each side of a 5 um gap at the pair's middle. The lane's own TopMetal2 fill keeps 3 um
# clear of those corridors, in columns of 10 um squares (the kit's largest fill shape) 3 um apart, at most
# three columns between two pairs. That meets the kit's global minimum of 25% in the lane alone, and
# keeps the die under its maximum of 70% with the straps over the lanes.
strap_width = float(strap_width)
strap_gap = 5.0
clearance = 3.0
strip_width = 10.0
strip_space = 3.0
most_strips = 3
box = die.bbox()
columns = sorted(polygon.bbox().center().x for polygon in drawn_shapes(126).each()
                 if polygon.bbox().height() > 0.9 * box.height())
middles = [(left + right) / 2 for left, right in zip(columns[::2], columns[1::2])]
if len(columns) < 2 or len(columns) % 2 or any(
        right - left > grid(30.0) for left, right in zip(columns[::2], columns[1::2])):
    raise SystemExit(f"stream_gds: {len(columns)} TopMetal1 straps do not form pairs")
reach = grid(strap_gap / 2 + strap_width + clearance)
corridors = pya.Region()
for middle in middles:
    corridors.insert(pya.Box(int(middle) - reach, box.bottom, int(middle) + reach, box.top))
edge = grid(clearance)
free = (pya.Region(box.enlarged(-edge, -edge)) - corridors).merged()
fill_layer = layout.layer(134, 22)
for zone in free.each():
    zone_box = zone.bbox()
    width = zone_box.width()
    count = 0
    while count < most_strips and (count + 1) * grid(strip_width) + count * grid(strip_space) <= width:
        count += 1
    if count == 0:
        continue
    used = count * grid(strip_width) + (count - 1) * grid(strip_space)
    left = zone_box.left + (width - used) // 2 // 5 * 5
    for index in range(count):
        x0 = left + index * grid(strip_width + strip_space)
        y0 = zone_box.bottom
        while y0 + grid(strip_width) <= zone_box.top:
            top.shapes(fill_layer).insert(pya.Box(x0, y0, x0 + grid(strip_width), y0 + grid(strip_width)))
            y0 += grid(strip_width + strip_space)
filled = pya.Region(top.begin_shapes_rec(fill_layer))
lines.append(f"{'TopMetal2':10s} {0.0:9.1f}  {100 * filled.area() / area:10.1f}"
             f"  ({len(middles)} strap corridors of {strap_width} um straps kept clear)")

# The GDS is written without timestamps, so that a rebuild gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
