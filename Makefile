FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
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
STAGES := synth floorplan place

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

# each stage's product, and the one that it reads
synth_product     = $(call stage_dir,$(1),synth)/synth.v
floorplan_product = $(call stage_dir,$(1),floorplan)/floorplan.odb
place_product     = $(call stage_dir,$(1),place)/place.odb
floorplan_source  = $(call synth_product,$(1))
place_source      = $(call floorplan_product,$(1))

# settings that change results, hashed with the files
SETTINGS = $(TOOL_VERSIONS) | $(SYNTH_EFFORT) | $(VT_FLAVORS) | $(DONT_USE) | $(SLOW_LIBS)

stage_env = DESIGN=$($(1)_design) STAGE_DIR=$(call stage_dir,$(1),$(2)) THREADS=$(THREADS) \
            SDC=$(call level_sdc,$(1)) SYNTH_EFFORT=$(SYNTH_EFFORT)

synth_command     = $(call stage_env,$(1),synth) RTL="$($(1)_rtl)" $(SYNTH_RUN)
floorplan_command = $(call stage_env,$(1),floorplan) INPUT_NETLIST=$(call floorplan_source,$(1)) \
                    $(PNR_RUN) flow/floorplan.tcl
place_command     = $(call stage_env,$(1),place) INPUT_DB=$(call place_source,$(1)) \
                    $(PNR_RUN) flow/place.tcl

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
	@{ sha256sum $(call $(2)_inputs,$(1)) $(call $(2)_source,$(1)); echo '$(SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call $(2)_product,$(1)): $(call stage_dir,$(1),$(2))/inputs.sha256
	$(call run_stage,$(1),$(2))

.PHONY: $(1)-$(2) $(1)-$(2)-only
$(1)-$(2): $(call $(2)_product,$(1))

$(1)-$(2)-only:
	$(call run_stage,$(1),$(2))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# placed picture, and the early sign-off on the placed layout
part_picture := runs/mvm_partition_placed.png

.PHONY: part-picture part-early
part-picture: $(call place_product,part)
	DEF=$(call stage_dir,part,place)/place.def PICTURE=$(part_picture) $(IMAGE_RUN) flow/picture.tcl

part-early: $(call place_product,part)
	signoff run signoff/mvm_partition.toml -j $(THREADS) --early $(call stage_dir,part,place)/place.def \
	  --out $(BUILD)/signoff_early_part

include flow/top.mk

.PHONY: FORCE clean-part clean-top
FORCE:

clean-part clean-top: clean-%:
	rm -rf $(BUILD)/$($*_design)
