#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py  Floorplan picture of the top, units in colour
# ============================================================================
"""Draws the top's slices, macros and standard cells, each unit in its own
colour, from the routed DEF and the LEF sizes, and writes a PNG.

Usage: floorplan_picture.py TOP.def OUT.png WIDTH LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit prefix, fill colour
UNITS = [
    ("u_lane_xbar", 0x3f8fd2),
    ("u_cpl_path", 0xe0a030),
    ("u_ingress", 0x5cb85c),
    ("u_regs", 0xc060c0),
    ("u_chain_table", 0xd9534f),
]
OTHER = 0x909090
SLICE = 0x2a3f8f
MACRO = 0xd9534f


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    x0, y0, x1, y1 = die
    for edge in ((x0, y0, x1, y0 + 0.5), (x0, y1 - 0.5, x1, y1),
                 (x0, y0, x0 + 0.5, y1), (x1 - 0.5, y0, x1, y1)):
        top.shapes(layer("die")).insert(db.DBox(*edge))
    drawn = 0
    missing = set()
    pattern = r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, components, re.M):
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        name = name.replace("\\", "")
        if master == "jdu_slice":
            kind = "slice"
        elif master.startswith("fakeregfile"):
            kind = "macro"
        else:
            kind = next((unit for unit, colour in UNITS if name.startswith(unit)), "other")
        top.shapes(layer(kind)).insert(db.DBox(x, y, x + w, y + h))
        drawn += 1
    if missing or drawn == 0:
        sys.exit("floorplan_picture: no LEF size for %s" % ", ".join(sorted(missing)[:5]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": 0x000000, "slice": SLICE, "macro": MACRO, "other": OTHER}
    colours.update(dict(UNITS))
    for name, number in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % (list(layers).index(name) + 1)
        colour = colours[name]
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(image, width, height)
    print("floorplan_picture: %d instances drawn into %s" % (drawn, image))


if __name__ == "__main__":
    main()
