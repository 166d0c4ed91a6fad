include = "signoff/mvm_partition.limits.toml"
design = "designs/mvm_partition.json"

[files]
synth = "build/mvm_partition/synth/synth.v"
def = "build/mvm_partition/final/final.def"
gds = "build/mvm_partition/final/final.gds"

# the top registers every partition input and output in the channels
# and the band, so 45% of the period is left outside each way
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/mvm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvm_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mvm_partition_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
