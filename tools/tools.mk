# synthesis by gatesyn, place and route by laypnr, pictures by openroad, GDS by klayout
SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
IMAGE_TOOL   ?= openroad
GDS_TOOL     ?= klayout

THREADS      ?= 8
SYNTH_EFFORT ?= high

# a stage's command, run from the repository root with its settings in the environment
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN       = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
IMAGE_RUN     = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -no_splash -gui -exit
GDS_RUN       = $(GDS_TOOL) -zz -r

# options that only laypnr takes, sourced by the layout stages
PNR_HOOKS    := tools/pnr_hooks.tcl
export PNR_HOOKS

# versions go into every stage's input hash
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) -version)

# sets laypnr's timer to OpenSTA's delay model, for the hand-off check's model session
TIMER_MODEL_HOOK := tools/timer_model.tcl

# instances that laypnr's router left without pin access, from a route log
ROUTE_BLOCKED := tools/route_blocked.sh
