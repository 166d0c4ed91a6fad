# the top of release 1.1 with SAT_COMMANDS added by an ECO on its routed
# database, under the same locked limits. make no longer builds it, and it
# runs at the commit that the README names.
include = ["signoff/levanzo_mvm.limits.toml", "signoff/levanzo_mvm.bumps.toml"]
name = "levanzo_mvm_eco"
design = "build/levanzo_mvm_eco/tree/copy/design.json"
patience = 3

[files]
synth = "build/levanzo_mvm_eco/synth/synth.v"
def = "build/levanzo_mvm_eco/final/final.def"
gds = "build/levanzo_mvm_eco/final/final.gds"

# the shift mode has no port budgets among the locked limits; scan ports
# and the rest keep 40% of the shift period outside, as the tester drives
# them from the same clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["constraints/levanzo_mvm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/levanzo_mvm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/levanzo_mvm_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "mvm_partition"
lef = "build/mvm_partition/abstract/mvm_partition.lef"
gds = "build/mvm_partition/final/final.gds"
lib = { slow = "build/mvm_partition/abstract/mvm_partition_slow.lib", fast = "build/mvm_partition/abstract/mvm_partition_fast.lib", typical = "build/mvm_partition/abstract/mvm_partition_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned, so address bits 1:0 select nothing, and CTRL, the only writable register, holds bits 0, 1, 13:8 and 21:16 under strobes 0 to 2"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n clears the two-stage core reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
reason = "axi_rst_n is taken up by a two-stage synchronizer on axi_clk at assertion and release; elsewhere it only forces the AXI handshake outputs low"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n is the TAP reset of IEEE 1149.1: it clears the TAP state, instruction, BIST request and tdo flops asynchronously, with or without tck; the bench's tap_reset run asserts and releases it with tck stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctrl.bist_request_q"]
reason = "the BIST request from the TAP enters a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.running_q", "u_mbist_ctrl.done_q", "u_mbist_ctrl.hold_q", "u_mbist_ctrl.refused_q"]
reason = "the BIST flags leave core registers into two-stage synchronizers on tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail_q"]
to = ["u_tap_ctrl.data_shift_q"]
reason = "the TAP captures the fail bits while the synchronized done reads 1. A core reset clears them at once, while the synchronized done reads 1 for two more tck edges, so a capture in that window, or the first one after tck stopped across the reset, reads done with every fail bit 0. Release 1.1's sources, which this engineering change patches, have that fault; the sources laid out since hold the fail bits in tck registers"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the scan inputs are read only while scan_en is 1, which the func and bist modes hold at 0"

# The layout of release 1.1 stays as it is, but for the change's own cells
# and the existing nets that gain or lose a pin. The new flops join an
# existing leaf of the reduction's gated tree.
[frozen]
start = "build/levanzo_mvm/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["u_reduce_out.sat_count_q*", "u_reduce_out.sat_commands_q*"]
reason = "the 20 flops of SAT_COMMANDS's running and kept counts are added sinks of the leaf that clocks u_reduce_out.valid_shifted_q; fill cells under the new cells are taken out, which placement does not count"

# the plan's figures, set before the first run of this configuration
[[goal]]
figure = "cells_added"
min = 180
max = 211

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 68
max = 68

# no worse than release 1.1's sign-off (+6.5 ps setup at SS, +7.1 ps hold at FF) by more than 1 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0055

[[goal]]
figure = "hold_slack_ns"
min = 0.0061
