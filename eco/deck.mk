# Kit deck on clips around the code 31 ECO

DECK_RELEASED ?= $(STAGE_DIR)
DECK_ECO ?= $(STAGE_ECO_DIR)
DECK_ECO_GDS ?= $(DECK_ECO)/final.gds
DECK_DIR ?= build/deck
DECK_RULES ?= $(STAGE_PLATFORM)/drc/asap7.lydrc
DECK_LEF := $(foreach vt,R L SL,$(STAGE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(wildcard $(STAGE_PLATFORM)/lef/asap7sc7p5t_DFF*.lef)
DECK_RECORDS := $(foreach step,patch place repair route,$(DECK_ECO)/cells_$(step).txt)
DECK_NETS = $(wildcard $(DECK_ECO)/nets_*.txt)
DECK_CPUS ?= 0-7
DECK_JOBS ?= 8
DECK_ONLY ?=

# run the deck on the same clips of both streams and fail on any rule that gains markers
.PHONY: stage-eco-deck
stage-eco-deck: eco/deck_clips.py $(DECK_RELEASED)/final.gds $(DECK_RELEASED)/final.def $(DECK_ECO_GDS) \
		$(DECK_ECO)/final.def $(DECK_RECORDS) $(DECK_NETS) $(DECK_RULES)
	@mkdir -p $(DECK_DIR)
	$(PYTHON_EXE) eco/deck_clips.py --released-gds $(DECK_RELEASED)/final.gds --released-def $(DECK_RELEASED)/final.def \
		--eco-gds $(DECK_ECO_GDS) --eco-def $(DECK_ECO)/final.def --records $(DECK_RECORDS) --nets $(DECK_NETS) \
		--lef $(DECK_LEF) --deck $(DECK_RULES) --work $(DECK_DIR) --cpus $(DECK_CPUS) --jobs $(DECK_JOBS) \
		$(if $(DECK_ONLY),--only $(DECK_ONLY)) \
		2>&1 | tee $(DECK_DIR)/deck_clips.log; \
		grep -q '^deck clips: PASS' $(DECK_DIR)/deck_clips.log

# list sign-off's drc windows over each clip and the share of the ECO's regions they held
DECK_WINDOWS ?= build/so_stage_eco_1/drc
.PHONY: stage-eco-drc-cover
stage-eco-drc-cover: eco/drc_window_cover.py eco/deck_clips.py $(DECK_DIR)/clips.txt $(DECK_RELEASED)/final.def \
		$(DECK_ECO)/final.def $(DECK_RECORDS) $(DECK_NETS)
	$(PYTHON_EXE) eco/drc_window_cover.py --windows $(DECK_WINDOWS) --clips $(DECK_DIR)/clips.txt \
		--released-def $(DECK_RELEASED)/final.def --eco-def $(DECK_ECO)/final.def --records $(DECK_RECORDS) \
		--nets $(DECK_NETS) --lef $(DECK_LEF) 2>&1 | tee $(DECK_DIR)/drc_window_cover.log; \
		grep -q '^drc window cover: the .* windows cover' $(DECK_DIR)/drc_window_cover.log
