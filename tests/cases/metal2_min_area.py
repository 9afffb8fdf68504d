import argparse
import os

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

top_name = "metal2_min_area"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
metal2 = layout.layer(10, 0)

# A legal wire and, 1 um beside it, an island of 0.2 x 0.3 um (0.06 um2, under M2.d's 0.144 um2).
wire = db.DBox(0.0, 0.0, 0.2, 10.0)
island = db.DBox(1.2, 4.85, 1.4, 5.15)
top.shapes(metal2).insert(wire)
top.shapes(metal2).insert(island)

os.makedirs(args.out, exist_ok=True)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(args.out, f"{top_name}.gds"), options)

# Marker database as the kit's deck writes it, with the island as the one M2.d marker.
report = rdb.ReportDatabase("metal2_min_area")
report.top_cell_name = top_name
cell = report.create_cell(top_name)
category = report.create_category("'M2.d'")
item = report.create_item(cell.rdb_id(), category.rdb_id())
item.add_value(db.DPolygon(island))
report.save(os.path.join(args.out, f"{top_name}.lyrdb"))
