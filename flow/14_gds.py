# Stream the final layout with the cell layouts

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "common"))
import stream

platform = os.environ["PLATFORM_DIR"]
stage_dir = os.environ["STAGE_DIR"]
def_file = os.path.join(stage_dir, "final.def")
gds_file = os.path.join(stage_dir, "final.gds")
lef_files = stream.platform_lefs(platform) + [os.path.join(platform, "lef", "fakeram_256x64.lef")]
# The kit has no layout of the macro, so it stays an empty cell, a black box for the decks.
black_boxes = ["fakeram_256x64"]

# read the DEF and replace each cell's LEF view by its layout
layout, top = stream.read_def(platform, def_file, lef_files)
libraries = stream.read_cell_layouts(platform, layout)
replaced, missing = stream.replace_cell_views(layout, top, libraries)
unexpected = [name for name in missing if name not in black_boxes]
print(f"replaced {replaced} cells by their layouts, left {len(missing)} empty: {' '.join(missing)}")
if unexpected:
    sys.exit(f"no layout for {' '.join(unexpected)}")

# write the merged stream
layout.write(gds_file)
print(f"wrote {gds_file}")
