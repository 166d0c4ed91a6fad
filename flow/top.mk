# top level, with the hardened partition as a block

top_dir      := $(BUILD)/$(top_design)
abstract_dir := $(BUILD)/$(part_design)/abstract

# partition views: the LEF and one Liberty view a corner, which the
# partition's finish writes from its routed database
abstract_corners := slow typical fast
abstract_views   := $(foreach corner,$(abstract_corners),$(abstract_dir)/$(part_design)_$(corner).lib)
abstract_lef     := $(abstract_dir)/$(part_design).lef

$(abstract_views) $(abstract_lef): $(call final_product,part)

.PHONY: top-abstract
top-abstract: $(abstract_views) $(abstract_lef)

# The top reads the partition by its slow view and abstract. Its TAP and
# core reset synchronizer clear asynchronously, so the one flop with an
# asynchronous set and reset stays usable here.
top_libs     = $(SLOW_LIBS) $(abstract_dir)/$(part_design)_slow.lib
top_lefs     = $(MACRO_LEFS) $(abstract_lef)
top_dont_use = $(filter-out DFFASRHQN%,$(DONT_USE))
top_fast_libs = $(FAST_LIBS) $(abstract_dir)/$(part_design)_fast.lib
top_views    = DESIGN=$(top_design) THREADS=$(THREADS) SDC=$(call level_sdc,top) SLOW_LIBS="$(top_libs)" \
               FAST_LIBS="$(top_fast_libs)" \
               MACRO_LEFS="$(top_lefs)" DONT_USE="$(top_dont_use)" \
               SYNTH_DONT_USE="$(filter-out DFFASRHQN%,$(SYNTH_DONT_USE))"

# what each stage reads besides the previous stage's product
top_synth_inputs     = $(top_rtl) $(call level_sdcs,top) tools/synth.tcl $(abstract_views) $(abstract_lef)
top_floorplan_inputs = $(call level_sdcs,top) flow/asap7.tcl flow/$(top_design).cfg.tcl flow/top_common.tcl \
                       flow/top_floorplan.tcl flow/top_pins.tcl flow/top_pdn.tcl flow/scan_swap.tcl
top_place_inputs     = $(call level_sdcs,top) flow/asap7.tcl flow/$(top_design).cfg.tcl flow/top_common.tcl \
                       flow/top_place.tcl flow/top_scan_stitch.tcl
top_cts_inputs       = $(call level_sdcs,top) flow/asap7.tcl flow/$(top_design).cfg.tcl flow/top_common.tcl \
                       flow/top_cts.tcl $(PNR_HOOKS)
top_route_inputs     = $(call level_sdcs,top) flow/asap7.tcl flow/$(top_design).cfg.tcl flow/top_common.tcl \
                       flow/top_route.tcl $(PNR_HOOKS)
top_eco_inputs       = $(call level_sdcs,top) flow/asap7.tcl flow/$(top_design).cfg.tcl flow/top_common.tcl \
                       flow/top_eco.tcl $(PNR_HOOKS)
top_final_inputs     = $(call level_sdcs,top) flow/asap7.tcl flow/$(top_design).cfg.tcl flow/top_common.tcl \
                       flow/top_finish.tcl flow/views.tcl flow/merge_gds.py $(PNR_HOOKS) $(part_gds) \
                       $(abstract_views)

top_synth_product     = $(top_dir)/synth/synth.v
top_floorplan_product = $(top_dir)/floorplan/floorplan.odb
top_place_product     = $(top_dir)/place/place.odb
top_floorplan_source  = $(top_synth_product)
top_place_source      = $(top_floorplan_product)
top_cts_product       = $(top_dir)/cts/cts.odb
top_cts_source        = $(top_place_product)
top_route_product     = $(top_dir)/route/route.odb
top_route_source      = $(top_cts_product)
top_eco_product       = $(top_dir)/eco/eco.odb
top_eco_source        = $(top_route_product)
top_final_product     = $(top_dir)/final/final.odb
top_final_source      = $(top_eco_product)

top_synth_command     = $(top_views) STAGE_DIR=$(top_dir)/synth SYNTH_EFFORT=$(SYNTH_EFFORT) RTL="$(top_rtl)" \
                        $(SYNTH_RUN)
top_floorplan_command = $(top_views) STAGE_DIR=$(top_dir)/floorplan INPUT_NETLIST=$(top_synth_product) \
                        $(PNR_RUN) flow/top_floorplan.tcl
top_place_command     = $(top_views) STAGE_DIR=$(top_dir)/place INPUT_DB=$(top_floorplan_product) \
                        $(PNR_RUN) flow/top_place.tcl
top_cts_command       = $(top_views) STAGE_DIR=$(top_dir)/cts INPUT_DB=$(top_place_product) \
                        $(PNR_RUN) flow/top_cts.tcl
top_route_command     = $(top_views) STAGE_DIR=$(top_dir)/route INPUT_DB=$(top_cts_product) \
                        $(PNR_RUN) flow/top_route.tcl
top_eco_command       = $(top_views) STAGE_DIR=$(top_dir)/eco INPUT_DB=$(top_route_product) \
                        ROUTE_SPEF=$(top_dir)/route/route.spef $(PNR_RUN) flow/top_eco.tcl
top_final_command     = { $(top_views) STAGE_DIR=$(top_dir)/final INPUT_DB=$(top_eco_product) \
                        ABSTRACT_DIR=$(top_abstract_dir) $(PNR_RUN) flow/top_finish.tcl && \
                        $(top_views_command) && $(top_gds_command); }

# the top's timing views for the hand-off, one corner a session, each with
# the partition's view of that corner
top_abstract_dir  := $(top_dir)/abstract
top_views_command  = for corner in slow typical fast; do \
                       DESIGN=$(top_design) CORNER=$$$$corner THREADS=$(THREADS) ABSTRACT_DIR=$(top_abstract_dir) \
                       INPUT_DB=$(top_final_product) SPEF=$(top_dir)/final/final.spef \
                       VIEW_SDC=constraints/$(top_design)_views.sdc \
                       CORNER_LIBS="$$$$(case $$$$corner in slow) echo '$(libs_slow)';; typical) echo '$(libs_typical)';; \
                         *) echo '$(libs_fast)';; esac) $(abstract_dir)/$(part_design)_$$$${corner}.lib" \
                       $(PNR_RUN) flow/views.tcl || exit 1; done

# The top's GDS takes each partition's cells from the partition's own GDS.
part_gds        := $(BUILD)/$(part_design)/final/final.gds
top_gds_command  = $(GDS_RUN) flow/merge_gds.py -rd def_file=$(top_dir)/final/final.def \
                     -rd out=$(top_dir)/final/final.gds -rd lyt=$(LAYER_MAP) \
                     -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(top_lefs)" -rd gds="$(CELL_GDS) $(part_gds)" \
                     -rd allow_empty="$(NO_LAYOUT)"

# run a top stage, keep its log and time, and show the log's tail if it fails
define run_top_stage
	@mkdir -p $(top_dir)/$(1)
	@echo "$(top_design) $(1)"
	@start=$$$$(date +%s); \
	if $(top_$(1)_command) > $(top_dir)/$(1)/$(1).log 2>&1; then \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > $(top_dir)/$(1)/time.txt; \
	  cat $(top_dir)/$(1)/time.txt; \
	else \
	  tail -30 $(top_dir)/$(1)/$(1).log; exit 1; \
	fi
endef

define top_stage_rules
$(top_dir)/$(1)/inputs.sha256: $(top_$(1)_source) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ sha256sum $(top_$(1)_inputs) $(top_$(1)_source); echo '$(SETTINGS)'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(top_$(1)_product): $(top_dir)/$(1)/inputs.sha256
	$(call run_top_stage,$(1))

.PHONY: top-$(1) top-$(1)-only
top-$(1): $(top_$(1)_product)

top-$(1)-only:
	$(call run_top_stage,$(1))
endef

$(top_dir)/synth/inputs.sha256: | $(abstract_views) $(abstract_lef)

$(foreach stage,synth floorplan place cts route eco final,$(eval $(call top_stage_rules,$(stage))))

# placed picture, and the early sign-off on the placed layout
top_picture := runs/$(top_design)_placed.png

.PHONY: top-picture top-early
top-picture: $(top_place_product)
	DEF=$(top_dir)/place/place.def PICTURE=$(top_picture) MACRO_LEFS="$(top_lefs)" $(IMAGE_RUN) flow/top_picture.tcl

top-early: $(top_place_product)
	signoff run signoff/$(top_design).toml -j $(THREADS) --early $(top_dir)/place/place.def --out $(BUILD)/signoff_early_top

# floorplan and scan of the placed top against its settings and the partitions' plan
.PHONY: top-check
top-check: $(top_place_product)
	@$(call check_floorplan,$(top_design),$(top_place_product)) > $(top_dir)/place/check.log 2>&1; \
	  status=$$?; sed -n '/^floorplan and scan/,$$p' $(top_dir)/place/check.log; \
	  if [ $$status -ne 0 ]; then grep -q '^FAIL\|^PASS' $(top_dir)/place/check.log || tail -5 $(top_dir)/place/check.log; fi; \
	  exit $$status

# routed picture
top_routed_picture := runs/$(top_design)_routed.png

.PHONY: top-routed-picture
top-routed-picture: $(top_final_product)
	DEF=$(top_dir)/final/final.def PICTURE=$(top_routed_picture) MACRO_LEFS="$(top_lefs)" $(IMAGE_RUN) flow/top_picture.tcl

# Sign-off feeds the top at the bump plan's points. The list is generated
# from the floorplan and committed, since the configuration is read as it is.
top_bump_sources := signoff/$(top_design).bumps.toml

.PHONY: top-bumps
top-bumps: $(top_floorplan_product)
	python3 scripts/bump_sources.py $(top_dir)/floorplan/bumps.tcl $(top_bump_sources)
	@git diff --quiet -- $(top_bump_sources) 2>/dev/null || echo "$(top_bump_sources) changed: commit it with the floorplan change"

# Hand-off views of both levels in one folder a level: GDS, abstract,
# Liberty a corner, netlist, extraction and the constraints of every mode.
handoff_dir := $(BUILD)/handoff

.PHONY: handoff
handoff: $(call final_product,part) $(top_final_product)
	@rm -rf $(handoff_dir)
	@for level in $(part_design):$(abstract_dir) $(top_design):$(top_abstract_dir); do \
	  design=$${level%%:*}; views=$${level#*:}; out=$(handoff_dir)/$$design; mkdir -p $$out; \
	  cp $(BUILD)/$$design/final/final.gds $$out/$$design.gds && \
	  cp $(BUILD)/$$design/final/final.v $$out/$$design.v && \
	  cp $(BUILD)/$$design/final/final.spef $$out/$$design.spef && \
	  cp $$views/$$design.lef $$out/ && \
	  for corner in $(abstract_corners); do cp $$views/$${design}_$$corner.lib $$out/ || exit 1; done && \
	  cp constraints/$${design}_func.sdc constraints/$${design}_shift.sdc constraints/$${design}_bist.sdc \
	    constraints/$${design}_common.sdc $$out/ || exit 1; \
	done
	@cd $(handoff_dir) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS && cat SHA256SUMS
