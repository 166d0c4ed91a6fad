create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# scan shift: test_mode opens every clock gate and scan_en selects the scan
# inputs of the flops, so only the chains carry data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mvm_partition_common.sdc]
