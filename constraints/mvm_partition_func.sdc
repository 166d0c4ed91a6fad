create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# operation: scan and test off, and the SRAM pins taken from the datapath
# (bist_select_q is 0 outside a BIST run, which the bist mode covers)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set bist_select_value 0

source [file join [file dirname [info script]] mvm_partition_common.sdc]
