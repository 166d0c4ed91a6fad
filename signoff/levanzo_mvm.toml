include = ["signoff/levanzo_mvm.limits.toml", "signoff/levanzo_mvm.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/levanzo_mvm/synth/synth.v"
def = "build/levanzo_mvm/final/final.def"
gds = "build/levanzo_mvm/final/final.gds"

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
to = ["u_mbist_ctrl.fail_tck_q"]
reason = "fail_q is set at the core edge that sets done_q and is cleared with it only by a core reset. fail_tck_q takes it at the first tck edge at which the synchronized done reads 1, a tck period or more after it settled, and the TAP is shown done and the fail bits only once the synchronized done still reads 1 three edges later, so a copy that met a core reset is cleared before any capture reads it (bench runs bist_reset_capture and bist_reset_stopped)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the scan inputs are read only while scan_en is 1, which the func and bist modes hold at 0"
