# Release 1.2 bench checks: select code 31

ECO_BENCH_DIR := $(STAGE_ECO_DIR)/bench
ECO_BENCH_FILES = $(patsubst rtl/%,$(STAGE_ECO_SRC)/rtl/%,$(filter %.v,$(RTL))) sim/fakeram_256x64.v \
	sim/ICGx1_ASAP7_75t_R.v $(STAGE_ECO_SRC)/model/adf_model.sv $(STAGE_ECO_SRC)/tb/adf_tb.sv

.PHONY: eco-bench-widths eco-bench-fault

# Every run at every width on the patched copy
eco-bench-widths: $(STAGE_ECO_SRC)/rtl.done $(STAGE_ECO_SRC)/test.done
	@mkdir -p $(ECO_BENCH_DIR)
	@failed=0; \
	for width in $$(grep -o '[0-9]\+' $(STAGE_ECO_SRC)/tb/widths.txt); do \
		while read -r args; do \
			case "$$args" in ""|\#*) continue ;; esac; \
			name="w$$width$$(echo $$args | tr -c 'a-z0-9' '_')"; \
			$(SIM_RTL) $(ECO_BENCH_FILES) +incdir+$(STAGE_ECO_SRC)/rtl +define+ADF_FIELD_W=$$width --top adf_tb \
				$$args +period_ns=0.889 > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
			if [ $$? -eq 0 ] && tail -1 $(ECO_BENCH_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
				echo "eco-bench-widths: $$width bits $$args passed"; \
			else echo "eco-bench-widths: $$width bits $$args FAILED"; failed=1; fi; \
		done < $(STAGE_ECO_SRC)/tb/plusargs.txt; \
	done; \
	exit $$failed

# The bench must fail on a copy with a fault in the code 31 decode
STAGE_ECO_FAULT ?= eco/code31/faults/code31_decode.patch
ECO_FAULT_DIR := $(STAGE_ECO_DIR)/fault_code31
ECO_FAULT_RUNS := +test=select_codes +test=chain +test=commits +test=reset_core
ECO_FAULT_WIDTH := 16

# The fault patch names the copy from the project root, so strip build/stage_eco/src as well
ECO_FAULT_FILES = $(subst $(STAGE_ECO_SRC)/,$(ECO_FAULT_DIR)/,$(ECO_BENCH_FILES))

eco-bench-fault: $(STAGE_ECO_SRC)/rtl.done $(STAGE_ECO_SRC)/test.done $(STAGE_ECO_FAULT)
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)/logs
	@cp -r $(STAGE_ECO_SRC)/rtl $(STAGE_ECO_SRC)/model $(STAGE_ECO_SRC)/tb $(ECO_FAULT_DIR)/
	@patch -s -p4 -d $(ECO_FAULT_DIR) --no-backup-if-mismatch < $(STAGE_ECO_FAULT) \
		|| { echo "eco-bench-fault: $(STAGE_ECO_FAULT) does not apply"; exit 1; }
	@echo "eco-bench-fault: $(STAGE_ECO_FAULT) planted in $(ECO_FAULT_DIR)/rtl"
	@failures=0; broken=0; \
	for args in $(ECO_FAULT_RUNS); do \
		name="w$(ECO_FAULT_WIDTH)$$(echo $$args | tr -c 'a-z0-9' '_')"; \
		$(SIM_RTL) $(ECO_FAULT_FILES) +incdir+$(ECO_FAULT_DIR)/rtl +define+ADF_FIELD_W=$(ECO_FAULT_WIDTH) --top adf_tb \
			$$args +period_ns=0.889 > $(ECO_FAULT_DIR)/logs/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && tail -1 $(ECO_FAULT_DIR)/logs/$$name.log | grep -q '^BENCH PASS'; then \
			echo "eco-bench-fault: $(ECO_FAULT_WIDTH) bits $$args passed with the fault"; \
		elif [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(ECO_FAULT_DIR)/logs/$$name.log; then \
			echo "eco-bench-fault: $(ECO_FAULT_WIDTH) bits $$args failed, as it must: $$(grep -m1 '^ERROR' $(ECO_FAULT_DIR)/logs/$$name.log)"; \
			failures=$$((failures + 1)); \
		else \
			echo "eco-bench-fault: $(ECO_FAULT_WIDTH) bits $$args did not run to its verdict, see $(ECO_FAULT_DIR)/logs/$$name.log"; \
			broken=1; \
		fi; \
	done; \
	if [ $$broken -ne 0 ]; then echo "eco-bench-fault: FAILED, a run gave no verdict"; exit 1; fi; \
	if [ $$failures -eq 0 ]; then echo "eco-bench-fault: FAILED, the bench passes with the fault"; exit 1; fi; \
	echo "eco-bench-fault: the bench failed in $$failures of $(words $(ECO_FAULT_RUNS)) runs, as it must"
