# netlist simulation in Poppy (scan shift and capture, BIST through the TAP, activity for power),
# included by the Makefile at the root

GLS_DIR ?= $(BUILD)/gls

# the final netlists, or the placed databases until the finish has run
gls_netlist = $(if $(wildcard $(1)/final/final.v),$(1)/final/final.v,$(1)/place/place.odb)
GLS_PART_NETLIST ?= $(call gls_netlist,$(BUILD)/$(part_design))
GLS_TOP_NETLIST  ?= $(call gls_netlist,$(BUILD)/$(top_design))
GLS_PART_SCAN    ?= $(BUILD)/$(part_design)/place/scan_chains.rpt
GLS_TOP_SCAN     ?= $(BUILD)/$(top_design)/place/scan_chains.rpt

# scan shift takes its chains from the scan descriptions of the final netlists
GLS_PART_SCAN_DESCRIPTION ?= $(BUILD)/scan/$(part_design).scan
GLS_TOP_SCAN_DESCRIPTION  ?= $(BUILD)/scan/$(top_design).scan

# SCAN_CUT=N ties the first scan input of chain N to 0 in a copy of the netlist,
# GATE_HOLD=NAME keeps the clock gate of that instance name closed in capture in a copy, and
# SRAM_FAULT=TERM,... sticks a bit in the SRAM models whose names hold every term
SCAN_CUT   ?=
GATE_HOLD  ?=
SRAM_FAULT ?=

# one thread a simulation, GLS_JOBS loads at once
GLS_JOBS       ?= 3
GLS_BUILD_JOBS ?= 4
GLS_LOADS      ?= $(POWER_LOADS)

gls_env = GLS_DIR=$(GLS_DIR) GLS_PART_NETLIST=$(GLS_PART_NETLIST) GLS_TOP_NETLIST=$(GLS_TOP_NETLIST) \
          GLS_PART_SCAN=$(GLS_PART_SCAN) GLS_TOP_SCAN=$(GLS_TOP_SCAN) PNR_RUN="$(PNR_RUN)" \
          GLS_PART_SCAN_DESCRIPTION=$(GLS_PART_SCAN_DESCRIPTION) GLS_TOP_SCAN_DESCRIPTION=$(GLS_TOP_SCAN_DESCRIPTION) \
          CELL_LIBS="$(filter-out $(MACRO_LIBS),$(TYPICAL_LIBS))" MACRO_NAMES="$(MACRO_NAMES)" \
          SCAN_CUT=$(SCAN_CUT) GATE_HOLD='$(GATE_HOLD)' SRAM_FAULT='$(SRAM_FAULT)' GLS_JOBS=$(GLS_JOBS) \
          GLS_BUILD_JOBS=$(GLS_BUILD_JOBS)

.PHONY: scan-shift-part scan-shift-top scan-shift scan-capture-part scan-capture-top scan-capture gls-bist gls-activity
scan-shift-part:
	@$(gls_env) tools/gls.sh scan part

scan-shift-top:
	@$(gls_env) tools/gls.sh scan top

scan-shift: scan-shift-part scan-shift-top

# writes $(GLS_DIR)/scan_capture/LEVEL, or LEVEL_held with GATE_HOLD
scan-capture-part:
	@$(gls_env) tools/gls.sh capture part

scan-capture-top:
	@$(gls_env) tools/gls.sh capture top

scan-capture: scan-capture-part scan-capture-top

gls-bist:
	@$(gls_env) tools/gls.sh bist

# writes $(GLS_DIR)/activity/LOAD.saif and LOAD.window, which check-power reads
gls-activity:
	@$(gls_env) tools/gls.sh activity $(GLS_LOADS)
