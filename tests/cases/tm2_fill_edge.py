"""A top with one block whose TopMetal2 fill lies near the block's west edge, and a TopMetal2 strap of the
top beside that edge. The clean layout ends the strap 1 um outside the outline; the bad one lets it reach
5.14 um into it, 0.73 um from the fill (the kit asks 3 um, TM2Fil.c)."""

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
for variant, strap_end in (("clean", -1.0), ("bad", 5.14)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_fill_edge")
    block = layout.create_cell("block_case")
    # The block: its outline, a pair of TopMetal1 supply pins and three columns of 10 um TopMetal2 fill
    # squares from 5.87 um inside its west edge, as a lane's GDS draws them.
    block.shapes(layout.layer(189, 4)).insert(db.DBox(0.0, 0.0, 100.0, 60.0))
    for x0 in (60.0, 74.0):
        block.shapes(layout.layer(126, 0)).insert(db.DBox(x0, 0.0, x0 + 4.0, 60.0))
    for column in range(3):
        for row in range(4):
            x0, y0 = 5.87 + 13.0 * column, 3.0 + 13.0 * row
            block.shapes(layout.layer(134, 22)).insert(db.DBox(x0, y0, x0 + 10.0, y0 + 10.0))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(100.0, 100.0))))
    # The top's strap, 14 um wide at most, west of the block and running past it to north and south.
    top.shapes(layout.layer(134, 0)).insert(db.DBox(100.0 + strap_end - 14.0, 80.0, 100.0 + strap_end, 180.0))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(args.out, f"tm2_fill_edge_{variant}.gds"), options)
