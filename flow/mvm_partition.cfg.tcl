# floorplan
set core_utilization 0.63
set placed_utilization {0.62 0.66}
set start_width 138.0
set core_margin 1.08
set macro_halo 2.16
set narrow_channel 6.0

# The SRAMs of a stack stand apart by four M4 tracks. Abutted, the supply
# rails and the lowest pins at the seam broke M4 spacing after routing.
set stack_gap 0.192
set band_passage 8.1

# The top places eight copies in two rows of four, with channels of up to
# 12 um and a band of about 30 um under the south row, and its die should
# come out near 2.2:1. The core height follows from that.
set parent_aspect 2.2
set parent_columns 4
set parent_rows 2
set parent_channel 12.0
set parent_band 30.0
set parent_margin 1.08

# routing and grid
set top_layer M6
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M5}
set supply_pin_layer M6
set tap_distance 25

# the kit's M5 straps (0.12 um every 5.4 um) let the static drop at
# placement reach 1.5% beside the small SRAMs, and straps of 0.216 um
# every 2.7 um keep it near 0.35%, under the limit of 0.4%
set strap_m5 {-width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3}

# The M6 supply pins are 0.608 um wide, the widest odd multiple of M6's
# 32 nm under its 0.64 um limit. The top feeds each copy through them from
# M7 straps 1.35 um either side of the partition's middle, and at the kit's
# 0.288 um the pins' stretch to those straps held a third of the top's drop.
set strap_m6 {-width 0.608 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Ports by edge, stretch (as shares of the edge), bus and bits, where
# spread gives each bit an equal stretch of its own. The matrix slices
# enter beside the small SRAMs, under the outer stacks, and the rest
# between them. Scan ports are spread over the whole edge, and those under
# a small SRAM cross it on M5.
set pin_groups {
  {bottom 0.02 0.23 mat_data 0 127}
  {bottom 0.84 0.98 mat_data 128 255}
  {bottom 0.40 0.66 mat_valid}
  {bottom 0.40 0.66 ctl_*}
  {bottom 0.40 0.66 vec_*}
  {bottom 0.40 0.66 psum_*}
  {bottom 0.40 0.66 bist_*}
  {bottom 0.49 0.51 core_clk}
  {bottom 0.40 0.66 test_mode}
  {bottom 0.40 0.66 scan_en}
  {bottom 0.02 0.98 scan_in 0 15 spread}
  {bottom 0.02 0.98 scan_out 0 15 spread}
}

# scan
set scan_chains 16
set scan_max_length 500
set scan_exclude {*first_stage* *sync*}
set scan_in_bus scan_in
set scan_out_bus scan_out

# placement
set place_density 0.72

# Repair would hang critical loads straight on a port again, next to its
# buffer, so the nets between the ports and their buffers are left alone.
set keep_port_nets 1

# Clock tree. Its wires are estimated on M5, where they run, since the
# kit's clock value (51 ohm/um) is for thinner layers. The skew bound is
# 4% of the period, and hold is repaired with 15 ps in hand, because hold
# inside the partition reads a few ps worse in the top's flat timing.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30.0
set hold_margin 15.0

# Routing. Each layer's capacity is cut by a fifth for the global routes.
# Detailed routing starts only when the global routes meet setup and hold
# to within 30 ps, since repair on detailed routes is slow.
set route_adjustment 0.2
set route_slack_limit 30.0
