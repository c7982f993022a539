import os

import pya

# variables from klayout -rd: gds_file, out_file
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# signal metals only, about 1,000 pixels wide; metal1 rails and the topmetal1
# straps would cover everything
routing = {(10, 0), (30, 0), (50, 0), (67, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in routing
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
box = view.active_cellview().cell.bbox()
width = 1000
height = max(1, int(width * box.height() / box.width()))
view.save_image(out_file, width, height)
print(f"picture: wrote {out_file} ({os.path.getsize(out_file)} bytes)")
