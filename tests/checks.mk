# Project checks: four-state reset, scan shift and threshold share

.PHONY: fourstate fourstate-cases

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
