import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["PICTURE_SOURCE"]
image = os.environ["PICTURE_PNG"]
width = int(os.environ["PICTURE_WIDTH"])
if not os.path.isfile(source):
    print(f"picture: {source} is missing")
    sys.exit(1)

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_inst_names = False

# SIGNAL VIEW
# With PICTURE_SIGNALS set, the supply nets and fill are left out of a DEF and only cell outlines,
# signal routing on Metal2 to Metal5 and pins are drawn, so that the straps do not hide the floorplan.
signals = os.environ.get("PICTURE_SIGNALS", "") != ""
if signals:
    config.produce_fills = False
    stripped = os.path.splitext(source)[0] + "_signals.def"
    with open(source) as original, open(stripped, "w") as copy:
        special = False
        for line in original:
            if line.startswith("SPECIALNETS"):
                special = True
            if not special:
                copy.write(line)
            if line.startswith("END SPECIALNETS"):
                special = False
    source = stripped

view = pya.LayoutView()
view.load_layout(source, options, "")
if signals:
    shown = [
        ("189/4", 0x606060, 0xe4e4e4, 0),
        ("10/0", 0x3060c0, 0x3060c0, 1),
        ("30/0", 0x30a050, 0x30a050, 1),
        ("50/0", 0xc08020, 0xc08020, 1),
        ("67/0", 0x9040a0, 0x9040a0, 1),
        ("10/2", 0xd00000, 0xd00000, 0),
        ("30/2", 0xd00000, 0xd00000, 0),
        ("50/2", 0xd00000, 0xd00000, 0),
        ("67/2", 0xd00000, 0xd00000, 0),
    ]
    for layer, frame, fill, dither in shown:
        node = pya.LayerPropertiesNode()
        node.source = layer
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
else:
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.zoom_fit()
box = view.cellview(0).cell.bbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"picture: wrote {image} ({width} x {height})")
