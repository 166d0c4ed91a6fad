# floorplan
set core_utilization 0.63
set start_width 138.0
set core_margin 1.08
set macro_halo 2.16
set narrow_channel 6.0
set band_passage 8.1

# routing and grid
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M5}
set supply_pin_layer M6
set tap_distance 25

# the kit's M5 straps (0.12 um every 5.4 um) let the static drop at
# placement reach 1.5% beside the small SRAMs, and straps of 0.216 um
# every 2.7 um keep it near 0.35%, under the limit of 0.4%
set strap_m5 {-width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3}

# ports by edge, stretch (as shares of the edge), bus and bits, where
# spread gives each bit an equal stretch of its own
set pin_groups {
  {bottom 0.02 0.36 mat_data 0 127}
  {bottom 0.64 0.98 mat_data 128 255}
  {bottom 0.37 0.63 mat_valid}
  {bottom 0.37 0.63 ctl_*}
  {bottom 0.37 0.63 vec_*}
  {bottom 0.37 0.63 psum_*}
  {bottom 0.37 0.63 bist_*}
  {bottom 0.49 0.51 core_clk}
  {bottom 0.37 0.63 test_mode}
  {bottom 0.37 0.63 scan_en}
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
