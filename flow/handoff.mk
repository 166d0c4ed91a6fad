# hand-off views of both levels, the scan descriptions and the checks of the views

# A product outside the stages is made again, as a stage is, when the
# content of what it reads changes: $(1) the hash file, $(2) the files
# read, $(3) the products that must be current first.
define content_hash
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $(2) || echo missing; echo '$(SETTINGS)'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

final_netlist = $(call stage_dir,$(1),final)/final.v
final_spef    = $(call stage_dir,$(1),final)/final.spef
final_stages  = $(call final_product,part) $(top_final_product)

# scan descriptions, traced through the final netlists and checked against
# the stitch reports
scan_dir   := $(BUILD)/scan
scan_reads := scripts/scan_description.py scripts/scan_capture.py scripts/scan_chains.py \
              $(call final_netlist,part) $(call stage_dir,part,place)/scan_chains.rpt \
              $(call final_netlist,top) $(call stage_dir,top,place)/scan_chains.rpt

$(eval $(call content_hash,$(scan_dir)/inputs.sha256,$(scan_reads),$(final_stages)))

$(scan_dir)/done: $(scan_dir)/inputs.sha256
	@rm -f $@
	python3 scripts/scan_description.py \
	  --part-netlist $(call final_netlist,part) --part-report $(call stage_dir,part,place)/scan_chains.rpt \
	  --part-out $(scan_dir)/$(part_design).scan \
	  --top-netlist $(call final_netlist,top) --top-report $(call stage_dir,top,place)/scan_chains.rpt \
	  --top-out $(scan_dir)/$(top_design).scan
	@touch $@

.PHONY: scan-description
scan-description: $(scan_dir)/done

# Shift and bist timing views, one mode and corner a session, from the
# mode's own constraints without port drivers. The top's read the
# partition's view of the same mode and corner.
mode_views_dir := $(BUILD)/mode_views
view_modes     := shift bist
VIEW_THREADS   ?= 2

mode_view  = $(if $(filter func,$(2)),$(call abstract_dir_of,$(1))/$($(1)_design)_$(3).lib,$(mode_views_dir)/$($(1)_design)/$($(1)_design)_$(2)_$(3).lib)
mode_block = $(if $(filter top,$(1)),$(call mode_view,part,$(2),$(3)))
mode_env   = DESIGN=$($(1)_design) MODE=$(2) CORNER=$(3) MODE_SDC=constraints/$($(1)_design)_$(2).sdc \
             CORNER_LIBS="$(libs_$(3)) $(call mode_block,$(1),$(2),$(3))" THREADS=$(VIEW_THREADS)
view_run   = $(let THREADS,$(VIEW_THREADS),$(PNR_RUN))

mode_views_of     = $(foreach mode,$(view_modes),$(foreach corner,$(abstract_corners),$(call mode_view,$(1),$(mode),$(corner))))
mode_views_reads  = flow/mode_views.tcl $(call level_sdcs,$(1)) $(call final_product,$(1)) $(call final_spef,$(1)) \
                    $(if $(filter top,$(1)),$(call mode_views_of,part) $(abstract_views))
mode_views_before = $(call final_product,$(1)) $(if $(filter top,$(1)),$(mode_views_dir)/$(part_design)/done $(abstract_views))

define mode_views_rules
$(call content_hash,$(mode_views_dir)/$($(1)_design)/inputs.sha256,$(call mode_views_reads,$(1)),$(call mode_views_before,$(1)))

$(mode_views_dir)/$($(1)_design)/done: $(mode_views_dir)/$($(1)_design)/inputs.sha256
	@rm -f $$@
	@for mode in $(view_modes); do for corner in $(abstract_corners); do \
	  view=$(mode_views_dir)/$($(1)_design)/$($(1)_design)_$$$${mode}_$$$$corner.lib; rm -f $$$$view; \
	  DESIGN=$($(1)_design) MODE=$$$$mode CORNER=$$$$corner MODE_SDC=constraints/$($(1)_design)_$$$$mode.sdc \
	    CORNER_LIBS="$$$$(case $$$$corner in slow) echo '$(libs_slow)';; typical) echo '$(libs_typical)';; \
	      *) echo '$(libs_fast)';; esac)$(if $(filter top,$(1)), $(mode_views_dir)/$(part_design)/$(part_design)_$$$${mode}_$$$$corner.lib)" \
	    THREADS=$(VIEW_THREADS) OUT_DIR=$(mode_views_dir)/$($(1)_design) INPUT_DB=$(call final_product,$(1)) \
	    SPEF=$(call final_spef,$(1)) $(view_run) flow/mode_views.tcl > $$$${view%.lib}.log 2>&1 || \
	    { tail -20 $$$${view%.lib}.log; exit 1; }; \
	  grep -q "library ($($(1)_design)_$$$${mode}_$$$$corner)" $$$$view || { echo "$$$$view was not written"; exit 1; }; \
	  echo $$$$view; \
	done; done
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call mode_views_rules,$(level))))

.PHONY: mode-views
mode-views: $(foreach level,$(LEVELS),$(mode_views_dir)/$($(level)_design)/done)

# Port timing of every view against its final netlist, each mode and
# corner, both timed without port drivers and with budgets from the clock
# port, since a view has no register to take a mean arrival from.
view_check_dir := $(BUILD)/view_check
check_modes    := func $(view_modes)
VIEW_TOLERANCE ?= 2.0

define view_check_rule
$(view_check_dir)/$($(1)_design)/$(2)_$(3).done: $(foreach level,$(LEVELS),$(mode_views_dir)/$($(level)_design)/done) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/$(2)_$(3)_netlist.tsv $$(@D)/$(2)_$(3)_view.tsv
	@python3 scripts/view_check.py wrapper --lib $(call mode_view,$(1),$(2),$(3)) --design $($(1)_design) \
	  --out $$(@D)/$(2)_$(3)_wrapper.v
	@$(call mode_env,$(1),$(2),$(3)) TARGET=netlist INPUT_DB=$(call final_product,$(1)) SPEF=$(call final_spef,$(1)) \
	  SLACKS=$$(@D)/$(2)_$(3)_netlist.tsv $(view_run) flow/view_check.tcl > $$(@D)/$(2)_$(3)_netlist.log 2>&1 || \
	  { tail -20 $$(@D)/$(2)_$(3)_netlist.log; exit 1; }
	@$(call mode_env,$(1),$(2),$(3)) TARGET=view VIEW_LIB=$(call mode_view,$(1),$(2),$(3)) \
	  WRAPPER=$$(@D)/$(2)_$(3)_wrapper.v SLACKS=$$(@D)/$(2)_$(3)_view.tsv \
	  $(view_run) flow/view_check.tcl > $$(@D)/$(2)_$(3)_view.log 2>&1 || { tail -20 $$(@D)/$(2)_$(3)_view.log; exit 1; }
	@touch $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(check_modes),$(foreach corner,$(abstract_corners),\
  $(eval $(call view_check_rule,$(level),$(mode),$(corner))))))

VIEW_CHECK_JOBS ?= 2

.PHONY: view-check
view-check: $(foreach level,$(LEVELS),$(mode_views_dir)/$($(level)_design)/done)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(VIEW_CHECK_JOBS) \
	  $(foreach level,$(LEVELS),$(foreach mode,$(check_modes),$(foreach corner,$(abstract_corners),\
	  $(view_check_dir)/$($(level)_design)/$(mode)_$(corner).done)))
	python3 scripts/view_check.py compare --dir $(view_check_dir) --tolerance $(VIEW_TOLERANCE) \
	  --out $(view_check_dir)/comparison.txt --table $(view_check_dir)/comparison_table.rst

# Stand-alone constraints of each level, mode and corner. The flow's
# timing session of the final database and SPEF applies the committed
# constraints and writes them out with the reference pins that its port
# budgets picked, and the hand-off SDC is the committed text with those
# pins filled in. The pins differ between the corners, so each corner has
# its own file, at each corner of the timing views.
handoff_sdc_dir := $(BUILD)/handoff_sdc
handoff_modes   := func shift bist
handoff_corners := slow typical fast
HANDOFF_THREADS ?= 2

handoff_libs = $(if $(filter top,$(1)),$(top_$(subst slow_,,$(2)_)libs),$(libs_$(2)))
handoff_run  = $(let THREADS,$(HANDOFF_THREADS),$(PNR_RUN))
handoff_sdcs = $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
                 $(handoff_sdc_dir)/$($(1)_design)/$($(1)_design)_$(mode)_$(corner).sdc))
handoff_sdc_reads = flow/handoff.mk flow/handoff_sdc.tcl flow/timing.tcl scripts/handoff_sdc.py $(call level_sdcs,$(1)) \
                    $(call final_product,$(1)) $(call final_spef,$(1)) $($(1)_block_views)

define handoff_sdc_rules
$(call content_hash,$(handoff_sdc_dir)/$($(1)_design)/inputs.sha256,$(call handoff_sdc_reads,$(1)),$(call final_product,$(1)))

$(handoff_sdc_dir)/$($(1)_design)/done: $(handoff_sdc_dir)/$($(1)_design)/inputs.sha256
	@rm -f $$@ $(handoff_sdc_dir)/$($(1)_design)/*.sdc
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),
	@DESIGN=$($(1)_design) STAGE_DIR=$(handoff_sdc_dir)/$($(1)_design) THREADS=$(HANDOFF_THREADS) \
	  INPUT_DB=$(call final_product,$(1)) MODE=$(mode) MODE_SDC=constraints/$($(1)_design)_$(mode).sdc CORNER=$(corner) \
	  CORNER_LIBS="$(call handoff_libs,$(1),$(corner))" CLOCK_TREE=1 PARASITICS=$(call final_spef,$(1)) \
	  $(handoff_run) flow/handoff_sdc.tcl > $(handoff_sdc_dir)/$($(1)_design)/flow_$(mode)_$(corner).log 2>&1 || \
	  { tail -20 $(handoff_sdc_dir)/$($(1)_design)/flow_$(mode)_$(corner).log; exit 1; }
	@cat $(handoff_sdc_dir)/$($(1)_design)/timing_$(mode)_$(corner).summary))
	python3 scripts/handoff_sdc.py --design $($(1)_design) --sessions $(handoff_sdc_dir)/$($(1)_design) \
	  --out $(handoff_sdc_dir)/$($(1)_design) --corner slow --compare $(filter-out slow,$(handoff_corners)) --per-corner
	@rm -f $(handoff_sdc_dir)/$($(1)_design)/$($(1)_design)_func.sdc $(handoff_sdc_dir)/$($(1)_design)/$($(1)_design)_shift.sdc \
	  $(handoff_sdc_dir)/$($(1)_design)/$($(1)_design)_bist.sdc
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach level,$(LEVELS),$(handoff_sdc_dir)/$($(level)_design)/done)

# The hand-off folder of each level, copied afresh from the current views,
# and the sums of every file after it.
handoff_dir := $(BUILD)/handoff

handoff_products = $(final_stages) $(scan_dir)/done \
                   $(foreach level,$(LEVELS),$(mode_views_dir)/$($(level)_design)/done $(handoff_sdc_dir)/$($(level)_design)/done)

define handoff_copy
	@mkdir -p $(handoff_dir)/$($(1)_design)
	cp $(call stage_dir,$(1),final)/final.gds $(handoff_dir)/$($(1)_design)/$($(1)_design).gds
	cp $(call final_netlist,$(1)) $(handoff_dir)/$($(1)_design)/$($(1)_design).v
	cp $(call final_spef,$(1)) $(handoff_dir)/$($(1)_design)/$($(1)_design).spef
	cp $(call abstract_dir_of,$(1))/$($(1)_design).lef $(addprefix $(call abstract_dir_of,$(1))/$($(1)_design)_,$(addsuffix .lib,$(abstract_corners))) \
	  $(call mode_views_of,$(1)) $(call handoff_sdcs,$(1)) $(scan_dir)/$($(1)_design).scan $(handoff_dir)/$($(1)_design)/
endef

.PHONY: handoff
handoff: $(handoff_products)
	@rm -rf $(handoff_dir)
	$(call handoff_copy,part)
	$(call handoff_copy,top)
	@cd $(handoff_dir) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS && cat SHA256SUMS

# Each level's hand-off folder timed on its own, in OpenSTA and in the
# flow's timer, against the flow's final timing. The top reads the
# partition's views from the partition's folder.
handoff_check_dir   := $(BUILD)/handoff_check
HANDOFF_CHECK_DIR   ?= $(handoff_dir)
HANDOFF_JOBS        ?= 4
handoff_timer        = $(let THREADS,1,$(PNR_RUN))
part_handoff_blocks :=
top_handoff_blocks   = $(HANDOFF_CHECK_DIR)/$(part_design)

define handoff_check_rule
.PHONY: $(1)-handoff-check
$(1)-handoff-check:
	python3 scripts/handoff_timing.py $(HANDOFF_CHECK_DIR)/$($(1)_design) --flow $(handoff_sdc_dir)/$($(1)_design) \
	  --slow-libs "$(SLOW_LIBS)" --typical-libs "$(TYPICAL_LIBS)" --fast-libs "$(FAST_LIBS)" --lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  $(addprefix --block ,$($(1)_handoff_blocks)) --flow-timer "$(handoff_timer)" \
	  --timer-model $(TIMER_MODEL_HOOK) --out $(handoff_check_dir)/$($(1)_design) --jobs $(HANDOFF_JOBS)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_check_rule,$(level))))

.PHONY: handoff-check
handoff-check: part-handoff-check top-handoff-check
