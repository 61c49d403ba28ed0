# ============================================================================
# layout_picture.py : PNG of the routed GDS, run by klayout -zz
# ============================================================================

import sys

import pya


def fail(message):
    sys.stderr.write("layout picture: %s\n" % message)
    sys.exit(1)


# gds and out come from klayout's -rd options
gds_file = globals().get("gds")
out_file = globals().get("out")
if not gds_file or not out_file:
    fail("gds and out are required")

# ---------------------------------------------------------------- view

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# ASAP7 stream layers of the metals, M1 (19) to M9 (90)
metals = {19: "#8080ff", 20: "#ff4040", 30: "#40c040", 40: "#c08000",
          50: "#c040c0", 60: "#00a0a0", 70: "#606060", 80: "#ffa0a0", 90: "#a0a0ff"}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    if layer in metals and properties.source_datatype == 0:
        properties.visible = True
        properties.fill_color = int(metals[layer][1:], 16)
        properties.frame_color = int(metals[layer][1:], 16)
        properties.dither_pattern = 5
        shown += 1
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()
if shown == 0:
    fail("no metal layer found in " + gds_file)

view.zoom_fit()
view.save_image(out_file, 1600, 740)
print("layout picture: %d metal layers shown, written to %s" % (shown, out_file))
