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
