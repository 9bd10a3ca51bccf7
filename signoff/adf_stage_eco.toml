# Partinico-ADF stage partition after the select code 31 ECO
include = ["signoff/adf_stage.limits.toml", "signoff/adf_stage.budgets.toml"]
name = "adf_stage_eco"
design = "designs/adf_stage_eco.json"
patience = 3

[files]
synth = "build/stage_eco/syn/synth.v"
def = "build/stage_eco/final.def"
gds = "build/stage_eco/final.gds"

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
