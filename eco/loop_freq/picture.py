import pya

view = pya.LayoutView()
cellview = view.cellview(view.load_layout(gds, True))
layout = cellview.layout()
top = cellview.cell

# The ECO's cells go on a marker layer of their own, drawn solid over the routed layout
marker = layout.layer(1000, 0)
boxes = []
with open(cells) as handle:
    for line in handle:
        name, x_low, y_low, x_high, y_high = line.split()
        box = pya.DBox(float(x_low), float(y_low), float(x_high), float(y_high))
        boxes.append(box)
        top.shapes(marker).insert(box.enlarged(1.5, 1.5))
if not boxes:
    raise SystemExit("no ECO cells listed in " + cells)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
colours = [((69, 20), 0xd04040, 0), ((70, 20), 0x40a040, 0), ((71, 20), 0x6040c0, 0),
           ((235, 4), 0x000000, 1), ((1000, 0), 0xff8000, 0)]
for (layer, datatype), colour, hollow in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (layer, datatype)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = hollow
    properties.transparent = layer != 1000
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# The window spans the integrator, the register block and the ring node's map
window = boxes[0]
for box in boxes[1:]:
    window += box
view.max_hier()
view.zoom_box(window.enlarged(40, 40))
view.save_image(png, 900, 600)
