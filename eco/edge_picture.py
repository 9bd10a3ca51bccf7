# Picture of a die edge before and after the strap ECO

import sys

import klayout.db as db
import klayout.lay as lay

side, released, changed, layer_props, picture = sys.argv[1:6]
layers = {"M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
window_width = 8.0
window_top = 663.12
window_height = 22.0
gap = 2.0

# take the window at this edge from each stream
def clip(gds, target, offset):
    source = db.Layout()
    source.read(gds)
    top = source.top_cell()
    die = top.dbbox()
    left = die.left if side == "west" else die.right - window_width
    window = db.DBox(left, window_top - window_height, left + window_width, window_top)
    shift = db.DCplxTrans(1.0, 0, False, offset - left, 0).to_itrans(target.dbu)
    for name, (layer, datatype) in layers.items():
        shapes = db.Region(top.begin_shapes_rec_touching(source.layer(layer, datatype), window))
        shapes &= db.Region(window.to_itype(source.dbu))
        target.top_cell().shapes(target.layer(layer, datatype)).insert(shapes.transformed(shift))
    return left

# place the released edge on the left and the changed one on the right
layout = db.Layout()
layout.dbu = 0.00025
layout.create_cell("edge")
left = clip(released, layout, 0.0)
clip(changed, layout, window_width + gap)
print(f"edge picture: {side} edge from x = {left:.3f} um, released left, changed right")

# draw M8, V8 and M9 only
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, True)
view.load_layer_props(layer_props)
colours = {80: 0x3060ff, 85: 0x000000, 90: 0xff8000}
for node in view.each_layer():
    node.visible = node.source_layer in colours
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 1 if node.source_layer == 85 else 5
view.max_hier()
view.zoom_fit()
view.save_image(picture, 720, int(720 * window_height / (2 * window_width + gap)))
print(f"edge picture: wrote {picture}")
