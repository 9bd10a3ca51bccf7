# Partinico-ADF stage partition after the select code 31 ECO
include = ["signoff/adf_stage.limits.toml", "signoff/adf_stage.budgets.toml", "signoff/adf_stage_eco.frozen.toml"]
name = "adf_stage_eco"
design = "designs/adf_stage_eco.json"
patience = 3

[files]
synth = "build/stage_eco/syn/synth.v"
def = "build/stage_eco/final.def"
gds = "build/stage_eco/final.gds"

# Goals of the ECO, derived in eco/README.rst from the patched synthesis and the released layout
# The new cone, 1,043 cells, grown by the released flow's factor from synthesis to layout (1.392)
[[goal]]
figure = "cells_added"
max = 1452

# The released layout's fan-in cone of the same registers and clock gate enables
[[goal]]
figure = "cells_removed"
max = 2196

# Released cells stay in place and keep their size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets of both cones, 2,839 and 3,766, and one chain and one clock net per new flop
[[goal]]
figure = "nets_rerouted"
max = 6669

[[mode]]
name = "func"
sdc = ["constraints/adf_stage.sdc"]
vars = { ADF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/adf_stage.sdc"]
vars = { ADF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan flops and chains are inserted after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.held_req"]
reason = "register request level into clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_data"]
reason = "held while the request is high; copied once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done"]
reason = "write-done level back into reg_clk"

