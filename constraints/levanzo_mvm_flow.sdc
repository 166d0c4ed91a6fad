set core_period 740.7
set axi_period [expr {2 * $core_period}]
set tck_period 20000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is core_clk divided by two outside the block with rising edges
# aligned, so core to AXI paths are timed as synchronous
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

create_clock -name tck -period $tck_period [get_ports tck]

# Layout view of all three modes at once. test_mode and scan_en are left
# free, so that placement and repair time the functional and the scan
# paths together at the functional clocks, and hold repair sees the shift
# paths. Sign-off holds the modes apart.

# The scan ends are timed as in shift, against their chains' clocks, so
# that hold repair pads the paths from scan_in to the first flops.
set scan_ends_timed 1

source [file join [file dirname [info script]] levanzo_mvm_common.sdc]
