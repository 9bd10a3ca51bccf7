# Tools and their options

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_STAGE := $(SYNTH) $(SYNTH_SCRIPT) -top adf_stage
SYNTH_TOP := $(SYNTH) $(SYNTH_SCRIPT) -top adf_top -blackbox adf_stage

# Equivalence, with the reference written by synthesis
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.tcl
EQUIV_STAGE := tclsh $(EQUIV_SCRIPT) -top adf_stage

# Place and route
PNR := laypnr -exit

# Simulation
SIM := poppy
SIM_RTL := $(SIM) sim --threads 4 --timescale 1ns/1ps
SIM_GATES := $(SIM) sim --threads 4 --timescale 1ns/1ps -nospecify
