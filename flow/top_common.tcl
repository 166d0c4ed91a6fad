# the ECO stage reads the set-up under this name
source flow/common.tcl
