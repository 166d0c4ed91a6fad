set corners {slow fast}
set clock_tree_built 1
source flow/common.tcl

set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_stage final
write_verilog $stage_dir/final.v

# the level's abstract, the partition's for the top and the top's for the hand-off
file mkdir $::env(ABSTRACT_DIR)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef

extract_wires final
report_stage final
report_corners final
