set core_period 10000.0
set axi_period 10000.0
set tck_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

# While the chains shift, the tester drives axi_clk itself, at the shift
# rate and in step with core_clk, so it is a clock of its own here with the
# same waveform and the paths between the two stay timed as synchronous.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

create_clock -name tck -period $tck_period [get_ports tck]

# scan shift: test_mode opens every clock gate and scan_en selects the scan
# inputs of the flops, so only the chains carry data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester takes 40% of the shift period each way, at every port
set tester_share 0.4

source [file join [file dirname [info script]] levanzo_mvm_common.sdc]
