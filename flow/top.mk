# top level, with the hardened partition as a block

top_dir      := $(BUILD)/$(top_design)
abstract_dir := $(call abstract_dir_of,part)

# partition views: the LEF and one Liberty view a corner, which the
# partition's finish writes from its routed database
abstract_corners := slow typical fast
abstract_views   := $(foreach corner,$(abstract_corners),$(abstract_dir)/$(part_design)_$(corner).lib)
abstract_lef     := $(abstract_dir)/$(part_design).lef
part_gds         := $(call stage_dir,part,final)/final.gds

$(abstract_views) $(abstract_lef): $(call final_product,part)

.PHONY: top-abstract
top-abstract: $(abstract_views) $(abstract_lef)

# The top reads the partition by its slow view and abstract. Its TAP and
# core reset synchronizer clear asynchronously, so the one flop with an
# asynchronous set and reset stays usable here.
top_libs      = $(SLOW_LIBS) $(abstract_dir)/$(part_design)_slow.lib
top_fast_libs = $(FAST_LIBS) $(abstract_dir)/$(part_design)_fast.lib
top_typical_libs = $(TYPICAL_LIBS) $(abstract_dir)/$(part_design)_typical.lib
top_lefs      = $(MACRO_LEFS) $(abstract_lef)
top_dont_use  = $(filter-out DFFASRHQN%,$(DONT_USE))
top_env       = SLOW_LIBS="$(top_libs)" FAST_LIBS="$(top_fast_libs)" MACRO_LEFS="$(top_lefs)" \
                DONT_USE="$(top_dont_use)" SYNTH_DONT_USE="$(filter-out DFFASRHQN%,$(SYNTH_DONT_USE))"

# Every stage of the top hashes the partition's views, and the finish also
# the partition's GDS, which goes into the top's. Each corner's timing view
# of the top is made with the partition's view of that corner.
top_block_views  = $(abstract_views) $(abstract_lef)
top_final_reads  = $(part_gds)
top_corner_views = $(abstract_dir)/$(part_design)_$$$${corner}.lib
top_macro_lefs   = $(top_lefs)
top_block_gds    = $(part_gds)

# pictures of the top's cells and partitions by their M1 shapes, with the grid hidden
top_picture_view = PICTURE_LAYERS=M1 PICTURE_HIDDEN="Nets/Power Nets/Ground" PICTURE_SIZE="-width 3000" \
                   MACRO_LEFS="$(top_lefs)"

$(call stage_dir,top,synth)/inputs.sha256: | $(abstract_views) $(abstract_lef)

top_final_product := $(call final_product,top)
top_abstract_dir  := $(call abstract_dir_of,top)

# Sign-off feeds the top at the bump plan's points. The list is generated
# from the floorplan and committed, since the configuration is read as it is.
top_bump_sources := signoff/$(top_design).bumps.toml

.PHONY: top-bumps
top-bumps: $(call stage_product,top,floorplan)
	python3 scripts/bump_sources.py $(top_dir)/floorplan/bumps.tcl $(top_bump_sources)
	@git diff --quiet -- $(top_bump_sources) 2>/dev/null || echo "$(top_bump_sources) changed: commit it with the floorplan change"

# The README's picture of the floorplan, from the final GDS: the partitions
# with their SRAMs, the cells of the band and the row channel, and the mesh.
top_floorplan_picture := runs/$(top_design)_floorplan.png

.PHONY: top-readme-picture
top-readme-picture: $(top_final_product)
	$(GDS_RUN) flow/floorplan_picture.py -rd gds=$(top_dir)/final/final.gds -rd lefs="$(MACRO_LEFS)" \
	  -rd empty="$(NO_LAYOUT)" -rd width=1000 -rd out=$(top_floorplan_picture)
