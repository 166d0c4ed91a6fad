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

[[allow]]
what = "unread_input"
names = ["mat_data[224]", "mat_data[225]", "mat_data[226]", "mat_data[227]", "mat_data[228]", "mat_data[229]", "mat_data[230]", "mat_data[231]", "mat_data[232]", "mat_data[233]", "mat_data[234]", "mat_data[235]", "mat_data[236]", "mat_data[237]", "mat_data[238]", "mat_data[239]", "mat_data[240]", "mat_data[241]", "mat_data[242]", "mat_data[243]", "mat_data[244]", "mat_data[245]", "mat_data[246]", "mat_data[247]", "mat_data[248]", "mat_data[249]", "mat_data[250]", "mat_data[251]", "mat_data[252]", "mat_data[253]", "mat_data[254]", "mat_data[255]"]
reason = "slots 14 and 15 of the slice carry no matrix element at 14 lanes; the stream format leaves them unused"
