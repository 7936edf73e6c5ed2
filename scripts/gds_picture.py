import sys

import klayout.lay as lay

# Usage: gds_picture.py LAYOUT LAYER_PROPERTIES PICTURE [WIDTH]
# Draws a stream file's top cell as a PNG with the signal routing layers M2
# to M7 only (the M8 and M9 straps would cover the die), one colour each.

layout_file, properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2400
colours = {20: 0x3060ff, 30: 0xff3030, 40: 0x30c030, 50: 0xffd000, 60: 0xff40ff, 70: 0x00e0e0}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, 0)
view.load_layer_props(properties)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(picture, width, height, 0, 0, 0, box, False)
