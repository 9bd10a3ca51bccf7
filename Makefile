# Partinico-ADF

.DEFAULT_GOAL := lint

include tools/tools.mk
include flow/stage.mk
include flow/top.mk
include tests/checks.mk
include eco/stage_eco.mk
include eco/code31/checks.mk
include eco/deck.mk
include flow/top_budget.mk

RTL := $(wildcard rtl/*.v rtl/*.vh)
OPENROAD ?= openroad
SYN ?= build/syn
FIELD_W ?=
WIDTH_DEFINE = $(if $(FIELD_W),-define ADF_FIELD_W=$(FIELD_W))

.PHONY: synth-stage synth-top equiv-stage lint ci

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

equiv-stage: $(SYN)/adf_stage/synth.v $(EQ_NETLIST)
	$(EQUIV_STAGE) -netlist $(EQ_NETLIST) -stages $(SYN)/adf_stage/stages -work build/eq/adf_stage

# Lint of both levels at every accepted field width
LINT := verilator --lint-only -Irtl
LINT_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v
LINT_RUNS := $(foreach top,adf_stage adf_top,$(foreach width,16 32 64,lint-$(top)-$(width)))

lint: $(LINT_RUNS)

lint-%:
	@echo "lint: $(word 1,$(subst -, ,$*)) at $(word 2,$(subst -, ,$*)) bits"
	$(LINT) -DADF_FIELD_W=$(word 2,$(subst -, ,$*)) --top-module $(word 1,$(subst -, ,$*)) $(LINT_MODELS) $(filter %.v,$(RTL))

# Testbench at every accepted field width, each run on its own
BENCH_FILES := $(filter %.v,$(RTL)) sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v model/adf_model.sv tb/adf_tb.sv
.PHONY: bench-widths
bench-widths:
	@mkdir -p build/bench
	@failed=0; \
	for width in $$(grep -o '[0-9]\+' tb/widths.txt); do \
		while read -r args; do \
			case "$$args" in ""|\#*) continue ;; esac; \
			name="w$$width$$(echo $$args | tr -c 'a-z0-9' '_')"; \
			$(SIM_RTL) $(BENCH_FILES) +incdir+rtl +define+ADF_FIELD_W=$$width --top adf_tb $$args +period_ns=0.889 \
				> build/bench/$$name.log 2>&1; \
			if [ $$? -eq 0 ] && tail -1 build/bench/$$name.log | grep -q '^BENCH PASS'; then \
				echo "bench: $$width bits $$args passed"; \
			else echo "bench: $$width bits $$args FAILED"; failed=1; fi; \
		done < tb/plusargs.txt; \
	done; \
	exit $$failed

# Hand-off views of both levels: the partition after its code 31 ECO and the top built on it
HANDOFF := build/handoff
HANDOFF_STAGE_VIEWS := $(addprefix $(STAGE_ECO_VIEWS)/,adf_stage.lef adf_stage_slow.lib adf_stage_typical.lib \
	adf_stage_fast.lib adf_stage.v adf_stage.spef)
.PHONY: views
views: $(HANDOFF_STAGE_VIEWS) $(STAGE_ECO_DIR)/final.gds $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_STAGE_VIEWS) $(HANDOFF)/
	cp $(STAGE_ECO_DIR)/final.gds $(HANDOFF)/adf_stage.gds
	cp $(TOP_DIR)/final.v $(HANDOFF)/adf_top.v
	cp $(TOP_DIR)/final.spef $(HANDOFF)/adf_top.spef
	cp $(TOP_DIR)/final.gds $(HANDOFF)/adf_top.gds
	cp constraints/adf_stage.sdc constraints/adf_top.sdc $(HANDOFF)/
	@echo "views: written to $(HANDOFF)"

# Every level from the sources to sign-off, then the project's own checks
SIGNOFF_CORES ?= 6
SIGNOFF_LOGS := build/signoff_logs
STAGE_CHECKS := stage-check stage-check-cases fourstate fourstate-cases scan-shift scan-shift-cases vt-share vt-share-cases \
	bench-widths $(STAGE_ECO_CHECKS)
TOP_CHECKS := top-check top-check-cases scan-shift-top scan-shift-top-cases flat-timing flat-timing-cases \
	top-clock-report top-clock-report-cases top-budget-gate top-budget-record top-references-cases
OWN_CHECKS := $(STAGE_CHECKS) $(TOP_CHECKS)
.PHONY: signoff signoff-stage signoff-stage-eco signoff-top own-checks stage-checks top-checks
signoff:
	scripts/make_signoff.sh

signoff-stage:
	signoff run signoff/adf_stage.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-stage-eco: $(STAGE_ECO_SRC)/rtl.done $(STAGE_ECO_SRC)/test.done $(STAGE_ECO_DIR)/final.gds $(STAGE_ECO_SYN)/synth.v
	signoff run signoff/adf_stage_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# the top, with the partition after its code 31 ECO in every copy
signoff-top: $(STAGE_ECO_SRC)/rtl.done $(STAGE_ECO_SRC)/test.done $(TOP_STAGE_LEF) \
		$(patsubst %,$(STAGE_ECO_VIEWS)/adf_stage_%.lib,slow typical fast) $(TOP_DIR)/final.gds
	signoff run signoff/adf_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

own-checks: $(OWN_CHECKS)
stage-checks: $(STAGE_CHECKS)
top-checks: $(TOP_CHECKS)
