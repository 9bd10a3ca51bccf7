# Timing ECO on the routed top after its strap ECO, and the budget gate of every copy

TIMING_DIR ?= build/top_timing
TIMING_START ?= $(ECO_DIR)/final.odb
BUDGET_TARGET ?= 2
PLATFORM_FILES = $(TOP_PLATFORM)/setRC.tcl $(TOP_PLATFORM)/rcx_patterns.rules

# Clock references of the top's port budgets, as the top's own sign-off takes them: one session for each
# mode and corner, with the partition's views and the top's wires extracted afresh.
# The sessions run in OpenROAD itself. The layout tool lacks OpenSTA's inner commands, so the constraints'
# mean-arrival procedure takes its public-command branch there, which rounds each arrival to a femtosecond and picks
# another register among those that tie.
# The flops' and clock gates' views with the clock gates' clock arc free of its enable condition, as sign-off
# reads them. With the condition, a clock gate whose test enable is held at 1 passes no rising edge in the
# timer, and the shift mode loses every gated register.
SEQ_LIB_DIR := build/liberty
SEQ_LIBS := $(foreach vt,R L SL,$(foreach corner,SS TT FF,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
$(SEQ_LIB_DIR)/%.lib: $(TOP_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '{ if (previous ~ /timing_type : combinational_fall;/ && $$0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/) \
		sub(/when.*/, ""); print; previous = $$0 }' $< > $@

REFERENCE_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode).$(corner)))
define top_references
$(1)/references.txt: scripts/flat/top_references.tcl $(2) $(STAGE_ECO_VIEWS)/adf_stage.lef \
		$(patsubst %,$(STAGE_ECO_VIEWS)/adf_stage_%.lib,slow typical fast) $(TOP_SDC) $(PLATFORM_FILES) $(SEQ_LIBS)
	@mkdir -p $(1)/references
	@echo "top references: $(2)"
	@rm -f $$@
	@for session in $(REFERENCE_SESSIONS); do \
		PLATFORM_DIR=$(TOP_PLATFORM) STAGE_LEF=$(STAGE_ECO_VIEWS)/adf_stage.lef STAGE_VIEWS=$(STAGE_ECO_VIEWS) SEQ_LIB_DIR=$(SEQ_LIB_DIR) \
		REFERENCE_MODE=$$$${session%.*} REFERENCE_CORNER=$$$${session#*.} TOP_DEF=$(2) TOP_SDC=$(TOP_SDC) \
		REFERENCE_SPEF=$(1)/references/$$$$session.spef REFERENCE_OUT=$(1)/references/$$$$session.txt \
		$$(OPENROAD) -exit -no_init scripts/flat/top_references.tcl > $(1)/references/$$$$session.log 2>&1 & \
	done; wait
	@for session in $(REFERENCE_SESSIONS); do \
		grep -q '^top references: done' $(1)/references/$$$$session.log \
			|| { tail -5 $(1)/references/$$$$session.log; echo "top references: $$$$session did not finish"; exit 1; }; \
		cat $(1)/references/$$$$session.txt >> $$@.part; \
	done
	@rm -f $(1)/references/*.spef
	@mv $$@.part $$@
	@cat $$@
endef
$(eval $(call top_references,$(ECO_DIR),$(ECO_DIR)/final.def))
$(eval $(call top_references,$(TIMING_DIR),$(TIMING_DIR)/final.def))

# Budget margins of every copy: one flat session for each mode and corner, setup at SS and hold at FF,
# each with that corner's references. Arguments: folder, top netlist, top parasitics, reference file.
BUDGET_SESSIONS := func.ss func.ff shift.ss shift.ff
BUDGET_SCRIPTS := scripts/flat/outside_delays.tcl scripts/flat/outside.tcl scripts/flat/flat_design.tcl \
	scripts/flat/port_paths.tcl scripts/flat/budget_gate.tcl $(SEQ_LIBS)
define budget_sessions
	mkdir -p $(1); \
	for session in $(BUDGET_SESSIONS); do \
		PLATFORM_DIR=$(TOP_PLATFORM) TOP_NETLIST=$(2) STAGE_NETLIST=$(ECO_STAGE_NETLIST) TOP_SPEF=$(3) \
		STAGE_SPEF=$(ECO_STAGE_SPEF) TOP_SDC=$(TOP_SDC) STAGE_SDC=$(TOP_STAGE_SDC) FLAT_DIR=$(1) SEQ_LIB_DIR=$(SEQ_LIB_DIR) \
		FLAT_CORNER=$${session#*.} FLAT_REFERENCES=$(4) ADF_MODE=$${session%.*} \
		$(PNR) scripts/flat/outside_delays.tcl > $(1)/$$session.log 2>&1 & \
	done; wait; \
	for session in $(BUDGET_SESSIONS); do \
		grep -q '^outside delays: done' $(1)/$$session.log \
			|| { grep -m3 -i 'error' $(1)/$$session.log; echo "budget sessions: $$session did not finish"; exit 1; }; \
	done
endef
budget_margins = $(foreach session,$(BUDGET_SESSIONS),$(1)/margins_$(subst .,_,$(session)).tsv)
pin_margins = $(foreach session,$(BUDGET_SESSIONS),$(1)/pin_margins_$(subst .,_,$(session)).tsv)

# Budget gate of the top after the timing ECO, with the partition after its code 31 ECO in every copy
.PHONY: top-timing-gate top-timing-before top-timing-references-report top-timing-references-cases
top-timing-gate: $(TIMING_DIR)/final.v $(TIMING_DIR)/final.spef $(TIMING_DIR)/references.txt $(ECO_FLAT_INPUTS) $(BUDGET_SCRIPTS)
	@echo "budget gate: the top after its timing ECO, under the top's own references"
	@$(call budget_sessions,$(TIMING_DIR)/gate,$(TIMING_DIR)/final.v,$(TIMING_DIR)/final.spef,$(TIMING_DIR)/references.txt)
	@tclsh scripts/flat/budget_gate.tcl $(BUDGET_TARGET) "top after the timing ECO" \
		$(call budget_margins,$(TIMING_DIR)/gate) > $(TIMING_DIR)/gate/budget_gate.log; status=$$?; \
		cat $(TIMING_DIR)/gate/budget_gate.log; exit $$status

# the same margins on the top as released in 1.2, which the ECO starts from
top-timing-before: $(ECO_DIR)/references.txt $(ECO_FLAT_INPUTS) $(BUDGET_SCRIPTS)
	@echo "budget margins: the top after its strap ECO, under the top's own references"
	@$(call budget_sessions,$(ECO_DIR)/budget,$(ECO_DIR)/final.v,$(ECO_DIR)/final.spef,$(ECO_DIR)/references.txt)
	@tclsh scripts/flat/budget_gate.tcl $(BUDGET_TARGET) "top after the strap ECO" \
		$(call budget_margins,$(ECO_DIR)/budget) > $(ECO_DIR)/budget/budget_gate.log; \
		cat $(ECO_DIR)/budget/budget_gate.log

# The flat picks of release 1.1 and 1.2: the register that the top's constraints take in the flat design,
# the copies' registers included, with both corners loaded as the earlier checks did
PICKS_SCRIPTS := scripts/flat/flat_picks.tcl scripts/flat/flat_design.tcl
$(FLAT_DIR)/picks.txt: $(FLAT_INPUTS) $(PICKS_SCRIPTS)
	@mkdir -p $(@D)
	@$(call flat_env,$(TOP_DIR)/final.spef,$(TOP_SDC)) FLAT_DIR=$(@D) PICKS_OUT=$@.part $(PNR) scripts/flat/flat_picks.tcl \
		> $(@D)/picks.log 2>&1; grep -q '^flat picks: done' $(@D)/picks.log || (tail -5 $(@D)/picks.log; false)
	@mv $@.part $@
$(ECO_FLAT_DIR)/picks.txt: $(ECO_FLAT_INPUTS) $(PICKS_SCRIPTS)
	@mkdir -p $(@D)
	@$(call flat_env,$(ECO_DIR)/final.spef,$(TOP_SDC)) TOP_NETLIST=$(ECO_DIR)/final.v STAGE_NETLIST=$(ECO_STAGE_NETLIST) \
		STAGE_SPEF=$(ECO_STAGE_SPEF) FLAT_DIR=$(@D) PICKS_OUT=$@.part $(PNR) scripts/flat/flat_picks.tcl \
		> $(@D)/picks.log 2>&1; grep -q '^flat picks: done' $(@D)/picks.log || (tail -5 $(@D)/picks.log; false)
	@mv $@.part $@

# For the record only: the margins after the timing ECO under the flat picks of release 1.1 and 1.2
top-timing-references-report: $(FLAT_DIR)/picks.txt $(ECO_FLAT_DIR)/picks.txt $(TIMING_DIR)/final.v $(TIMING_DIR)/final.spef \
		$(ECO_FLAT_INPUTS) $(BUDGET_SCRIPTS)
	@for release in 1.1 1.2; do \
		picks=$$([ $$release = 1.1 ] && echo $(FLAT_DIR)/picks.txt || echo $(ECO_FLAT_DIR)/picks.txt); \
		echo "budget margins under the flat pick of release $$release"; \
		$(call budget_sessions,$(TIMING_DIR)/pick_$$release,$(TIMING_DIR)/final.v,$(TIMING_DIR)/final.spef,$$picks); \
		tclsh scripts/flat/budget_gate.tcl $(BUDGET_TARGET) "flat pick of release $$release, for the record" \
			$(call budget_margins,$(TIMING_DIR)/pick_$$release) | tee $(TIMING_DIR)/pick_$$release/budget_gate.log; \
	done; exit 0

# run the judged sessions on bad reference files and require each to stop with the error that names it
REFERENCE_CASES := references_missing references_no_entry references_unknown_register
top-timing-references-cases: $(ECO_DIR)/references.txt $(ECO_FLAT_INPUTS) $(BUDGET_SCRIPTS) \
		tests/cases/references_no_entry.sed tests/cases/references_unknown_register.sed
	@mkdir -p $(TIMING_DIR)/cases
	@rm -f $(TIMING_DIR)/cases/references_missing.txt
	@sed -f tests/cases/references_no_entry.sed $(ECO_DIR)/references.txt > $(TIMING_DIR)/cases/references_no_entry.txt
	@sed -f tests/cases/references_unknown_register.sed $(ECO_DIR)/references.txt \
		> $(TIMING_DIR)/cases/references_unknown_register.txt
	@status=0; for case in $(REFERENCE_CASES); do \
		expect=$$(case $$case in references_missing) echo 'does not exist';; \
			references_no_entry) echo 'has no reg_clk reference for mode func at corner FF';; \
			*) echo 'is not a pin of the design';; esac); \
		echo "case $$case: expecting the error '$$expect'"; \
		PLATFORM_DIR=$(TOP_PLATFORM) TOP_NETLIST=$(ECO_DIR)/final.v STAGE_NETLIST=$(ECO_STAGE_NETLIST) \
		TOP_SPEF=$(ECO_DIR)/final.spef STAGE_SPEF=$(ECO_STAGE_SPEF) TOP_SDC=$(TOP_SDC) STAGE_SDC=$(TOP_STAGE_SDC) \
		FLAT_DIR=$(TIMING_DIR)/cases FLAT_CORNER=ff FLAT_REFERENCES=$(TIMING_DIR)/cases/$$case.txt ADF_MODE=func SEQ_LIB_DIR=$(SEQ_LIB_DIR) \
		$(PNR) scripts/flat/outside_delays.tcl > $(TIMING_DIR)/cases/$$case.log 2>&1; \
		if grep -q '^outside delays: done' $(TIMING_DIR)/cases/$$case.log; then \
			echo "case $$case: the check did not stop"; status=1; \
		elif grep -q "flat references: .*$$expect" $(TIMING_DIR)/cases/$$case.log; then \
			grep -m1 'flat references: .*'"$$expect" $(TIMING_DIR)/cases/$$case.log; \
			echo "case $$case: stopped as it must"; \
		else echo "case $$case: stopped for another reason"; status=1; fi; \
	done; exit $$status

# Trial sessions of a round. Arguments: output prefix, pins that also try a delay cell, plan folder, start folder.
define budget_trials
	for session in $(TRIAL_SESSIONS); do \
		PLATFORM_DIR=$(TOP_PLATFORM) TOP_NETLIST=$(4)/final.v STAGE_NETLIST=$(ECO_STAGE_NETLIST) \
		TOP_SPEF=$(4)/final.spef STAGE_SPEF=$(ECO_STAGE_SPEF) TOP_SDC=$(TOP_SDC) STAGE_SDC=$(TOP_STAGE_SDC) \
		FLAT_DIR=$(3) FLAT_CORNER=$${session#*.} FLAT_REFERENCES=$(4)/references.txt SEQ_LIB_DIR=$(SEQ_LIB_DIR) \
		ADF_MODE=$${session%.*} TRIAL_PINS=$(if $(2),$(2),$(3)/short_pins.txt) TRIAL_PADS=$(2) \
		TRIAL_OUT=$(1)_$$session.tsv $(PNR) scripts/flat/budget_trials.tcl > $(1)_$$session.log 2>&1 & \
	done; wait; \
	for session in $(TRIAL_SESSIONS); do \
		grep -q '^budget trials: done' $(1)_$$session.log \
			|| { grep -m3 -i error $(1)_$$session.log; echo "trials: $$session did not finish"; exit 1; }; \
	done
endef

# short pins of a round's start under its own references. Arguments: plan folder, start folder.
define round_short_pins
	$(call budget_sessions,$(1),$(2)/final.v,$(2)/final.spef,$(2)/references.txt); \
	tclsh scripts/flat/short_pins.tcl $(BUDGET_TARGET) $(1)/short_pins.txt $(call pin_margins,$(1))
endef

# Two rounds, each planned from flat timing of its start under that layout's own references. The first
# swaps cells in their footprints and puts delay cells in front of the short inputs that no swap serves.
# Its new cells and wires move the top's references, so the second plans again under the references of
# the first's layout, with swaps alone: they keep every wire, and with it the references.
TRIAL_SESSIONS := func.ss func.ff shift.ff
TIMING_ROUND1 := $(TIMING_DIR)/round1
TRIAL_SCRIPTS := $(BUDGET_SCRIPTS) scripts/flat/budget_trials.tcl scripts/flat/budget_plan.tcl scripts/flat/short_pins.tcl
$(eval $(call top_references,$(TIMING_ROUND1),$(TIMING_ROUND1)/final.def))

$(TIMING_ROUND1)/plan/changes.txt: $(ECO_DIR)/references.txt $(ECO_FLAT_INPUTS) $(TRIAL_SCRIPTS)
	@echo "top timing eco: round 1 trials on the top after its strap ECO"
	@$(call round_short_pins,$(@D),$(ECO_DIR))
	@$(call budget_trials,$(@D)/swaps,,$(@D),$(ECO_DIR))
	@PAD_PINS_OUT=$(@D)/pad_pins.txt tclsh scripts/flat/budget_plan.tcl $(BUDGET_TARGET) $(@D)/swaps.txt \
		$(@D)/swaps_short.tsv $(foreach session,$(TRIAL_SESSIONS),$(@D)/swaps_$(session).tsv)
	@$(call budget_trials,$(@D)/pads,$(@D)/pad_pins.txt,$(@D),$(ECO_DIR))
	@tclsh scripts/flat/budget_plan.tcl $(BUDGET_TARGET) $@.part $(@D)/left_short.tsv \
		$(foreach session,$(TRIAL_SESSIONS),$(@D)/swaps_$(session).tsv $(@D)/pads_$(session).tsv)
	@mv $@.part $@

$(TIMING_DIR)/plan/changes.txt: $(TIMING_ROUND1)/references.txt $(TIMING_ROUND1)/final.v $(TIMING_ROUND1)/final.spef \
		$(ECO_FLAT_INPUTS) $(TRIAL_SCRIPTS)
	@echo "top timing eco: round 2 trials on the layout of round 1"
	@$(call round_short_pins,$(@D),$(TIMING_ROUND1))
	@$(call budget_trials,$(@D)/swaps,,$(@D),$(TIMING_ROUND1))
	@tclsh scripts/flat/budget_plan.tcl $(BUDGET_TARGET) $@.part $(@D)/left_short.tsv \
		$(foreach session,$(TRIAL_SESSIONS),$(@D)/swaps_$(session).tsv)
	@mv $@.part $@

# Swap the planned cells and add the delay cells, route their nets with every other net held, and finish the
# layout. Arguments: round folder, start database.
define timing_round
$(1)/1_swap.def: eco/top_timing_swap.tcl $(2) $(1)/plan/changes.txt flow/top/budgets.tcl $$(TOP_COMMON) $$(TOP_STAGE_FAST_LIB)
	@echo "top timing eco: swap in $(1)"
	@rm -f $$@
	@$$(TOP_ENV) START_DB=$(2) ECO_DIR=$(1) CHANGES=$(1)/plan/changes.txt \
		$$(PNR) eco/top_timing_swap.tcl > $(1)/swap.log 2>&1 && grep -q '^top timing eco: swap done' $(1)/swap.log \
		|| (tail -20 $(1)/swap.log; rm -f $$@; false)
	@grep '^top timing eco:' $(1)/swap.log

$(1)/12_eco.odb: eco/top_timing_route.tcl $(1)/1_swap.def $$(TOP_COMMON)
	@echo "top timing eco: route in $(1)"
	@rm -f $$@
	@$$(TOP_ENV) DEF=$(1)/1_swap.def FREE=$(1)/nets_changed.txt REPORT=$(1)/route_drc.rpt \
		OUTDEF=$(1)/2_route.def OUTDB=$$@ $$(PNR) eco/top_timing_route.tcl > $(1)/route.log 2>&1 \
		&& grep -q '^top timing eco: route done' $(1)/route.log || (tail -20 $(1)/route.log; rm -f $$@; false)
	@grep '^top timing eco:' $(1)/route.log
	@grep -q '^top timing eco: 0 routing violations' $(1)/route.log \
		&& grep -q '^top timing eco: 0 wiring faults' $(1)/route.log || (rm -f $$@; false)

$(1)/final.odb: flow/top/13_final.tcl $(1)/12_eco.odb $$(TOP_SDC) $$(TOP_STAGE_FAST_LIB) $$(TOP_REPORTS) $$(TOP_COMMON)
	@echo "top timing eco: final in $(1)"
	@rm -f $$@
	@$$(TOP_ENV) TOP_DIR=$(1) $$(PNR) flow/top/13_final.tcl > $(1)/13_final.log 2>&1 && test -f $$@ \
		|| (tail -30 $(1)/13_final.log; false)
$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb
endef
$(eval $(call timing_round,$(TIMING_ROUND1),$(TIMING_START)))
$(eval $(call timing_round,$(TIMING_DIR),$(TIMING_ROUND1)/final.odb))

# stream the top with the layout of the partition after its ECO
$(TIMING_DIR)/final.gds: flow/top/14_gds.py flow/common/stream.py $(TIMING_DIR)/final.odb $(ECO_STAGE_GDS) $(ECO_STAGE_LEF)
	@echo "top timing eco: stream"
	@rm -f $@
	@$(TOP_ENV) TOP_DIR=$(TIMING_DIR) STAGE_GDS=$(ECO_STAGE_GDS) STAGE_LEF=$(ECO_STAGE_LEF) $(KLAYOUT) -zz -r flow/top/14_gds.py \
		> $(TIMING_DIR)/stream.log 2>&1 && test -f $@ || (tail -10 $(TIMING_DIR)/stream.log; false)

.PHONY: top-timing
top-timing: $(TIMING_DIR)/final.gds

# Flat timing, the clock of both levels and scan shift on the top after its timing ECO
TIMING_FLAT_DIR ?= $(TIMING_DIR)/flat
timing-flat-timing timing-clock-report: TOP_DIR = $(TIMING_DIR)
timing-flat-timing timing-clock-report: TOP_STAGE_NETLIST = $(ECO_STAGE_NETLIST)
timing-flat-timing timing-clock-report: TOP_STAGE_SPEF = $(ECO_STAGE_SPEF)
.PHONY: timing-flat-timing timing-clock-report timing-scan-shift-top top-timing-references-match top-timing-checks
timing-flat-timing: $(TIMING_DIR)/final.v $(TIMING_DIR)/final.spef $(ECO_FLAT_INPUTS) scripts/flat/flat_timing.tcl
	@mkdir -p $(TIMING_FLAT_DIR)
	@status=0; for mode in func shift; do \
		echo "flat timing after the timing ECO: mode $$mode"; \
		$(call flat_run,$(TIMING_FLAT_DIR)/$$mode.log,$(TIMING_DIR)/final.spef,$(TOP_SDC),$$mode) || status=1; \
	done; exit $$status

timing-clock-report: $(TIMING_DIR)/final.v $(TIMING_DIR)/final.spef $(ECO_FLAT_INPUTS) scripts/clock/clock_report.tcl
	@mkdir -p $(TIMING_FLAT_DIR)
	@echo "clock report after the timing ECO: clk at both levels"
	@$(call clock_run,$(TIMING_FLAT_DIR)/clock.log,$(TIMING_DIR)/final.spef)

timing-scan-shift-top: $(SCAN_CELL_DIR)/models.done $(TIMING_DIR)/final.v $(STAGE_ECO_TOP_CHAINS) $(STAGE_ECO_DIR)/final.v
	@$(SCAN_RUN) $(TIMING_DIR)/final.v $(STAGE_ECO_TOP_CHAINS) adf_top build/scan/adf_top_timing $(STAGE_ECO_DIR)/final.v

# the reference file against the constraints as the top's own sign-off read them, after that run
TIMING_SIGNOFF_TIMING ?= build/signoff/adf_top_timing/timing
top-timing-references-match: $(TIMING_DIR)/references.txt scripts/flat/references_match.tcl
	@tclsh scripts/flat/references_match.tcl $(TIMING_DIR)/references.txt $(TIMING_SIGNOFF_TIMING)

# the checks of the timing ECO that make signoff runs beside its sign-off
TIMING_CHECKS := top-timing-gate top-timing-before top-timing-references-cases top-timing-references-report \
	timing-flat-timing timing-clock-report timing-scan-shift-top
top-timing-checks: $(TIMING_CHECKS)

# Kit deck on the same clips of the top before and after the timing ECO, around every cell that either round
# swapped or added and every net that it routed again; a swapped cell counts as a new one in its place
# The records and nets of both rounds go into one file each, since the deck's script copies its inputs by
# name, and take the time of the last round's, since it wants them older than the layout.
TIMING_DECK_DIR ?= $(TIMING_DIR)/deck
TIMING_RECORDS := $(TIMING_ROUND1)/cells_changed.txt $(TIMING_DIR)/cells_changed.txt
$(TIMING_DECK_DIR)/cells.txt: $(TIMING_RECORDS)
	@mkdir -p $(@D)
	@awk '{ print "added", $$2, ($$1 == "resized" ? $$4 : $$3) }' $(TIMING_RECORDS) > $@
	@touch -r $(TIMING_DIR)/cells_changed.txt $@
	@sort -u $(TIMING_ROUND1)/nets_changed.txt $(TIMING_DIR)/nets_changed.txt > $(@D)/nets.txt
	@touch -r $(TIMING_DIR)/cells_changed.txt $(@D)/nets.txt
.PHONY: top-timing-deck
top-timing-deck: eco/deck_clips.py $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(TIMING_DIR)/final.gds $(TIMING_DIR)/final.def \
		$(TIMING_DECK_DIR)/cells.txt $(DECK_RULES)
	$(PYTHON_EXE) eco/deck_clips.py --released-gds $(ECO_DIR)/final.gds --released-def $(ECO_DIR)/final.def \
		--eco-gds $(TIMING_DIR)/final.gds --eco-def $(TIMING_DIR)/final.def --records $(TIMING_DECK_DIR)/cells.txt \
		--nets $(TIMING_DECK_DIR)/nets.txt \
		--lef $(DECK_LEF) --deck $(DECK_RULES) --work $(TIMING_DECK_DIR) --cpus $(DECK_CPUS) --jobs $(DECK_JOBS) \
		$(if $(DECK_ONLY),--only $(DECK_ONLY)) \
		2>&1 | tee $(TIMING_DECK_DIR)/deck_clips.log; \
		grep -q '^deck clips: PASS' $(TIMING_DECK_DIR)/deck_clips.log

# draw the top after the timing ECO: delay cells red, swapped cells orange, partitions dark
$(TIMING_DIR)/final.png: eco/stage_picture.py $(TIMING_DIR)/final.def $(TIMING_RECORDS) $(ECO_STAGE_LEF)
	@$(PYTHON_EXE) eco/stage_picture.py --def $(TIMING_DIR)/final.def --records $(TIMING_RECORDS) \
		--macro-lef $(ECO_STAGE_LEF) --macro-master adf_stage --scale 3 --out $@
