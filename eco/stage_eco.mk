# Release 1.2 ECO on the routed partition: select code 31

STAGE_ECO_DIR ?= build/stage_eco
STAGE_ECO_SRC := $(STAGE_ECO_DIR)/src
STAGE_ECO_RTL_PATCH := eco/code31/rtl.patch
STAGE_ECO_TEST_PATCH := eco/code31/test.patch

# copy the released sources and apply the change to the copy
$(STAGE_ECO_SRC)/rtl.done: $(RTL) $(STAGE_ECO_RTL_PATCH)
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
