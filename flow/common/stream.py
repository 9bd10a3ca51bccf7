# Stream helpers for both levels

import os
import sys

import klayout.db as db

PLATFORM_LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
CELL_GDS_FILES = [
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]


# list the technology and cell LEF files
def platform_lefs(platform):
    return [os.path.join(platform, "lef", name) for name in PLATFORM_LEF_FILES]


# read the DEF with the platform's layer map
def read_def(platform, def_file, lef_files):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells, grid {layout.dbu} um")
    return layout, top


# load the cell layouts
def read_cell_layouts(platform, layout):
    libraries = []
    for name in CELL_GDS_FILES:
        library = db.Layout()
        library.read(os.path.join(platform, "gds", name))
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"{name} has a grid of {library.dbu} um, the layout {layout.dbu} um")
        libraries.append(library)
    return libraries


# replace each cell's LEF view by its layout, the top, vias and kept cells left as they are
# A cell with no layout is left empty and returned by name with the count replaced.
def replace_cell_views(layout, top, libraries, keep=()):
    missing = []
    replaced = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name in keep:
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
    return replaced, missing
