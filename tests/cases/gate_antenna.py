import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="GDS file to write")
parser.add_argument("--top", default="mekong_arc")
parser.add_argument("--length", type=float, default=100.0, help="um of Metal1 on the gate")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)
activ = layout.layer(1, 0)
gatpoly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)

# GATE
# A 0.13 x 1.0 um gate (0.13 um2) with its poly taken out onto the field to a contact.
top.shapes(activ).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
top.shapes(gatpoly).insert(db.DBox(0.435, -0.2, 0.565, 1.6))
top.shapes(gatpoly).insert(db.DBox(0.35, 1.3, 0.65, 1.6))
top.shapes(cont).insert(db.DBox(0.42, 1.37, 0.58, 1.53))

# ANTENNA
# A Metal1 line of 0.5 um width on the contact and no diode on the net. At the default 100 um its ratio
# is near 385, against the kit's 200.
top.shapes(metal1).insert(db.DBox(0.35, 1.3, 0.35 + args.length, 1.8))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
