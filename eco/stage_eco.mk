# Release 1.2 ECO on the routed partition: select code 31

STAGE_ECO_DIR ?= build/stage_eco
STAGE_ECO_VIEWS ?= build/views_eco
STAGE_ECO_SRC := $(STAGE_ECO_DIR)/src
STAGE_ECO_RTL_PATCH := eco/code31/rtl.patch
STAGE_ECO_TEST_PATCH := eco/code31/test.patch

# copy the released sources and apply the change to the copy
$(STAGE_ECO_SRC)/rtl.done: $(wildcard rtl/*.v rtl/*.vh) $(STAGE_ECO_RTL_PATCH)
	@rm -rf $(STAGE_ECO_SRC)/rtl && mkdir -p $(STAGE_ECO_SRC)
	@cp -r rtl $(STAGE_ECO_SRC)/rtl
	@cd $(STAGE_ECO_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(STAGE_ECO_RTL_PATCH)
	@touch $@

$(STAGE_ECO_SRC)/test.done: model/adf_model.sv tb/adf_tb.sv tb/plusargs.txt tb/widths.txt $(STAGE_ECO_TEST_PATCH)
	@rm -rf $(STAGE_ECO_SRC)/model $(STAGE_ECO_SRC)/tb && mkdir -p $(STAGE_ECO_SRC)
	@cp -r model tb $(STAGE_ECO_SRC)/
	@cd $(STAGE_ECO_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(STAGE_ECO_TEST_PATCH)
	@touch $@

.PHONY: stage-eco-src
stage-eco-src: $(STAGE_ECO_SRC)/rtl.done $(STAGE_ECO_SRC)/test.done

# Synthesize the patched copy with the released script and constraints
STAGE_ECO_SYN := $(STAGE_ECO_DIR)/syn
$(STAGE_ECO_SYN)/synth.v: $(STAGE_ECO_SRC)/rtl.done $(SYNTH_SCRIPT) constraints/adf_stage.sdc
	@mkdir -p $(STAGE_ECO_SYN)
	@echo "stage eco: synthesis of the patched copy"
	@cd $(STAGE_ECO_SRC) && $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) -top adf_stage -out $(CURDIR)/$(STAGE_ECO_SYN) \
		-sdc $(CURDIR)/constraints/adf_stage.sdc > $(CURDIR)/$(STAGE_ECO_SYN)/synth.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(STAGE_ECO_SYN)/synth.log; false)

# Derive the patch: the cones of the changed and new registers and of the field clock gates' enables
$(STAGE_ECO_DIR)/patch.tcl: eco/stage_patch.py $(STAGE_ECO_SYN)/synth.v build/syn/adf_stage/synth.v
	@$(PYTHON_EXE) eco/stage_patch.py --released build/syn/adf_stage/registers.tsv \
		--patched $(STAGE_ECO_SYN)/registers.tsv --netlist $(STAGE_ECO_SYN)/synth.v --out $@ \
		> $(STAGE_ECO_DIR)/patch.log 2>&1 || (cat $(STAGE_ECO_DIR)/patch.log; rm -f $@; false)
	@grep '^stage patch:' $(STAGE_ECO_DIR)/patch.log

# run one ECO step on the database of the step before
STAGE_ECO_ENV = $(STAGE_ENV) STAGE_DIR=$(STAGE_ECO_DIR) START_DB=$(STAGE_DIR)/final.odb \
	PATCH=$(STAGE_ECO_DIR)/patch.tcl CHAINS=$(STAGE_DIR)/scan_chains.txt
define stage_eco_step
$(STAGE_ECO_DIR)/$(1).odb: eco/stage_$(1).tcl $(2) $(STAGE_COMMON)
	@echo "stage eco: $(1)"
	@rm -f $$@
	@$(STAGE_ECO_ENV) $(PNR) eco/stage_$(1).tcl > $(STAGE_ECO_DIR)/$(1).log 2>&1 && test -f $$@ \
		|| (tail -30 $(STAGE_ECO_DIR)/$(1).log; rm -f $$@; false)
	@grep '^stage eco:' $(STAGE_ECO_DIR)/$(1).log
endef

$(eval $(call stage_eco_step,1_patch,$(STAGE_DIR)/final.odb $(STAGE_ECO_DIR)/patch.tcl))
$(eval $(call stage_eco_step,2_place,$(STAGE_ECO_DIR)/1_patch.odb eco/open_spans.tcl))
$(eval $(call stage_eco_step,3_scan,$(STAGE_ECO_DIR)/2_place.odb $(STAGE_DIR)/scan_chains.txt flow/common/scan.tcl eco/open_spans.tcl))
$(eval $(call stage_eco_step,4_repair,$(STAGE_ECO_DIR)/3_scan.odb $(STAGE_SDC) eco/open_spans.tcl))
# list the nets whose pins the ECO changed, which alone the route step routes again
$(STAGE_ECO_DIR)/nets_changed.txt: eco/stage_changed_nets.py $(STAGE_ECO_DIR)/4_repair.odb $(STAGE_DIR)/final.v
	@$(PYTHON_EXE) eco/stage_changed_nets.py --released $(STAGE_DIR)/final.v --patched $(STAGE_ECO_DIR)/4_repair.v --out $@
$(eval $(call stage_eco_step,5_route,$(STAGE_ECO_DIR)/4_repair.odb $(STAGE_ECO_DIR)/nets_changed.txt $(STAGE_SDC) $(STAGE_REPORTS)))

# list the changed nets near the setup limit, which the hold step routes again only as a last resort
STAGE_ECO_CRITICAL_MARGIN ?= 40
$(STAGE_ECO_DIR)/nets_critical.txt: eco/stage_critical_nets.tcl $(STAGE_ECO_DIR)/5_route.odb $(STAGE_SDC)
	@$(STAGE_ECO_ENV) CRITICAL_MARGIN=$(STAGE_ECO_CRITICAL_MARGIN) OUT=$@ $(PNR) eco/stage_critical_nets.tcl \
		> $(STAGE_ECO_DIR)/nets_critical.log 2>&1 || (tail -10 $(STAGE_ECO_DIR)/nets_critical.log; rm -f $@; false)
	@grep '^stage eco:' $(STAGE_ECO_DIR)/nets_critical.log

# give the nets that the router moved their released wiring back, and route the nets in their way again
$(STAGE_ECO_DIR)/5_hold.def: eco/stage_hold_nets.py eco/stage_hold_check.tcl eco/stage_hold_reroute.tcl \
		$(STAGE_ECO_DIR)/5_route.odb $(STAGE_DIR)/final.def $(STAGE_ECO_DIR)/nets_critical.txt
	@echo "stage eco: 5_hold"
	@rm -rf $(STAGE_ECO_DIR)/hold
	@$(PYTHON_EXE) eco/stage_hold_nets.py --released $(STAGE_DIR)/final.def --routed $(STAGE_ECO_DIR)/5_route.def \
		--changed $(STAGE_ECO_DIR)/nets_changed.txt --critical $(STAGE_ECO_DIR)/nets_critical.txt \
		--work $(STAGE_ECO_DIR)/hold \
		--check "env $(STAGE_ECO_ENV) $(PNR) eco/stage_hold_check.tcl" \
		--reroute "env $(STAGE_ECO_ENV) $(PNR) eco/stage_hold_reroute.tcl" \
		--out $@ > $(STAGE_ECO_DIR)/hold_nets.log 2>&1 \
		|| (tail -10 $(STAGE_ECO_DIR)/hold_nets.log; rm -f $@; false)
	@grep '^stage hold nets:' $(STAGE_ECO_DIR)/hold_nets.log
$(eval $(call stage_eco_step,5_hold,$(STAGE_ECO_DIR)/5_hold.def))

# fill, check and write the patched partition, then stream it
$(STAGE_ECO_DIR)/final.odb: eco/stage_6_final.tcl $(STAGE_ECO_DIR)/5_hold.odb $(STAGE_SDC) $(STAGE_REPORTS) $(STAGE_COMMON)
	@echo "stage eco: 6_final"
	@rm -f $@
	@$(STAGE_ECO_ENV) $(PNR) eco/stage_6_final.tcl > $(STAGE_ECO_DIR)/6_final.log 2>&1 && test -f $@ \
		|| (tail -30 $(STAGE_ECO_DIR)/6_final.log; rm -f $@; false)

$(STAGE_ECO_DIR)/final.gds: flow/14_gds.py flow/common/stream.py $(STAGE_ECO_DIR)/final.odb
	@echo "stage eco: stream"
	@rm -f $@
	@$(STAGE_ENV) STAGE_DIR=$(STAGE_ECO_DIR) $(KLAYOUT) -zz -r flow/14_gds.py > $(STAGE_ECO_DIR)/14_gds.log 2>&1 \
		&& test -f $@ || (tail -10 $(STAGE_ECO_DIR)/14_gds.log; false)

# write the patched partition's views into a folder of their own, each corner in a session of its own
STAGE_ECO_VIEWS ?= build/views_eco
STAGE_ECO_VIEWS_ENV = $(STAGE_ENV) STAGE_DIR=$(STAGE_ECO_DIR) VIEWS_DIR=$(STAGE_ECO_VIEWS)
$(STAGE_ECO_VIEWS)/adf_stage.lef: flow/views.tcl $(STAGE_ECO_DIR)/final.odb $(STAGE_SDC) $(STAGE_COMMON)
	@mkdir -p $(STAGE_ECO_VIEWS)
	@echo "stage eco views: abstract"
	@$(STAGE_ECO_VIEWS_ENV) VIEW=abstract $(PNR) flow/views.tcl > $(STAGE_ECO_VIEWS)/abstract.log 2>&1 \
		|| (tail -20 $(STAGE_ECO_VIEWS)/abstract.log; false)

$(STAGE_ECO_VIEWS)/adf_stage_%.lib: flow/views.tcl $(STAGE_ECO_DIR)/final.odb $(STAGE_SDC) $(STAGE_COMMON)
	@mkdir -p $(STAGE_ECO_VIEWS)
	@echo "stage eco views: $*"
	@$(STAGE_ECO_VIEWS_ENV) VIEW=$* $(PNR) flow/views.tcl > $(STAGE_ECO_VIEWS)/$*.log 2>&1 \
		|| (tail -20 $(STAGE_ECO_VIEWS)/$*.log; false)

STAGE_ECO_RECORDS := $(foreach step,patch place repair route,$(STAGE_ECO_DIR)/cells_$(step).txt)

# draw the partition after its ECO, its new cells in red and new flops in blue
$(STAGE_ECO_DIR)/final.png: eco/stage_picture.py $(STAGE_ECO_DIR)/final.def $(STAGE_ECO_RECORDS)
	@$(PYTHON_EXE) eco/stage_picture.py --def $(STAGE_ECO_DIR)/final.def --records $(STAGE_ECO_RECORDS) \
		--macro-lef $(STAGE_PLATFORM)/lef/fakeram_256x64.lef --out $@

.PHONY: stage-eco stage-eco-views
stage-eco: $(STAGE_ECO_DIR)/final.gds
stage-eco-views: $(STAGE_ECO_VIEWS)/adf_stage.lef $(patsubst %,$(STAGE_ECO_VIEWS)/adf_stage_%.lib,slow typical fast)

# write the frozen table from the ECO's cell records and require the committed one to equal it
.PHONY: stage-eco-frozen
stage-eco-frozen: eco/stage_frozen.py $(STAGE_ECO_DIR)/final.odb
	@$(PYTHON_EXE) eco/stage_frozen.py --records $(STAGE_ECO_RECORDS) --out $(STAGE_ECO_DIR)/frozen.toml
	@cmp -s $(STAGE_ECO_DIR)/frozen.toml signoff/adf_stage_eco.frozen.toml \
		|| (echo "stage eco: signoff/adf_stage_eco.frozen.toml differs from the ECO's records"; \
		diff $(STAGE_ECO_DIR)/frozen.toml signoff/adf_stage_eco.frozen.toml | head -10; false)
	@echo "stage eco: the committed frozen table equals the ECO's records"
$(STAGE_ECO_DIR)/final.def $(STAGE_ECO_DIR)/final.v: $(STAGE_ECO_DIR)/final.odb
$(STAGE_ECO_VIEWS)/adf_stage.v $(STAGE_ECO_VIEWS)/adf_stage.spef: $(STAGE_ECO_VIEWS)/adf_stage.lef
$(patsubst %,$(STAGE_ECO_VIEWS)/adf_stage_%.latency,slow typical fast): $(STAGE_ECO_VIEWS)/adf_stage_%.latency: $(STAGE_ECO_VIEWS)/adf_stage_%.lib

# Own checks of the partition after the ECO
.PHONY: stage-eco-equiv stage-eco-scan-shift stage-eco-fourstate stage-eco-gate

# prove the ECO's netlist equal to the patched RTL, from the patched copy's folder
STAGE_ECO_EQ_DIR := build/eq/adf_stage_eco
stage-eco-equiv: $(STAGE_ECO_DIR)/final.v $(STAGE_ECO_SYN)/synth.v $(EQUIV_SCRIPT)
	@mkdir -p $(STAGE_ECO_EQ_DIR)
	@work=$$(realpath $(STAGE_ECO_EQ_DIR)) && netlist=$$(realpath $(STAGE_ECO_DIR)/final.v) \
		&& stages=$$(realpath $(STAGE_ECO_SYN)/stages) && cd $$(realpath $(STAGE_ECO_SRC)) \
		&& tclsh $(CURDIR)/$(EQUIV_SCRIPT) -top adf_stage -netlist $$netlist -stages $$stages -work $$work

# shift every chain of the ECO's netlist, the new flops included
stage-eco-scan-shift: $(STAGE_ECO_DIR)/final.v $(STAGE_ECO_DIR)/scan_chains.txt
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(STAGE_ECO_DIR)/final.v \
		SCAN_CHAIN_FILE=$(STAGE_ECO_DIR)/scan_chains.txt SCAN_DIR=build/scan/adf_stage_eco

# reset the patched RTL of both levels from unknown
stage-eco-fourstate: $(STAGE_ECO_SRC)/rtl.done
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL=$(STAGE_ECO_SRC)/rtl FOURSTATE_DIR=$(STAGE_ECO_DIR)/fourstate

$(STAGE_ECO_DIR)/scan_chains.txt: $(STAGE_ECO_DIR)/3_scan.odb

# the ECO's own checks, all of which make signoff runs
STAGE_ECO_CHECKS := eco-bench-widths eco-bench-fault stage-eco-frozen stage-eco-equiv stage-eco-scan-shift \
	stage-eco-fourstate
.PHONY: stage-eco-checks
stage-eco-checks: $(STAGE_ECO_CHECKS)

# report the worst paths into the field clock gates' enables before and after the ECO
.PHONY: stage-eco-enable-paths
stage-eco-enable-paths: eco/enable_paths.tcl $(STAGE_DIR)/final.odb $(STAGE_ECO_DIR)/final.odb
	@for version in $(STAGE_DIR) $(STAGE_ECO_DIR); do \
		$(STAGE_ENV) STAGE_DIR=$$version DB=$$version/final.odb $(PNR) eco/enable_paths.tcl > $$version/enable_paths.log 2>&1 \
			&& grep -q '^enable paths: done' $$version/enable_paths.log || { tail -5 $$version/enable_paths.log; exit 1; }; \
		echo "enable paths of $$version:"; grep -A3 '^enable paths: corner' $$version/enable_paths.log | grep -v '^--'; \
	done
