# The SAT_COMMANDS register as an engineering change on the routed top of
# release 1.1, with the patches in eco/ applied to a copy of release 1.1's
# sources. The Makefile no longer includes these rules, since the sources
# now hold the change and the top is laid out from them. They run at the
# commit that the README names, where the sources are release 1.1's.

eco_dir      := $(BUILD)/$(top_design)_eco
eco_tree     := $(eco_dir)/tree
eco_patches  := $(sort $(wildcard eco/*.patch))
eco_copied   := rtl tb model sim tests design.json
eco_files    := $(shell find $(eco_copied) -type f 2>/dev/null)

# The copy's bench and design list name the copy, since benches run from
# the repository root.
$(eval $(call content_hash,$(eco_tree)/inputs.sha256,$(eco_patches) $(eco_files) flow/eco.mk,))

$(eco_tree)/applied: $(eco_tree)/inputs.sha256
	@rm -rf $(eco_tree)/copy && mkdir -p $(eco_tree)/copy
	cp -r $(eco_copied) $(eco_tree)/copy/
	for patch in $(eco_patches); do patch -s -p1 -d $(eco_tree)/copy < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|tests\|model\)/#"$(eco_tree)/copy/\1/#' $(eco_tree)/copy/design.json
	sed -i 's#"tests/cases/#"$(eco_tree)/copy/tests/cases/#' $(eco_tree)/copy/tb/*.sv
	cd $(eco_tree)/copy && python3 model/make_cases.py
	@touch $@

.PHONY: eco-tree
eco-tree: $(eco_tree)/applied

eco_src  := $(eco_tree)/copy
eco_rtl  := $(addprefix $(eco_src)/,$(top_rtl))

# synthesis of the patched top, which the equivalence checks take as the
# reference and the plan counts its cells from
eco_synth_dir := $(eco_dir)/synth
eco_synth     := $(eco_synth_dir)/synth.v

$(eval $(call content_hash,$(eco_synth_dir)/inputs.sha256,$(eco_tree)/applied $(eco_rtl) $(call level_sdcs,top) tools/synth.tcl $(top_block_views),$(eco_tree)/applied $(top_block_views)))

$(eco_synth): $(eco_synth_dir)/inputs.sha256
	@mkdir -p $(eco_synth_dir)
	@echo "$(top_design) eco synth"
	@DESIGN=$(top_design) STAGE_DIR=$(eco_synth_dir) THREADS=$(THREADS) SDC=$(call level_sdc,top) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) $(top_env) RTL="$(eco_rtl)" $(SYNTH_RUN) > $(eco_synth_dir)/synth.log 2>&1 || \
	  { tail -30 $(eco_synth_dir)/synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(eco_synth)

# The change itself: the new logic mapped alone, with ports that the ECO
# stage ties to the existing nets
eco_patch_dir := $(eco_dir)/patch
eco_patch     := $(eco_patch_dir)/synth.v

$(eval $(call content_hash,$(eco_patch_dir)/inputs.sha256,eco/sat_commands_patch.sv eco/sat_commands_patch.sdc tools/synth.tcl,))

$(eco_patch): $(eco_patch_dir)/inputs.sha256
	@mkdir -p $(eco_patch_dir)
	@echo "$(top_design) eco patch synth"
	@DESIGN=sat_commands_patch STAGE_DIR=$(eco_patch_dir) THREADS=$(THREADS) SDC=eco/sat_commands_patch.sdc \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) $(top_env) RTL=eco/sat_commands_patch.sv $(SYNTH_RUN) > $(eco_patch_dir)/synth.log 2>&1 || \
	  { tail -30 $(eco_patch_dir)/synth.log; exit 1; }

.PHONY: eco-patch
eco-patch: $(eco_patch)

# The ECO stage on release 1.1's final database: the patch placed, repaired
# and stitched, with the nets that it touches left to route
eco_stage_dir := $(eco_dir)/eco
eco_stage_db  := $(eco_stage_dir)/sat_eco.odb
eco_stage_reads := flow/top_sat_eco.tcl flow/top_common.tcl $(call layout_inputs,top) $(eco_patch) \
                   $(top_final_product) $(call final_spef,top) $(call stage_dir,top,place)/scan_chains.rpt $(top_block_views)

$(eval $(call content_hash,$(eco_stage_dir)/inputs.sha256,$(eco_stage_reads),$(eco_patch) $(top_final_product)))

eco_place_command = DESIGN=$(top_design) STAGE_DIR=$(eco_stage_dir) THREADS=$(THREADS) SDC=$(call level_sdc,top) $(top_env) \
                    INPUT_DB=$(top_final_product) BASE_SPEF=$(call final_spef,top) PATCH_NETLIST=$(eco_patch) \
                    BASE_SCAN_REPORT=$(call stage_dir,top,place)/scan_chains.rpt AVOID=$(eco_stage_dir)/avoid.txt \
                    $(PNR_RUN) flow/top_sat_eco.tcl

$(eco_stage_db): $(eco_stage_dir)/inputs.sha256
	@mkdir -p $(eco_stage_dir)
	@echo "$(top_design) eco place"
	@rm -f $(eco_stage_dir)/avoid.txt
	@start=$$(date +%s); \
	if $(eco_place_command) > $(eco_stage_dir)/sat_eco.log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(eco_stage_dir)/time.txt; cat $(eco_stage_dir)/time.txt; \
	else tail -30 $(eco_stage_dir)/sat_eco.log; exit 1; fi

.PHONY: eco-place
eco-place: $(eco_stage_db)

# Only the changed nets are routed, in a scratch session in which every
# other net is held as special wiring, and their wires are spliced into the
# ECO's DEF.
eco_route_dir := $(eco_dir)/route
eco_routed_db := $(eco_route_dir)/routed.odb
eco_route_env  = DESIGN=$(top_design) STAGE_DIR=$(eco_route_dir) THREADS=$(THREADS) $(top_env)

# The route hashes the ECO stage's inputs, not its product, which its own
# attempts rewrite.
$(eval $(call content_hash,$(eco_route_dir)/inputs.sha256,flow/top_sat_route.tcl flow/top_sat_join.tcl scripts/def_splice.py \
  flow/asap7.tcl flow/$(top_design).cfg.tcl tools/route_blocked.sh $(eco_stage_dir)/inputs.sha256 $(top_block_views),$(eco_stage_db)))

# A cell that the held wires leave without pin access is placed again away
# from that place, at most eleven times.
eco_route_command = $(eco_route_env) ECO_DEF=$(eco_stage_dir)/sat_eco.def REROUTED_NETS=$(eco_stage_dir)/rerouted_nets.txt \
                    NEW_CELLS=$(eco_stage_dir)/new_cells.txt \
                    $(PNR_RUN) flow/top_sat_route.tcl

$(eco_routed_db): $(eco_route_dir)/inputs.sha256
	@mkdir -p $(eco_route_dir)
	@echo "$(top_design) eco route"
	@start=$$(date +%s); rm -f $(eco_route_dir)/attempts.txt; \
	for attempt in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  rm -f $(eco_route_dir)/blocked.txt $(eco_route_dir)/places.txt $(eco_route_dir)/marker_cells.txt; \
	  if $(eco_route_command) > $(eco_route_dir)/route.log 2>&1; then break; fi; \
	  $(ROUTE_BLOCKED) $(eco_route_dir)/route.log > $(eco_route_dir)/blocked_names.txt; \
	  { awk 'NR == FNR { blocked[$$1]; next } ($$1 in blocked)' $(eco_route_dir)/blocked_names.txt \
	    $(eco_route_dir)/places.txt; cat $(eco_route_dir)/marker_cells.txt 2>/dev/null; } | sort -u > $(eco_route_dir)/blocked.txt; \
	  if [ ! -s $(eco_route_dir)/blocked.txt ] || [ $$attempt = 12 ]; then tail -30 $(eco_route_dir)/route.log; exit 1; fi; \
	  echo "attempt $$attempt: $$(wc -l < $(eco_route_dir)/blocked.txt) cells without pin access or beside a violation" | tee -a $(eco_route_dir)/attempts.txt; \
	  cat $(eco_route_dir)/blocked.txt >> $(eco_stage_dir)/avoid.txt; \
	  $(eco_place_command) > $(eco_stage_dir)/sat_eco.log 2>&1 || { tail -30 $(eco_stage_dir)/sat_eco.log; exit 1; }; \
	done; \
	python3 scripts/def_splice.py --eco-def $(eco_stage_dir)/sat_eco.def --routed-def $(eco_route_dir)/scratch.def \
	  --nets $(eco_stage_dir)/rerouted_nets.txt --out $(eco_route_dir)/routed.def >> $(eco_route_dir)/route.log 2>&1 \
	  && $(eco_route_env) SPLICED_DEF=$(eco_route_dir)/routed.def $(PNR_RUN) flow/top_sat_join.tcl >> $(eco_route_dir)/route.log 2>&1 \
	  || { tail -30 $(eco_route_dir)/route.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(eco_route_dir)/time.txt; cat $(eco_route_dir)/time.txt

.PHONY: eco-route
eco-route: $(eco_routed_db)

# The finish as at the top: the final database, netlist, abstract and
# extraction, each corner's timing view and the GDS. The new and touched
# ends are then held to their hold floor on this extraction.
eco_final_dir := $(eco_dir)/final
eco_final     := $(eco_final_dir)/final.odb
eco_abstract  := $(eco_dir)/abstract
eco_final_env  = DESIGN=$(top_design) STAGE_DIR=$(eco_final_dir) THREADS=$(THREADS) SDC=$(call level_sdc,top) $(top_env)

$(eval $(call content_hash,$(eco_final_dir)/inputs.sha256,$(final_files) flow/top_sat_hold.tcl $(call layout_inputs,top) \
  $(eco_routed_db) $(top_block_views) $(part_gds),$(eco_routed_db)))

$(eco_final): $(eco_final_dir)/inputs.sha256
	@mkdir -p $(eco_final_dir)
	@echo "$(top_design) eco final"
	@start=$$(date +%s); \
	if $(eco_final_env) INPUT_DB=$(eco_routed_db) ABSTRACT_DIR=$(eco_abstract) $(PNR_RUN) flow/finish.tcl > $(eco_final_dir)/final.log 2>&1 \
	  && for corner in slow typical fast; do \
	    DESIGN=$(top_design) CORNER=$$corner THREADS=$(THREADS) ABSTRACT_DIR=$(eco_abstract) INPUT_DB=$@ \
	    SPEF=$(eco_final_dir)/final.spef VIEW_SDC=constraints/$(top_design)_views.sdc \
	    CORNER_LIBS="$$(case $$corner in slow) echo '$(libs_slow)';; typical) echo '$(libs_typical)';; \
	      *) echo '$(libs_fast)';; esac) $(abstract_dir)/$(part_design)_$$corner.lib" $(PNR_RUN) flow/views.tcl \
	      >> $(eco_final_dir)/final.log 2>&1 || exit 1; done \
	  && $(GDS_RUN) flow/merge_gds.py -rd def_file=$(eco_final_dir)/final.def -rd out=$(eco_final_dir)/final.gds \
	    -rd lyt=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(top_lefs)" -rd gds="$(strip $(CELL_GDS) $(part_gds))" \
	    -rd allow_empty="$(NO_LAYOUT)" >> $(eco_final_dir)/final.log 2>&1 \
	  && $(eco_final_env) INPUT_DB=$@ SPEF=$(eco_final_dir)/final.spef ENDS=$(eco_stage_dir)/eco_ends.txt \
	    $(PNR_RUN) flow/top_sat_hold.tcl >> $(eco_final_dir)/final.log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(eco_final_dir)/time.txt; cat $(eco_final_dir)/time.txt; \
	else tail -30 $(eco_final_dir)/final.log; exit 1; fi

.PHONY: eco-final
eco-final: $(eco_final)

# Checks of the ECO netlist and layout, by the base design's scripts with
# the ECO's files: its netlist, extraction, database and stitch report. The
# netlist simulations run the benches of release 1.1, whose scan, BIST and
# activity runs read no new register.
eco_netlist    := $(eco_final_dir)/final.v
eco_spef       := $(eco_final_dir)/final.spef
eco_stitch     := $(eco_stage_dir)/scan_chains.rpt
eco_scan_dir   := $(eco_dir)/scan
eco_checks_dir := $(eco_dir)/checks
eco_make        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(THREADS)

eco_gls = GLS_DIR=$(eco_dir)/gls GLS_TOP_NETLIST=$(eco_netlist) GLS_TOP_SCAN=$(eco_stitch) \
          GLS_TOP_SCAN_DESCRIPTION=$(eco_scan_dir)/$(top_design).scan \
          GLS_PART_SCAN_DESCRIPTION=$(eco_scan_dir)/$(part_design).scan

$(eval $(call content_hash,$(eco_scan_dir)/inputs.sha256,scripts/scan_description.py scripts/scan_chains.py \
  $(call final_netlist,part) $(call stage_dir,part,place)/scan_chains.rpt $(eco_netlist) $(eco_stitch),$(eco_final)))

$(eco_scan_dir)/done: $(eco_scan_dir)/inputs.sha256
	@rm -f $@
	python3 scripts/scan_description.py \
	  --part-netlist $(call final_netlist,part) --part-report $(call stage_dir,part,place)/scan_chains.rpt \
	  --part-out $(eco_scan_dir)/$(part_design).scan \
	  --top-netlist $(eco_netlist) --top-report $(eco_stitch) --top-out $(eco_scan_dir)/$(top_design).scan
	@touch $@

.PHONY: eco-scan-description eco-scan-shift eco-scan-capture eco-gls-bist eco-bist-map-gls eco-sim4 eco-equiv \
        eco-flat-timing eco-gls-activity eco-check-shares eco-check-power eco-check-ir eco-checks
eco-scan-description: $(eco_scan_dir)/done

eco-scan-shift: $(eco_scan_dir)/done
	@$(eco_make) scan-shift-top $(eco_gls)

eco-scan-capture: $(eco_final)
	@$(eco_make) scan-capture-top $(eco_gls)

eco-gls-bist: $(eco_final)
	@$(eco_make) gls-bist $(eco_gls)

eco-bist-map-gls: $(eco_final)
	@$(eco_make) bist-map-gls BIST_MAP_DIR=$(eco_dir)/bist_map BIST_MAP_TOP_NETLIST=$(eco_netlist)

eco-sim4: $(eco_tree)/applied
	@SIM4_OUT=$(eco_dir)/sim4 tools/sim4.sh $(eco_src)/rtl

eco-equiv: $(eco_final)
	@$(eco_make) equiv-top EQUIV_DIR=$(eco_dir)/equiv EQUIV_TOP_NETLIST=$(eco_netlist) EQUIV_RTL_DIR=$(eco_src)/rtl

eco-flat-timing: $(eco_final)
	@$(eco_make) flat-timing FLAT_DIR=$(eco_dir)/flat FLAT_TOP_NETLIST=$(eco_netlist) FLAT_TOP_SPEF=$(eco_spef)

eco-gls-activity: $(eco_final)
	@$(eco_make) gls-activity $(eco_gls)

eco_check_vars = checks_dir=$(eco_checks_dir) CHECK_TOP_DB=$(eco_final) CHECK_TOP_NETLIST=$(eco_netlist) \
                 CHECK_TOP_SPEF=$(eco_spef) ACTIVITY_DIR=$(eco_dir)/gls/activity

eco-check-shares: $(eco_final)
	@$(eco_make) check-shares $(eco_check_vars)

eco-check-power: $(eco_final)
	@$(eco_make) check-power $(eco_check_vars)

eco-check-ir: $(eco_final)
	@$(eco_make) check-ir-top $(eco_check_vars)

eco-checks: eco-sim4 eco-scan-shift eco-scan-capture eco-gls-bist eco-bist-map-gls eco-equiv eco-flat-timing \
            eco-gls-activity eco-check-shares eco-check-power eco-check-ir

# The hand-off of release 1.2: the base design's hand-off rules, run on a
# build folder of its own that holds a copy of the ECO's final database,
# views and stitch report, and a link to the frozen partition. The final
# databases are taken as they are (-o), so that nothing is laid out again,
# and the partition's views are written again into that folder.
eco_release := $(eco_dir)/release
eco_release_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(THREADS) BUILD=$(eco_release) \
                   -o $(eco_release)/$(part_design)/final/final.odb -o $(eco_release)/$(top_design)/final/final.odb

.PHONY: eco-release-tree eco-handoff eco-handoff-check eco-view-check
eco-release-tree: $(eco_final) $(eco_scan_dir)/done
	@mkdir -p $(eco_release)/$(top_design)/place
	@ln -sfn $(abspath $(BUILD)/$(part_design)) $(eco_release)/$(part_design)
	@rm -rf $(eco_release)/$(top_design)/final $(eco_release)/$(top_design)/abstract
	@cp -r $(eco_final_dir) $(eco_release)/$(top_design)/final
	@cp -r $(eco_abstract) $(eco_release)/$(top_design)/abstract
	@cp $(eco_stitch) $(eco_release)/$(top_design)/place/scan_chains.rpt

eco-handoff: eco-release-tree
	@$(eco_release_make) handoff

eco-handoff-check: eco-release-tree
	@$(eco_release_make) handoff-check

# view-check's own call of make would not pass -o on and would lay the
# release folder out again, so its steps are named here in one call.
eco_view_checks = $(foreach level,$(LEVELS),$(foreach mode,$(check_modes),$(foreach corner,$(abstract_corners),\
                    $(eco_release)/view_check/$($(level)_design)/$(mode)_$(corner).done)))

eco-view-check: eco-release-tree
	@$(eco_release_make) -j $(VIEW_CHECK_JOBS) $(eco_view_checks)
	python3 scripts/view_check.py compare --dir $(eco_release)/view_check --tolerance $(VIEW_TOLERANCE) \
	  --out $(eco_release)/view_check/comparison.txt --table $(eco_release)/view_check/comparison_table.rst

# The scan shift of the ECO netlist must fail with the placement stage's
# stitch report, whose chain 144 is 20 flops short.
eco_stale_scan_dir := $(eco_dir)/scan_stale

.PHONY: eco-scan-shift-stale
eco-scan-shift-stale: $(eco_final)
	@mkdir -p $(eco_stale_scan_dir)
	@python3 scripts/scan_description.py \
	  --part-netlist $(call final_netlist,part) --part-report $(call stage_dir,part,place)/scan_chains.rpt \
	  --part-out $(eco_stale_scan_dir)/$(part_design).scan --top-netlist $(eco_netlist) \
	  --top-report $(call stage_dir,top,place)/scan_chains.rpt --top-out $(eco_stale_scan_dir)/$(top_design).scan \
	  > $(eco_stale_scan_dir)/description.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then echo "eco scan shift with the placement stage's report: the description fails, as it must"; \
	  tail -3 $(eco_stale_scan_dir)/description.log; exit 0; fi; \
	if $(eco_make) scan-shift-top $(eco_gls) GLS_DIR=$(eco_dir)/gls_stale GLS_TOP_SCAN=$(call stage_dir,top,place)/scan_chains.rpt \
	    GLS_TOP_SCAN_DESCRIPTION=$(eco_stale_scan_dir)/$(top_design).scan > $(eco_stale_scan_dir)/shift.log 2>&1; then \
	  echo "eco scan shift passed with the placement stage's report, which must fail"; exit 1; \
	else echo "eco scan shift with the placement stage's report: fails, as it must"; tail -3 $(eco_stale_scan_dir)/shift.log; fi

# picture of the change in the west half of the band, from the final DEF
eco_picture := runs/$(top_design)_eco_band.png

.PHONY: eco-picture
eco-picture: $(eco_final)
	DEF=$(eco_final_dir)/final.def REROUTED=$(eco_stage_dir)/rerouted_nets.txt PICTURE=$(eco_picture) \
	  PICTURE_AREA="0 0 290 45" MACRO_LEFS="$(top_lefs)" $(IMAGE_RUN) flow/eco_picture.tcl

# DRC windows that hold the change's cells or wires, against the windows
# of the draws of the ECO's GDS: the whole sign-off run's default draw and
# the sampled draws in build/drc/levanzo_mvm_eco_*. The draws' reports name
# the top design, so the ECO's GDS is given under that name.
eco_drc_runs ?= $(wildcard $(BUILD)/signoff/$(top_design)_eco $(BUILD)/drc/$(top_design)_eco_*)
.PHONY: eco-drc-windows
eco-drc-windows:
	python3 scripts/drc_windows.py $(eco_drc_runs) \
	  --gds $(top_design)=$(eco_final_dir)/final.gds --csv $(BUILD)/drc/windows_eco.csv
	python3 scripts/eco_windows.py --start-def $(top_dir)/final/final.def --def $(eco_final_dir)/final.def \
	  --nets $(eco_stage_dir)/rerouted_nets.txt --csv $(BUILD)/drc/windows_eco.csv
