create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# layout view of all three modes at once: test_mode, scan_en and the BIST
# select register are left free, so that synthesis, placement and repair
# time the functional paths, the BIST engine's paths to the SRAMs and the
# scan paths together at the functional clock (sign-off holds the modes
# apart)

source [file join [file dirname [info script]] mvm_partition_common.sdc]
