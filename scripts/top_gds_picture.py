# Picture of the merged top stream

import sys

import klayout.lay as lay

gds, layers, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 480

# load the stream with every level of the hierarchy shown
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# show M2 and M3, where the cells connect, and M7 of the spine; the straps above them would hide the cells
colours = {20: 0x4080ff, 30: 0x30c050, 70: 0xffa000}
for node in view.each_layer():
    node.visible = node.source_layer in colours
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 5

# keep the die's proportions
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height} pixels")
