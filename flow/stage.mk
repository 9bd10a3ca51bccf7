# Stage partition flow through detailed placement

STAGE_DIR ?= build/stage
STAGE_NETLIST ?= build/syn/adf_stage/synth.v
STAGE_SDC ?= constraints/adf_stage.sdc
STAGE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STAGE_COMMON = flow/kit.tcl flow/settings.tcl
STAGE_ENV = PLATFORM_DIR=$(STAGE_PLATFORM) STAGE_DIR=$(STAGE_DIR) NETLIST=$(STAGE_NETLIST) \
	SDC=$(STAGE_SDC) QT_QPA_PLATFORM=offscreen

# run one step on the database of the step before
define stage_step
$(STAGE_DIR)/$(1).odb: flow/$(1).tcl $(2) $(STAGE_COMMON)
	@mkdir -p $(STAGE_DIR)
	@echo "stage $(1)"
	@$(STAGE_ENV) $(PNR) flow/$(1).tcl > $(STAGE_DIR)/$(1).log 2>&1 || (tail -30 $(STAGE_DIR)/$(1).log; false)
endef

# draw a step from its DEF
$(STAGE_DIR)/%.png: $(STAGE_DIR)/%.odb scripts/stage_picture.tcl
	@$(STAGE_ENV) DEF=$(STAGE_DIR)/$*.def PNG=$(abspath $@) $(OPENROAD) scripts/stage_picture.tcl \
		> $(STAGE_DIR)/$*.picture.log 2>&1 || (tail -5 $(STAGE_DIR)/$*.picture.log; false)

$(eval $(call stage_step,1_floorplan,$(STAGE_NETLIST)))
$(eval $(call stage_step,2_macros,$(STAGE_DIR)/1_floorplan.odb))
$(eval $(call stage_step,3_pins,$(STAGE_DIR)/2_macros.odb))
$(eval $(call stage_step,4_grid,$(STAGE_DIR)/3_pins.odb))
$(eval $(call stage_step,5_taps,$(STAGE_DIR)/4_grid.odb))
$(eval $(call stage_step,6_scan_swap,$(STAGE_DIR)/5_taps.odb flow/common/scan.tcl))
$(eval $(call stage_step,7_place,$(STAGE_DIR)/6_scan_swap.odb $(STAGE_SDC)))
$(eval $(call stage_step,8_scan_stitch,$(STAGE_DIR)/7_place.odb flow/common/scan.tcl))
$(eval $(call stage_step,9_repair,$(STAGE_DIR)/8_scan_stitch.odb $(STAGE_SDC)))
$(STAGE_DIR)/scan_chains.txt: $(STAGE_DIR)/8_scan_stitch.odb

.PHONY: stage-floorplan stage-place stage-check stage-check-cases
STAGE_STEPS = 1_floorplan 2_macros 3_pins 4_grid 5_taps 6_scan_swap 7_place 8_scan_stitch 9_repair
stage-floorplan: $(patsubst %,$(STAGE_DIR)/%.png,$(wordlist 1,4,$(STAGE_STEPS)))
stage-place: $(patsubst %,$(STAGE_DIR)/%.png,$(STAGE_STEPS))

# hold the placed stage to its floorplan and scan targets
stage_check = $(STAGE_ENV) FLOORPLAN_DEF=$(STAGE_DIR)/1_floorplan.def DEF=$(1) CHAINS=$(2) \
	$(OPENROAD) scripts/check_floorplan.tcl
stage-check: $(STAGE_DIR)/9_repair.odb $(STAGE_DIR)/scan_chains.txt
	@$(call stage_check,$(STAGE_DIR)/9_repair.def,$(STAGE_DIR)/scan_chains.txt) \
		> $(STAGE_DIR)/check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)|checks failed' $(STAGE_DIR)/check.log; exit $$status

# run the check on a bad input and require the named check to fail
define stage_case
	@echo "case $(1): expecting FAIL $(2)"
	@$(call stage_check,$(3),$(4)) > $(STAGE_DIR)/cases/$(1).log 2>&1; \
		status=$$?; grep -E '^FAIL' $(STAGE_DIR)/cases/$(1).log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL $(2)' $(STAGE_DIR)/cases/$(1).log; then echo "case $(1): failed as it must"; \
		else echo "case $(1): the check did not fail"; exit 1; fi
endef

stage-check-cases: $(STAGE_DIR)/9_repair.odb $(STAGE_DIR)/scan_chains.txt
	@mkdir -p $(STAGE_DIR)/cases
	@sed -f tests/cases/pin_on_outer_edge.sed $(STAGE_DIR)/9_repair.def > $(STAGE_DIR)/cases/pin_on_outer_edge.def
	$(call stage_case,pin_on_outer_edge,pin_sides,$(STAGE_DIR)/cases/pin_on_outer_edge.def,$(STAGE_DIR)/scan_chains.txt)
	@awk -f tests/cases/chain_mixed_clocks.awk $(STAGE_DIR)/scan_chains.txt > $(STAGE_DIR)/cases/chain_mixed_clocks.txt
	$(call stage_case,chain_mixed_clocks,chain 0,$(STAGE_DIR)/9_repair.def,$(STAGE_DIR)/cases/chain_mixed_clocks.txt)
	@sed -f tests/cases/supply_unconnected.sed $(STAGE_DIR)/9_repair.def > $(STAGE_DIR)/cases/supply_unconnected.def
	$(call stage_case,supply_unconnected,supplies,$(STAGE_DIR)/cases/supply_unconnected.def,$(STAGE_DIR)/scan_chains.txt)

# gate placement on constraints, endpoints, legality and supplies in both modes
STAGE_GATE_FAILS = not found|unconstrained endpoint|unclocked|no clock|combinational loop|ERROR|Error|not connected|unconnected
.PHONY: stage-place-checks
stage-place-checks: $(STAGE_DIR)/9_repair.odb flow/place_checks.tcl
	@for mode in func shift; do \
		echo "place checks: mode $$mode"; \
		$(STAGE_ENV) ADF_MODE=$$mode $(PNR) flow/place_checks.tcl > $(STAGE_DIR)/place_checks_$$mode.log 2>&1 \
			|| { tail -20 $(STAGE_DIR)/place_checks_$$mode.log; exit 1; }; \
		if grep -E '$(STAGE_GATE_FAILS)' $(STAGE_DIR)/place_checks_$$mode.log; then \
			echo "place checks: mode $$mode FAILED"; exit 1; fi; \
		grep -q '^place checks done' $(STAGE_DIR)/place_checks_$$mode.log || { echo "place checks: mode $$mode did not finish"; exit 1; }; \
		echo "place checks: mode $$mode passed"; \
	done

# the placed netlist comes from the gate's session
$(STAGE_DIR)/9_repair.v: $(STAGE_DIR)/9_repair.odb flow/place_checks.tcl
	@$(MAKE) --no-print-directory stage-place-checks

# run the gate on bad constraints and require it to fail
.PHONY: stage-place-checks-cases
stage-place-checks-cases: $(STAGE_DIR)/9_repair.odb flow/place_checks.tcl
	@mkdir -p $(STAGE_DIR)/cases
	@for case in sdc_unmatched_port sdc_operand_unconstrained; do \
		sed -f tests/cases/$$case.sed $(STAGE_SDC) > $(STAGE_DIR)/cases/$$case.sdc; \
		$(STAGE_ENV) SDC=$(STAGE_DIR)/cases/$$case.sdc ADF_MODE=func $(PNR) flow/place_checks.tcl \
			> $(STAGE_DIR)/cases/$$case.log 2>&1; \
		if grep -E '$(STAGE_GATE_FAILS)' $(STAGE_DIR)/cases/$$case.log | head -2; then \
			echo "case $$case: failed as it must"; \
		else echo "case $$case: the gate did not fail"; exit 1; fi; \
	done

# Stage partition flow from the clock tree to the final layout
STAGE_CLOCK_REPORT = scripts/stage_clock_report.tcl
STAGE_REPORTS = flow/common/reports.tcl $(STAGE_CLOCK_REPORT)
$(eval $(call stage_step,10_cts,$(STAGE_DIR)/9_repair.odb $(STAGE_SDC) $(STAGE_REPORTS)))
$(eval $(call stage_step,11_groute,$(STAGE_DIR)/10_cts.odb $(STAGE_SDC) $(STAGE_REPORTS)))

.PHONY: stage-cts stage-groute
stage-cts: $(STAGE_DIR)/10_cts.png
stage-groute: $(STAGE_DIR)/11_groute.png
$(eval $(call stage_step,12_route,$(STAGE_DIR)/11_groute.odb $(STAGE_SDC) $(STAGE_REPORTS)))

# fill, check and write the final layout, netlist and stream
KLAYOUT ?= klayout
$(STAGE_DIR)/final.odb: flow/13_final.tcl $(STAGE_DIR)/12_route.odb $(STAGE_SDC) $(STAGE_REPORTS) $(STAGE_COMMON)
	@echo "stage 13_final"
	@$(STAGE_ENV) $(PNR) flow/13_final.tcl > $(STAGE_DIR)/13_final.log 2>&1 || (tail -30 $(STAGE_DIR)/13_final.log; false)
$(STAGE_DIR)/final.def $(STAGE_DIR)/final.v: $(STAGE_DIR)/final.odb

$(STAGE_DIR)/final.gds: flow/14_gds.py flow/common/stream.py $(STAGE_DIR)/final.odb
	@echo "stage 14_gds"
	@$(STAGE_ENV) $(KLAYOUT) -zz -r flow/14_gds.py > $(STAGE_DIR)/14_gds.log 2>&1 || (tail -10 $(STAGE_DIR)/14_gds.log; false)

# write the abstract, netlist and parasitics, and each corner's timing view in a session of its own
VIEWS_DIR ?= build/views
VIEWS_ENV = $(STAGE_ENV) VIEWS_DIR=$(VIEWS_DIR)
$(VIEWS_DIR)/adf_stage.lef: flow/views.tcl $(STAGE_DIR)/final.odb $(STAGE_SDC) $(STAGE_COMMON)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract"
	@$(VIEWS_ENV) VIEW=abstract $(PNR) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/abstract.log; false)
$(VIEWS_DIR)/adf_stage.v $(VIEWS_DIR)/adf_stage.spef: $(VIEWS_DIR)/adf_stage.lef

$(VIEWS_DIR)/adf_stage_%.lib: flow/views.tcl $(STAGE_DIR)/final.odb $(STAGE_SDC) $(STAGE_COMMON)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $*"
	@$(VIEWS_ENV) VIEW=$* $(PNR) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/$*.log; false)
$(patsubst %,$(VIEWS_DIR)/adf_stage_%.latency,slow typical fast): $(VIEWS_DIR)/adf_stage_%.latency: $(VIEWS_DIR)/adf_stage_%.lib

.PHONY: stage-route stage-final stage-views
stage-route: $(STAGE_DIR)/12_route.png
stage-final: $(STAGE_DIR)/final.gds $(STAGE_DIR)/final.png
stage-views: $(VIEWS_DIR)/adf_stage.lef $(patsubst %,$(VIEWS_DIR)/adf_stage_%.lib,slow typical fast)
