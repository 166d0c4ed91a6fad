# The patch alone, mapped at the core clock; its placement and repair are
# timed with the top's own constraints. The registers of the output stage
# launch late in the reduction's gated tree, so their inputs take 55% of
# the period. The AXI side keeps the slack that the read data flops had,
# and no more, since a faster read select only needs hold buffers.
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports reduce_clk]
set core_inputs [get_ports {reset_q_n valid_shifted_n shifted_n* index_n* frame_active_n}]
set_input_delay [expr {0.55 * $core_period}] -clock core_clk $core_inputs
set_input_delay [expr {0.4 * $core_period}] -clock core_clk [get_ports {axi_reset read_ready_n arvalid araddr* rdata_d* rresp_d}]
set_output_delay [expr {0.4 * $core_period}] -clock core_clk [all_outputs]
