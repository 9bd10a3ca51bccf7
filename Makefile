# Partinico-ADF

.DEFAULT_GOAL := lint

include tools/tools.mk
-include flow/stage.mk
-include flow/top.mk
-include tests/checks.mk

RTL := $(wildcard rtl/*.v rtl/*.vh)
OPENROAD ?= openroad
SYN ?= build/syn
FIELD_W ?=
WIDTH_DEFINE = $(if $(FIELD_W),-define ADF_FIELD_W=$(FIELD_W))

.PHONY: synth-stage synth-top eqcheck-stage lint ci

# Checks of every landing
ci:
	scripts/ci_steps.sh

# Synthesis
synth-stage: $(SYN)/adf_stage/synth.v
synth-top: $(SYN)/adf_top/synth.v

$(SYN)/adf_stage/synth.v: $(RTL) constraints/adf_stage.sdc $(SYNTH_SCRIPT)
	$(SYNTH_STAGE) -out $(@D) $(WIDTH_DEFINE)

$(SYN)/adf_top/synth.v: $(RTL) constraints/adf_top.sdc $(SYNTH_SCRIPT)
	$(SYNTH_TOP) -out $(@D) $(WIDTH_DEFINE)

# Equivalence of the last stage netlist with the RTL
EQ_NETLIST ?= $(SYN)/adf_stage/synth.v

eqcheck-stage: $(SYN)/adf_stage/synth.v $(EQ_NETLIST)
	$(EQUIV_STAGE) -netlist $(EQ_NETLIST) -stages $(SYN)/adf_stage/stages -work build/eq/adf_stage

# Lint of both levels at every accepted field width
LINT := verilator --lint-only -Irtl
LINT_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v
LINT_RUNS := $(foreach top,adf_stage adf_top,$(foreach width,16 32 64,lint-$(top)-$(width)))

lint: $(LINT_RUNS)

lint-%:
	@echo "lint: $(word 1,$(subst -, ,$*)) at $(word 2,$(subst -, ,$*)) bits"
	$(LINT) -DADF_FIELD_W=$(word 2,$(subst -, ,$*)) --top-module $(word 1,$(subst -, ,$*)) $(LINT_MODELS) $(filter %.v,$(RTL))
