# ============================================================================
# picture.py : PNG of the placed layout, run by klayout -zz
# ============================================================================

import re
import sys

import pya


# klayout exits with 0 on sys.exit() with a message, so failures print and
# exit with a number.
def fail(message):
    sys.stderr.write("picture: %s\n" % message)
    sys.exit(1)


# def, vars and out come from klayout's -rd options
def_file = globals().get("def")
vars_file = globals().get("vars")
out_file = globals().get("out")
if not def_file or not vars_file or not out_file:
    fail("def, vars and out are required")

settings = {}
with open(vars_file) as handle:
    for line in handle:
        match = re.match(r"set ::flow\((\w+)\) \{(.*)\}", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).split()
lefs = settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]

# Master sizes from the LEFs, placements from the DEF
sizes = {}
for lef in lefs:
    with open(lef) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
blockages = []
section = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
if section:
    for block in section.group(1).split(";"):
        if "PLACEMENT" in block:
            blockages += re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)

# Flat drawing with one box per instance, macros and keep-outs apart
drawing = pya.Layout()
drawing.dbu = 1.0 / units
canvas = drawing.create_cell("placed")
layers = {
    "die": drawing.layer(1, 0),
    "cells": drawing.layer(2, 0),
    "keepouts": drawing.layer(3, 0),
    "macros": drawing.layer(4, 0),
}
canvas.shapes(layers["die"]).insert(pya.Box(*die))
unknown = sorted({master for name, master, x, y, orient in placed if master not in sizes})
if not placed or unknown:
    fail(f"{len(placed)} placed instances, masters without a LEF size: {unknown[:5]}")
for name, master, x, y, orient in placed:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    kind = "macros" if master.startswith("fakeregfile") else "cells"
    canvas.shapes(layers[kind]).insert(box)
for x0, y0, x1, y1 in blockages:
    canvas.shapes(layers["keepouts"]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.clear_layers()
colours = {"die": 0x404040, "cells": 0x4f7fbf, "keepouts": 0xf0c890, "macros": 0xc05020}
for name in ("die", "keepouts", "cells", "macros"):
    node = pya.LayerPropertiesNode()
    info = drawing.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(out_file, 2200, 1000)
print(f"picture: wrote {out_file}")
