# Partinico-ADF top after the die-edge strap ECO, with the partition after the code 31 ECO
include = ["signoff/adf_top.limits.toml", "signoff/adf_top.budgets.toml"]
name = "adf_top_eco"
design = "designs/adf_top_eco.json"
patience = 4

[files]
synth = "build/syn/adf_top/synth.v"
def = "build/top_eco/final.def"
gds = "build/top_eco/final.gds"

# The ECO redraws the supply straps and V8 vias at the die's west and east edges on the released routed
# top. M8 is left out of the layers, because each new V8 via carries its own M8 enclosure, drawn inside
# the M8 straps that were there.
[frozen]
start = "build/top/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "V9", "Pad"]
reason = "metal-only ECO of the die-edge M9 straps and their V8 vias"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# VDD and VSS, the two supply nets whose straps the ECO redraws
[[goal]]
figure = "nets_rerouted"
max = 2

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
