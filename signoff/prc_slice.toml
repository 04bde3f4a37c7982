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
output_ns = [-0.055, 0.150]
load_ff = 13.0

[[timing.port]]
name = ["ant_*"]
output_ns = [-0.035, 0.680]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [-0.035, 0.540]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.035, 0.600]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.035, 4.130]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [-0.035, 4.800]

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
sources.VDD = [["M6", 2.728, 5.040], ["M6", 11.728, 5.040], ["M6", 14.728, 5.040], ["M6", 23.728, 5.040], ["M6", 26.728, 5.040], ["M6", 35.728, 5.040], ["M6", 38.728, 5.040], ["M6", 47.728, 5.040], ["M6", 50.728, 5.040], ["M6", 59.728, 5.040], ["M6", 62.728, 5.040], ["M6", 71.728, 5.040], ["M6", 74.728, 5.040], ["M6", 83.728, 5.040], ["M6", 86.728, 5.040], ["M6", 95.728, 5.040], ["M6", 98.728, 5.040], ["M6", 107.728, 5.040], ["M6", 110.728, 5.040], ["M6", 2.728, 11.040], ["M6", 11.728, 11.040], ["M6", 14.728, 11.040], ["M6", 23.728, 11.040], ["M6", 26.728, 11.040], ["M6", 35.728, 11.040], ["M6", 38.728, 11.040], ["M6", 47.728, 11.040], ["M6", 50.728, 11.040], ["M6", 59.728, 11.040], ["M6", 62.728, 11.040], ["M6", 71.728, 11.040], ["M6", 74.728, 11.040], ["M6", 83.728, 11.040], ["M6", 86.728, 11.040], ["M6", 95.728, 11.040], ["M6", 98.728, 11.040], ["M6", 107.728, 11.040], ["M6", 110.728, 11.040], ["M6", 2.728, 17.040], ["M6", 11.728, 17.040], ["M6", 14.728, 17.040], ["M6", 23.728, 17.040], ["M6", 26.728, 17.040], ["M6", 35.728, 17.040], ["M6", 38.728, 17.040], ["M6", 47.728, 17.040], ["M6", 50.728, 17.040], ["M6", 59.728, 17.040], ["M6", 62.728, 17.040], ["M6", 71.728, 17.040], ["M6", 74.728, 17.040], ["M6", 83.728, 17.040], ["M6", 86.728, 17.040], ["M6", 95.728, 17.040], ["M6", 98.728, 17.040], ["M6", 107.728, 17.040], ["M6", 110.728, 17.040], ["M6", 2.728, 23.040], ["M6", 11.728, 23.040], ["M6", 14.728, 23.040], ["M6", 23.728, 23.040], ["M6", 26.728, 23.040], ["M6", 35.728, 23.040], ["M6", 38.728, 23.040], ["M6", 47.728, 23.040], ["M6", 50.728, 23.040], ["M6", 59.728, 23.040], ["M6", 62.728, 23.040], ["M6", 71.728, 23.040], ["M6", 74.728, 23.040], ["M6", 83.728, 23.040], ["M6", 86.728, 23.040], ["M6", 95.728, 23.040], ["M6", 98.728, 23.040], ["M6", 107.728, 23.040], ["M6", 110.728, 23.040], ["M6", 2.728, 29.040], ["M6", 11.728, 29.040], ["M6", 14.728, 29.040], ["M6", 23.728, 29.040], ["M6", 26.728, 29.040], ["M6", 35.728, 29.040], ["M6", 38.728, 29.040], ["M6", 47.728, 29.040], ["M6", 50.728, 29.040], ["M6", 59.728, 29.040], ["M6", 62.728, 29.040], ["M6", 71.728, 29.040], ["M6", 74.728, 29.040], ["M6", 83.728, 29.040], ["M6", 86.728, 29.040], ["M6", 95.728, 29.040], ["M6", 98.728, 29.040], ["M6", 107.728, 29.040], ["M6", 110.728, 29.040], ["M6", 2.728, 35.040], ["M6", 11.728, 35.040], ["M6", 14.728, 35.040], ["M6", 23.728, 35.040], ["M6", 26.728, 35.040], ["M6", 35.728, 35.040], ["M6", 38.728, 35.040], ["M6", 47.728, 35.040], ["M6", 50.728, 35.040], ["M6", 59.728, 35.040], ["M6", 62.728, 35.040], ["M6", 71.728, 35.040], ["M6", 74.728, 35.040], ["M6", 83.728, 35.040], ["M6", 86.728, 35.040], ["M6", 95.728, 35.040], ["M6", 98.728, 35.040], ["M6", 107.728, 35.040], ["M6", 110.728, 35.040], ["M6", 2.728, 41.040], ["M6", 11.728, 41.040], ["M6", 14.728, 41.040], ["M6", 23.728, 41.040], ["M6", 26.728, 41.040], ["M6", 35.728, 41.040], ["M6", 38.728, 41.040], ["M6", 47.728, 41.040], ["M6", 50.728, 41.040], ["M6", 59.728, 41.040], ["M6", 62.728, 41.040], ["M6", 71.728, 41.040], ["M6", 74.728, 41.040], ["M6", 83.728, 41.040], ["M6", 86.728, 41.040], ["M6", 95.728, 41.040], ["M6", 98.728, 41.040], ["M6", 107.728, 41.040], ["M6", 110.728, 41.040], ["M6", 2.728, 47.040], ["M6", 11.728, 47.040], ["M6", 14.728, 47.040], ["M6", 23.728, 47.040], ["M6", 26.728, 47.040], ["M6", 35.728, 47.040], ["M6", 38.728, 47.040], ["M6", 47.728, 47.040], ["M6", 50.728, 47.040], ["M6", 59.728, 47.040], ["M6", 62.728, 47.040], ["M6", 71.728, 47.040], ["M6", 74.728, 47.040], ["M6", 83.728, 47.040], ["M6", 86.728, 47.040], ["M6", 95.728, 47.040], ["M6", 98.728, 47.040], ["M6", 107.728, 47.040], ["M6", 110.728, 47.040], ["M6", 2.728, 53.040], ["M6", 11.728, 53.040], ["M6", 14.728, 53.040], ["M6", 23.728, 53.040], ["M6", 26.728, 53.040], ["M6", 35.728, 53.040], ["M6", 38.728, 53.040], ["M6", 47.728, 53.040], ["M6", 50.728, 53.040], ["M6", 59.728, 53.040], ["M6", 62.728, 53.040], ["M6", 71.728, 53.040], ["M6", 74.728, 53.040], ["M6", 83.728, 53.040], ["M6", 86.728, 53.040], ["M6", 95.728, 53.040], ["M6", 98.728, 53.040], ["M6", 107.728, 53.040], ["M6", 110.728, 53.040], ["M6", 2.728, 59.040], ["M6", 11.728, 59.040], ["M6", 14.728, 59.040], ["M6", 23.728, 59.040], ["M6", 26.728, 59.040], ["M6", 35.728, 59.040], ["M6", 38.728, 59.040], ["M6", 47.728, 59.040], ["M6", 50.728, 59.040], ["M6", 59.728, 59.040], ["M6", 62.728, 59.040], ["M6", 71.728, 59.040], ["M6", 74.728, 59.040], ["M6", 83.728, 59.040], ["M6", 86.728, 59.040], ["M6", 95.728, 59.040], ["M6", 98.728, 59.040], ["M6", 107.728, 59.040], ["M6", 110.728, 59.040], ["M6", 2.728, 65.040], ["M6", 11.728, 65.040], ["M6", 14.728, 65.040], ["M6", 23.728, 65.040], ["M6", 26.728, 65.040], ["M6", 35.728, 65.040], ["M6", 38.728, 65.040], ["M6", 47.728, 65.040], ["M6", 50.728, 65.040], ["M6", 59.728, 65.040], ["M6", 62.728, 65.040], ["M6", 71.728, 65.040], ["M6", 74.728, 65.040], ["M6", 83.728, 65.040], ["M6", 86.728, 65.040], ["M6", 95.728, 65.040], ["M6", 98.728, 65.040], ["M6", 107.728, 65.040], ["M6", 110.728, 65.040], ["M6", 2.728, 71.040], ["M6", 11.728, 71.040], ["M6", 14.728, 71.040], ["M6", 23.728, 71.040], ["M6", 26.728, 71.040], ["M6", 35.728, 71.040], ["M6", 38.728, 71.040], ["M6", 47.728, 71.040], ["M6", 50.728, 71.040], ["M6", 59.728, 71.040], ["M6", 62.728, 71.040], ["M6", 71.728, 71.040], ["M6", 74.728, 71.040], ["M6", 83.728, 71.040], ["M6", 86.728, 71.040], ["M6", 95.728, 71.040], ["M6", 98.728, 71.040], ["M6", 107.728, 71.040], ["M6", 110.728, 71.040], ["M6", 2.728, 77.040], ["M6", 11.728, 77.040], ["M6", 14.728, 77.040], ["M6", 23.728, 77.040], ["M6", 26.728, 77.040], ["M6", 35.728, 77.040], ["M6", 38.728, 77.040], ["M6", 47.728, 77.040], ["M6", 50.728, 77.040], ["M6", 59.728, 77.040], ["M6", 62.728, 77.040], ["M6", 71.728, 77.040], ["M6", 74.728, 77.040], ["M6", 83.728, 77.040], ["M6", 86.728, 77.040], ["M6", 95.728, 77.040], ["M6", 98.728, 77.040], ["M6", 107.728, 77.040], ["M6", 110.728, 77.040], ["M6", 2.728, 83.040], ["M6", 11.728, 83.040], ["M6", 14.728, 83.040], ["M6", 23.728, 83.040], ["M6", 26.728, 83.040], ["M6", 35.728, 83.040], ["M6", 38.728, 83.040], ["M6", 47.728, 83.040], ["M6", 50.728, 83.040], ["M6", 59.728, 83.040], ["M6", 62.728, 83.040], ["M6", 71.728, 83.040], ["M6", 74.728, 83.040], ["M6", 83.728, 83.040], ["M6", 86.728, 83.040], ["M6", 95.728, 83.040], ["M6", 98.728, 83.040], ["M6", 107.728, 83.040], ["M6", 110.728, 83.040], ["M6", 2.728, 89.040], ["M6", 11.728, 89.040], ["M6", 14.728, 89.040], ["M6", 23.728, 89.040], ["M6", 26.728, 89.040], ["M6", 35.728, 89.040], ["M6", 38.728, 89.040], ["M6", 47.728, 89.040], ["M6", 50.728, 89.040], ["M6", 59.728, 89.040], ["M6", 62.728, 89.040], ["M6", 71.728, 89.040], ["M6", 74.728, 89.040], ["M6", 83.728, 89.040], ["M6", 86.728, 89.040], ["M6", 95.728, 89.040], ["M6", 98.728, 89.040], ["M6", 107.728, 89.040], ["M6", 110.728, 89.040], ["M6", 2.728, 95.040], ["M6", 11.728, 95.040], ["M6", 14.728, 95.040], ["M6", 23.728, 95.040], ["M6", 26.728, 95.040], ["M6", 35.728, 95.040], ["M6", 38.728, 95.040], ["M6", 47.728, 95.040], ["M6", 50.728, 95.040], ["M6", 59.728, 95.040], ["M6", 62.728, 95.040], ["M6", 71.728, 95.040], ["M6", 74.728, 95.040], ["M6", 83.728, 95.040], ["M6", 86.728, 95.040], ["M6", 95.728, 95.040], ["M6", 98.728, 95.040], ["M6", 107.728, 95.040], ["M6", 110.728, 95.040]]
sources.VSS = [["M6", 5.728, 2.040], ["M6", 8.728, 2.040], ["M6", 17.728, 2.040], ["M6", 20.728, 2.040], ["M6", 29.728, 2.040], ["M6", 32.728, 2.040], ["M6", 41.728, 2.040], ["M6", 44.728, 2.040], ["M6", 53.728, 2.040], ["M6", 56.728, 2.040], ["M6", 65.728, 2.040], ["M6", 68.728, 2.040], ["M6", 77.728, 2.040], ["M6", 80.728, 2.040], ["M6", 89.728, 2.040], ["M6", 92.728, 2.040], ["M6", 101.728, 2.040], ["M6", 104.728, 2.040], ["M6", 113.728, 2.040], ["M6", 5.728, 8.040], ["M6", 8.728, 8.040], ["M6", 17.728, 8.040], ["M6", 20.728, 8.040], ["M6", 29.728, 8.040], ["M6", 32.728, 8.040], ["M6", 41.728, 8.040], ["M6", 44.728, 8.040], ["M6", 53.728, 8.040], ["M6", 56.728, 8.040], ["M6", 65.728, 8.040], ["M6", 68.728, 8.040], ["M6", 77.728, 8.040], ["M6", 80.728, 8.040], ["M6", 89.728, 8.040], ["M6", 92.728, 8.040], ["M6", 101.728, 8.040], ["M6", 104.728, 8.040], ["M6", 113.728, 8.040], ["M6", 5.728, 14.040], ["M6", 8.728, 14.040], ["M6", 17.728, 14.040], ["M6", 20.728, 14.040], ["M6", 29.728, 14.040], ["M6", 32.728, 14.040], ["M6", 41.728, 14.040], ["M6", 44.728, 14.040], ["M6", 53.728, 14.040], ["M6", 56.728, 14.040], ["M6", 65.728, 14.040], ["M6", 68.728, 14.040], ["M6", 77.728, 14.040], ["M6", 80.728, 14.040], ["M6", 89.728, 14.040], ["M6", 92.728, 14.040], ["M6", 101.728, 14.040], ["M6", 104.728, 14.040], ["M6", 113.728, 14.040], ["M6", 5.728, 20.040], ["M6", 8.728, 20.040], ["M6", 17.728, 20.040], ["M6", 20.728, 20.040], ["M6", 29.728, 20.040], ["M6", 32.728, 20.040], ["M6", 41.728, 20.040], ["M6", 44.728, 20.040], ["M6", 53.728, 20.040], ["M6", 56.728, 20.040], ["M6", 65.728, 20.040], ["M6", 68.728, 20.040], ["M6", 77.728, 20.040], ["M6", 80.728, 20.040], ["M6", 89.728, 20.040], ["M6", 92.728, 20.040], ["M6", 101.728, 20.040], ["M6", 104.728, 20.040], ["M6", 113.728, 20.040], ["M6", 5.728, 26.040], ["M6", 8.728, 26.040], ["M6", 17.728, 26.040], ["M6", 20.728, 26.040], ["M6", 29.728, 26.040], ["M6", 32.728, 26.040], ["M6", 41.728, 26.040], ["M6", 44.728, 26.040], ["M6", 53.728, 26.040], ["M6", 56.728, 26.040], ["M6", 65.728, 26.040], ["M6", 68.728, 26.040], ["M6", 77.728, 26.040], ["M6", 80.728, 26.040], ["M6", 89.728, 26.040], ["M6", 92.728, 26.040], ["M6", 101.728, 26.040], ["M6", 104.728, 26.040], ["M6", 113.728, 26.040], ["M6", 5.728, 32.040], ["M6", 8.728, 32.040], ["M6", 17.728, 32.040], ["M6", 20.728, 32.040], ["M6", 29.728, 32.040], ["M6", 32.728, 32.040], ["M6", 41.728, 32.040], ["M6", 44.728, 32.040], ["M6", 53.728, 32.040], ["M6", 56.728, 32.040], ["M6", 65.728, 32.040], ["M6", 68.728, 32.040], ["M6", 77.728, 32.040], ["M6", 80.728, 32.040], ["M6", 89.728, 32.040], ["M6", 92.728, 32.040], ["M6", 101.728, 32.040], ["M6", 104.728, 32.040], ["M6", 113.728, 32.040], ["M6", 5.728, 38.040], ["M6", 8.728, 38.040], ["M6", 17.728, 38.040], ["M6", 20.728, 38.040], ["M6", 29.728, 38.040], ["M6", 32.728, 38.040], ["M6", 41.728, 38.040], ["M6", 44.728, 38.040], ["M6", 53.728, 38.040], ["M6", 56.728, 38.040], ["M6", 65.728, 38.040], ["M6", 68.728, 38.040], ["M6", 77.728, 38.040], ["M6", 80.728, 38.040], ["M6", 89.728, 38.040], ["M6", 92.728, 38.040], ["M6", 101.728, 38.040], ["M6", 104.728, 38.040], ["M6", 113.728, 38.040], ["M6", 5.728, 44.040], ["M6", 8.728, 44.040], ["M6", 17.728, 44.040], ["M6", 20.728, 44.040], ["M6", 29.728, 44.040], ["M6", 32.728, 44.040], ["M6", 41.728, 44.040], ["M6", 44.728, 44.040], ["M6", 53.728, 44.040], ["M6", 56.728, 44.040], ["M6", 65.728, 44.040], ["M6", 68.728, 44.040], ["M6", 77.728, 44.040], ["M6", 80.728, 44.040], ["M6", 89.728, 44.040], ["M6", 92.728, 44.040], ["M6", 101.728, 44.040], ["M6", 104.728, 44.040], ["M6", 113.728, 44.040], ["M6", 5.728, 50.040], ["M6", 8.728, 50.040], ["M6", 17.728, 50.040], ["M6", 20.728, 50.040], ["M6", 29.728, 50.040], ["M6", 32.728, 50.040], ["M6", 41.728, 50.040], ["M6", 44.728, 50.040], ["M6", 53.728, 50.040], ["M6", 56.728, 50.040], ["M6", 65.728, 50.040], ["M6", 68.728, 50.040], ["M6", 77.728, 50.040], ["M6", 80.728, 50.040], ["M6", 89.728, 50.040], ["M6", 92.728, 50.040], ["M6", 101.728, 50.040], ["M6", 104.728, 50.040], ["M6", 113.728, 50.040], ["M6", 5.728, 56.040], ["M6", 8.728, 56.040], ["M6", 17.728, 56.040], ["M6", 20.728, 56.040], ["M6", 29.728, 56.040], ["M6", 32.728, 56.040], ["M6", 41.728, 56.040], ["M6", 44.728, 56.040], ["M6", 53.728, 56.040], ["M6", 56.728, 56.040], ["M6", 65.728, 56.040], ["M6", 68.728, 56.040], ["M6", 77.728, 56.040], ["M6", 80.728, 56.040], ["M6", 89.728, 56.040], ["M6", 92.728, 56.040], ["M6", 101.728, 56.040], ["M6", 104.728, 56.040], ["M6", 113.728, 56.040], ["M6", 5.728, 62.040], ["M6", 8.728, 62.040], ["M6", 17.728, 62.040], ["M6", 20.728, 62.040], ["M6", 29.728, 62.040], ["M6", 32.728, 62.040], ["M6", 41.728, 62.040], ["M6", 44.728, 62.040], ["M6", 53.728, 62.040], ["M6", 56.728, 62.040], ["M6", 65.728, 62.040], ["M6", 68.728, 62.040], ["M6", 77.728, 62.040], ["M6", 80.728, 62.040], ["M6", 89.728, 62.040], ["M6", 92.728, 62.040], ["M6", 101.728, 62.040], ["M6", 104.728, 62.040], ["M6", 113.728, 62.040], ["M6", 5.728, 68.040], ["M6", 8.728, 68.040], ["M6", 17.728, 68.040], ["M6", 20.728, 68.040], ["M6", 29.728, 68.040], ["M6", 32.728, 68.040], ["M6", 41.728, 68.040], ["M6", 44.728, 68.040], ["M6", 53.728, 68.040], ["M6", 56.728, 68.040], ["M6", 65.728, 68.040], ["M6", 68.728, 68.040], ["M6", 77.728, 68.040], ["M6", 80.728, 68.040], ["M6", 89.728, 68.040], ["M6", 92.728, 68.040], ["M6", 101.728, 68.040], ["M6", 104.728, 68.040], ["M6", 113.728, 68.040], ["M6", 5.728, 74.040], ["M6", 8.728, 74.040], ["M6", 17.728, 74.040], ["M6", 20.728, 74.040], ["M6", 29.728, 74.040], ["M6", 32.728, 74.040], ["M6", 41.728, 74.040], ["M6", 44.728, 74.040], ["M6", 53.728, 74.040], ["M6", 56.728, 74.040], ["M6", 65.728, 74.040], ["M6", 68.728, 74.040], ["M6", 77.728, 74.040], ["M6", 80.728, 74.040], ["M6", 89.728, 74.040], ["M6", 92.728, 74.040], ["M6", 101.728, 74.040], ["M6", 104.728, 74.040], ["M6", 113.728, 74.040], ["M6", 5.728, 80.040], ["M6", 8.728, 80.040], ["M6", 17.728, 80.040], ["M6", 20.728, 80.040], ["M6", 29.728, 80.040], ["M6", 32.728, 80.040], ["M6", 41.728, 80.040], ["M6", 44.728, 80.040], ["M6", 53.728, 80.040], ["M6", 56.728, 80.040], ["M6", 65.728, 80.040], ["M6", 68.728, 80.040], ["M6", 77.728, 80.040], ["M6", 80.728, 80.040], ["M6", 89.728, 80.040], ["M6", 92.728, 80.040], ["M6", 101.728, 80.040], ["M6", 104.728, 80.040], ["M6", 113.728, 80.040], ["M6", 5.728, 86.040], ["M6", 8.728, 86.040], ["M6", 17.728, 86.040], ["M6", 20.728, 86.040], ["M6", 29.728, 86.040], ["M6", 32.728, 86.040], ["M6", 41.728, 86.040], ["M6", 44.728, 86.040], ["M6", 53.728, 86.040], ["M6", 56.728, 86.040], ["M6", 65.728, 86.040], ["M6", 68.728, 86.040], ["M6", 77.728, 86.040], ["M6", 80.728, 86.040], ["M6", 89.728, 86.040], ["M6", 92.728, 86.040], ["M6", 101.728, 86.040], ["M6", 104.728, 86.040], ["M6", 113.728, 86.040], ["M6", 5.728, 92.040], ["M6", 8.728, 92.040], ["M6", 17.728, 92.040], ["M6", 20.728, 92.040], ["M6", 29.728, 92.040], ["M6", 32.728, 92.040], ["M6", 41.728, 92.040], ["M6", 44.728, 92.040], ["M6", 53.728, 92.040], ["M6", 56.728, 92.040], ["M6", 65.728, 92.040], ["M6", 68.728, 92.040], ["M6", 77.728, 92.040], ["M6", 80.728, 92.040], ["M6", 89.728, 92.040], ["M6", 92.728, 92.040], ["M6", 101.728, 92.040], ["M6", 104.728, 92.040], ["M6", 113.728, 92.040]]
