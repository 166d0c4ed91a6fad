# timing across the hierarchy: the top with each partition copy read from the
# partition's own netlist and extraction, one session for each mode and corner

FLAT_DIR ?= $(BUILD)/flat
flat_dir := $(FLAT_DIR)

FLAT_TOP_NETLIST  ?= $(top_dir)/final/final.v
FLAT_TOP_SPEF     ?= $(top_dir)/final/final.spef
FLAT_PART_NETLIST ?= $(BUILD)/$(part_design)/final/final.v
FLAT_PART_SPEF    ?= $(BUILD)/$(part_design)/final/final.spef
FLAT_MAX_SKEW     ?= 120.0
FLAT_BIST_SELECT  ?= u_mbist.bist_select_q*

# sessions side by side, which share THREADS between them
FLAT_JOBS ?= 2
flat_threads = $(shell echo $$(( $(THREADS) / $(FLAT_JOBS) > 0 ? $(THREADS) / $(FLAT_JOBS) : 1 )))

flat_modes     := func shift bist
flat_corners   := slow fast
flat_sessions  := $(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(mode)_$(corner)))
flat_summaries := $(foreach session,$(flat_sessions),$(flat_dir)/$(session)/flat.summary)

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Inputs are not prerequisites here, since a missing one must fail the
# session rather than start the top's layout.
$(flat_summaries): $(flat_dir)/%/flat.summary: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing $(call flat_mode,$*) $(call flat_corner,$*)"
	@if ! TOP_DESIGN=$(top_design) PART_DESIGN=$(part_design) THREADS=$(THREADS) OUT_DIR=$(@D) \
	    MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	    MODE_SDC=constraints/$(top_design)_$(call flat_mode,$*).sdc \
	    CORNER_LIBS="$(libs_$(call flat_corner,$*))" \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    PART_NETLIST=$(FLAT_PART_NETLIST) PART_SPEF=$(FLAT_PART_SPEF) BIST_SELECT='$(FLAT_BIST_SELECT)' \
	    $(PNR_RUN) flow/flat_timing.tcl > $(@D)/flat.log 2>&1; then \
	  grep -E '^Error' $(@D)/flat.log || tail -20 $(@D)/flat.log; exit 1; \
	fi

.PHONY: flat-timing
flat-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -s -k -j $(FLAT_JOBS) THREADS=$(flat_threads) $(flat_summaries); \
	  python3 scripts/flat_timing.py --max-skew $(FLAT_MAX_SKEW) $(flat_summaries)
