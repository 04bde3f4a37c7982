include = "signoff/prc_slice.limits.toml"
design = "designs/prc_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/prc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_slice.shift.sdc"]

[files]
synth = "build/slice/synth/prc_slice.v"
def = "build/slice/final/prc_slice.def"
gds = "build/slice/final/prc_slice.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Slice port budgets against the spine, derived in Port budgets.

[[timing.port]]
name = ["bc_*", "inv_*", "rst_n"]
input_ns = [-0.025, 0.215]

[[timing.port]]
name = ["gram_*"]
output_ns = [-0.055, 0.420]
load_ff = 13.0

[[timing.port]]
name = ["ant_*"]
output_ns = [-0.035, 0.575]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [-0.035, 0.540]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.035, 0.600]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [-0.035, 4.130]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.035, 4.140]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
mode = "func"
sources = {}
