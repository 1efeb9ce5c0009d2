import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="PNG of a block from the dump of scripts/dump_layout.tcl")
parser.add_argument("--dump", required=True)
parser.add_argument("--gds", help="routed GDS; its signal layers replace the cells in the picture")
parser.add_argument("--png", required=True)
parser.add_argument("--own-wires", action="store_true",
                    help="draw only the wires of the top cell, not those inside hardened blocks")
parser.add_argument("--pixels", type=int, default=600)
parser.add_argument("--height", type=int, help="picture height in pixels, the width's by default")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tile")
names = ("DIE", "CELLS", "TAPS", "MACROS", "M2", "M3", "M4", "M5", "M6", "M7", "PINS")
layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(names, 1)}

# ROUTING LAYERS
# The kit's GDS numbers of M2 to M7.
if arguments.gds:
    routed = db.Layout()
    routed.read(arguments.gds)
    scale = db.ICplxTrans(routed.dbu / layout.dbu)
    for name, number in (("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)):
        source = routed.find_layer(number, 0)
        if source is not None:
            if arguments.own_wires:
                wires = db.Region(routed.top_cell().shapes(source))
            else:
                wires = db.Region(routed.top_cell().begin_shapes_rec(source))
            top.shapes(layers[name]).insert(wires.transformed(scale))


def box(words):
    return db.DBox(*(float(word) for word in words)).to_itype(layout.dbu)


with open(arguments.dump) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIE":
            top.shapes(layers["DIE"]).insert(box(words[1:5]))
        elif words[0] == "INST":
            kind = "MACROS" if words[3] == "BLOCK" else "TAPS" if words[2].startswith("TAPCELL") else "CELLS"
            if kind == "MACROS" or not arguments.gds:
                top.shapes(layers[kind]).insert(box(words[4:8]))
        elif words[0] == "PIN" and words[1] not in ("VDD", "VSS"):
            top.shapes(layers["PINS"]).insert(box(words[4:8]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# LAYERS
# name, frame, fill, dither pattern (0 solid, 1 hollow)
styles = [
    ("DIE", 0x000000, 0xffffff, 1),
    ("CELLS", 0x7f9acb, 0xb7c7e6, 0),
    ("TAPS", 0x9a9a9a, 0xd0d0d0, 0),
    ("MACROS", 0x303030, 0x707070, 0),
    ("M2", 0x4f7fbf, 0x4f7fbf, 0),
    ("M3", 0x5fa060, 0x5fa060, 0),
    ("M4", 0xd08030, 0xd08030, 0),
    ("M5", 0xb04040, 0xb04040, 0),
    ("M6", 0x8050a0, 0x8050a0, 0),
    ("M7", 0x40a0a0, 0x40a0a0, 0),
    ("PINS", 0xd00000, 0xd00000, 0),
]
for name, frame, fill, pattern in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(arguments.png, arguments.pixels, arguments.height or arguments.pixels)
