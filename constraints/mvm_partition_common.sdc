# environment of every port, the clock included (the timing views leave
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

# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# BIST select register as the mode file holds it, on QN if the flop has no Q
if {[info exists bist_select_value]} {
  foreach pin [get_pins -of_objects [get_cells u_mbist.bist_select_q*] -filter "direction == output"] {
    set_case_analysis [expr {[string match */QN [get_full_name $pin]] ? !$bist_select_value : $bist_select_value}] $pin
  }
}

# port budgets
#
# every input is launched by a flop of the top in the channel or band next
# to the partition, and every output is captured by one, so each port path
# is a single cycle shared between the two levels. The top keeps 45% of the
# period outside the partition: clock to output of its flop (about 60 ps at
# SS) and a buffered route of up to 150 um to the pin. The partition keeps
# the other 55% (407 ps in operation) from its pin to its first flop, which
# covers the longest route across its own 120 um. Hold assumes nothing of
# the top (min 0), so the partition repairs its own port hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.45 * [get_property [get_clocks core_clk] period]}]

# control from the frame sequencer
set_input_delay {*}$outside -max $budget [get_ports ctl_*]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_*]

# stream slice
set_input_delay {*}$outside -max $budget [get_ports {mat_valid mat_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {mat_valid mat_data*}]

# applied words and slopes
set_input_delay {*}$outside -max $budget [get_ports {vec_valid vec_slope vec_addr* vec_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {vec_valid vec_slope vec_addr* vec_data*}]
set_output_delay {*}$outside -max $budget [get_ports vec_slope_ready]
set_output_delay {*}$outside -min 0.0 [get_ports vec_slope_ready]

# partial sums to the reduction
set_output_delay {*}$outside -max $budget [get_ports psum_*]
set_output_delay {*}$outside -min 0.0 [get_ports psum_*]

# BIST request and results
set_input_delay {*}$outside -max $budget [get_ports bist_run]
set_input_delay {*}$outside -min 0.0 [get_ports bist_run]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]

# scan chain ends (test_mode and scan_en are static, held by each mode)
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
