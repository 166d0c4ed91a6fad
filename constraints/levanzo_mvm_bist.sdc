set core_period 740.7
set axi_period [expr {2 * $core_period}]
set tck_period 20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is core_clk divided by two outside the block with rising edges
# aligned, so core to AXI paths are timed as synchronous
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

create_clock -name tck -period $tck_period [get_ports tck]

# Memory test, with scan and test off. The BIST select registers that
# steer the SRAM pins (u_mbist.bist_select_q) sit inside the partitions,
# which this level reads by their Liberty views, so no case analysis can
# reach them here. The views hold no path from a partition port to an SRAM
# pin, and every partition port is registered in both modes, so the top's
# paths are the same as in operation. The SRAM paths of a BIST run are
# timed in the partition's own bist mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] levanzo_mvm_common.sdc]
