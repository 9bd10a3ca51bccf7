# Copy of a stream with only some layers

import sys

import klayout.db as db

source, target = sys.argv[1:3]
keep = {int(layer) for layer in sys.argv[3:]}

# drop every other layer, the cells' included
layout = db.Layout()
layout.read(source)
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer not in keep or info.datatype != 0:
        layout.delete_layer(index)
layout.write(target)
print(f"keep layers: wrote {target} with layers {' '.join(str(layer) for layer in sorted(keep))}")
