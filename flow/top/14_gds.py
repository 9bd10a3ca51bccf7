# Stream the top with the cell layouts and the partition layout

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import stream

platform = os.environ["PLATFORM_DIR"]
top_dir = os.environ["TOP_DIR"]
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
stage_lef = os.path.abspath(os.environ["STAGE_LEF"])
stage_gds = os.path.abspath(os.environ["STAGE_GDS"])
def_file = os.path.join(top_dir, "final.def")
gds_file = os.path.join(top_dir, "final.gds")
partition = "adf_stage"

# read the DEF and replace each standard cell's LEF view by its layout
layout, top = stream.read_def(platform, def_file, stream.platform_lefs(platform) + [stage_lef])
libraries = stream.read_cell_layouts(platform, layout)
replaced, missing = stream.replace_cell_views(layout, top, libraries, keep=[partition])
print(f"replaced {replaced} cells by their layouts")
if missing:
    sys.exit(f"no layout for {' '.join(missing)}")

# read the routed partition
stage = db.Layout()
stage.read(stage_gds)
if abs(stage.dbu - layout.dbu) > 1e-9:
    sys.exit(f"{stage_gds} has a grid of {stage.dbu} um, the layout {layout.dbu} um")
if not stage.has_cell(partition):
    sys.exit(f"{stage_gds} holds no cell {partition}")
stage_top = stage.cell(partition)

# The partition's via cells are renamed first, so that none of them can stand for a top via of the same name.
for cell in stage.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{partition}_{cell.name}"

# Put the partition layout into its cell. Each instance is inserted by hand: a name-mapped tree copy creates
# instances only of cells that the top does not hold yet, and so drops every standard cell, tap and fill cell
# of the partition whose master the top also uses.
if not layout.has_cell(partition):
    sys.exit(f"the top has no cell {partition}")
target = layout.cell(partition)
target.clear()
layers = db.LayerMapping()
layers.create_full(layout, stage)
masters = {}
added = 0
for instance in stage_top.each_inst():
    source = instance.cell
    if source.cell_index() not in masters:
        if not source.is_leaf():
            sys.exit(f"{partition} places {source.name}, which holds cells of its own")
        if layout.has_cell(source.name):
            masters[source.cell_index()] = layout.cell(source.name).cell_index()
        else:
            copy = layout.create_cell(source.name)
            for index in stage.layer_indexes():
                copy.shapes(layers.layer_mapping(index)).insert(source.shapes(index))
            masters[source.cell_index()] = copy.cell_index()
            added += 1
    array = instance.cell_inst.dup()
    array.cell_index = masters[source.cell_index()]
    target.insert(array)
shapes = 0
for index in stage.layer_indexes():
    target.shapes(layers.layer_mapping(index)).insert(stage_top.shapes(index))
    shapes += stage_top.shapes(index).size()
print(f"merged {partition} from {stage_gds}: {added} cells added, {target.child_instances()} child instances, "
      f"{shapes} shapes of its own")
if target.child_instances() != stage_top.child_instances():
    sys.exit(f"{partition} holds {target.child_instances()} instances in the top and "
             f"{stage_top.child_instances()} in its own stream")
# check that every copy lands on its place in the DEF
placements = {}
with open(def_file) as file:
    for line in file:
        fields = line.split()
        if len(fields) > 8 and fields[0] == "-" and fields[2] == partition and "(" in fields:
            at = fields.index("(")
            placements[fields[1]] = (int(fields[at + 1]), int(fields[at + 2]))
with open(stage_lef) as file:
    width, height = next(
        (float(fields[1]), float(fields[3])) for fields in (line.split() for line in file)
        if len(fields) > 3 and fields[0] == "SIZE")
outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
boxes = sorted((outline.transformed(inst.trans).left, outline.transformed(inst.trans).bottom)
               for inst in top.each_inst() if inst.cell_index == target.cell_index())
units = 1000.0
expected = sorted((round(x / units / layout.dbu), round(y / units / layout.dbu)) for x, y in placements.values())
print(f"{len(boxes)} instances of {partition} in {top.name}")
if boxes != expected:
    sys.exit(f"partition corners {boxes} differ from the DEF placements {expected}")

# write the merged stream
layout.write(gds_file)
print(f"wrote {gds_file}")
