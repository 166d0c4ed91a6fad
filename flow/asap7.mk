# ASAP7 views, read in place from the installed platform
KIT_DIR      ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR  := $(KIT_DIR)/lef

# thresholds, the first one gives the flops, taps and fill
VT_FLAVORS   ?= R L SL

# slow corner: SS, 0.63 V, 100 C
vt_libs_ss    = $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
vt_libs_ff    = $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_FF_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_FF_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_FF_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_FF_nldm_220123.lib

# SRAMs come last, because the first library sets the time unit (ps)
MACRO_NAMES  := fakeram_256x64 fakeram7_128x64
MACRO_LIBS   := $(foreach m,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(m).lib)
MACRO_LEFS   := $(foreach m,$(MACRO_NAMES),$(KIT_LEF_DIR)/$(m).lef)

SLOW_LIBS    := $(foreach v,$(VT_FLAVORS),$(call vt_libs_ss,$(v))) $(MACRO_LIBS)
FAST_LIBS    := $(foreach v,$(VT_FLAVORS),$(call vt_libs_ff,$(v))) $(MACRO_LIBS)
TYPICAL_LIBS := $(subst _FF_,_TT_,$(FAST_LIBS))

TECH_LEF     := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach v,$(VT_FLAVORS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(v)_1x_220121a.lef)
WIRE_RC      := $(KIT_DIR)/setRC.tcl
TRACKS       := $(KIT_DIR)/openRoad/make_tracks.tcl
RCX_RULES    := $(KIT_DIR)/rcx_patterns.rules

# cell layouts by flavor and the layer map; the SRAMs come without a layout
CELL_GDS     := $(foreach v,$(VT_FLAVORS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
LAYER_MAP    := $(KIT_DIR)/KLayout/asap7.lyt
NO_LAYOUT    := fakeram*

# weak cells crowd the pins, and DFFHQx4 has no scan twin. Synthesis also
# leaves scan flops and clock gates to the scan swap and the RTL.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG*

# threshold flavor of a cell name, and the clock gates
VT_OF_CELL     := _ASAP7_75t_([A-Z]+)$$
CLOCK_GATES    := ICG*

export KIT_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS RCX_RULES CELL_GDS LAYER_MAP TECH_LEF CELL_LEFS MACRO_LEFS WIRE_RC TRACKS DONT_USE SYNTH_DONT_USE \
       VT_OF_CELL CLOCK_GATES
