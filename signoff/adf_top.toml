# Partinico-ADF top with spine, built on the partition after the code 31 ECO in every copy
include = ["signoff/adf_top.limits.toml", "signoff/adf_top.budgets.toml"]
design = "designs/adf_top_eco.json"
patience = 4

[files]
synth = "build/syn/adf_top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adf_top.sdc"]
vars = { ADF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/adf_top.sdc"]
vars = { ADF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The partition after the code 31 ECO, in every copy
[[macro]]
name = "adf_stage"
lef = "build/views_eco/adf_stage.lef"
gds = "build/stage_eco/final.gds"
lib = { slow = "build/views_eco/adf_stage_slow.lib", typical = "build/views_eco/adf_stage_typical.lib", fast = "build/views_eco/adf_stage_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The partitions' scan inputs keep only their hold check in the functional mode, so sign-off takes them as asynchronous there
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_stage*.scan_in"]
modes = ["func"]
reason = "scan_en at 0 holds every scan flop on its D input, so no register takes scan_in in this mode; the equivalence checks of both levels prove it with scan_en held at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized once at the spine centre"
