# ============================================================================
# eco_picture.py : routed ECO layout with the new cells marked
# ============================================================================

import sys

import pya


def fail(message):
    sys.stderr.write("eco picture: %s\n" % message)
    sys.exit(1)


# gds, boxes and out come from klayout's -rd options
gds_file = globals().get("gds")
boxes_file = globals().get("boxes")
out_file = globals().get("out")
if not gds_file or not boxes_file or not out_file:
    fail("gds, boxes and out are required")

# ---------------------------------------------------------------- marks

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
marks = layout.layer(pya.LayerInfo(1000, 0))
count = 0
with open(boxes_file) as handle:
    for line in handle:
        x0, y0, x1, y1 = (float(value) for value in line.split())
        # A mark is grown to 1 um so that the smallest cell shows in the picture
        grow = max(0.0, (1.0 - (x1 - x0)) / 2)
        top.shapes(marks).insert(pya.DBox(x0 - grow, y0 - 0.25, x1 + grow, y1 + 0.25))
        count += 1
if count == 0:
    fail("no box in " + boxes_file)

# ---------------------------------------------------------------- view

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# Lower metals faint, the power mesh hidden, the new cells in red
metals = {19: "#c0c0ff", 20: "#ffc0c0", 30: "#c0e0c0", 40: "#e0d0a0", 50: "#e0c0e0", 60: "#c0e0e0"}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    datatype = properties.source_datatype
    if layer == 1000:
        properties.visible = True
        properties.fill_color = 0xff0000
        properties.frame_color = 0xa00000
        properties.dither_pattern = 0
    elif layer in metals and datatype == 0:
        properties.visible = True
        properties.fill_color = int(metals[layer][1:], 16)
        properties.frame_color = int(metals[layer][1:], 16)
        properties.dither_pattern = 5
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(out_file, 1600, 740)
print("eco picture: %d new cells marked, written to %s" % (count, out_file))
