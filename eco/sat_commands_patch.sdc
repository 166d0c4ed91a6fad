# the patch alone, mapped at the core clock; its placement and repair are
# timed with the top's own constraints
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports reduce_clk]
set_input_delay [expr {0.4 * $core_period}] -clock core_clk [delete_from_list [all_inputs] [get_ports reduce_clk]]
set_output_delay [expr {0.4 * $core_period}] -clock core_clk [all_outputs]
