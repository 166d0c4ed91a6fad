# floorplan
set core_margin 1.08
set band_depth 39.96
set row_channel 10.8
set column_channel 5.4
set west_channel 10.8
set partition_halo 0.54

# partition p stands in column p / 2, the even ones in the south row
set partition_cell mvm_partition
set partition_pattern {u_part\[([0-9]+)\]\.u_partition}

# each root clock gate and its enable flop are fenced into a box this wide
# and deep next to the partition's clock pin
set root_gate_pattern {^u_clock_reset\.partition\[%d\]\.(root_enable_q|u_root_gate)}
set root_gate_box {6.48 1.62}

# AXI, TAP and BIST control at the west end of the band, this wide, and
# the density at which fences hold their cells
set control_width 60.0
set fence_density 0.5

# routing and grid
set top_layer M7
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M5 M6 M7 M8 M9}
set tap_distance 25

# Ports. South edge, west to east, and west edge, south to north. A group
# names where it is centred (under a column, at the die's middle, against
# the middle group, in the band or above it), the pitch in tracks, and its
# ports in order: a name, a bus and its bits, or two buses bit by bit.
set south_layer M5
set west_layer M4
set south_groups {
  {column_0 3 {stream_data 0 511}}
  {column_1 3 {stream_data 512 1023}}
  {before_middle 3 {slope_data 0 127} slope_valid slope_ready
    {applied_data 0 63} applied_valid applied_ready stream_valid stream_ready}
  {middle 20 core_clk axi_clk}
  {after_middle 3 cmd_valid cmd_ready {cmd_data 0 63}}
  {column_2 3 {stream_data 1024 1535}}
  {column_3 3 {stream_data 1536 2047}}
}
set west_groups {
  {band 5 core_rst_n axi_rst_n
    {s_axi_awaddr 0 7} s_axi_awvalid s_axi_awready
    {s_axi_wdata 0 31} {s_axi_wstrb 0 3} s_axi_wvalid s_axi_wready
    {s_axi_bresp 0 1} s_axi_bvalid s_axi_bready
    {s_axi_araddr 0 7} s_axi_arvalid s_axi_arready
    {s_axi_rdata 0 31} {s_axi_rresp 0 1} s_axi_rvalid s_axi_rready
    tck tms tdi tdo trst_n test_mode scan_en}
  {above_band 6 {scan_in scan_out 0 159}}
}

# Grid: rails, band and channel straps as in the partition, then M7 over
# everything, and the M8 and M9 mesh under the bumps. The eight partitions
# draw over 2 W/mm2 at full load, so the mesh straps take the layers' widest
# 2 um on a 6.25 um pitch. With 1.6 um on 12.5 um the drop at the
# partitions' pins was 4.0% at 1.25 x their full-load power, and 1.6% with
# these.
set m7_strap {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.43}
set mesh_strap {-width 2.0 -spacing 1.125 -pitch 6.25 -offset 4.65}

# Over each partition, M7 is laid in the partition's own frame, VDD and VSS
# alternating every 2.7 um with a pair astride the partition's middle, so
# that every copy meets the same grid whatever its column's phase (the
# columns stand 139.968 and 138.24 um apart, no multiple of the top's M7
# pitch). The offset counts from 2.428 um inside the partition's edge.
set partition_m7_strap {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.132}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# bumps: alternating VDD and VSS, 50 um apart, each on a pair of mesh
# straps under a 16 um pad
set bump_pitch 50.0
set bump_pad 16.0

# scan: chain 128 takes the axi_clk flops, 129 the tck flops, the rest core_clk
set scan_chain_clocks {128 axi_clk 129 tck}
set scan_first_chain 128
set scan_last_chain 159
set scan_max_length 500
set scan_exclude {*first_stage* *sync*}
set scan_port_buffer BUFx2_ASAP7_75t_R
set tie_pattern TIE*

# placement
set place_density 0.62

# Floorplan check. The top's rows lie in the band and the row channel,
# whose sizes follow from the partitions, the 2,314 south pins and the
# channel limit rather than from the top's cell area, so they are not held
# to the partitions' 63%. Placement must leave them between 20 and 50%
# full: the fences pack their cells at half density, and the tree, hold
# repair and routing still need the other half near the pins and gates.
set floorplan_checks {rows channels halos ports macros scan layers grid}
set row_utilization {0.20 0.50}
set max_channel 12.0
set macro_halo $partition_halo
set scan_chains 160
set scan_in_bus scan_in
set scan_out_bus scan_out

# Clock tree, estimated on M5 as in the partition. The partitions' own
# latency from clock pin to registers, from the partition's tree report
# with derates, counts into the core skew across both levels, which must stay within
# 120 ps. Hold is repaired with 15 ps in hand, as in the partition.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 40.0
set clock_max_core_skew 120.0
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_balance_step 20.0
set clock_balance_limit 16
set partition_latency {slow {259.1 318.5} fast {142.9 180.3}}
set hold_margin 15.0
set hold_buffer_percent 60

# Routing. A fifth of each layer's capacity is held back for the global
# routes, and detailed routing starts only when they meet setup and hold
# to within 40 ps after repair. The misses left there are port inputs whose
# shared wire carries hold buffers for the later registers, and they are
# left to the ECO on the routed database.
set route_adjustment 0.2
set route_slack_limit 40.0
