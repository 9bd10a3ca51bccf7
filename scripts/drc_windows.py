# Sign-off drc windows over given boxes

import argparse
import os
import re
import sys

import klayout.db as db

WINDOW_NAME = re.compile(r"^window(\d+)\.gds$")


def fail(message):
    print(f"drc windows: FAIL, {message}")
    sys.exit(1)


# read the kit's layer names from its technology file
def kit_layers(platform):
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read the layer map {path}: {error.strerror}")
    layers = {name.strip(): (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([^':;]+):\s*(\d+)/(\d+)'", text)}
    if not layers:
        fail(f"no layer map in {path}")
    return layers


# parse NAME=X0,X1[,Y0,Y1] in um; without a y range the box spans the whole die
def parse_box(text, number):
    name, _, values = text.rpartition("=")
    try:
        numbers = [float(value) for value in values.split(",")]
    except ValueError:
        numbers = []
    if len(numbers) not in (2, 4) or numbers[0] >= numbers[1] or (len(numbers) == 4 and numbers[2] >= numbers[3]):
        fail(f"box {text} is not X0,X1 or X0,X1,Y0,Y1 in um with each range rising")
    return name or f"box{number}", numbers


parser = argparse.ArgumentParser(description="List the drc window streams of a sign-off run whose shapes overlap boxes.")
parser.add_argument("folder", help="the run's drc folder, or the run's --out folder that holds it")
parser.add_argument("--box", action="append", required=True, metavar="[NAME=]X0,X1[,Y0,Y1]",
                    help="box in um; repeat for more boxes")
parser.add_argument("--layer", default="all", help="kit layer name (M9) or LAYER/DATATYPE; default every layer")
arguments = parser.parse_args()

boxes = [parse_box(text, number) for number, text in enumerate(arguments.box, 1)]

# resolve the layer from the kit's map
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's layer map cannot be found")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
names = kit_layers(platform)
if arguments.layer == "all":
    wanted = None
    layer_text = "every layer but DIEAREA"
elif re.fullmatch(r"\d+/\d+", arguments.layer):
    wanted = tuple(int(value) for value in arguments.layer.split("/"))
    layer_text = f"layer {arguments.layer}"
elif arguments.layer in names:
    wanted = names[arguments.layer]
    layer_text = f"layer {arguments.layer} ({wanted[0]}/{wanted[1]})"
else:
    fail(f"layer {arguments.layer} is not in the kit's layer map")

# find the window streams
folder = arguments.folder
if os.path.isdir(os.path.join(folder, "drc")):
    folder = os.path.join(folder, "drc")
if not os.path.isdir(folder):
    fail(f"no folder {folder}")
windows = sorted((int(match.group(1)), entry) for entry in os.listdir(folder)
                 if (match := WINDOW_NAME.match(entry)))
if not windows:
    fail(f"{folder} holds no window streams (window*.gds)")
print(f"drc windows: {len(windows)} window streams in {folder}, {layer_text}")

# read only the wanted layer; the die area shape is left out, because every window holds it
options = db.LoadLayoutOptions()
if wanted is not None:
    options.layer_map.map(db.LayerInfo(*wanted), 0)
    options.create_other_layers = False
die_area = names.get("DIEAREA")

# test each window's shapes against each box
hits = {name: [] for name, _ in boxes}
for count, (_, entry) in enumerate(windows, 1):
    path = os.path.join(folder, entry)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} holds {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    layers = [index for index in layout.layer_indexes()
              if (layout.get_info(index).layer, layout.get_info(index).datatype) != die_area]
    extent = top.dbbox()
    held = []
    for name, numbers in boxes:
        x0, x1 = numbers[:2]
        y0, y1 = numbers[2:] if len(numbers) == 4 else (extent.bottom, extent.top)
        box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
        for index in layers:
            shapes = db.Region(top.begin_shapes_rec_overlapping(index, box))
            if not (shapes & db.Region(box)).is_empty():
                held.append(name)
                break
    for name in held:
        hits[name].append(entry)
    if held:
        print(f"{entry}: {' '.join(held)}")
    if count % 100 == 0:
        print(f"drc windows: {count} of {len(windows)} read")

# count the windows of each box
for name, numbers in boxes:
    y_text = f"y {numbers[2]} to {numbers[3]} um" if len(numbers) == 4 else "whole die height"
    print(f"box {name}: x {numbers[0]} to {numbers[1]} um, {y_text}: {len(hits[name])} windows")
holding = {entry for entries in hits.values() for entry in entries}
print(f"drc windows: {len(holding)} of {len(windows)} windows overlap a box")
