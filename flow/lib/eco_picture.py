# ============================================================================
# eco_picture.py  Layout window with the ECO's new cells marked
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Layout and the new cells
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker = layout.layer(255, 0)

# Each mark is a little larger than its cell, so that one cell shows at the
# window's scale
margin = 0.3
count = 0
with open(cells_file) as channel:
    for line in channel:
        name, master, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(marker).insert(box.enlarged(margin, margin))
        count += 1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Routing layers dimmed, the new cells drawn solid on top of them
colours = {20: 0x101830, 30: 0x102010, 40: 0x281010, 50: 0x282808, 60: 0x201028}
view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for layer_number, colour in list(colours.items()) + [(255, 0xff4040)]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layer_number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

x0, y0, x1, y1 = [float(value) for value in window.split(",")]
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1200
height = int(round(width * (y1 - y0) / (x1 - x0)))
view.save_image(image_file, width, height)
print("eco_picture: %d new cells marked in %s, %d x %d" % (count, image_file, width, height))
