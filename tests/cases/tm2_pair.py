import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="DEF file to write")
parser.add_argument("--space", type=float, required=True, help="um between the two lines")
args = parser.parse_args()

# Two TopMetal2 lines of 10 um width, VDD and VSS, side by side over 60 um at the given space.
units = 1000
width = 10.0
low = 50.0
high = low + width + args.space
lines = [
    "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mekong_arc ;",
    f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {200 * units} {200 * units} ) ;",
    "SPECIALNETS 2 ;",
    f"    - VDD + USE POWER + ROUTED TopMetal2 {round(width * units)} + SHAPE STRIPE "
    f"( {20 * units} {round((low + width / 2) * units)} ) ( {80 * units} {round((low + width / 2) * units)} ) ;",
    f"    - VSS + USE GROUND + ROUTED TopMetal2 {round(width * units)} + SHAPE STRIPE "
    f"( {20 * units} {round((high + width / 2) * units)} ) ( {80 * units} {round((high + width / 2) * units)} ) ;",
    "END SPECIALNETS", "END DESIGN"]
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
