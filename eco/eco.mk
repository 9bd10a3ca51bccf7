# Die-edge M9 strap ECO on the released top

ECO_DIR ?= build/top_eco
ECO_START ?= $(TOP_DIR)/final.odb

# The top after the ECO holds the partition after the code 31 ECO: its stream, abstract, netlist and parasitics.
STAGE_ECO_DIR ?= build/stage_eco
STAGE_ECO_VIEWS ?= build/views_eco
ECO_STAGE_GDS := $(STAGE_ECO_DIR)/final.gds
ECO_STAGE_LEF := $(STAGE_ECO_VIEWS)/adf_stage.lef
ECO_STAGE_NETLIST := $(STAGE_ECO_DIR)/final.v
ECO_STAGE_SPEF := $(STAGE_ECO_VIEWS)/adf_stage.spef

# redraw the edge straps on the routed top
$(ECO_DIR)/final.odb: eco/edge_straps.tcl $(ECO_START) $(TOP_DIR)/final.v $(TOP_STAGE_FAST_LIB) $(TOP_COMMON)
	@mkdir -p $(ECO_DIR)
	@echo "top eco: edge straps"
	@rm -f $@
	@$(TOP_ENV) START_DB=$(ECO_START) ECO_DIR=$(ECO_DIR) $(PNR) eco/edge_straps.tcl > $(ECO_DIR)/edge_straps.log 2>&1 \
		&& test -f $@ && grep -q '^edge straps: done' $(ECO_DIR)/edge_straps.log \
		|| (tail -30 $(ECO_DIR)/edge_straps.log; false)
	@grep '^edge straps:' $(ECO_DIR)/edge_straps.log
	@cmp -s $(ECO_DIR)/final.v $(TOP_DIR)/final.v || (echo "top eco: the netlist differs from the released one"; \
		rm -f $@; false)
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

# stream the changed top with the layout of the partition after its ECO
$(ECO_DIR)/final.gds: flow/top/14_gds.py flow/common/stream.py $(ECO_DIR)/final.odb $(ECO_STAGE_GDS) $(ECO_STAGE_LEF)
	@echo "top eco: stream"
	@rm -f $@
	@$(TOP_ENV) TOP_DIR=$(ECO_DIR) STAGE_GDS=$(ECO_STAGE_GDS) STAGE_LEF=$(ECO_STAGE_LEF) $(KLAYOUT) -zz -r flow/top/14_gds.py \
		> $(ECO_DIR)/stream.log 2>&1 && test -f $@ || (tail -10 $(ECO_DIR)/stream.log; false)

# draw the west and east edges of the released and the changed stream
ECO_PICTURES := $(foreach side,west east,$(ECO_DIR)/edge_$(side).png)
$(ECO_DIR)/edge_%.png: eco/edge_picture.py $(ECO_DIR)/final.gds $(TOP_DIR)/final.gds
	$(PYTHON_EXE) eco/edge_picture.py $* $(TOP_DIR)/final.gds $(ECO_DIR)/final.gds $(TOP_PLATFORM)/KLayout/asap7.lyp $@

.PHONY: top-eco
top-eco: $(ECO_DIR)/final.gds $(ECO_PICTURES)

# Flat timing, budget margins and the clock of both levels on the changed top's parasitics, with the
# partition after its ECO in every copy
# The top's netlist is the released one (the strap ECO holds it unchanged), so only its parasitics differ.
ECO_FLAT_DIR ?= $(ECO_DIR)/flat
ECO_FLAT_INPUTS = $(ECO_DIR)/final.odb $(ECO_STAGE_NETLIST) $(ECO_STAGE_SPEF) \
	$(filter-out $(TOP_DIR)/final.odb $(TOP_STAGE_NETLIST) $(TOP_STAGE_SPEF),$(FLAT_INPUTS))
eco-flat-timing eco-flat-rebudget eco-flat-rebudget-pinned eco-clock-report: TOP_STAGE_NETLIST = $(ECO_STAGE_NETLIST)
eco-flat-timing eco-flat-rebudget eco-flat-rebudget-pinned eco-clock-report: TOP_STAGE_SPEF = $(ECO_STAGE_SPEF)

.PHONY: eco-flat-timing eco-flat-rebudget eco-clock-report
eco-flat-timing: $(ECO_FLAT_INPUTS) scripts/flat/flat_timing.tcl
	@mkdir -p $(ECO_FLAT_DIR)
	@status=0; for mode in func shift; do \
		echo "flat timing after the ECO: mode $$mode"; \
		$(call flat_run,$(ECO_FLAT_DIR)/$$mode.log,$(ECO_DIR)/final.spef,$(TOP_SDC),$$mode) || status=1; \
	done; exit $$status

eco-flat-rebudget: $(ECO_FLAT_INPUTS) scripts/flat/outside_delays.tcl
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "outside delays after the ECO: every copy, setup at the slow corner and hold at the fast"
	@$(call flat_env,$(ECO_DIR)/final.spef,$(TOP_SDC)) FLAT_DIR=$(ECO_FLAT_DIR) $(PNR) scripts/flat/outside_delays.tcl \
		> $(ECO_FLAT_DIR)/outside_delays.log 2>&1; \
		sed -n '/^largest outside delay by port group/,/^wrote/p' $(ECO_FLAT_DIR)/outside_delays.log; \
		grep '^budget margins:' $(ECO_FLAT_DIR)/outside_delays.log; \
		grep -q '^outside delays: done' $(ECO_FLAT_DIR)/outside_delays.log && \
		grep -q '^budget margins: PASS' $(ECO_FLAT_DIR)/outside_delays.log

eco-clock-report: $(ECO_FLAT_INPUTS) scripts/clock/clock_report.tcl
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "clock report after the ECO: clk at both levels"
	@$(call clock_run,$(ECO_FLAT_DIR)/clock.log,$(ECO_DIR)/final.spef)

# Budget margins after the ECO with the top's clk reference held at the register that the released flat
# design gives it. The top's constraints take the register whose clock is nearest the mean of every register,
# and the copies' registers count in that mean, so a shift of half a picosecond in the partition picks another
# register, whose common clock path with each copy differs by up to 13 ps. This report shows the margins
# that the ECO leaves under the released choice. It judges nothing.
ECO_PINNED_DIR ?= $(ECO_DIR)/flat_pinned
ECO_CORE_REFERENCE ?= u_stage4/u_profile_table.profile\\[1\\].field\\[11\\].select\\[1\\]$$_DFFE_PP_/CLK
.PHONY: eco-flat-rebudget-pinned
eco-flat-rebudget-pinned: $(ECO_FLAT_INPUTS) scripts/flat/outside_delays.tcl $(TOP_SDC)
	@mkdir -p $(ECO_PINNED_DIR)
	@sed 's|^set core \[at_mean_arrival clk\]$$|set core [list -clock clk -reference_pin [get_pins {$(ECO_CORE_REFERENCE)}]]|' \
		$(TOP_SDC) > $(ECO_PINNED_DIR)/adf_top.sdc
	@grep -q '^set core \[list -clock clk -reference_pin' $(ECO_PINNED_DIR)/adf_top.sdc \
		|| (echo "eco pinned: the top's clk reference line was not found"; false)
	@echo 'outside delays after the ECO with the clk reference at $(ECO_CORE_REFERENCE)'
	@$(call flat_env,$(ECO_DIR)/final.spef,$(ECO_PINNED_DIR)/adf_top.sdc) FLAT_DIR=$(ECO_PINNED_DIR) $(PNR) \
		scripts/flat/outside_delays.tcl > $(ECO_PINNED_DIR)/outside_delays.log 2>&1; \
		sed -n '/^budget margin against/,/^partition copy/p' $(ECO_PINNED_DIR)/outside_delays.log; \
		grep '^budget margins:' $(ECO_PINNED_DIR)/outside_delays.log; \
		grep -q '^outside delays: done' $(ECO_PINNED_DIR)/outside_delays.log
