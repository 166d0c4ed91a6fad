# equivalence of each level's last netlist with its RTL, by eqcheck
EQUIV_PART_NETLIST ?= $(BUILD)/$(part_design)/final/final.v
EQUIV_TOP_NETLIST  ?= $(BUILD)/$(top_design)/final/final.v
EQUIV_RTL_DIR      ?= rtl
EQUIV_BUDGET       ?= 3600

# SRAMs and clock gates are library cells, compared at their pins
equiv_env = THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) LIBS="$(SLOW_LIBS)" PNR_RUN="$(PNR_RUN)" \
            SCAN_ENABLE=scan_en SCAN_OUT=scan_out PHYSICAL_CELLS="TAPCELL_* FILLER*"
equiv_rtl = $(patsubst rtl/%,$(EQUIV_RTL_DIR)/%,$(1))

.PHONY: equiv-part equiv-top
equiv-part:
	@$(equiv_env) RTL="$(call equiv_rtl,$(part_rtl))" CLOCKS=core_clk \
	  tools/equiv.sh $(part_design) $(EQUIV_PART_NETLIST)

# the partition is a black box of the top, its ports read from its RTL
equiv-top:
	@$(equiv_env) RTL="$(call equiv_rtl,$(top_rtl) rtl/$(part_design).sv)" CLOCKS="core_clk axi_clk tck" \
	  BLACK_BOXES=$(part_design) tools/equiv.sh $(top_design) $(EQUIV_TOP_NETLIST)
