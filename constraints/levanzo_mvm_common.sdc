# uncertainty: 3% of each period for setup, 10 ps for hold
foreach {clock period} [list core_clk $core_period axi_clk $axi_period tck $tck_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 10.0 [get_clocks $clock]
}

# environment of every port, the clocks included (the timing views leave
# the drivers out)
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate. At
# this level they sit inside the partitions' views, whose arcs already
# carry it, and the line binds only where the partitions are read flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# tck is asynchronous to the core. The BIST request enters the core and the
# BIST flags leave it through two-stage synchronizers, and the fail bits are
# captured by the TAP only after done has crossed, so they are stable by
# then. Each crossing keeps a bound of one core period, so that a bit
# reaches its synchronizer within the cycle in which it is sampled, and has
# no hold check, since the two clocks have no fixed phase.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core_rst_n clears its synchronizer asynchronously and, through it, holds
# the port readys and cmd_valid low at once. Its release is taken up again
# on core_clk by the second stage. Its paths keep a bound of one core
# period and have no hold check, as for any asynchronous input.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# axi_rst_n is synchronized at assertion and release, and the raw reset
# only forces the AXI handshake outputs low. Bound of one AXI period and
# no hold check, since it is asynchronous.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# trst_n clears the TAP flops through their asynchronous resets and forces
# tdo low, with or without tck. Bound of one TCK period, from which the path
# to tdo also loses tdo's output budget, and no hold check, since it is
# asynchronous.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Port budgets, from the mean clock arrival at the registers. While the
# chains shift, the tester's share of each period stands in for them.
source /opt/signoff/sdc.tcl

proc budget {operation period} {
  if {[info exists ::tester_share]} {
    return [expr {$::tester_share * $period}]
  }
  return $operation
}

# matrix stream
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [budget 300.0 $core_period] [get_ports {stream_data* stream_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {stream_data* stream_valid}]
set_output_delay {*}$outside -max [budget 300.0 $core_period] [get_ports stream_ready]
set_output_delay {*}$outside -min 0.0 [get_ports stream_ready]

# slopes
set_input_delay {*}$outside -max [budget 370.0 $core_period] [get_ports {slope_data* slope_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {slope_data* slope_valid}]
set_output_delay {*}$outside -max [budget 370.0 $core_period] [get_ports slope_ready]
set_output_delay {*}$outside -min 0.0 [get_ports slope_ready]

# applied commands
set_input_delay {*}$outside -max [budget 330.0 $core_period] [get_ports {applied_data* applied_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {applied_data* applied_valid}]
set_output_delay {*}$outside -max [budget 330.0 $core_period] [get_ports applied_ready]
set_output_delay {*}$outside -min 0.0 [get_ports applied_ready]

# new commands
set_input_delay {*}$outside -max [budget 330.0 $core_period] [get_ports cmd_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cmd_ready]
set_output_delay {*}$outside -max [budget 330.0 $core_period] [get_ports {cmd_data* cmd_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cmd_data* cmd_valid}]

# AXI4-Lite registers
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside -max [budget 740.0 $axi_period] $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max [budget 740.0 $axi_period] $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# TAP, 40% of the TCK period each way
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# Scan chain ends. While the chains shift, each end is timed on its chain's
# clock: chains 0 to 127 run through the partitions and 130 to 159 through
# the top on core_clk, 128 on axi_clk and 129 on tck.
if {[info exists tester_share] || [info exists scan_ends_timed]} {
  foreach {low high clock period} [list 0 127 core_clk $core_period 128 128 axi_clk $axi_period \
                                     129 129 tck $tck_period 130 159 core_clk $core_period] {
    set outside [at_mean_arrival $clock]
    set scan_inputs {}
    set scan_outputs {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend scan_inputs "scan_in\[$bit\]"
      lappend scan_outputs "scan_out\[$bit\]"
    }
    set_input_delay {*}$outside -max [budget 0.0 $period] [get_ports $scan_inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
    set_output_delay {*}$outside -max [budget 0.0 $period] [get_ports $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
  }
} else {
  # In operation and during a BIST run scan_en is held at 0, so scan_in
  # reaches only scan inputs that the flops ignore, and scan_out is read by
  # nothing outside. The ends are static there: they keep the shift period
  # as a bound and have no hold check.
  set_max_delay -ignore_clock_latency 10000.0 -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency 10000.0 -to [get_ports scan_out*]
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]
}
