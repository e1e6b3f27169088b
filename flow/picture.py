import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")] + lefs.split()
config.produce_cell_outlines = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Cells show by their li1, SRAMs by their met4 obstructions, ports by their
# pins and the ACS region by its outline
colours = [("li1.OBS", 0x808080, 0x808080), ("met4.OBS", 0x3060c0, 0x3060c0),
           ("met2.PIN", 0x00a000, 0x00a000), ("met3.PIN", 0x00a000, 0x00a000),
           ("REGIONS", 0xd00000, None)]
layout = view.cellview(0).layout()
for name, frame, fill in colours:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else frame
        properties.dither_pattern = 0 if fill is not None else 1
        properties.width = 1 if fill is not None else 3
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 800)
