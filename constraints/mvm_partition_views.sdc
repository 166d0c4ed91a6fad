create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# timing views for the top: operation as in func, without port drivers,
# because the timing model would count the clock port's driver into every
# arc and the top would read hold at the partition too well
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set bist_select_value 0
set port_drivers 0

source [file join [file dirname [info script]] mvm_partition_common.sdc]
