import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Signal layers met2 to met4 and the cell boundaries as frames; met1 is mostly
# rails and met5 power
colours = [((69, 20), 0xd04040, 0), ((70, 20), 0x40a040, 0), ((71, 20), 0x6040c0, 0), ((235, 4), 0x000000, 1)]
for (layer, datatype), colour, hollow in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (layer, datatype)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = hollow
    properties.transparent = True
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 600)
