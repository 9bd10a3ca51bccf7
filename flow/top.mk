# Top flow, flat timing and the clock of both levels

TOP_DIR ?= build/top
TOP_NETLIST ?= build/syn/adf_top/synth.v
TOP_SDC ?= constraints/adf_top.sdc
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_STAGE_LEF ?= build/views_eco/adf_stage.lef
TOP_STAGE_LIB ?= build/views_eco/adf_stage_slow.lib
TOP_STAGE_FAST_LIB ?= build/views_eco/adf_stage_fast.lib
TOP_STAGE_SDC ?= constraints/adf_stage.sdc
TOP_STAGE_GDS ?= build/stage_eco/final.gds
TOP_STAGE_CHAINS ?= build/stage_eco/scan_chains.txt
TOP_COMMON = flow/top/kit.tcl tools/router.tcl flow/top/settings.tcl $(TOP_STAGE_LEF) $(TOP_STAGE_LIB)
TOP_STAGE_LATENCY = $(TOP_STAGE_LIB:.lib=.latency) $(TOP_STAGE_FAST_LIB:.lib=.latency)
TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) STAGE_SDC=$(TOP_STAGE_SDC) \
	STAGE_LEF=$(TOP_STAGE_LEF) STAGE_LIB=$(TOP_STAGE_LIB) STAGE_FAST_LIB=$(TOP_STAGE_FAST_LIB) STAGE_CHAINS=$(TOP_STAGE_CHAINS) QT_QPA_PLATFORM=offscreen

BUDGET_TARGET ?= 2
PLATFORM_FILES = $(TOP_PLATFORM)/setRC.tcl $(TOP_PLATFORM)/rcx_patterns.rules

# The flops' and clock gates' views with the clock gates' clock arc free of its enable condition, as sign-off
# reads them. With the condition, a clock gate whose test enable is held at 1 passes no rising edge in the
# timer, and the shift mode loses every gated register.
SEQ_LIB_DIR := build/liberty
SEQ_LIBS := $(foreach vt,R L SL,$(foreach corner,SS TT FF,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(SEQ_LIB_DIR)/%.lib: $(TOP_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '{ if (previous ~ /timing_type : combinational_fall;/ && $$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) \
		sub(/when.*/, ""); print; previous = $$0 }' $< > $@

REFERENCE_ENV = PLATFORM_DIR=$(TOP_PLATFORM) STAGE_LEF=$(TOP_STAGE_LEF) STAGE_VIEWS=$(dir $(TOP_STAGE_LEF)) \
	SEQ_LIB_DIR=$(SEQ_LIB_DIR) TOP_SDC=$(TOP_SDC) OPENROAD="$(OPENROAD)"
REFERENCE_INPUTS = scripts/flat/top_references.sh scripts/flat/top_references.tcl $(TOP_STAGE_LEF) \
	$(patsubst %,$(dir $(TOP_STAGE_LEF))adf_stage_%.lib,slow typical fast) $(TOP_SDC) $(PLATFORM_FILES) $(SEQ_LIBS)

# run one step on the database of the step before
# The database is removed first and must be written again, because the layout tool can end a failed script
# with status 0.
define top_step
$(TOP_DIR)/$(1).odb: flow/top/$(1).tcl $(2) $(TOP_COMMON)
	@mkdir -p $(TOP_DIR)
	@echo "top $(1)"
	@rm -f $$@
	@$(TOP_ENV) $(PNR) flow/top/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 && test -f $$@ \
		|| (tail -30 $(TOP_DIR)/$(1).log; false)
endef

# draw a step from its DEF
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb scripts/top_picture.tcl $(TOP_STAGE_LEF)
	@$(TOP_ENV) DEF=$(TOP_DIR)/$*.def PNG=$(abspath $@) $(OPENROAD) -exit -no_init scripts/top_picture.tcl \
		> $(TOP_DIR)/$*.picture.log 2>&1 || (tail -5 $(TOP_DIR)/$*.picture.log; false)

$(eval $(call top_step,1_floorplan,$(TOP_NETLIST) $(TOP_STAGE_LEF)))
$(eval $(call top_step,2_partitions,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_step,3_pins,$(TOP_DIR)/2_partitions.odb))
$(eval $(call top_step,4_grid,$(TOP_DIR)/3_pins.odb flow/top/edge_straps.tcl))
$(eval $(call top_step,5_taps,$(TOP_DIR)/4_grid.odb))
$(eval $(call top_step,6_scan_swap,$(TOP_DIR)/5_taps.odb flow/common/scan.tcl))
$(eval $(call top_step,7_stations,$(TOP_DIR)/6_scan_swap.odb $(TOP_SDC)))
$(eval $(call top_step,8_place,$(TOP_DIR)/7_stations.odb $(TOP_SDC) scripts/top_port_slack.tcl))
$(eval $(call top_step,9_scan_stitch,$(TOP_DIR)/8_place.odb $(TOP_SDC) $(TOP_STAGE_CHAINS) flow/common/scan.tcl scripts/top_port_slack.tcl))
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/9_scan_stitch.odb

.PHONY: top-floorplan top-place
TOP_STEPS = 1_floorplan 2_partitions 3_pins 4_grid 5_taps 6_scan_swap 7_stations 8_place 9_scan_stitch
top-floorplan: $(patsubst %,$(TOP_DIR)/%.png,$(wordlist 1,4,$(TOP_STEPS)))
top-place: $(patsubst %,$(TOP_DIR)/%.png,$(TOP_STEPS))

# hold the top to its floorplan: channels, orientations, pin sides and layers, routing and supply layers
TOP_CHECK_DEF ?= $(TOP_DIR)/9_scan_stitch.def
top_check = $(TOP_ENV) DEF=$(1) $(OPENROAD) -exit -no_init scripts/top_check_floorplan.tcl

.PHONY: top-check top-check-cases
top-check: $(TOP_DIR)/9_scan_stitch.odb $(TOP_STAGE_LEF)
	@$(call top_check,$(TOP_CHECK_DEF)) > $(TOP_DIR)/check.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)|checks failed' $(TOP_DIR)/check.log; exit $$status

# run the check on a bad floorplan and require it to fail on exactly those faults
top-check-cases: $(TOP_DIR)/4_grid.odb $(TOP_STAGE_LEF)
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

# Top flow from the clock tree on
TOP_CLOCK_SCRIPTS = scripts/clock/arrivals.tcl scripts/top_port_slack.tcl
TOP_REPORTS = flow/common/reports.tcl $(TOP_CLOCK_SCRIPTS)
$(eval $(call top_step,10_cts,$(TOP_DIR)/9_scan_stitch.odb $(TOP_SDC) $(TOP_STAGE_FAST_LIB) $(TOP_STAGE_LATENCY) $(TOP_REPORTS) \
	flow/top/budgets.tcl scripts/flat/outside.tcl scripts/flat/port_paths.tcl $(TOP_STAGE_SDC)))

.PHONY: top-cts top-groute
top-cts: $(TOP_DIR)/10_cts.png
$(eval $(call top_step,11_groute,$(TOP_DIR)/10_cts.odb $(TOP_SDC) $(TOP_STAGE_FAST_LIB) $(TOP_REPORTS)))
top-groute: $(TOP_DIR)/11_groute.png
$(eval $(call top_step,12_route,$(TOP_DIR)/11_groute.odb $(TOP_SDC) $(TOP_STAGE_FAST_LIB) $(TOP_STAGE_LATENCY) $(TOP_REPORTS) \
	flow/top/branch_trim.tcl flow/top/budgets.tcl scripts/flat/outside.tcl))

# fill, check and write the final layout, netlist and parasitics
$(TOP_DIR)/final.odb: flow/top/13_final.tcl $(TOP_DIR)/12_eco.odb $(TOP_SDC) $(TOP_STAGE_FAST_LIB) $(TOP_REPORTS) $(TOP_COMMON)
	@echo "top 13_final"
	@rm -f $@
	@$(TOP_ENV) $(PNR) flow/top/13_final.tcl > $(TOP_DIR)/13_final.log 2>&1 && test -f $@ \
		|| (tail -30 $(TOP_DIR)/13_final.log; false)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# stream the top with the partition's layout
KLAYOUT ?= klayout
$(TOP_DIR)/final.gds: flow/top/14_gds.py flow/common/stream.py $(TOP_DIR)/final.odb $(TOP_STAGE_GDS) $(TOP_STAGE_LEF)
	@echo "top 14_gds"
	@rm -f $@
	@$(TOP_ENV) STAGE_GDS=$(TOP_STAGE_GDS) $(KLAYOUT) -zz -r flow/top/14_gds.py > $(TOP_DIR)/14_gds.log 2>&1 && test -f $@ \
		|| (tail -10 $(TOP_DIR)/14_gds.log; false)

.PHONY: top-route top-final
top-route: $(TOP_DIR)/12_route.png
top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

# Flat timing across the top and its partition copies, and the clock of both levels
FLAT_DIR ?= build/flat
TOP_STAGE_NETLIST ?= build/stage_eco/final.v
TOP_STAGE_SPEF ?= build/views_eco/adf_stage.spef
FLAT_INPUTS = $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_STAGE_NETLIST) $(TOP_STAGE_SPEF) $(TOP_SDC) $(TOP_STAGE_SDC) \
	scripts/flat/flat_design.tcl scripts/flat/port_paths.tcl scripts/clock/arrivals.tcl $(SEQ_LIBS)
flat_env = PLATFORM_DIR=$(TOP_PLATFORM) SEQ_LIB_DIR=$(SEQ_LIB_DIR) TOP_NETLIST=$(TOP_DIR)/final.v STAGE_NETLIST=$(TOP_STAGE_NETLIST) \
	TOP_SPEF=$(1) STAGE_SPEF=$(TOP_STAGE_SPEF) TOP_SDC=$(2) STAGE_SDC=$(TOP_STAGE_SDC)

# A run passes only on its own PASS line, because the layout tool can end a failed script with status 0.
define flat_run
	$(call flat_env,$(2),$(3)) ADF_MODE=$(4) $(PNR) scripts/flat/flat_timing.tcl > $(1) 2>&1; \
	grep -E '^(flat |copy |partition copy|flat timing:)|^u_stage[0-7] ' $(1); \
	grep -q '^flat timing: PASS' $(1)
endef

define clock_run
	$(call flat_env,$(2),$(TOP_SDC)) $(PNR) scripts/clock/clock_report.tcl > $(1) 2>&1; \
	sed -n '/^clock insertion and skew/,$$p' $(1); \
	grep -q '^clock report: PASS' $(1)
endef

.PHONY: flat-timing flat-timing-cases top-clock-report top-clock-report-cases
flat-timing: $(FLAT_INPUTS) scripts/flat/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in func shift; do \
		echo "flat timing: mode $$mode"; \
		$(call flat_run,$(FLAT_DIR)/$$mode.log,$(TOP_DIR)/final.spef,$(TOP_SDC),$$mode) || status=1; \
	done; exit $$status

top-clock-report: $(FLAT_INPUTS) scripts/clock/clock_report.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "clock report: clk at both levels"
	@$(call clock_run,$(FLAT_DIR)/clock.log,$(TOP_DIR)/final.spef)

# run each on a bad input and require it to fail for that reason
flat-timing-cases: $(FLAT_INPUTS) scripts/flat/flat_timing.tcl tests/cases/flat_period_tight.sed
	@mkdir -p $(FLAT_DIR)/cases
	@sed -f tests/cases/flat_period_tight.sed $(TOP_SDC) > $(FLAT_DIR)/cases/flat_period_tight.sdc
	@echo "case flat_period_tight: expecting FAIL on negative setup slack"
	@if $(call flat_run,$(FLAT_DIR)/cases/flat_period_tight.log,$(TOP_DIR)/final.spef,$(FLAT_DIR)/cases/flat_period_tight.sdc,func); then \
		echo "case flat_period_tight: the check did not fail"; exit 1; \
	elif grep -q '^flat timing: FAIL' $(FLAT_DIR)/cases/flat_period_tight.log; then \
		echo "case flat_period_tight: failed as it must"; \
	else echo "case flat_period_tight: the run did not finish"; exit 1; fi

top-clock-report-cases: $(FLAT_INPUTS) scripts/clock/clock_report.tcl tests/cases/clock_trunk_resistive.awk
	@mkdir -p $(FLAT_DIR)/cases
	@awk -f tests/cases/clock_trunk_resistive.awk $(TOP_DIR)/final.spef > $(FLAT_DIR)/cases/clock_trunk_resistive.spef
	@echo "case clock_trunk_resistive: expecting FAIL on the top insertion"
	@if $(call clock_run,$(FLAT_DIR)/cases/clock_trunk_resistive.log,$(FLAT_DIR)/cases/clock_trunk_resistive.spef); then \
		echo "case clock_trunk_resistive: the check did not fail"; exit 1; \
	elif grep -q 'top clk port to any register .*MISSED' $(FLAT_DIR)/cases/clock_trunk_resistive.log; then \
		echo "case clock_trunk_resistive: failed as it must"; \
	else echo "case clock_trunk_resistive: the run did not finish"; exit 1; fi

# largest and smallest outside delays of every partition copy by port group, for the rebudget
.PHONY: flat-rebudget
flat-rebudget: $(FLAT_INPUTS) scripts/flat/outside_delays.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "outside delays: every copy, setup at the slow corner and hold at the fast"
	@$(call flat_env,$(TOP_DIR)/final.spef,$(TOP_SDC)) FLAT_DIR=$(FLAT_DIR) $(PNR) scripts/flat/outside_delays.tcl \
		> $(FLAT_DIR)/outside_delays.log 2>&1; \
		sed -n '/^largest outside delay by port group/,/^wrote/p' $(FLAT_DIR)/outside_delays.log; \
		grep '^budget margins:' $(FLAT_DIR)/outside_delays.log; \
		grep -q '^outside delays: done' $(FLAT_DIR)/outside_delays.log && \
		grep -q '^budget margins: PASS' $(FLAT_DIR)/outside_delays.log

# picture of the merged stream, with the partitions' contents
PYTHON_EXE ?= python3
.PHONY: top-stream-picture
top-stream-picture: $(TOP_DIR)/final_stream.png
$(TOP_DIR)/final_stream.png: $(TOP_DIR)/final.gds scripts/top_gds_picture.py
	$(PYTHON_EXE) scripts/top_gds_picture.py $< $(TOP_PLATFORM)/KLayout/asap7.lyp $@ 300

# Budget rounds on the routed top. Each round finishes the layout as it stands, lists in flat timing (the
# top with the partition under every copy) the changes that bring each copy's outside delays within the
# partition's budgets, and pads the top registers whose input-port hold at FF is under the flow's hold
# margin, applies them to the routed database and routes the touched nets again. The rounds end when a
# round lists no change, or after TOP_ECO_ROUNDS; the final step and make flat-rebudget judge the result.
TOP_ECO_ROUNDS ?= 3
TOP_ECO_PAD_FF ?= 11
TOP_ECO_PAD_SS ?= 32
TOP_ECO_MARGIN ?= 2
# the hold margin of the flow's own repair (settings, hold_margin), kept on the top's input ports
TOP_ECO_PORT_HOLD_MARGIN ?= 8
$(TOP_DIR)/12_eco.odb: $(TOP_DIR)/12_route.odb scripts/top_budget_rounds.sh scripts/flat/budget_eco.tcl \
		scripts/flat/port_hold.tcl \
		scripts/flat/held_references.tcl $(REFERENCE_INPUTS) \
		flow/top/budget_eco.tcl flow/top/budgets.tcl flow/top/13_final.tcl scripts/flat/outside.tcl \
		scripts/flat/flat_design.tcl $(TOP_STAGE_NETLIST) $(TOP_STAGE_SPEF) $(TOP_STAGE_SDC) $(TOP_SDC) \
		$(TOP_STAGE_FAST_LIB) $(TOP_REPORTS) $(TOP_COMMON)
	@echo "top 12_eco"
	@rm -f $@
	@$(TOP_ENV) $(call flat_env,,$(TOP_SDC)) $(REFERENCE_ENV) PNR="$(PNR)" TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
		BUDGET_PAD_FF=$(TOP_ECO_PAD_FF) BUDGET_PAD_SS=$(TOP_ECO_PAD_SS) BUDGET_MARGIN=$(TOP_ECO_MARGIN) \
		PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) bash scripts/top_budget_rounds.sh > $(TOP_DIR)/12_eco.log 2>&1 && test -f $@ \
		|| (tail -30 $(TOP_DIR)/12_eco.log; false)
	@grep '^budget rounds:' $(TOP_DIR)/12_eco.log

# Budget margins of the tree step's database under the top's own clk reference and under the register nearest
# the mean on the other half of the trunk, on placement parasitics
TREE_MARGIN_DIR = $(TOP_DIR)/margins
.PHONY: top-tree-margins
top-tree-margins: $(TOP_DIR)/10_cts.odb flow/top/budget_margins.tcl flow/top/budgets.tcl $(TOP_STAGE_LATENCY)
	@mkdir -p $(TREE_MARGIN_DIR)
	@$(TOP_ENV) MARGIN_DB=$(TOP_DIR)/10_cts.odb MARGIN_REPORT=$(TREE_MARGIN_DIR)/own.log $(PNR) flow/top/budget_margins.tcl \
		> $(TREE_MARGIN_DIR)/own.log 2>&1 && grep -q '^budget margins: done' $(TREE_MARGIN_DIR)/own.log \
		|| (tail -20 $(TREE_MARGIN_DIR)/own.log; false)
	@far=$$(sed -n 's/^far half reference: //p' $(TREE_MARGIN_DIR)/own.log); \
	$(TOP_ENV) MARGIN_DB=$(TOP_DIR)/10_cts.odb MARGIN_REPORT=$(TREE_MARGIN_DIR)/far.log CLK_REFERENCE="$$far" \
		$(PNR) flow/top/budget_margins.tcl > $(TREE_MARGIN_DIR)/far.log 2>&1 \
		&& grep -q '^budget margins: done' $(TREE_MARGIN_DIR)/far.log || (tail -20 $(TREE_MARGIN_DIR)/far.log; false)
	@grep -h '^reference\|^clk reference\|^budget margins (' $(TREE_MARGIN_DIR)/own.log $(TREE_MARGIN_DIR)/far.log
