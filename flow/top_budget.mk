# Clock references, budget gate and clock report of the top, with the partition after its code 31 ECO in
# every copy

# Clock references of the top's port budgets, as the top's own sign-off takes them: one session for each
# mode and corner, with the partition's views and the top's wires extracted afresh. Each session also
# names, for the record, the clk register nearest the mean on the other half of the trunk.
# The sessions run in OpenROAD itself. The layout tool lacks OpenSTA's inner commands, so the constraints'
# mean-arrival procedure takes its public-command branch there, which rounds each arrival to a femtosecond
# and picks another register among those that tie.
$(TOP_DIR)/references.txt: $(TOP_DIR)/final.def $(REFERENCE_INPUTS)
	@echo "top references: $(TOP_DIR)/final.def"
	@$(REFERENCE_ENV) scripts/flat/top_references.sh $(TOP_DIR) $(TOP_DIR)/final.def
$(TOP_DIR)/references_far.txt: $(TOP_DIR)/references.txt

# Budget margins of every copy: one flat session for each mode and corner, setup at SS and hold at FF,
# each with that corner's references. Arguments: folder, reference file.
BUDGET_SESSIONS := func.ss func.ff shift.ss shift.ff
BUDGET_SCRIPTS := scripts/flat/outside_delays.tcl scripts/flat/outside.tcl scripts/flat/flat_design.tcl \
	scripts/flat/port_paths.tcl scripts/flat/budget_gate.tcl $(SEQ_LIBS)
define budget_sessions
	mkdir -p $(1); \
	for session in $(BUDGET_SESSIONS); do \
		PLATFORM_DIR=$(TOP_PLATFORM) TOP_NETLIST=$(TOP_DIR)/final.v STAGE_NETLIST=$(TOP_STAGE_NETLIST) \
		TOP_SPEF=$(TOP_DIR)/final.spef STAGE_SPEF=$(TOP_STAGE_SPEF) TOP_SDC=$(TOP_SDC) STAGE_SDC=$(TOP_STAGE_SDC) \
		FLAT_DIR=$(1) SEQ_LIB_DIR=$(SEQ_LIB_DIR) FLAT_CORNER=$${session#*.} FLAT_REFERENCES=$(2) ADF_MODE=$${session%.*} \
		$(PNR) scripts/flat/outside_delays.tcl > $(1)/$$session.log 2>&1 & \
	done; wait; \
	for session in $(BUDGET_SESSIONS); do \
		grep -q '^outside delays: done' $(1)/$$session.log \
			|| { grep -m3 -i 'error' $(1)/$$session.log; echo "budget sessions: $$session did not finish"; exit 1; }; \
	done
endef
budget_margins = $(foreach session,$(BUDGET_SESSIONS),$(1)/margins_$(subst .,_,$(session)).tsv)

# Budget gate: every copy's margins under the top's own references, at least BUDGET_TARGET
.PHONY: top-budget-gate top-budget-record top-references-cases top-references-match
top-budget-gate: $(TOP_DIR)/references.txt $(FLAT_INPUTS) $(BUDGET_SCRIPTS)
	@echo "budget gate: the top under its own references"
	@$(call budget_sessions,$(TOP_DIR)/gate,$(TOP_DIR)/references.txt)
	@tclsh scripts/flat/budget_gate.tcl $(BUDGET_TARGET) "top under its own references" \
		$(call budget_margins,$(TOP_DIR)/gate) > $(TOP_DIR)/gate/budget_gate.log; status=$$?; \
		cat $(TOP_DIR)/gate/budget_gate.log; exit $$status

# For the record only: the margins under the flat pick, the register that the top's constraints take in the
# flat design with the copies' registers included, and under the clk register nearest the mean on the other
# half of the trunk from the top's own pick
PICKS_SCRIPTS := scripts/flat/flat_picks.tcl scripts/flat/flat_design.tcl
$(FLAT_DIR)/picks.txt: $(FLAT_INPUTS) $(PICKS_SCRIPTS)
	@mkdir -p $(@D)
	@$(call flat_env,$(TOP_DIR)/final.spef,$(TOP_SDC)) FLAT_DIR=$(@D) PICKS_OUT=$@.part $(PNR) scripts/flat/flat_picks.tcl \
		> $(@D)/picks.log 2>&1; grep -q '^flat picks: done' $(@D)/picks.log || (tail -5 $(@D)/picks.log; false)
	@mv $@.part $@

top-budget-record: $(FLAT_DIR)/picks.txt $(TOP_DIR)/references_far.txt $(FLAT_INPUTS) $(BUDGET_SCRIPTS)
	@for kind in flat far; do \
		file=$$([ $$kind = flat ] && echo $(FLAT_DIR)/picks.txt || echo $(TOP_DIR)/references_far.txt); \
		label=$$([ $$kind = flat ] && echo "the flat pick" || echo "the clk register on the other half of the trunk"); \
		echo "budget margins under $$label, for the record"; \
		$(call budget_sessions,$(TOP_DIR)/record_$$kind,$$file); \
		tclsh scripts/flat/budget_gate.tcl $(BUDGET_TARGET) "$$label, for the record" \
			$(call budget_margins,$(TOP_DIR)/record_$$kind) | tee $(TOP_DIR)/record_$$kind/budget_gate.log; \
	done; exit 0

# run the judged sessions on bad reference files and require each to stop with the error that names it
REFERENCE_CASES := references_missing references_no_entry references_unknown_register
top-references-cases: $(TOP_DIR)/references.txt $(FLAT_INPUTS) $(BUDGET_SCRIPTS) \
		tests/cases/references_no_entry.sed tests/cases/references_unknown_register.sed
	@mkdir -p $(TOP_DIR)/cases
	@rm -f $(TOP_DIR)/cases/references_missing.txt
	@sed -f tests/cases/references_no_entry.sed $(TOP_DIR)/references.txt > $(TOP_DIR)/cases/references_no_entry.txt
	@sed -f tests/cases/references_unknown_register.sed $(TOP_DIR)/references.txt \
		> $(TOP_DIR)/cases/references_unknown_register.txt
	@status=0; for case in $(REFERENCE_CASES); do \
		expect=$$(case $$case in references_missing) echo 'does not exist';; \
			references_no_entry) echo 'has no reg_clk reference for mode func at corner FF';; \
			*) echo 'is not a pin of the design';; esac); \
		echo "case $$case: expecting the error '$$expect'"; \
		PLATFORM_DIR=$(TOP_PLATFORM) TOP_NETLIST=$(TOP_DIR)/final.v STAGE_NETLIST=$(TOP_STAGE_NETLIST) \
		TOP_SPEF=$(TOP_DIR)/final.spef STAGE_SPEF=$(TOP_STAGE_SPEF) TOP_SDC=$(TOP_SDC) STAGE_SDC=$(TOP_STAGE_SDC) \
		FLAT_DIR=$(TOP_DIR)/cases FLAT_CORNER=ff FLAT_REFERENCES=$(TOP_DIR)/cases/$$case.txt ADF_MODE=func SEQ_LIB_DIR=$(SEQ_LIB_DIR) \
		$(PNR) scripts/flat/outside_delays.tcl > $(TOP_DIR)/cases/$$case.log 2>&1; \
		if grep -q '^outside delays: done' $(TOP_DIR)/cases/$$case.log; then \
			echo "case $$case: the check did not stop"; status=1; \
		elif grep -q "flat references: .*$$expect" $(TOP_DIR)/cases/$$case.log; then \
			grep -m1 'flat references: .*'"$$expect" $(TOP_DIR)/cases/$$case.log; \
			echo "case $$case: stopped as it must"; \
		else echo "case $$case: stopped for another reason"; status=1; fi; \
	done; exit $$status

# hold the reference file to the references that the top's sign-off took
TOP_SIGNOFF_TIMING ?= build/signoff/adf_top/timing
top-references-match: $(TOP_DIR)/references.txt scripts/flat/references_match.tcl
	@tclsh scripts/flat/references_match.tcl $(TOP_DIR)/references.txt $(TOP_SIGNOFF_TIMING)
