set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

# the SRAM pins sit on M4, whose tracks are 0.048 apart from y = 0.012
set macro_pin_pitch 0.048

# scan twin of each plain rising-edge flop, same drive and threshold
set scan_flop_map {{^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} {SDFHx\1_ASAP7_75t_\2}}
set scan_enable_pin SE
set scan_input_pin SI
set scan_output_pin QN

# grid: rails on M1 and M2, straps on M5 and M6
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# buffer between a chain's last flop and its scan output port, and at every port
set scan_port_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx3_ASAP7_75t_SL
set tie_pattern TIE*

# clock gate cells, for the share of flops behind them
set clock_gate_pattern ICG*

# filler after routing, in every threshold flavor, since rows hold all three
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
