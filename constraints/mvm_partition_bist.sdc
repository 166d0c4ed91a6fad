create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# memory test: scan off, and bist_select_q at 1 so that the engine drives
# the SRAM address, data and enables for the whole run
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set bist_select_value 1

source [file join [file dirname [info script]] mvm_partition_common.sdc]
