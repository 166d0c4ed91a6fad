FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/sim4.mk
include tools/equiv.mk
include tools/gls.mk
include tools/bist_map.mk
include flow/asap7.mk

BUILD := build
SHELL := /bin/bash

# levels
part_design := mvm_partition
part_rtl    := $(addprefix rtl/,mvm_pkg.sv mvm_partition.sv part_ctrl.sv mat_buf.sv vec_mem.sv \
                 mac_lane.sv lane_drain.sv mbist_engine.sv sram_256x64.sv sram_128x64.sv \
                 clock_gate.sv sync_cell.sv)

top_design  := levanzo_mvm
top_rtl     := $(addprefix rtl/,mvm_pkg.sv top_pkg.sv levanzo_mvm.sv stream_in.sv vector_in.sv \
                 frame_seq.sv reduce_out.sv axi_regs.sv tap_ctrl.sv mbist_ctrl.sv clock_reset.sv \
                 clock_gate.sv sync_cell.sv)

# Each level's stages in order. A stage reads the product of the one before
# it, and the top's stages read the partition's views (flow/top.mk).
LEVELS      := part top
part_stages := synth floorplan place cts route final
top_stages  := synth floorplan place cts route eco eco2 final

$(foreach level,$(LEVELS),$(eval previous_stage :=)$(foreach stage,$($(level)_stages),\
  $(eval $(level)_$(stage)_before := $(previous_stage))$(eval previous_stage := $(stage))))

# the layout view of all modes steers the flow, and every mode file counts as input
level_sdc     = constraints/$($(1)_design)_flow.sdc
level_sdcs    = $(wildcard constraints/$($(1)_design)_*.sdc)
stage_dir     = $(BUILD)/$($(1)_design)/$(2)
stage_product = $(call stage_dir,$(1),$(2))/$(if $(filter synth,$(2)),synth.v,$(2).odb)
stage_source  = $(if $($(1)_$(2)_before),$(call stage_product,$(1),$($(1)_$(2)_before)))
final_product = $(call stage_product,$(1),final)

# Each stage's script comes first among the files that it runs. A level
# with a script of its own for a stage lists it under its name.
floorplan_files      := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl
top_floorplan_files  := flow/top_floorplan.tcl flow/scan_swap.tcl flow/top_pdn.tcl flow/top_pins.tcl
place_files          := flow/place.tcl flow/scan_stitch.tcl
cts_files            := flow/cts.tcl flow/clock_tree.tcl
top_cts_files        := flow/top_cts.tcl flow/clock_tree.tcl
route_files          := flow/route.tcl
top_eco_files        := flow/top_eco.tcl flow/top_common.tcl
top_eco2_files       := $(top_eco_files)
final_files          := flow/finish.tcl flow/views.tcl flow/merge_gds.py
stage_files  = $(or $($(1)_$(2)_files),$($(2)_files))
stage_script = $(firstword $(call stage_files,$(1),$(2)))

# What each stage reads besides the previous stage's product. Every layout
# stage runs the common set-up with the kit's and the level's settings.
layout_inputs = $(call level_sdcs,$(1)) flow/common.tcl flow/asap7.tcl flow/macros.tcl \
                flow/$($(1)_design).cfg.tcl flow/$($(1)_design).macros.tcl $(PNR_HOOKS)
stage_inputs  = $(if $(filter synth,$(2)),$($(1)_rtl) $(call level_sdcs,$(1)) tools/synth.tcl,\
                  $(call layout_inputs,$(1)) $(call stage_files,$(1),$(2))) $($(1)_block_views) $($(1)_$(2)_reads)

# settings that change results, hashed with the files
SETTINGS = $(TOOL_VERSIONS) | $(THREADS) | $(SYNTH_EFFORT) | $(VT_FLAVORS) | $(DONT_USE) | $(SLOW_LIBS)

# a level's libraries, LEFs and cell lists where they differ from the kit's ($(1)_env)
stage_env = DESIGN=$($(1)_design) STAGE_DIR=$(call stage_dir,$(1),$(2)) THREADS=$(THREADS) \
            SDC=$(call level_sdc,$(1)) SYNTH_EFFORT=$(SYNTH_EFFORT) $($(1)_env)

layout_command    = $(call stage_env,$(1),$(2)) INPUT_DB=$(call stage_source,$(1),$(2)) $(3) \
                    $(PNR_RUN) $(call stage_script,$(1),$(2))
synth_command     = $(call stage_env,$(1),synth) RTL="$($(1)_rtl)" $(SYNTH_RUN)
floorplan_command = $(call stage_env,$(1),floorplan) INPUT_NETLIST=$(call stage_source,$(1),floorplan) \
                    $(PNR_RUN) $(call stage_script,$(1),floorplan)
place_command     = $(call layout_command,$(1),place)
cts_command       = $(call layout_command,$(1),cts)
route_command     = $(call layout_command,$(1),route)
eco_command       = $(call layout_command,$(1),eco,ROUTE_SPEF=$(call stage_dir,$(1),route)/route.spef)
eco2_command      = $(call layout_command,$(1),eco2,ROUTE_SPEF=$(call stage_dir,$(1),eco)/eco.spef)
final_command     = { $(call layout_command,$(1),final,ABSTRACT_DIR=$(call abstract_dir_of,$(1))) && \
                    $(call views_command,$(1)) && $(call gds_command,$(1)); }

# The finish's timing views, one corner a session, each with the views of
# the level's blocks at that corner ($(1)_corner_views), and its GDS with
# the blocks' own layouts ($(1)_block_gds).
abstract_dir_of = $(BUILD)/$($(1)_design)/abstract
libs_slow     = $(SLOW_LIBS)
libs_typical  = $(TYPICAL_LIBS)
libs_fast     = $(FAST_LIBS)
views_command = for corner in slow typical fast; do \
                  DESIGN=$($(1)_design) CORNER=$$$$corner THREADS=$(THREADS) ABSTRACT_DIR=$(call abstract_dir_of,$(1)) \
                  INPUT_DB=$(call final_product,$(1)) SPEF=$(call stage_dir,$(1),final)/final.spef \
                  VIEW_SDC=constraints/$($(1)_design)_views.sdc \
                  CORNER_LIBS="$$$$(case $$$$corner in slow) echo '$(libs_slow)';; typical) echo '$(libs_typical)';; \
                    *) echo '$(libs_fast)';; esac)$(if $($(1)_corner_views), $($(1)_corner_views))" $(PNR_RUN) flow/views.tcl || exit 1; done
gds_command   = $(GDS_RUN) flow/merge_gds.py -rd def_file=$(call stage_dir,$(1),final)/final.def \
                  -rd out=$(call stage_dir,$(1),final)/final.gds -rd lyt=$(LAYER_MAP) \
                  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($(1)_macro_lefs)" -rd gds="$(strip $(CELL_GDS) $($(1)_block_gds))" \
                  -rd allow_empty="$(NO_LAYOUT)"
part_macro_lefs = $(MACRO_LEFS)

# run a stage, keep its log and time, and show the log's tail if it fails
define run_stage
	@mkdir -p $(call stage_dir,$(1),$(2))
	@echo "$($(1)_design) $(2)"
	@start=$$$$(date +%s); \
	if $(call $(2)_command,$(1)) > $(call stage_dir,$(1),$(2))/$(2).log 2>&1; then \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > $(call stage_dir,$(1),$(2))/time.txt; \
	  cat $(call stage_dir,$(1),$(2))/time.txt; \
	else \
	  tail -30 $(call stage_dir,$(1),$(2))/$(2).log; exit 1; \
	fi
endef

define stage_rules
$(call stage_dir,$(1),$(2))/inputs.sha256: $(call stage_source,$(1),$(2)) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $(call stage_inputs,$(1),$(2)) $(call stage_source,$(1),$(2)); echo '$(SETTINGS)'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(call stage_product,$(1),$(2)): $(call stage_dir,$(1),$(2))/inputs.sha256
	$(call run_stage,$(1),$(2))

.PHONY: $(1)-$(2) $(1)-$(2)-only
$(1)-$(2): $(call stage_product,$(1),$(2))

$(1)-$(2)-only:
	$(call run_stage,$(1),$(2))
endef

# the finish writes the final database, the GDS and the views
.PHONY: part-finish top-finish
part-finish: part-final
top-finish: top-final

# Placed and routed pictures, each level with its own layers and size
# ($(1)_picture_view). The partition's show its cells and macros under the
# M4 and M6 straps, at 0.2 um a pixel.
part_picture_view = PICTURE_LAYERS="M4 M6" PICTURE_HIDDEN="" PICTURE_SIZE="-resolution 0.2"
picture_command   = DEF=$(2) PICTURE=$(3) $($(1)_picture_view) $(IMAGE_RUN) flow/picture.tcl

define picture_rules
.PHONY: $(1)-picture $(1)-routed-picture
$(1)-picture: $(call stage_product,$(1),place)
	$(call picture_command,$(1),$(call stage_dir,$(1),place)/place.def,runs/$($(1)_design)_placed.png)

$(1)-routed-picture: $(call final_product,$(1))
	$(call picture_command,$(1),$(call stage_dir,$(1),final)/final.def,runs/$($(1)_design)_routed.png)
endef

# The early sign-off on the placed layout, and its floorplan and scan
# against the level's settings.
check_floorplan = DESIGN=$(1) INPUT_DB=$(2) $(PNR_RUN) flow/check_floorplan.tcl

define check_rules
.PHONY: $(1)-early $(1)-check
$(1)-early: $(call stage_product,$(1),place)
	signoff run signoff/$($(1)_design).toml -j $$(THREADS) --early $(call stage_dir,$(1),place)/place.def \
	  --out $(BUILD)/signoff_early_$(1)

$(1)-check: $(call stage_product,$(1),place)
	@$(call check_floorplan,$($(1)_design),$(call stage_product,$(1),place)) > $(call stage_dir,$(1),place)/check.log 2>&1; \
	  status=$$$$?; sed -n '/^floorplan and scan/,$$$$p' $(call stage_dir,$(1),place)/check.log; \
	  if [ $$$$status -ne 0 ]; then grep -q '^FAIL\|^PASS' $(call stage_dir,$(1),place)/check.log || tail -5 $(call stage_dir,$(1),place)/check.log; fi; \
	  exit $$$$status
endef

# timing of a stage's checkpoint in every mode at both corners, one session
# each, with ideal clocks before the tree and extracted wires once routed
TIMING_STAGE ?= place
timing_modes   := func shift bist
timing_corners := slow fast
timing_db       = $(call stage_dir,part,$(TIMING_STAGE))/$(TIMING_STAGE).odb
timing_tree     = $(if $(filter place,$(TIMING_STAGE)),0,1)
timing_wires    = $(if $(filter route final,$(TIMING_STAGE)),$(call stage_dir,part,$(TIMING_STAGE))/$(TIMING_STAGE).spef,placement)

.PHONY: part-timing
part-timing:
	@for mode in $(timing_modes); do for corner in $(timing_corners); do \
	  log=$(call stage_dir,part,$(TIMING_STAGE))/timing_$${mode}_$$corner.log; \
	  if ! DESIGN=$(part_design) STAGE_DIR=$(call stage_dir,part,$(TIMING_STAGE)) THREADS=$(THREADS) \
	      INPUT_DB=$(timing_db) MODE=$$mode MODE_SDC=constraints/$(part_design)_$$mode.sdc CORNER=$$corner \
	      CORNER_LIBS="$$(if [ $$corner = slow ]; then echo '$(libs_slow)'; else echo '$(libs_fast)'; fi)" \
	      CLOCK_TREE=$(timing_tree) PARASITICS=$(timing_wires) $(PNR_RUN) flow/timing.tcl > $$log 2>&1; then \
	    tail -20 $$log; exit 1; \
	  fi; \
	  cat $(call stage_dir,part,$(TIMING_STAGE))/timing_$${mode}_$$corner.summary; \
	done; done

include flow/top.mk
include flow/handoff.mk

$(foreach level,$(LEVELS),$(foreach stage,$($(level)_stages),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level)))$(eval $(call check_rules,$(level))))

# the project's own checks across the levels
include flow/flat.mk
include flow/checks.mk

# Power, cell-share and drop tables of the hand-off, from the reports of
# the checks above. Run the checks first, since the tables fail on a report
# older than the views that it read.
handoff_reports := $(checks_dir)/power/ratios.rpt \
                   $(foreach load,$(POWER_LOADS),$(addprefix $(checks_dir)/power/$(load)/,inputs.txt srams.tsv instances.rpt)) \
                   $(checks_dir)/shares/part.rpt $(checks_dir)/shares/top.rpt \
                   $(checks_dir)/ir_part/ir.rpt $(checks_dir)/ir_top/ir.rpt

.PHONY: handoff-tables
handoff-tables: $(handoff_reports)
	python3 scripts/handoff_tables.py --checks-dir $(checks_dir) --out doc/power_tables.rst

.PHONY: FORCE clean-part clean-top
FORCE:

clean-part clean-top: clean-%:
	rm -rf $(BUILD)/$($*_design)

# Both levels from a clean checkout to GDS, the project's own checks and the
# hand-off tables, then the whole sign-off of both levels, with their figures
# recorded in runs/signoff.csv. Every step runs, and the list of those that
# failed ends the output. The steps are called through step_make, so that
# make -n only lists them.
step_make = $(MAKE)
signoff_steps := part-final top-final handoff handoff-check view-check part-check top-check sim4 flat-timing equiv-part \
                 equiv-top check-shares scan-shift scan-capture gls-bist bist-map bist-map-gls gls-activity \
                 check-power check-ir handoff-tables
SIGNOFF_JOBS ?= 6

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(signoff_steps); do \
	  $(step_make) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in $(part_design) $(top_design); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# the checks of every landing; the README names this as the test command
.PHONY: ci
ci:
	scripts/ci.sh
