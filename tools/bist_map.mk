# memory BIST fail map in Poppy, included by the Makefile at the root after tools/gls.mk

BIST_MAP_DIR  ?= $(BUILD)/bist_map
BIST_MAP_JOBS ?= 4

# BIST_MAP_MISNUMBER=N gives the runs of macro N the next macro's number, which must fail
BIST_MAP_MISNUMBER ?=

BIST_MAP_PART_NETLIST ?= $(BUILD)/$(part_design)/final/final.v
BIST_MAP_TOP_NETLIST  ?= $(BUILD)/$(top_design)/final/final.v

bist_map_env = BIST_MAP_DIR=$(BIST_MAP_DIR) BIST_MAP_JOBS=$(BIST_MAP_JOBS) BIST_MAP_MISNUMBER=$(BIST_MAP_MISNUMBER) \
               GLS_PART_NETLIST=$(BIST_MAP_PART_NETLIST) GLS_TOP_NETLIST=$(BIST_MAP_TOP_NETLIST) \
               CELL_LIBS="$(filter-out $(MACRO_LIBS),$(TYPICAL_LIBS))" MACRO_NAMES="$(MACRO_NAMES)"

# writes $(BIST_MAP_DIR)/rtl/map.txt and $(BIST_MAP_DIR)/gls/map.txt
.PHONY: bist-map bist-map-gls
bist-map:
	@$(bist_map_env) tools/bist_map.sh rtl

bist-map-gls:
	@$(bist_map_env) tools/bist_map.sh gls
