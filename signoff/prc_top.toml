include = "signoff/prc_top.limits.toml"
design = "designs/prc_top.json"

[[mode]]
name = "func"
sdc = ["constraints/prc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top.shift.sdc"]

[files]
synth = "build/top/synth/prc_top.v"
def = "build/top/final/prc_top.def"
gds = "build/top/final/prc_top.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "prc_slice"
lef = "build/slice/views/prc_slice.lef"
gds = "build/slice/final/prc_slice.gds"
lib = { slow = "build/slice/views/prc_slice_slow.lib", typical = "build/slice/views/prc_slice_typical.lib", fast = "build/slice/views/prc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
sources = {}
