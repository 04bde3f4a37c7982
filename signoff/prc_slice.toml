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
# Feed points where the top's M7 straps cross the slice's M6 straps (the specification, Power)
sources.VDD = [["M6", 8.728, 5.040], ["M6", 20.728, 5.040], ["M6", 32.728, 5.040], ["M6", 44.728, 5.040], ["M6", 56.728, 5.040], ["M6", 68.728, 5.040], ["M6", 80.728, 5.040], ["M6", 92.728, 5.040], ["M6", 104.728, 5.040], ["M6", 8.728, 11.040], ["M6", 20.728, 11.040], ["M6", 32.728, 11.040], ["M6", 44.728, 11.040], ["M6", 56.728, 11.040], ["M6", 68.728, 11.040], ["M6", 80.728, 11.040], ["M6", 92.728, 11.040], ["M6", 104.728, 11.040], ["M6", 8.728, 17.040], ["M6", 20.728, 17.040], ["M6", 32.728, 17.040], ["M6", 44.728, 17.040], ["M6", 56.728, 17.040], ["M6", 68.728, 17.040], ["M6", 80.728, 17.040], ["M6", 92.728, 17.040], ["M6", 104.728, 17.040], ["M6", 8.728, 23.040], ["M6", 20.728, 23.040], ["M6", 32.728, 23.040], ["M6", 44.728, 23.040], ["M6", 56.728, 23.040], ["M6", 68.728, 23.040], ["M6", 80.728, 23.040], ["M6", 92.728, 23.040], ["M6", 104.728, 23.040], ["M6", 8.728, 29.040], ["M6", 20.728, 29.040], ["M6", 32.728, 29.040], ["M6", 44.728, 29.040], ["M6", 56.728, 29.040], ["M6", 68.728, 29.040], ["M6", 80.728, 29.040], ["M6", 92.728, 29.040], ["M6", 104.728, 29.040], ["M6", 8.728, 35.040], ["M6", 20.728, 35.040], ["M6", 32.728, 35.040], ["M6", 44.728, 35.040], ["M6", 56.728, 35.040], ["M6", 68.728, 35.040], ["M6", 80.728, 35.040], ["M6", 92.728, 35.040], ["M6", 104.728, 35.040], ["M6", 8.728, 41.040], ["M6", 20.728, 41.040], ["M6", 32.728, 41.040], ["M6", 44.728, 41.040], ["M6", 56.728, 41.040], ["M6", 68.728, 41.040], ["M6", 80.728, 41.040], ["M6", 92.728, 41.040], ["M6", 104.728, 41.040], ["M6", 8.728, 47.040], ["M6", 20.728, 47.040], ["M6", 32.728, 47.040], ["M6", 44.728, 47.040], ["M6", 56.728, 47.040], ["M6", 68.728, 47.040], ["M6", 80.728, 47.040], ["M6", 92.728, 47.040], ["M6", 104.728, 47.040], ["M6", 8.728, 53.040], ["M6", 20.728, 53.040], ["M6", 32.728, 53.040], ["M6", 44.728, 53.040], ["M6", 56.728, 53.040], ["M6", 68.728, 53.040], ["M6", 80.728, 53.040], ["M6", 92.728, 53.040], ["M6", 104.728, 53.040], ["M6", 8.728, 59.040], ["M6", 20.728, 59.040], ["M6", 32.728, 59.040], ["M6", 44.728, 59.040], ["M6", 56.728, 59.040], ["M6", 68.728, 59.040], ["M6", 80.728, 59.040], ["M6", 92.728, 59.040], ["M6", 104.728, 59.040], ["M6", 8.728, 65.040], ["M6", 20.728, 65.040], ["M6", 32.728, 65.040], ["M6", 44.728, 65.040], ["M6", 56.728, 65.040], ["M6", 68.728, 65.040], ["M6", 80.728, 65.040], ["M6", 92.728, 65.040], ["M6", 104.728, 65.040], ["M6", 8.728, 71.040], ["M6", 20.728, 71.040], ["M6", 32.728, 71.040], ["M6", 44.728, 71.040], ["M6", 56.728, 71.040], ["M6", 68.728, 71.040], ["M6", 80.728, 71.040], ["M6", 92.728, 71.040], ["M6", 104.728, 71.040], ["M6", 8.728, 77.040], ["M6", 20.728, 77.040], ["M6", 32.728, 77.040], ["M6", 44.728, 77.040], ["M6", 56.728, 77.040], ["M6", 68.728, 77.040], ["M6", 80.728, 77.040], ["M6", 92.728, 77.040], ["M6", 104.728, 77.040], ["M6", 8.728, 83.040], ["M6", 20.728, 83.040], ["M6", 32.728, 83.040], ["M6", 44.728, 83.040], ["M6", 56.728, 83.040], ["M6", 68.728, 83.040], ["M6", 80.728, 83.040], ["M6", 92.728, 83.040], ["M6", 104.728, 83.040], ["M6", 8.728, 89.040], ["M6", 20.728, 89.040], ["M6", 32.728, 89.040], ["M6", 44.728, 89.040], ["M6", 56.728, 89.040], ["M6", 68.728, 89.040], ["M6", 80.728, 89.040], ["M6", 92.728, 89.040], ["M6", 104.728, 89.040], ["M6", 8.728, 95.040], ["M6", 20.728, 95.040], ["M6", 32.728, 95.040], ["M6", 44.728, 95.040], ["M6", 56.728, 95.040], ["M6", 68.728, 95.040], ["M6", 80.728, 95.040], ["M6", 92.728, 95.040], ["M6", 104.728, 95.040], ["M6", 8.728, 101.040], ["M6", 20.728, 101.040], ["M6", 32.728, 101.040], ["M6", 44.728, 101.040], ["M6", 56.728, 101.040], ["M6", 68.728, 101.040], ["M6", 80.728, 101.040], ["M6", 92.728, 101.040], ["M6", 104.728, 101.040], ["M6", 8.728, 107.040], ["M6", 20.728, 107.040], ["M6", 32.728, 107.040], ["M6", 44.728, 107.040], ["M6", 56.728, 107.040], ["M6", 68.728, 107.040], ["M6", 80.728, 107.040], ["M6", 92.728, 107.040], ["M6", 104.728, 107.040]]
sources.VSS = [["M6", 2.728, 2.040], ["M6", 14.728, 2.040], ["M6", 26.728, 2.040], ["M6", 38.728, 2.040], ["M6", 50.728, 2.040], ["M6", 62.728, 2.040], ["M6", 74.728, 2.040], ["M6", 86.728, 2.040], ["M6", 98.728, 2.040], ["M6", 110.728, 2.040], ["M6", 2.728, 8.040], ["M6", 14.728, 8.040], ["M6", 26.728, 8.040], ["M6", 38.728, 8.040], ["M6", 50.728, 8.040], ["M6", 62.728, 8.040], ["M6", 74.728, 8.040], ["M6", 86.728, 8.040], ["M6", 98.728, 8.040], ["M6", 110.728, 8.040], ["M6", 2.728, 14.040], ["M6", 14.728, 14.040], ["M6", 26.728, 14.040], ["M6", 38.728, 14.040], ["M6", 50.728, 14.040], ["M6", 62.728, 14.040], ["M6", 74.728, 14.040], ["M6", 86.728, 14.040], ["M6", 98.728, 14.040], ["M6", 110.728, 14.040], ["M6", 2.728, 20.040], ["M6", 14.728, 20.040], ["M6", 26.728, 20.040], ["M6", 38.728, 20.040], ["M6", 50.728, 20.040], ["M6", 62.728, 20.040], ["M6", 74.728, 20.040], ["M6", 86.728, 20.040], ["M6", 98.728, 20.040], ["M6", 110.728, 20.040], ["M6", 2.728, 26.040], ["M6", 14.728, 26.040], ["M6", 26.728, 26.040], ["M6", 38.728, 26.040], ["M6", 50.728, 26.040], ["M6", 62.728, 26.040], ["M6", 74.728, 26.040], ["M6", 86.728, 26.040], ["M6", 98.728, 26.040], ["M6", 110.728, 26.040], ["M6", 2.728, 32.040], ["M6", 14.728, 32.040], ["M6", 26.728, 32.040], ["M6", 38.728, 32.040], ["M6", 50.728, 32.040], ["M6", 62.728, 32.040], ["M6", 74.728, 32.040], ["M6", 86.728, 32.040], ["M6", 98.728, 32.040], ["M6", 110.728, 32.040], ["M6", 2.728, 38.040], ["M6", 14.728, 38.040], ["M6", 26.728, 38.040], ["M6", 38.728, 38.040], ["M6", 50.728, 38.040], ["M6", 62.728, 38.040], ["M6", 74.728, 38.040], ["M6", 86.728, 38.040], ["M6", 98.728, 38.040], ["M6", 110.728, 38.040], ["M6", 2.728, 44.040], ["M6", 14.728, 44.040], ["M6", 26.728, 44.040], ["M6", 38.728, 44.040], ["M6", 50.728, 44.040], ["M6", 62.728, 44.040], ["M6", 74.728, 44.040], ["M6", 86.728, 44.040], ["M6", 98.728, 44.040], ["M6", 110.728, 44.040], ["M6", 2.728, 50.040], ["M6", 14.728, 50.040], ["M6", 26.728, 50.040], ["M6", 38.728, 50.040], ["M6", 50.728, 50.040], ["M6", 62.728, 50.040], ["M6", 74.728, 50.040], ["M6", 86.728, 50.040], ["M6", 98.728, 50.040], ["M6", 110.728, 50.040], ["M6", 2.728, 56.040], ["M6", 14.728, 56.040], ["M6", 26.728, 56.040], ["M6", 38.728, 56.040], ["M6", 50.728, 56.040], ["M6", 62.728, 56.040], ["M6", 74.728, 56.040], ["M6", 86.728, 56.040], ["M6", 98.728, 56.040], ["M6", 110.728, 56.040], ["M6", 2.728, 62.040], ["M6", 14.728, 62.040], ["M6", 26.728, 62.040], ["M6", 38.728, 62.040], ["M6", 50.728, 62.040], ["M6", 62.728, 62.040], ["M6", 74.728, 62.040], ["M6", 86.728, 62.040], ["M6", 98.728, 62.040], ["M6", 110.728, 62.040], ["M6", 2.728, 68.040], ["M6", 14.728, 68.040], ["M6", 26.728, 68.040], ["M6", 38.728, 68.040], ["M6", 50.728, 68.040], ["M6", 62.728, 68.040], ["M6", 74.728, 68.040], ["M6", 86.728, 68.040], ["M6", 98.728, 68.040], ["M6", 110.728, 68.040], ["M6", 2.728, 74.040], ["M6", 14.728, 74.040], ["M6", 26.728, 74.040], ["M6", 38.728, 74.040], ["M6", 50.728, 74.040], ["M6", 62.728, 74.040], ["M6", 74.728, 74.040], ["M6", 86.728, 74.040], ["M6", 98.728, 74.040], ["M6", 110.728, 74.040], ["M6", 2.728, 80.040], ["M6", 14.728, 80.040], ["M6", 26.728, 80.040], ["M6", 38.728, 80.040], ["M6", 50.728, 80.040], ["M6", 62.728, 80.040], ["M6", 74.728, 80.040], ["M6", 86.728, 80.040], ["M6", 98.728, 80.040], ["M6", 110.728, 80.040], ["M6", 2.728, 86.040], ["M6", 14.728, 86.040], ["M6", 26.728, 86.040], ["M6", 38.728, 86.040], ["M6", 50.728, 86.040], ["M6", 62.728, 86.040], ["M6", 74.728, 86.040], ["M6", 86.728, 86.040], ["M6", 98.728, 86.040], ["M6", 110.728, 86.040], ["M6", 2.728, 92.040], ["M6", 14.728, 92.040], ["M6", 26.728, 92.040], ["M6", 38.728, 92.040], ["M6", 50.728, 92.040], ["M6", 62.728, 92.040], ["M6", 74.728, 92.040], ["M6", 86.728, 92.040], ["M6", 98.728, 92.040], ["M6", 110.728, 92.040], ["M6", 2.728, 98.040], ["M6", 14.728, 98.040], ["M6", 26.728, 98.040], ["M6", 38.728, 98.040], ["M6", 50.728, 98.040], ["M6", 62.728, 98.040], ["M6", 74.728, 98.040], ["M6", 86.728, 98.040], ["M6", 98.728, 98.040], ["M6", 110.728, 98.040], ["M6", 2.728, 104.040], ["M6", 14.728, 104.040], ["M6", 26.728, 104.040], ["M6", 38.728, 104.040], ["M6", 50.728, 104.040], ["M6", 62.728, 104.040], ["M6", 74.728, 104.040], ["M6", 86.728, 104.040], ["M6", 98.728, 104.040], ["M6", 110.728, 104.040], ["M6", 2.728, 110.040], ["M6", 14.728, 110.040], ["M6", 26.728, 110.040], ["M6", 38.728, 110.040], ["M6", 50.728, 110.040], ["M6", 62.728, 110.040], ["M6", 74.728, 110.040], ["M6", 86.728, 110.040], ["M6", 98.728, 110.040], ["M6", 110.728, 110.040]]
