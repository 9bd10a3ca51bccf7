# Stream the final layout with the cell layouts

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
stage_dir = os.environ.get("STAGE_DIR", "build/stage")
def_file = os.path.join(stage_dir, "final.def")
gds_file = os.path.join(stage_dir, "final.gds")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
cell_gds_files = [
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]
# The kit has no layout of the macro, so it stays an empty cell, a black box for the decks.
black_boxes = ["fakeram_256x64"]

# read the DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells, grid {layout.dbu} um")

# load the cell layouts
libraries = []
for name in cell_gds_files:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", name))
    if abs(library.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{name} has a grid of {library.dbu} um, the layout {layout.dbu} um")
    libraries.append(library)

# replace each cell's LEF view by its layout
missing = []
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    cell.clear()
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1
unexpected = [name for name in missing if name not in black_boxes]
print(f"replaced {replaced} cells by their layouts, left {len(missing)} empty: {' '.join(missing)}")
if unexpected:
    sys.exit(f"no layout for {' '.join(unexpected)}")

# write the merged stream
layout.write(gds_file)
print(f"wrote {gds_file}")
