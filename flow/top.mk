# Top flow through detailed placement

TOP_DIR ?= build/top
TOP_NETLIST ?= build/syn/adf_top/synth.v
TOP_SDC ?= constraints/adf_top.sdc
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_STAGE_LEF ?= build/views/adf_stage.lef
TOP_STAGE_LIB ?= build/views/adf_stage_slow.lib
TOP_COMMON = flow/top/kit.tcl flow/top/settings.tcl
TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	STAGE_LEF=$(TOP_STAGE_LEF) STAGE_LIB=$(TOP_STAGE_LIB) QT_QPA_PLATFORM=offscreen

# run one step on the database of the step before
define top_step
$(TOP_DIR)/$(1).odb: flow/top/$(1).tcl $(2) $(TOP_COMMON)
	@mkdir -p $(TOP_DIR)
	@echo "top $(1)"
	@$(TOP_ENV) $(PNR) flow/top/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 || (tail -30 $(TOP_DIR)/$(1).log; false)
endef

# draw a step from its DEF
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb scripts/top_picture.tcl
	@$(TOP_ENV) DEF=$(TOP_DIR)/$*.def PNG=$(abspath $@) $(OPENROAD) -exit -no_init scripts/top_picture.tcl \
		> $(TOP_DIR)/$*.picture.log 2>&1 || (tail -5 $(TOP_DIR)/$*.picture.log; false)

$(eval $(call top_step,1_floorplan,$(TOP_NETLIST) $(TOP_STAGE_LEF)))
$(eval $(call top_step,2_partitions,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_step,3_pins,$(TOP_DIR)/2_partitions.odb))
$(eval $(call top_step,4_grid,$(TOP_DIR)/3_pins.odb))
$(eval $(call top_step,5_taps,$(TOP_DIR)/4_grid.odb))
$(eval $(call top_step,6_stations,$(TOP_DIR)/5_taps.odb $(TOP_SDC)))
$(eval $(call top_step,7_place,$(TOP_DIR)/6_stations.odb $(TOP_SDC)))

.PHONY: top-floorplan top-place
TOP_STEPS = 1_floorplan 2_partitions 3_pins 4_grid 5_taps 6_stations 7_place
top-floorplan: $(patsubst %,$(TOP_DIR)/%.png,$(wordlist 1,4,$(TOP_STEPS)))
top-place: $(patsubst %,$(TOP_DIR)/%.png,$(TOP_STEPS))

# hold the top to its floorplan: channels, orientations, pin sides and layers, routing and supply layers
TOP_CHECK_DEF ?= $(TOP_DIR)/7_place.def
top_check = $(TOP_ENV) DEF=$(1) $(OPENROAD) -exit -no_init scripts/top_check_floorplan.tcl

.PHONY: top-check top-check-cases
top-check: $(TOP_DIR)/7_place.odb
	@$(call top_check,$(TOP_CHECK_DEF)) > $(TOP_DIR)/check.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)|checks failed' $(TOP_DIR)/check.log; exit $$status

# run the check on a bad floorplan and require it to fail on exactly those faults
top-check-cases: $(TOP_DIR)/4_grid.odb
	@mkdir -p $(TOP_DIR)/cases
	@awk -f tests/cases/top_bad_floorplan.awk $(TOP_DIR)/4_grid.def > $(TOP_DIR)/cases/top_bad_floorplan.def
	@echo "case top_bad_floorplan: expecting FAIL orientation, channels, pin_layers"
	@$(call top_check,$(TOP_DIR)/cases/top_bad_floorplan.def) > $(TOP_DIR)/cases/top_bad_floorplan.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(TOP_DIR)/cases/top_bad_floorplan.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL orientation' $(TOP_DIR)/cases/top_bad_floorplan.log \
			&& grep -q '^FAIL channels' $(TOP_DIR)/cases/top_bad_floorplan.log \
			&& grep -q '^FAIL pin_layers' $(TOP_DIR)/cases/top_bad_floorplan.log; then \
			echo "case top_bad_floorplan: failed as it must"; \
		else echo "case top_bad_floorplan: the check did not fail"; exit 1; fi
