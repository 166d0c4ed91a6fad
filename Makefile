FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/sim4.mk
include tools/equiv.mk
include tools/gls.mk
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

# the top's stages, which read the partition's views, are in flow/top.mk
LEVELS := part
STAGES := synth floorplan place cts route final

# the layout view of all modes steers the flow, and every mode file counts as input
level_sdc   = constraints/$($(1)_design)_flow.sdc
level_sdcs  = $(wildcard constraints/$($(1)_design)_*.sdc)
stage_dir   = $(BUILD)/$($(1)_design)/$(2)

# what each stage reads besides the previous stage's product
synth_inputs     = $($(1)_rtl) $(call level_sdcs,$(1)) tools/synth.tcl
floorplan_inputs = $(call level_sdcs,$(1)) flow/common.tcl flow/asap7.tcl flow/$($(1)_design).cfg.tcl \
                   flow/floorplan.tcl flow/macros.tcl flow/$($(1)_design).macros.tcl flow/scan_swap.tcl \
                   flow/pdn.tcl flow/pins.tcl
place_inputs     = $(call level_sdcs,$(1)) flow/common.tcl flow/asap7.tcl flow/$($(1)_design).cfg.tcl \
                   flow/place.tcl flow/scan_stitch.tcl
cts_inputs       = $(call level_sdcs,$(1)) flow/common.tcl flow/asap7.tcl flow/$($(1)_design).cfg.tcl \
                   flow/cts.tcl $(PNR_HOOKS)
route_inputs     = $(call level_sdcs,$(1)) flow/common.tcl flow/asap7.tcl flow/$($(1)_design).cfg.tcl \
                   flow/route.tcl $(PNR_HOOKS)
final_inputs     = $(call level_sdcs,$(1)) flow/common.tcl flow/asap7.tcl flow/$($(1)_design).cfg.tcl \
                   flow/finish.tcl flow/views.tcl flow/merge_gds.py $(PNR_HOOKS)

# each stage's product, and the one that it reads
synth_product     = $(call stage_dir,$(1),synth)/synth.v
floorplan_product = $(call stage_dir,$(1),floorplan)/floorplan.odb
place_product     = $(call stage_dir,$(1),place)/place.odb
cts_product       = $(call stage_dir,$(1),cts)/cts.odb
route_product     = $(call stage_dir,$(1),route)/route.odb
final_product     = $(call stage_dir,$(1),final)/final.odb
floorplan_source  = $(call synth_product,$(1))
place_source      = $(call floorplan_product,$(1))
cts_source        = $(call place_product,$(1))
route_source      = $(call cts_product,$(1))
final_source      = $(call route_product,$(1))

# settings that change results, hashed with the files
SETTINGS = $(TOOL_VERSIONS) | $(THREADS) | $(SYNTH_EFFORT) | $(VT_FLAVORS) | $(DONT_USE) | $(SLOW_LIBS)

stage_env = DESIGN=$($(1)_design) STAGE_DIR=$(call stage_dir,$(1),$(2)) THREADS=$(THREADS) \
            SDC=$(call level_sdc,$(1)) SYNTH_EFFORT=$(SYNTH_EFFORT)

synth_command     = $(call stage_env,$(1),synth) RTL="$($(1)_rtl)" $(SYNTH_RUN)
floorplan_command = $(call stage_env,$(1),floorplan) INPUT_NETLIST=$(call floorplan_source,$(1)) \
                    $(PNR_RUN) flow/floorplan.tcl
place_command     = $(call stage_env,$(1),place) INPUT_DB=$(call place_source,$(1)) \
                    $(PNR_RUN) flow/place.tcl
cts_command       = $(call stage_env,$(1),cts) INPUT_DB=$(call cts_source,$(1)) \
                    $(PNR_RUN) flow/cts.tcl
route_command     = $(call stage_env,$(1),route) INPUT_DB=$(call route_source,$(1)) \
                    $(PNR_RUN) flow/route.tcl
final_command     = { $(call stage_env,$(1),final) INPUT_DB=$(call final_source,$(1)) \
                    ABSTRACT_DIR=$(call abstract_dir_of,$(1)) $(PNR_RUN) flow/finish.tcl && \
                    $(call views_command,$(1)) && $(call gds_command,$(1)); }

# the finish's timing views, one corner a session, and its GDS
abstract_dir_of = $(BUILD)/$($(1)_design)/abstract
libs_slow     = $(SLOW_LIBS)
libs_typical  = $(TYPICAL_LIBS)
libs_fast     = $(FAST_LIBS)
views_command = for corner in slow typical fast; do \
                  DESIGN=$($(1)_design) CORNER=$$$$corner THREADS=$(THREADS) ABSTRACT_DIR=$(call abstract_dir_of,$(1)) \
                  INPUT_DB=$(call final_product,$(1)) SPEF=$(call stage_dir,$(1),final)/final.spef \
                  VIEW_SDC=constraints/$($(1)_design)_views.sdc \
                  CORNER_LIBS="$$$$(case $$$$corner in slow) echo '$(libs_slow)';; typical) echo '$(libs_typical)';; \
                    *) echo '$(libs_fast)';; esac)" $(PNR_RUN) flow/views.tcl || exit 1; done
gds_command   = $(GDS_RUN) flow/merge_gds.py -rd def_file=$(call stage_dir,$(1),final)/final.def \
                  -rd out=$(call stage_dir,$(1),final)/final.gds -rd lyt=$(LAYER_MAP) \
                  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty="$(NO_LAYOUT)"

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
$(call stage_dir,$(1),$(2))/inputs.sha256: $(call $(2)_source,$(1)) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $(call $(2)_inputs,$(1)) $(call $(2)_source,$(1)); echo '$(SETTINGS)'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(call $(2)_product,$(1)): $(call stage_dir,$(1),$(2))/inputs.sha256
	$(call run_stage,$(1),$(2))

.PHONY: $(1)-$(2) $(1)-$(2)-only
$(1)-$(2): $(call $(2)_product,$(1))

$(1)-$(2)-only:
	$(call run_stage,$(1),$(2))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# the finish writes the final database, the GDS and the views
.PHONY: part-finish
part-finish: part-final

# placed and routed pictures, and the early sign-off on the placed layout
part_picture := runs/mvm_partition_placed.png
part_routed_picture := runs/mvm_partition_routed.png

.PHONY: part-picture part-routed-picture part-early
part-picture: $(call place_product,part)
	DEF=$(call stage_dir,part,place)/place.def PICTURE=$(part_picture) $(IMAGE_RUN) flow/picture.tcl

part-routed-picture: $(call final_product,part)
	DEF=$(call stage_dir,part,final)/final.def PICTURE=$(part_routed_picture) $(IMAGE_RUN) flow/picture.tcl

part-early: $(call place_product,part)
	signoff run signoff/mvm_partition.toml -j $(THREADS) --early $(call stage_dir,part,place)/place.def \
	  --out $(BUILD)/signoff_early_part

# floorplan and scan of a level's placed database against its settings
check_floorplan = DESIGN=$(1) INPUT_DB=$(2) $(PNR_RUN) flow/check_floorplan.tcl

.PHONY: part-check
part-check: $(call place_product,part)
	@$(call check_floorplan,$(part_design),$(call place_product,part)) > $(call stage_dir,part,place)/check.log 2>&1; \
	  status=$$?; sed -n '/^floorplan and scan/,$$p' $(call stage_dir,part,place)/check.log; \
	  if [ $$status -ne 0 ]; then grep -q '^FAIL\|^PASS' $(call stage_dir,part,place)/check.log || tail -5 $(call stage_dir,part,place)/check.log; fi; \
	  exit $$status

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

# Both levels from a clean checkout to GDS, the whole sign-off of each, the
# partition first, and the project's own checks. Every step runs, and the
# list of those that failed ends the output. The steps are called through
# step_make, so that make -n only lists them.
step_make = $(MAKE)
signoff_steps := part-final top-final handoff part-check top-check sim4 flat-timing equiv-part equiv-top \
                 check-shares scan-shift scan-capture gls-bist gls-activity check-power check-ir

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(signoff_steps); do \
	  $(step_make) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in $(part_design) $(top_design); do \
	  signoff run signoff/$$level.toml -j 4 || failed="$$failed signoff-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# the checks of every landing; the README names this as the test command
.PHONY: ci
ci:
	scripts/ci.sh
