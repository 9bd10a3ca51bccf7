# Project checks: M7 supplies of the top, four-state reset, scan shift and threshold share

.PHONY: top-check-m7-case fourstate fourstate-cases scan-shift scan-shift-cases scan-shift-top scan-shift-top-cases vt-share vt-share-cases

# Require a supply strap and an oversized supply pad on M7 to fail the top's floorplan check
top-check-cases: top-check-m7-case
top-check-m7-case: $(TOP_DIR)/4_grid.odb $(TOP_STAGE_LEF) tests/cases/top_m7_supply.awk scripts/top_check_floorplan.tcl
	@mkdir -p $(TOP_DIR)/cases
	@awk -f tests/cases/top_m7_supply.awk $(TOP_DIR)/4_grid.def > $(TOP_DIR)/cases/top_m7_supply.def
	@echo "case top_m7_supply: expecting FAIL m7_supply on a VDD strap and a VSS pad"
	@$(call top_check,$(TOP_DIR)/cases/top_m7_supply.def) > $(TOP_DIR)/cases/top_m7_supply.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(TOP_DIR)/cases/top_m7_supply.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL m7_supply: 2 supply shapes' $(TOP_DIR)/cases/top_m7_supply.log; then \
			echo "case top_m7_supply: failed as it must"; \
		else echo "case top_m7_supply: the check did not fail on both shapes"; exit 1; fi

# Four-state reset of both levels from the RTL
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_RTL ?= rtl

fourstate:
	@SIM_RTL='$(SIM_RTL)' scripts/fourstate/run.sh $(FOURSTATE_RTL) $(FOURSTATE_DIR)/run

# Require a field valid behind its own clock gate without reset to fail
fourstate-cases:
	@rm -rf $(FOURSTATE_DIR)/cases/field_valid_gated
	@mkdir -p $(FOURSTATE_DIR)/cases/field_valid_gated/rtl
	@cp rtl/*.v rtl/*.vh $(FOURSTATE_DIR)/cases/field_valid_gated/rtl/
	@sed -f tests/cases/field_valid_gated.sed rtl/adf_field_reg.v > $(FOURSTATE_DIR)/cases/field_valid_gated/rtl/adf_field_reg.v
	@echo "case field_valid_gated: expecting unknown field valids"
	@SIM_RTL='$(SIM_RTL)' scripts/fourstate/run.sh $(FOURSTATE_DIR)/cases/field_valid_gated/rtl \
		$(FOURSTATE_DIR)/cases/field_valid_gated > $(FOURSTATE_DIR)/cases/field_valid_gated.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(FOURSTATE_DIR)/cases/field_valid_gated.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL .*valid unknown' $(FOURSTATE_DIR)/cases/field_valid_gated.log; then \
			echo "case field_valid_gated: failed as it must"; \
		else echo "case field_valid_gated: the check did not fail on unknown valids"; exit 1; fi

# Scan shift of a stitched netlist; the top adds its partition netlists in SCAN_MORE
SCAN_NETLIST ?= build/stage/9_repair.v
SCAN_CHAIN_FILE ?= build/stage/scan_chains.txt
SCAN_TOP ?= adf_stage
SCAN_MORE ?=
# The bad inputs are edits of the placed netlist, whose scan inputs have no port buffers yet.
SCAN_CASE_NETLIST ?= build/stage/9_repair.v
SCAN_DIR ?= build/scan/$(SCAN_TOP)
SCAN_CELL_DIR := build/scan/cells
SCAN_CELL_SOURCE = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_RUN = SIM_GATES='$(SIM_GATES)' CELL_MODELS="$$(ls $(SCAN_CELL_DIR)/*.v)" scripts/scan/run.sh

# Copy the kit's RVT cell models under the LVT and SLVT names too, since the flavours share each function
$(SCAN_CELL_DIR)/models.done:
	@test -d "$(SCAN_CELL_SOURCE)" || { echo "scan: FAIL, no cell models in $(SCAN_CELL_SOURCE)"; exit 1; }
	@mkdir -p $(@D)
	@for file in $(SCAN_CELL_SOURCE)/asap7sc7p5t_*.v $(SCAN_CELL_SOURCE)/empty.v; do \
		for flavour in R L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$$(basename $$file .v)_$$flavour.v; \
		done; \
	done
	@touch $@

scan-shift: $(SCAN_CELL_DIR)/models.done $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	@$(SCAN_RUN) $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_TOP) $(SCAN_DIR) $(SCAN_MORE)

# Require swapped scan inputs, an open scan input and a chain ending on a synchronizer first stage to fail
scan-shift-cases: $(SCAN_CELL_DIR)/models.done $(SCAN_CASE_NETLIST) $(SCAN_CHAIN_FILE)
	@mkdir -p $(SCAN_DIR)/cases
	@sed -f tests/cases/scan_in_swapped.sed $(SCAN_CASE_NETLIST) > $(SCAN_DIR)/cases/scan_in_swapped.v
	@awk -f tests/cases/scan_chain_broken.awk $(SCAN_CASE_NETLIST) > $(SCAN_DIR)/cases/scan_chain_broken.v
	@for case in scan_in_swapped scan_chain_broken; do \
		echo "case $$case: expecting chains to shift wrongly"; \
		$(SCAN_RUN) $(SCAN_DIR)/cases/$$case.v $(SCAN_CHAIN_FILE) $(SCAN_TOP) $(SCAN_DIR)/cases/$$case $(SCAN_MORE) \
			> $(SCAN_DIR)/cases/$$case.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(SCAN_DIR)/cases/$$case.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL chain' $(SCAN_DIR)/cases/$$case.log; then \
			echo "case $$case: failed as it must"; \
		else echo "case $$case: the check did not fail on a chain"; exit 1; fi; \
	done
	@awk -f tests/cases/scan_ends_on_first_stage.awk $(SCAN_CASE_NETLIST) $(SCAN_CASE_NETLIST) > $(SCAN_DIR)/cases/scan_ends_on_first_stage.v
	@echo "case scan_ends_on_first_stage: expecting a synchronizer first stage in a chain"
	@$(SCAN_RUN) $(SCAN_DIR)/cases/scan_ends_on_first_stage.v $(SCAN_CHAIN_FILE) $(SCAN_TOP) \
		$(SCAN_DIR)/cases/scan_ends_on_first_stage $(SCAN_MORE) > $(SCAN_DIR)/cases/scan_ends_on_first_stage.log 2>&1; \
		status=$$?; grep -E 'FAIL' $(SCAN_DIR)/cases/scan_ends_on_first_stage.log; \
		if [ $$status -ne 0 ] && grep -q 'synchronizer first stage' $(SCAN_DIR)/cases/scan_ends_on_first_stage.log; then \
			echo "case scan_ends_on_first_stage: failed as it must"; \
		else echo "case scan_ends_on_first_stage: the check did not fail on the first stage"; exit 1; fi

# Scan shift of the routed top, whose chains pass through the partition netlist
TOP_SCAN_NETLIST := build/top/final.v
TOP_SCAN_CHAIN_FILE := build/top/scan_chains.txt
TOP_SCAN_MORE := build/stage_eco/final.v
TOP_SCAN_DIR := build/scan/adf_top

scan-shift-top: $(SCAN_CELL_DIR)/models.done $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAIN_FILE) $(TOP_SCAN_MORE)
	@$(SCAN_RUN) $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAIN_FILE) adf_top $(TOP_SCAN_DIR) $(TOP_SCAN_MORE)

# Require swapped top scan inputs to fail
scan-shift-top-cases: $(SCAN_CELL_DIR)/models.done $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAIN_FILE) $(TOP_SCAN_MORE)
	@mkdir -p $(TOP_SCAN_DIR)/cases
	@sed -f tests/cases/top_scan_in_swapped.sed $(TOP_SCAN_NETLIST) > $(TOP_SCAN_DIR)/cases/top_scan_in_swapped.v
	@echo "case top_scan_in_swapped: expecting chains to shift wrongly"
	@$(SCAN_RUN) $(TOP_SCAN_DIR)/cases/top_scan_in_swapped.v $(TOP_SCAN_CHAIN_FILE) adf_top \
		$(TOP_SCAN_DIR)/cases/top_scan_in_swapped $(TOP_SCAN_MORE) > $(TOP_SCAN_DIR)/cases/top_scan_in_swapped.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(TOP_SCAN_DIR)/cases/top_scan_in_swapped.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL chain' $(TOP_SCAN_DIR)/cases/top_scan_in_swapped.log; then \
			echo "case top_scan_in_swapped: failed as it must"; \
		else echo "case top_scan_in_swapped: the check did not fail on a chain"; exit 1; fi

# SLVT share of a netlist, at most a quarter of the cells
VT_NETLIST ?= build/stage/9_repair.v
VT_SLVT_LIMIT := 25

vt-share: $(VT_NETLIST)
	@tclsh scripts/vt/share.tcl $(VT_NETLIST) $(VT_SLVT_LIMIT)

# Require a netlist with too many SLVT cells to fail
vt-share-cases: $(VT_NETLIST)
	@mkdir -p build/vt/cases
	@sed -f tests/cases/slvt_heavy.sed $(VT_NETLIST) > build/vt/cases/slvt_heavy.v
	@echo "case slvt_heavy: expecting the SLVT share to fail"
	@tclsh scripts/vt/share.tcl build/vt/cases/slvt_heavy.v $(VT_SLVT_LIMIT) > build/vt/cases/slvt_heavy.log 2>&1; \
		status=$$?; cat build/vt/cases/slvt_heavy.log; \
		if [ $$status -ne 0 ] && grep -q 'FAIL, SLVT share' build/vt/cases/slvt_heavy.log; then \
			echo "case slvt_heavy: failed as it must"; \
		else echo "case slvt_heavy: the check did not fail on the share"; exit 1; fi
