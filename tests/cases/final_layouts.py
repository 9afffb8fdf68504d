import argparse
import os

# Twenty rows of 480 um: 350 flip-flops spread over the rows and three spare groups on the middle row
# (52% of the core), and decap in 60% of the free row space, as a final layout leaves them. Each case
# changes one thing in a build folder of its own.
SITE = 0.48
ROW_HEIGHT = 3.78
ROWS = 20
SITES = 1000
ROW_START = 2.4
UNITS = 1000

WIDTH = {"sg13g2_dfrbp_1": 13.92, "sg13g2_sdfrbp_1": 18.24, "sg13g2_nand2_1": 1.92,
         "sg13g2_decap_8": 3.36, "sg13g2_buf_1": 1.92}
SPARE_ROW = 10
GROUP = ["sg13g2_sdfrbp_1", "sg13g2_sdfrbp_1"] + ["sg13g2_nand2_1"] * 4
GROUP_X = (74.4, 234.24, 394.08)
FLOPS = 350
FLOP_PITCH = 25.44

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the case build folders")
args = parser.parse_args()


# Positions are kept in database units, so that abutting cells compare exactly.
def units(value):
    return round(value * UNITS)


class Rows:
    def __init__(self):
        self.taken = [[] for _ in range(ROWS)]
        self.cells = []
        self.next_row = 0

    def put(self, name, master, x, row):
        self.taken[row].append((x, x + units(WIDTH[master])))
        self.cells.append((name, master, x, row))

    def fits(self, x, width, row):
        return x + width <= units(ROW_START + SITES * SITE) and all(x + width <= left or x >= right
                                                                     for left, right in self.taken[row])

    # First free site, the rows taken in turn so that each kind spreads over the core.
    def fill(self, name, master):
        width = units(WIDTH[master])
        site = units(SITE)
        start = units(ROW_START)
        for step in range(ROWS):
            row = (self.next_row + step) % ROWS
            for _, right in sorted(self.taken[row]) + [(start, start)]:
                x = start + -(-(max(right, start) - start) // site) * site
                if self.fits(x, width, row):
                    self.put(name, master, x, row)
                    self.next_row = (row + 1) % ROWS
                    return
        raise SystemExit(f"final_layouts: no room for {name}")

    def area(self, kinds):
        return sum(WIDTH[master] * ROW_HEIGHT for _, master, _, _ in self.cells if master in kinds)


def layout(groups=GROUP_X, decap_share=0.6, extra_buffers=0, decap=True):
    rows = Rows()
    rows_with_flops = [row for row in range(ROWS) if row != SPARE_ROW]
    for index in range(FLOPS):
        row = rows_with_flops[index % len(rows_with_flops)]
        column = index // len(rows_with_flops)
        rows.put(f"u_core.state_q[{index}]", "sg13g2_dfrbp_1", units(ROW_START + column * FLOP_PITCH), row)
    for number, x in enumerate(groups):
        if x is None:
            continue
        x = units(x)
        for index, master in enumerate(GROUP):
            rows.put(f"spare_{number}_{index}", master, x, SPARE_ROW)
            x += units(WIDTH[master])
    for index in range(extra_buffers):
        rows.fill(f"u_eco.buffer_{index}", "sg13g2_buf_1")
    if decap:
        free = ROWS * SITES * SITE * ROW_HEIGHT - rows.area(set(WIDTH) - {"sg13g2_decap_8"})
        for index in range(int(decap_share * free / (WIDTH["sg13g2_decap_8"] * ROW_HEIGHT)) + 1):
            rows.fill(f"DECAP_{index}", "sg13g2_decap_8")
    return rows.cells


def write_def(folder, design, cells, name="final.def"):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {round((SITES * SITE + 2 * ROW_START) * UNITS)} {round(ROWS * ROW_HEIGHT * UNITS)} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite {round(ROW_START * UNITS)} {round(row * ROW_HEIGHT * UNITS)} {orient} "
                     f"DO {SITES} BY 1 STEP {round(SITE * UNITS)} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for cell, master, x, row in cells:
        escaped = cell.replace("[", "\\[").replace("]", "\\]")
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"    - {escaped} {master} + PLACED ( {x} {units(row * ROW_HEIGHT)} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", "NETS 0 ;", "END NETS", "END DESIGN"]
    path = os.path.join(args.out, folder, design, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CLEAN
write_def("clean", "arc_lane", layout(decap=False), "scan_swap.def")
write_def("clean", "arc_lane", layout())
write_def("clean", "mekong_arc", layout())

# LANE CASES
# The east spare group moved to the west end, past the reach of the east flip-flops; decap in 40% of the
# free space; 600 buffers added after the scan swap, 12 points of the core.
write_def("lane_spares_moved", "arc_lane", layout(groups=(74.4, 234.24, 2.4)))
write_def("lane_decap_short", "arc_lane", layout(decap_share=0.4))
write_def("lane_grown", "arc_lane", layout(decap=False), "scan_swap.def")
write_def("lane_grown", "arc_lane", layout(extra_buffers=600))

# TOP CASES
write_def("top_spares_removed", "mekong_arc", layout(groups=(74.4, 234.24, None)))
write_def("top_decap_short", "mekong_arc", layout(decap_share=0.4))

# The top's checks read the lane's abstract beside the kit's cells.
lef = os.path.join(args.out, "arc_lane.lef")
with open(lef, "w") as handle:
    handle.write("VERSION 5.8 ;\nMACRO arc_lane\n  CLASS BLOCK ;\n  SIZE 100 BY 100 ;\nEND arc_lane\nEND LIBRARY\n")
