include = "signoff/prc_top.limits.toml"
# The metal copy's design description, whose slice RTL carries the rounding
# and the symmetric saturation
design = "build/metal_eco/designs/prc_top.json"

[[mode]]
name = "func"
sdc = ["constraints/prc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top.shift.sdc"]

# The top is not rebuilt. Its netlist and DEF are the closed top's, copied
# beside the GDS that carries the metal-ECO slice.
[files]
synth = "build/metal_eco/top/prc_top.synth.v"
def = "build/metal_eco/top/prc_top.def"
gds = "build/metal_eco/top/prc_top.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["build/metal_eco/tree/tb/fakeram7_256x32.sv"]

[[macro]]
name = "prc_slice"
lef = "build/metal_eco/slice/views/prc_slice.lef"
gds = "build/metal_eco/slice/final/prc_slice.gds"
lib = { slow = "build/metal_eco/slice/views/prc_slice_slow.lib", typical = "build/metal_eco/slice/views/prc_slice_typical.lib", fast = "build/metal_eco/slice/views/prc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The closed top's own DEF stands here, which sign-off refuses as a start, so
# the start is its final netlist with every cell. Its wires and placement are
# the closed top's by the copy.
[frozen]
start = "build/top/final/prc_top_physical.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the metal-only ECO changes only the inside of the slice, and the top takes it without a rebuild"

[[goal]]
figure = "cells_added"
max = 0

[power]
mode = "func"
# The chip's M8 straps feed the top's M7 straps where they cross, as Top route
# and sign-off derives under Power feed points. VDD M8 straps lie at
# y = 6 + 24 k um and VSS at y = 18 + 24 k um.
sources.VDD = [["M7", 5.704, 6.000], ["M7", 17.704, 6.000], ["M7", 29.704, 6.000], ["M7", 41.704, 6.000], ["M7", 53.704, 6.000], ["M7", 65.704, 6.000], ["M7", 77.704, 6.000], ["M7", 89.704, 6.000], ["M7", 101.704, 6.000], ["M7", 113.704, 6.000], ["M7", 125.704, 6.000], ["M7", 137.704, 6.000], ["M7", 149.704, 6.000], ["M7", 161.704, 6.000], ["M7", 173.704, 6.000], ["M7", 185.704, 6.000], ["M7", 197.704, 6.000], ["M7", 209.704, 6.000], ["M7", 221.704, 6.000], ["M7", 233.704, 6.000], ["M7", 245.704, 6.000], ["M7", 257.704, 6.000], ["M7", 269.704, 6.000], ["M7", 281.704, 6.000], ["M7", 293.704, 6.000], ["M7", 305.704, 6.000], ["M7", 317.704, 6.000], ["M7", 329.704, 6.000], ["M7", 341.704, 6.000], ["M7", 353.704, 6.000], ["M7", 365.704, 6.000], ["M7", 377.704, 6.000], ["M7", 389.704, 6.000], ["M7", 401.704, 6.000], ["M7", 413.704, 6.000], ["M7", 425.704, 6.000], ["M7", 437.704, 6.000], ["M7", 449.704, 6.000], ["M7", 461.704, 6.000], ["M7", 473.704, 6.000], ["M7", 485.704, 6.000], ["M7", 497.704, 6.000], ["M7", 509.704, 6.000], ["M7", 521.704, 6.000], ["M7", 533.704, 6.000], ["M7", 545.704, 6.000], ["M7", 557.704, 6.000], ["M7", 569.704, 6.000], ["M7", 581.704, 6.000], ["M7", 593.704, 6.000], ["M7", 605.704, 6.000], ["M7", 617.704, 6.000], ["M7", 629.704, 6.000], ["M7", 641.704, 6.000], ["M7", 653.704, 6.000], ["M7", 665.704, 6.000], ["M7", 677.704, 6.000], ["M7", 689.704, 6.000], ["M7", 701.704, 6.000], ["M7", 713.704, 6.000], ["M7", 725.704, 6.000], ["M7", 737.704, 6.000], ["M7", 749.704, 6.000], ["M7", 761.704, 6.000], ["M7", 773.704, 6.000], ["M7", 785.704, 6.000], ["M7", 797.704, 6.000], ["M7", 809.704, 6.000], ["M7", 821.704, 6.000], ["M7", 833.704, 6.000], ["M7", 845.704, 6.000], ["M7", 857.704, 6.000], ["M7", 869.704, 6.000], ["M7", 881.704, 6.000], ["M7", 893.704, 6.000], ["M7", 905.704, 6.000], ["M7", 917.704, 6.000], ["M7", 929.704, 6.000], ["M7", 941.704, 6.000], ["M7", 953.704, 6.000], ["M7", 5.704, 30.000], ["M7", 17.704, 30.000], ["M7", 29.704, 30.000], ["M7", 41.704, 30.000], ["M7", 53.704, 30.000], ["M7", 65.704, 30.000], ["M7", 77.704, 30.000], ["M7", 89.704, 30.000], ["M7", 101.704, 30.000], ["M7", 113.704, 30.000], ["M7", 125.704, 30.000], ["M7", 137.704, 30.000], ["M7", 149.704, 30.000], ["M7", 161.704, 30.000], ["M7", 173.704, 30.000], ["M7", 185.704, 30.000], ["M7", 197.704, 30.000], ["M7", 209.704, 30.000], ["M7", 221.704, 30.000], ["M7", 233.704, 30.000], ["M7", 245.704, 30.000], ["M7", 257.704, 30.000], ["M7", 269.704, 30.000], ["M7", 281.704, 30.000], ["M7", 293.704, 30.000], ["M7", 305.704, 30.000], ["M7", 317.704, 30.000], ["M7", 329.704, 30.000], ["M7", 341.704, 30.000], ["M7", 353.704, 30.000], ["M7", 365.704, 30.000], ["M7", 377.704, 30.000], ["M7", 389.704, 30.000], ["M7", 401.704, 30.000], ["M7", 413.704, 30.000], ["M7", 425.704, 30.000], ["M7", 437.704, 30.000], ["M7", 449.704, 30.000], ["M7", 461.704, 30.000], ["M7", 473.704, 30.000], ["M7", 485.704, 30.000], ["M7", 497.704, 30.000], ["M7", 509.704, 30.000], ["M7", 521.704, 30.000], ["M7", 533.704, 30.000], ["M7", 545.704, 30.000], ["M7", 557.704, 30.000], ["M7", 569.704, 30.000], ["M7", 581.704, 30.000], ["M7", 593.704, 30.000], ["M7", 605.704, 30.000], ["M7", 617.704, 30.000], ["M7", 629.704, 30.000], ["M7", 641.704, 30.000], ["M7", 653.704, 30.000], ["M7", 665.704, 30.000], ["M7", 677.704, 30.000], ["M7", 689.704, 30.000], ["M7", 701.704, 30.000], ["M7", 713.704, 30.000], ["M7", 725.704, 30.000], ["M7", 737.704, 30.000], ["M7", 749.704, 30.000], ["M7", 761.704, 30.000], ["M7", 773.704, 30.000], ["M7", 785.704, 30.000], ["M7", 797.704, 30.000], ["M7", 809.704, 30.000], ["M7", 821.704, 30.000], ["M7", 833.704, 30.000], ["M7", 845.704, 30.000], ["M7", 857.704, 30.000], ["M7", 869.704, 30.000], ["M7", 881.704, 30.000], ["M7", 893.704, 30.000], ["M7", 905.704, 30.000], ["M7", 917.704, 30.000], ["M7", 929.704, 30.000], ["M7", 941.704, 30.000], ["M7", 953.704, 30.000], ["M7", 5.704, 54.000], ["M7", 14.704, 54.000], ["M7", 17.704, 54.000], ["M7", 26.704, 54.000], ["M7", 29.704, 54.000], ["M7", 38.704, 54.000], ["M7", 41.704, 54.000], ["M7", 50.704, 54.000], ["M7", 53.704, 54.000], ["M7", 62.704, 54.000], ["M7", 65.704, 54.000], ["M7", 74.704, 54.000], ["M7", 77.704, 54.000], ["M7", 86.704, 54.000], ["M7", 89.704, 54.000], ["M7", 98.704, 54.000], ["M7", 101.704, 54.000], ["M7", 110.704, 54.000], ["M7", 113.704, 54.000], ["M7", 125.704, 54.000], ["M7", 134.704, 54.000], ["M7", 137.704, 54.000], ["M7", 146.704, 54.000], ["M7", 149.704, 54.000], ["M7", 158.704, 54.000], ["M7", 161.704, 54.000], ["M7", 170.704, 54.000], ["M7", 173.704, 54.000], ["M7", 182.704, 54.000], ["M7", 185.704, 54.000], ["M7", 194.704, 54.000], ["M7", 197.704, 54.000], ["M7", 206.704, 54.000], ["M7", 209.704, 54.000], ["M7", 218.704, 54.000], ["M7", 221.704, 54.000], ["M7", 230.704, 54.000], ["M7", 233.704, 54.000], ["M7", 245.704, 54.000], ["M7", 254.704, 54.000], ["M7", 257.704, 54.000], ["M7", 266.704, 54.000], ["M7", 269.704, 54.000], ["M7", 278.704, 54.000], ["M7", 281.704, 54.000], ["M7", 290.704, 54.000], ["M7", 293.704, 54.000], ["M7", 302.704, 54.000], ["M7", 305.704, 54.000], ["M7", 314.704, 54.000], ["M7", 317.704, 54.000], ["M7", 326.704, 54.000], ["M7", 329.704, 54.000], ["M7", 338.704, 54.000], ["M7", 341.704, 54.000], ["M7", 350.704, 54.000], ["M7", 353.704, 54.000], ["M7", 365.704, 54.000], ["M7", 374.704, 54.000], ["M7", 377.704, 54.000], ["M7", 386.704, 54.000], ["M7", 389.704, 54.000], ["M7", 398.704, 54.000], ["M7", 401.704, 54.000], ["M7", 410.704, 54.000], ["M7", 413.704, 54.000], ["M7", 422.704, 54.000], ["M7", 425.704, 54.000], ["M7", 434.704, 54.000], ["M7", 437.704, 54.000], ["M7", 446.704, 54.000], ["M7", 449.704, 54.000], ["M7", 458.704, 54.000], ["M7", 461.704, 54.000], ["M7", 470.704, 54.000], ["M7", 473.704, 54.000], ["M7", 485.704, 54.000], ["M7", 494.704, 54.000], ["M7", 497.704, 54.000], ["M7", 506.704, 54.000], ["M7", 509.704, 54.000], ["M7", 518.704, 54.000], ["M7", 521.704, 54.000], ["M7", 530.704, 54.000], ["M7", 533.704, 54.000], ["M7", 542.704, 54.000], ["M7", 545.704, 54.000], ["M7", 554.704, 54.000], ["M7", 557.704, 54.000], ["M7", 566.704, 54.000], ["M7", 569.704, 54.000], ["M7", 578.704, 54.000], ["M7", 581.704, 54.000], ["M7", 590.704, 54.000], ["M7", 593.704, 54.000], ["M7", 605.704, 54.000], ["M7", 614.704, 54.000], ["M7", 617.704, 54.000], ["M7", 626.704, 54.000], ["M7", 629.704, 54.000], ["M7", 638.704, 54.000], ["M7", 641.704, 54.000], ["M7", 650.704, 54.000], ["M7", 653.704, 54.000], ["M7", 662.704, 54.000], ["M7", 665.704, 54.000], ["M7", 674.704, 54.000], ["M7", 677.704, 54.000], ["M7", 686.704, 54.000], ["M7", 689.704, 54.000], ["M7", 698.704, 54.000], ["M7", 701.704, 54.000], ["M7", 710.704, 54.000], ["M7", 713.704, 54.000], ["M7", 725.704, 54.000], ["M7", 734.704, 54.000], ["M7", 737.704, 54.000], ["M7", 746.704, 54.000], ["M7", 749.704, 54.000], ["M7", 758.704, 54.000], ["M7", 761.704, 54.000], ["M7", 770.704, 54.000], ["M7", 773.704, 54.000], ["M7", 782.704, 54.000], ["M7", 785.704, 54.000], ["M7", 794.704, 54.000], ["M7", 797.704, 54.000], ["M7", 806.704, 54.000], ["M7", 809.704, 54.000], ["M7", 818.704, 54.000], ["M7", 821.704, 54.000], ["M7", 830.704, 54.000], ["M7", 833.704, 54.000], ["M7", 845.704, 54.000], ["M7", 854.704, 54.000], ["M7", 857.704, 54.000], ["M7", 866.704, 54.000], ["M7", 869.704, 54.000], ["M7", 878.704, 54.000], ["M7", 881.704, 54.000], ["M7", 890.704, 54.000], ["M7", 893.704, 54.000], ["M7", 902.704, 54.000], ["M7", 905.704, 54.000], ["M7", 914.704, 54.000], ["M7", 917.704, 54.000], ["M7", 926.704, 54.000], ["M7", 929.704, 54.000], ["M7", 938.704, 54.000], ["M7", 941.704, 54.000], ["M7", 950.704, 54.000], ["M7", 953.704, 54.000], ["M7", 5.704, 78.000], ["M7", 14.704, 78.000], ["M7", 17.704, 78.000], ["M7", 26.704, 78.000], ["M7", 29.704, 78.000], ["M7", 38.704, 78.000], ["M7", 41.704, 78.000], ["M7", 50.704, 78.000], ["M7", 53.704, 78.000], ["M7", 62.704, 78.000], ["M7", 65.704, 78.000], ["M7", 74.704, 78.000], ["M7", 77.704, 78.000], ["M7", 86.704, 78.000], ["M7", 89.704, 78.000], ["M7", 98.704, 78.000], ["M7", 101.704, 78.000], ["M7", 110.704, 78.000], ["M7", 113.704, 78.000], ["M7", 125.704, 78.000], ["M7", 134.704, 78.000], ["M7", 137.704, 78.000], ["M7", 146.704, 78.000], ["M7", 149.704, 78.000], ["M7", 158.704, 78.000], ["M7", 161.704, 78.000], ["M7", 170.704, 78.000], ["M7", 173.704, 78.000], ["M7", 182.704, 78.000], ["M7", 185.704, 78.000], ["M7", 194.704, 78.000], ["M7", 197.704, 78.000], ["M7", 206.704, 78.000], ["M7", 209.704, 78.000], ["M7", 218.704, 78.000], ["M7", 221.704, 78.000], ["M7", 230.704, 78.000], ["M7", 233.704, 78.000], ["M7", 245.704, 78.000], ["M7", 254.704, 78.000], ["M7", 257.704, 78.000], ["M7", 266.704, 78.000], ["M7", 269.704, 78.000], ["M7", 278.704, 78.000], ["M7", 281.704, 78.000], ["M7", 290.704, 78.000], ["M7", 293.704, 78.000], ["M7", 302.704, 78.000], ["M7", 305.704, 78.000], ["M7", 314.704, 78.000], ["M7", 317.704, 78.000], ["M7", 326.704, 78.000], ["M7", 329.704, 78.000], ["M7", 338.704, 78.000], ["M7", 341.704, 78.000], ["M7", 350.704, 78.000], ["M7", 353.704, 78.000], ["M7", 365.704, 78.000], ["M7", 374.704, 78.000], ["M7", 377.704, 78.000], ["M7", 386.704, 78.000], ["M7", 389.704, 78.000], ["M7", 398.704, 78.000], ["M7", 401.704, 78.000], ["M7", 410.704, 78.000], ["M7", 413.704, 78.000], ["M7", 422.704, 78.000], ["M7", 425.704, 78.000], ["M7", 434.704, 78.000], ["M7", 437.704, 78.000], ["M7", 446.704, 78.000], ["M7", 449.704, 78.000], ["M7", 458.704, 78.000], ["M7", 461.704, 78.000], ["M7", 470.704, 78.000], ["M7", 473.704, 78.000], ["M7", 485.704, 78.000], ["M7", 494.704, 78.000], ["M7", 497.704, 78.000], ["M7", 506.704, 78.000], ["M7", 509.704, 78.000], ["M7", 518.704, 78.000], ["M7", 521.704, 78.000], ["M7", 530.704, 78.000], ["M7", 533.704, 78.000], ["M7", 542.704, 78.000], ["M7", 545.704, 78.000], ["M7", 554.704, 78.000], ["M7", 557.704, 78.000], ["M7", 566.704, 78.000], ["M7", 569.704, 78.000], ["M7", 578.704, 78.000], ["M7", 581.704, 78.000], ["M7", 590.704, 78.000], ["M7", 593.704, 78.000], ["M7", 605.704, 78.000], ["M7", 614.704, 78.000], ["M7", 617.704, 78.000], ["M7", 626.704, 78.000], ["M7", 629.704, 78.000], ["M7", 638.704, 78.000], ["M7", 641.704, 78.000], ["M7", 650.704, 78.000], ["M7", 653.704, 78.000], ["M7", 662.704, 78.000], ["M7", 665.704, 78.000], ["M7", 674.704, 78.000], ["M7", 677.704, 78.000], ["M7", 686.704, 78.000], ["M7", 689.704, 78.000], ["M7", 698.704, 78.000], ["M7", 701.704, 78.000], ["M7", 710.704, 78.000], ["M7", 713.704, 78.000], ["M7", 725.704, 78.000], ["M7", 734.704, 78.000], ["M7", 737.704, 78.000], ["M7", 746.704, 78.000], ["M7", 749.704, 78.000], ["M7", 758.704, 78.000], ["M7", 761.704, 78.000], ["M7", 770.704, 78.000], ["M7", 773.704, 78.000], ["M7", 782.704, 78.000], ["M7", 785.704, 78.000], ["M7", 794.704, 78.000], ["M7", 797.704, 78.000], ["M7", 806.704, 78.000], ["M7", 809.704, 78.000], ["M7", 818.704, 78.000], ["M7", 821.704, 78.000], ["M7", 830.704, 78.000], ["M7", 833.704, 78.000], ["M7", 845.704, 78.000], ["M7", 854.704, 78.000], ["M7", 857.704, 78.000], ["M7", 866.704, 78.000], ["M7", 869.704, 78.000], ["M7", 878.704, 78.000], ["M7", 881.704, 78.000], ["M7", 890.704, 78.000], ["M7", 893.704, 78.000], ["M7", 902.704, 78.000], ["M7", 905.704, 78.000], ["M7", 914.704, 78.000], ["M7", 917.704, 78.000], ["M7", 926.704, 78.000], ["M7", 929.704, 78.000], ["M7", 938.704, 78.000], ["M7", 941.704, 78.000], ["M7", 950.704, 78.000], ["M7", 953.704, 78.000], ["M7", 5.704, 102.000], ["M7", 14.704, 102.000], ["M7", 17.704, 102.000], ["M7", 26.704, 102.000], ["M7", 29.704, 102.000], ["M7", 38.704, 102.000], ["M7", 41.704, 102.000], ["M7", 50.704, 102.000], ["M7", 53.704, 102.000], ["M7", 62.704, 102.000], ["M7", 65.704, 102.000], ["M7", 74.704, 102.000], ["M7", 77.704, 102.000], ["M7", 86.704, 102.000], ["M7", 89.704, 102.000], ["M7", 98.704, 102.000], ["M7", 101.704, 102.000], ["M7", 110.704, 102.000], ["M7", 113.704, 102.000], ["M7", 125.704, 102.000], ["M7", 134.704, 102.000], ["M7", 137.704, 102.000], ["M7", 146.704, 102.000], ["M7", 149.704, 102.000], ["M7", 158.704, 102.000], ["M7", 161.704, 102.000], ["M7", 170.704, 102.000], ["M7", 173.704, 102.000], ["M7", 182.704, 102.000], ["M7", 185.704, 102.000], ["M7", 194.704, 102.000], ["M7", 197.704, 102.000], ["M7", 206.704, 102.000], ["M7", 209.704, 102.000], ["M7", 218.704, 102.000], ["M7", 221.704, 102.000], ["M7", 230.704, 102.000], ["M7", 233.704, 102.000], ["M7", 245.704, 102.000], ["M7", 254.704, 102.000], ["M7", 257.704, 102.000], ["M7", 266.704, 102.000], ["M7", 269.704, 102.000], ["M7", 278.704, 102.000], ["M7", 281.704, 102.000], ["M7", 290.704, 102.000], ["M7", 293.704, 102.000], ["M7", 302.704, 102.000], ["M7", 305.704, 102.000], ["M7", 314.704, 102.000], ["M7", 317.704, 102.000], ["M7", 326.704, 102.000], ["M7", 329.704, 102.000], ["M7", 338.704, 102.000], ["M7", 341.704, 102.000], ["M7", 350.704, 102.000], ["M7", 353.704, 102.000], ["M7", 365.704, 102.000], ["M7", 374.704, 102.000], ["M7", 377.704, 102.000], ["M7", 386.704, 102.000], ["M7", 389.704, 102.000], ["M7", 398.704, 102.000], ["M7", 401.704, 102.000], ["M7", 410.704, 102.000], ["M7", 413.704, 102.000], ["M7", 422.704, 102.000], ["M7", 425.704, 102.000], ["M7", 434.704, 102.000], ["M7", 437.704, 102.000], ["M7", 446.704, 102.000], ["M7", 449.704, 102.000], ["M7", 458.704, 102.000], ["M7", 461.704, 102.000], ["M7", 470.704, 102.000], ["M7", 473.704, 102.000], ["M7", 485.704, 102.000], ["M7", 494.704, 102.000], ["M7", 497.704, 102.000], ["M7", 506.704, 102.000], ["M7", 509.704, 102.000], ["M7", 518.704, 102.000], ["M7", 521.704, 102.000], ["M7", 530.704, 102.000], ["M7", 533.704, 102.000], ["M7", 542.704, 102.000], ["M7", 545.704, 102.000], ["M7", 554.704, 102.000], ["M7", 557.704, 102.000], ["M7", 566.704, 102.000], ["M7", 569.704, 102.000], ["M7", 578.704, 102.000], ["M7", 581.704, 102.000], ["M7", 590.704, 102.000], ["M7", 593.704, 102.000], ["M7", 605.704, 102.000], ["M7", 614.704, 102.000], ["M7", 617.704, 102.000], ["M7", 626.704, 102.000], ["M7", 629.704, 102.000], ["M7", 638.704, 102.000], ["M7", 641.704, 102.000], ["M7", 650.704, 102.000], ["M7", 653.704, 102.000], ["M7", 662.704, 102.000], ["M7", 665.704, 102.000], ["M7", 674.704, 102.000], ["M7", 677.704, 102.000], ["M7", 686.704, 102.000], ["M7", 689.704, 102.000], ["M7", 698.704, 102.000], ["M7", 701.704, 102.000], ["M7", 710.704, 102.000], ["M7", 713.704, 102.000], ["M7", 725.704, 102.000], ["M7", 734.704, 102.000], ["M7", 737.704, 102.000], ["M7", 746.704, 102.000], ["M7", 749.704, 102.000], ["M7", 758.704, 102.000], ["M7", 761.704, 102.000], ["M7", 770.704, 102.000], ["M7", 773.704, 102.000], ["M7", 782.704, 102.000], ["M7", 785.704, 102.000], ["M7", 794.704, 102.000], ["M7", 797.704, 102.000], ["M7", 806.704, 102.000], ["M7", 809.704, 102.000], ["M7", 818.704, 102.000], ["M7", 821.704, 102.000], ["M7", 830.704, 102.000], ["M7", 833.704, 102.000], ["M7", 845.704, 102.000], ["M7", 854.704, 102.000], ["M7", 857.704, 102.000], ["M7", 866.704, 102.000], ["M7", 869.704, 102.000], ["M7", 878.704, 102.000], ["M7", 881.704, 102.000], ["M7", 890.704, 102.000], ["M7", 893.704, 102.000], ["M7", 902.704, 102.000], ["M7", 905.704, 102.000], ["M7", 914.704, 102.000], ["M7", 917.704, 102.000], ["M7", 926.704, 102.000], ["M7", 929.704, 102.000], ["M7", 938.704, 102.000], ["M7", 941.704, 102.000], ["M7", 950.704, 102.000], ["M7", 953.704, 102.000], ["M7", 5.704, 126.000], ["M7", 14.704, 126.000], ["M7", 17.704, 126.000], ["M7", 26.704, 126.000], ["M7", 29.704, 126.000], ["M7", 38.704, 126.000], ["M7", 41.704, 126.000], ["M7", 50.704, 126.000], ["M7", 53.704, 126.000], ["M7", 62.704, 126.000], ["M7", 65.704, 126.000], ["M7", 74.704, 126.000], ["M7", 77.704, 126.000], ["M7", 86.704, 126.000], ["M7", 89.704, 126.000], ["M7", 98.704, 126.000], ["M7", 101.704, 126.000], ["M7", 110.704, 126.000], ["M7", 113.704, 126.000], ["M7", 125.704, 126.000], ["M7", 134.704, 126.000], ["M7", 137.704, 126.000], ["M7", 146.704, 126.000], ["M7", 149.704, 126.000], ["M7", 158.704, 126.000], ["M7", 161.704, 126.000], ["M7", 170.704, 126.000], ["M7", 173.704, 126.000], ["M7", 182.704, 126.000], ["M7", 185.704, 126.000], ["M7", 194.704, 126.000], ["M7", 197.704, 126.000], ["M7", 206.704, 126.000], ["M7", 209.704, 126.000], ["M7", 218.704, 126.000], ["M7", 221.704, 126.000], ["M7", 230.704, 126.000], ["M7", 233.704, 126.000], ["M7", 245.704, 126.000], ["M7", 254.704, 126.000], ["M7", 257.704, 126.000], ["M7", 266.704, 126.000], ["M7", 269.704, 126.000], ["M7", 278.704, 126.000], ["M7", 281.704, 126.000], ["M7", 290.704, 126.000], ["M7", 293.704, 126.000], ["M7", 302.704, 126.000], ["M7", 305.704, 126.000], ["M7", 314.704, 126.000], ["M7", 317.704, 126.000], ["M7", 326.704, 126.000], ["M7", 329.704, 126.000], ["M7", 338.704, 126.000], ["M7", 341.704, 126.000], ["M7", 350.704, 126.000], ["M7", 353.704, 126.000], ["M7", 365.704, 126.000], ["M7", 374.704, 126.000], ["M7", 377.704, 126.000], ["M7", 386.704, 126.000], ["M7", 389.704, 126.000], ["M7", 398.704, 126.000], ["M7", 401.704, 126.000], ["M7", 410.704, 126.000], ["M7", 413.704, 126.000], ["M7", 422.704, 126.000], ["M7", 425.704, 126.000], ["M7", 434.704, 126.000], ["M7", 437.704, 126.000], ["M7", 446.704, 126.000], ["M7", 449.704, 126.000], ["M7", 458.704, 126.000], ["M7", 461.704, 126.000], ["M7", 470.704, 126.000], ["M7", 473.704, 126.000], ["M7", 485.704, 126.000], ["M7", 494.704, 126.000], ["M7", 497.704, 126.000], ["M7", 506.704, 126.000], ["M7", 509.704, 126.000], ["M7", 518.704, 126.000], ["M7", 521.704, 126.000], ["M7", 530.704, 126.000], ["M7", 533.704, 126.000], ["M7", 542.704, 126.000], ["M7", 545.704, 126.000], ["M7", 554.704, 126.000], ["M7", 557.704, 126.000], ["M7", 566.704, 126.000], ["M7", 569.704, 126.000], ["M7", 578.704, 126.000], ["M7", 581.704, 126.000], ["M7", 590.704, 126.000], ["M7", 593.704, 126.000], ["M7", 605.704, 126.000], ["M7", 614.704, 126.000], ["M7", 617.704, 126.000], ["M7", 626.704, 126.000], ["M7", 629.704, 126.000], ["M7", 638.704, 126.000], ["M7", 641.704, 126.000], ["M7", 650.704, 126.000], ["M7", 653.704, 126.000], ["M7", 662.704, 126.000], ["M7", 665.704, 126.000], ["M7", 674.704, 126.000], ["M7", 677.704, 126.000], ["M7", 686.704, 126.000], ["M7", 689.704, 126.000], ["M7", 698.704, 126.000], ["M7", 701.704, 126.000], ["M7", 710.704, 126.000], ["M7", 713.704, 126.000], ["M7", 725.704, 126.000], ["M7", 734.704, 126.000], ["M7", 737.704, 126.000], ["M7", 746.704, 126.000], ["M7", 749.704, 126.000], ["M7", 758.704, 126.000], ["M7", 761.704, 126.000], ["M7", 770.704, 126.000], ["M7", 773.704, 126.000], ["M7", 782.704, 126.000], ["M7", 785.704, 126.000], ["M7", 794.704, 126.000], ["M7", 797.704, 126.000], ["M7", 806.704, 126.000], ["M7", 809.704, 126.000], ["M7", 818.704, 126.000], ["M7", 821.704, 126.000], ["M7", 830.704, 126.000], ["M7", 833.704, 126.000], ["M7", 845.704, 126.000], ["M7", 854.704, 126.000], ["M7", 857.704, 126.000], ["M7", 866.704, 126.000], ["M7", 869.704, 126.000], ["M7", 878.704, 126.000], ["M7", 881.704, 126.000], ["M7", 890.704, 126.000], ["M7", 893.704, 126.000], ["M7", 902.704, 126.000], ["M7", 905.704, 126.000], ["M7", 914.704, 126.000], ["M7", 917.704, 126.000], ["M7", 926.704, 126.000], ["M7", 929.704, 126.000], ["M7", 938.704, 126.000], ["M7", 941.704, 126.000], ["M7", 950.704, 126.000], ["M7", 953.704, 126.000]]
sources.VSS = [["M7", 11.704, 18.000], ["M7", 23.704, 18.000], ["M7", 35.704, 18.000], ["M7", 47.704, 18.000], ["M7", 59.704, 18.000], ["M7", 71.704, 18.000], ["M7", 83.704, 18.000], ["M7", 95.704, 18.000], ["M7", 107.704, 18.000], ["M7", 119.704, 18.000], ["M7", 131.704, 18.000], ["M7", 143.704, 18.000], ["M7", 155.704, 18.000], ["M7", 167.704, 18.000], ["M7", 179.704, 18.000], ["M7", 191.704, 18.000], ["M7", 203.704, 18.000], ["M7", 215.704, 18.000], ["M7", 227.704, 18.000], ["M7", 239.704, 18.000], ["M7", 251.704, 18.000], ["M7", 263.704, 18.000], ["M7", 275.704, 18.000], ["M7", 287.704, 18.000], ["M7", 299.704, 18.000], ["M7", 311.704, 18.000], ["M7", 323.704, 18.000], ["M7", 335.704, 18.000], ["M7", 347.704, 18.000], ["M7", 359.704, 18.000], ["M7", 371.704, 18.000], ["M7", 383.704, 18.000], ["M7", 395.704, 18.000], ["M7", 407.704, 18.000], ["M7", 419.704, 18.000], ["M7", 431.704, 18.000], ["M7", 443.704, 18.000], ["M7", 455.704, 18.000], ["M7", 467.704, 18.000], ["M7", 479.704, 18.000], ["M7", 491.704, 18.000], ["M7", 503.704, 18.000], ["M7", 515.704, 18.000], ["M7", 527.704, 18.000], ["M7", 539.704, 18.000], ["M7", 551.704, 18.000], ["M7", 563.704, 18.000], ["M7", 575.704, 18.000], ["M7", 587.704, 18.000], ["M7", 599.704, 18.000], ["M7", 611.704, 18.000], ["M7", 623.704, 18.000], ["M7", 635.704, 18.000], ["M7", 647.704, 18.000], ["M7", 659.704, 18.000], ["M7", 671.704, 18.000], ["M7", 683.704, 18.000], ["M7", 695.704, 18.000], ["M7", 707.704, 18.000], ["M7", 719.704, 18.000], ["M7", 731.704, 18.000], ["M7", 743.704, 18.000], ["M7", 755.704, 18.000], ["M7", 767.704, 18.000], ["M7", 779.704, 18.000], ["M7", 791.704, 18.000], ["M7", 803.704, 18.000], ["M7", 815.704, 18.000], ["M7", 827.704, 18.000], ["M7", 839.704, 18.000], ["M7", 851.704, 18.000], ["M7", 863.704, 18.000], ["M7", 875.704, 18.000], ["M7", 887.704, 18.000], ["M7", 899.704, 18.000], ["M7", 911.704, 18.000], ["M7", 923.704, 18.000], ["M7", 935.704, 18.000], ["M7", 947.704, 18.000], ["M7", 8.704, 42.000], ["M7", 11.704, 42.000], ["M7", 20.704, 42.000], ["M7", 23.704, 42.000], ["M7", 32.704, 42.000], ["M7", 35.704, 42.000], ["M7", 44.704, 42.000], ["M7", 47.704, 42.000], ["M7", 56.704, 42.000], ["M7", 59.704, 42.000], ["M7", 68.704, 42.000], ["M7", 71.704, 42.000], ["M7", 80.704, 42.000], ["M7", 83.704, 42.000], ["M7", 92.704, 42.000], ["M7", 95.704, 42.000], ["M7", 104.704, 42.000], ["M7", 107.704, 42.000], ["M7", 116.704, 42.000], ["M7", 119.704, 42.000], ["M7", 128.704, 42.000], ["M7", 131.704, 42.000], ["M7", 140.704, 42.000], ["M7", 143.704, 42.000], ["M7", 152.704, 42.000], ["M7", 155.704, 42.000], ["M7", 164.704, 42.000], ["M7", 167.704, 42.000], ["M7", 176.704, 42.000], ["M7", 179.704, 42.000], ["M7", 188.704, 42.000], ["M7", 191.704, 42.000], ["M7", 200.704, 42.000], ["M7", 203.704, 42.000], ["M7", 212.704, 42.000], ["M7", 215.704, 42.000], ["M7", 224.704, 42.000], ["M7", 227.704, 42.000], ["M7", 236.704, 42.000], ["M7", 239.704, 42.000], ["M7", 248.704, 42.000], ["M7", 251.704, 42.000], ["M7", 260.704, 42.000], ["M7", 263.704, 42.000], ["M7", 272.704, 42.000], ["M7", 275.704, 42.000], ["M7", 284.704, 42.000], ["M7", 287.704, 42.000], ["M7", 296.704, 42.000], ["M7", 299.704, 42.000], ["M7", 308.704, 42.000], ["M7", 311.704, 42.000], ["M7", 320.704, 42.000], ["M7", 323.704, 42.000], ["M7", 332.704, 42.000], ["M7", 335.704, 42.000], ["M7", 344.704, 42.000], ["M7", 347.704, 42.000], ["M7", 356.704, 42.000], ["M7", 359.704, 42.000], ["M7", 368.704, 42.000], ["M7", 371.704, 42.000], ["M7", 380.704, 42.000], ["M7", 383.704, 42.000], ["M7", 392.704, 42.000], ["M7", 395.704, 42.000], ["M7", 404.704, 42.000], ["M7", 407.704, 42.000], ["M7", 416.704, 42.000], ["M7", 419.704, 42.000], ["M7", 428.704, 42.000], ["M7", 431.704, 42.000], ["M7", 440.704, 42.000], ["M7", 443.704, 42.000], ["M7", 452.704, 42.000], ["M7", 455.704, 42.000], ["M7", 464.704, 42.000], ["M7", 467.704, 42.000], ["M7", 476.704, 42.000], ["M7", 479.704, 42.000], ["M7", 488.704, 42.000], ["M7", 491.704, 42.000], ["M7", 500.704, 42.000], ["M7", 503.704, 42.000], ["M7", 512.704, 42.000], ["M7", 515.704, 42.000], ["M7", 524.704, 42.000], ["M7", 527.704, 42.000], ["M7", 536.704, 42.000], ["M7", 539.704, 42.000], ["M7", 548.704, 42.000], ["M7", 551.704, 42.000], ["M7", 560.704, 42.000], ["M7", 563.704, 42.000], ["M7", 572.704, 42.000], ["M7", 575.704, 42.000], ["M7", 584.704, 42.000], ["M7", 587.704, 42.000], ["M7", 596.704, 42.000], ["M7", 599.704, 42.000], ["M7", 608.704, 42.000], ["M7", 611.704, 42.000], ["M7", 620.704, 42.000], ["M7", 623.704, 42.000], ["M7", 632.704, 42.000], ["M7", 635.704, 42.000], ["M7", 644.704, 42.000], ["M7", 647.704, 42.000], ["M7", 656.704, 42.000], ["M7", 659.704, 42.000], ["M7", 668.704, 42.000], ["M7", 671.704, 42.000], ["M7", 680.704, 42.000], ["M7", 683.704, 42.000], ["M7", 692.704, 42.000], ["M7", 695.704, 42.000], ["M7", 704.704, 42.000], ["M7", 707.704, 42.000], ["M7", 716.704, 42.000], ["M7", 719.704, 42.000], ["M7", 728.704, 42.000], ["M7", 731.704, 42.000], ["M7", 740.704, 42.000], ["M7", 743.704, 42.000], ["M7", 752.704, 42.000], ["M7", 755.704, 42.000], ["M7", 764.704, 42.000], ["M7", 767.704, 42.000], ["M7", 776.704, 42.000], ["M7", 779.704, 42.000], ["M7", 788.704, 42.000], ["M7", 791.704, 42.000], ["M7", 800.704, 42.000], ["M7", 803.704, 42.000], ["M7", 812.704, 42.000], ["M7", 815.704, 42.000], ["M7", 824.704, 42.000], ["M7", 827.704, 42.000], ["M7", 836.704, 42.000], ["M7", 839.704, 42.000], ["M7", 848.704, 42.000], ["M7", 851.704, 42.000], ["M7", 860.704, 42.000], ["M7", 863.704, 42.000], ["M7", 872.704, 42.000], ["M7", 875.704, 42.000], ["M7", 884.704, 42.000], ["M7", 887.704, 42.000], ["M7", 896.704, 42.000], ["M7", 899.704, 42.000], ["M7", 908.704, 42.000], ["M7", 911.704, 42.000], ["M7", 920.704, 42.000], ["M7", 923.704, 42.000], ["M7", 932.704, 42.000], ["M7", 935.704, 42.000], ["M7", 944.704, 42.000], ["M7", 947.704, 42.000], ["M7", 956.704, 42.000], ["M7", 8.704, 66.000], ["M7", 11.704, 66.000], ["M7", 20.704, 66.000], ["M7", 23.704, 66.000], ["M7", 32.704, 66.000], ["M7", 35.704, 66.000], ["M7", 44.704, 66.000], ["M7", 47.704, 66.000], ["M7", 56.704, 66.000], ["M7", 59.704, 66.000], ["M7", 68.704, 66.000], ["M7", 71.704, 66.000], ["M7", 80.704, 66.000], ["M7", 83.704, 66.000], ["M7", 92.704, 66.000], ["M7", 95.704, 66.000], ["M7", 104.704, 66.000], ["M7", 107.704, 66.000], ["M7", 116.704, 66.000], ["M7", 119.704, 66.000], ["M7", 128.704, 66.000], ["M7", 131.704, 66.000], ["M7", 140.704, 66.000], ["M7", 143.704, 66.000], ["M7", 152.704, 66.000], ["M7", 155.704, 66.000], ["M7", 164.704, 66.000], ["M7", 167.704, 66.000], ["M7", 176.704, 66.000], ["M7", 179.704, 66.000], ["M7", 188.704, 66.000], ["M7", 191.704, 66.000], ["M7", 200.704, 66.000], ["M7", 203.704, 66.000], ["M7", 212.704, 66.000], ["M7", 215.704, 66.000], ["M7", 224.704, 66.000], ["M7", 227.704, 66.000], ["M7", 236.704, 66.000], ["M7", 239.704, 66.000], ["M7", 248.704, 66.000], ["M7", 251.704, 66.000], ["M7", 260.704, 66.000], ["M7", 263.704, 66.000], ["M7", 272.704, 66.000], ["M7", 275.704, 66.000], ["M7", 284.704, 66.000], ["M7", 287.704, 66.000], ["M7", 296.704, 66.000], ["M7", 299.704, 66.000], ["M7", 308.704, 66.000], ["M7", 311.704, 66.000], ["M7", 320.704, 66.000], ["M7", 323.704, 66.000], ["M7", 332.704, 66.000], ["M7", 335.704, 66.000], ["M7", 344.704, 66.000], ["M7", 347.704, 66.000], ["M7", 356.704, 66.000], ["M7", 359.704, 66.000], ["M7", 368.704, 66.000], ["M7", 371.704, 66.000], ["M7", 380.704, 66.000], ["M7", 383.704, 66.000], ["M7", 392.704, 66.000], ["M7", 395.704, 66.000], ["M7", 404.704, 66.000], ["M7", 407.704, 66.000], ["M7", 416.704, 66.000], ["M7", 419.704, 66.000], ["M7", 428.704, 66.000], ["M7", 431.704, 66.000], ["M7", 440.704, 66.000], ["M7", 443.704, 66.000], ["M7", 452.704, 66.000], ["M7", 455.704, 66.000], ["M7", 464.704, 66.000], ["M7", 467.704, 66.000], ["M7", 476.704, 66.000], ["M7", 479.704, 66.000], ["M7", 488.704, 66.000], ["M7", 491.704, 66.000], ["M7", 500.704, 66.000], ["M7", 503.704, 66.000], ["M7", 512.704, 66.000], ["M7", 515.704, 66.000], ["M7", 524.704, 66.000], ["M7", 527.704, 66.000], ["M7", 536.704, 66.000], ["M7", 539.704, 66.000], ["M7", 548.704, 66.000], ["M7", 551.704, 66.000], ["M7", 560.704, 66.000], ["M7", 563.704, 66.000], ["M7", 572.704, 66.000], ["M7", 575.704, 66.000], ["M7", 584.704, 66.000], ["M7", 587.704, 66.000], ["M7", 596.704, 66.000], ["M7", 599.704, 66.000], ["M7", 608.704, 66.000], ["M7", 611.704, 66.000], ["M7", 620.704, 66.000], ["M7", 623.704, 66.000], ["M7", 632.704, 66.000], ["M7", 635.704, 66.000], ["M7", 644.704, 66.000], ["M7", 647.704, 66.000], ["M7", 656.704, 66.000], ["M7", 659.704, 66.000], ["M7", 668.704, 66.000], ["M7", 671.704, 66.000], ["M7", 680.704, 66.000], ["M7", 683.704, 66.000], ["M7", 692.704, 66.000], ["M7", 695.704, 66.000], ["M7", 704.704, 66.000], ["M7", 707.704, 66.000], ["M7", 716.704, 66.000], ["M7", 719.704, 66.000], ["M7", 728.704, 66.000], ["M7", 731.704, 66.000], ["M7", 740.704, 66.000], ["M7", 743.704, 66.000], ["M7", 752.704, 66.000], ["M7", 755.704, 66.000], ["M7", 764.704, 66.000], ["M7", 767.704, 66.000], ["M7", 776.704, 66.000], ["M7", 779.704, 66.000], ["M7", 788.704, 66.000], ["M7", 791.704, 66.000], ["M7", 800.704, 66.000], ["M7", 803.704, 66.000], ["M7", 812.704, 66.000], ["M7", 815.704, 66.000], ["M7", 824.704, 66.000], ["M7", 827.704, 66.000], ["M7", 836.704, 66.000], ["M7", 839.704, 66.000], ["M7", 848.704, 66.000], ["M7", 851.704, 66.000], ["M7", 860.704, 66.000], ["M7", 863.704, 66.000], ["M7", 872.704, 66.000], ["M7", 875.704, 66.000], ["M7", 884.704, 66.000], ["M7", 887.704, 66.000], ["M7", 896.704, 66.000], ["M7", 899.704, 66.000], ["M7", 908.704, 66.000], ["M7", 911.704, 66.000], ["M7", 920.704, 66.000], ["M7", 923.704, 66.000], ["M7", 932.704, 66.000], ["M7", 935.704, 66.000], ["M7", 944.704, 66.000], ["M7", 947.704, 66.000], ["M7", 956.704, 66.000], ["M7", 8.704, 90.000], ["M7", 11.704, 90.000], ["M7", 20.704, 90.000], ["M7", 23.704, 90.000], ["M7", 32.704, 90.000], ["M7", 35.704, 90.000], ["M7", 44.704, 90.000], ["M7", 47.704, 90.000], ["M7", 56.704, 90.000], ["M7", 59.704, 90.000], ["M7", 68.704, 90.000], ["M7", 71.704, 90.000], ["M7", 80.704, 90.000], ["M7", 83.704, 90.000], ["M7", 92.704, 90.000], ["M7", 95.704, 90.000], ["M7", 104.704, 90.000], ["M7", 107.704, 90.000], ["M7", 116.704, 90.000], ["M7", 119.704, 90.000], ["M7", 128.704, 90.000], ["M7", 131.704, 90.000], ["M7", 140.704, 90.000], ["M7", 143.704, 90.000], ["M7", 152.704, 90.000], ["M7", 155.704, 90.000], ["M7", 164.704, 90.000], ["M7", 167.704, 90.000], ["M7", 176.704, 90.000], ["M7", 179.704, 90.000], ["M7", 188.704, 90.000], ["M7", 191.704, 90.000], ["M7", 200.704, 90.000], ["M7", 203.704, 90.000], ["M7", 212.704, 90.000], ["M7", 215.704, 90.000], ["M7", 224.704, 90.000], ["M7", 227.704, 90.000], ["M7", 236.704, 90.000], ["M7", 239.704, 90.000], ["M7", 248.704, 90.000], ["M7", 251.704, 90.000], ["M7", 260.704, 90.000], ["M7", 263.704, 90.000], ["M7", 272.704, 90.000], ["M7", 275.704, 90.000], ["M7", 284.704, 90.000], ["M7", 287.704, 90.000], ["M7", 296.704, 90.000], ["M7", 299.704, 90.000], ["M7", 308.704, 90.000], ["M7", 311.704, 90.000], ["M7", 320.704, 90.000], ["M7", 323.704, 90.000], ["M7", 332.704, 90.000], ["M7", 335.704, 90.000], ["M7", 344.704, 90.000], ["M7", 347.704, 90.000], ["M7", 356.704, 90.000], ["M7", 359.704, 90.000], ["M7", 368.704, 90.000], ["M7", 371.704, 90.000], ["M7", 380.704, 90.000], ["M7", 383.704, 90.000], ["M7", 392.704, 90.000], ["M7", 395.704, 90.000], ["M7", 404.704, 90.000], ["M7", 407.704, 90.000], ["M7", 416.704, 90.000], ["M7", 419.704, 90.000], ["M7", 428.704, 90.000], ["M7", 431.704, 90.000], ["M7", 440.704, 90.000], ["M7", 443.704, 90.000], ["M7", 452.704, 90.000], ["M7", 455.704, 90.000], ["M7", 464.704, 90.000], ["M7", 467.704, 90.000], ["M7", 476.704, 90.000], ["M7", 479.704, 90.000], ["M7", 488.704, 90.000], ["M7", 491.704, 90.000], ["M7", 500.704, 90.000], ["M7", 503.704, 90.000], ["M7", 512.704, 90.000], ["M7", 515.704, 90.000], ["M7", 524.704, 90.000], ["M7", 527.704, 90.000], ["M7", 536.704, 90.000], ["M7", 539.704, 90.000], ["M7", 548.704, 90.000], ["M7", 551.704, 90.000], ["M7", 560.704, 90.000], ["M7", 563.704, 90.000], ["M7", 572.704, 90.000], ["M7", 575.704, 90.000], ["M7", 584.704, 90.000], ["M7", 587.704, 90.000], ["M7", 596.704, 90.000], ["M7", 599.704, 90.000], ["M7", 608.704, 90.000], ["M7", 611.704, 90.000], ["M7", 620.704, 90.000], ["M7", 623.704, 90.000], ["M7", 632.704, 90.000], ["M7", 635.704, 90.000], ["M7", 644.704, 90.000], ["M7", 647.704, 90.000], ["M7", 656.704, 90.000], ["M7", 659.704, 90.000], ["M7", 668.704, 90.000], ["M7", 671.704, 90.000], ["M7", 680.704, 90.000], ["M7", 683.704, 90.000], ["M7", 692.704, 90.000], ["M7", 695.704, 90.000], ["M7", 704.704, 90.000], ["M7", 707.704, 90.000], ["M7", 716.704, 90.000], ["M7", 719.704, 90.000], ["M7", 728.704, 90.000], ["M7", 731.704, 90.000], ["M7", 740.704, 90.000], ["M7", 743.704, 90.000], ["M7", 752.704, 90.000], ["M7", 755.704, 90.000], ["M7", 764.704, 90.000], ["M7", 767.704, 90.000], ["M7", 776.704, 90.000], ["M7", 779.704, 90.000], ["M7", 788.704, 90.000], ["M7", 791.704, 90.000], ["M7", 800.704, 90.000], ["M7", 803.704, 90.000], ["M7", 812.704, 90.000], ["M7", 815.704, 90.000], ["M7", 824.704, 90.000], ["M7", 827.704, 90.000], ["M7", 836.704, 90.000], ["M7", 839.704, 90.000], ["M7", 848.704, 90.000], ["M7", 851.704, 90.000], ["M7", 860.704, 90.000], ["M7", 863.704, 90.000], ["M7", 872.704, 90.000], ["M7", 875.704, 90.000], ["M7", 884.704, 90.000], ["M7", 887.704, 90.000], ["M7", 896.704, 90.000], ["M7", 899.704, 90.000], ["M7", 908.704, 90.000], ["M7", 911.704, 90.000], ["M7", 920.704, 90.000], ["M7", 923.704, 90.000], ["M7", 932.704, 90.000], ["M7", 935.704, 90.000], ["M7", 944.704, 90.000], ["M7", 947.704, 90.000], ["M7", 956.704, 90.000], ["M7", 8.704, 114.000], ["M7", 11.704, 114.000], ["M7", 20.704, 114.000], ["M7", 23.704, 114.000], ["M7", 32.704, 114.000], ["M7", 35.704, 114.000], ["M7", 44.704, 114.000], ["M7", 47.704, 114.000], ["M7", 56.704, 114.000], ["M7", 59.704, 114.000], ["M7", 68.704, 114.000], ["M7", 71.704, 114.000], ["M7", 80.704, 114.000], ["M7", 83.704, 114.000], ["M7", 92.704, 114.000], ["M7", 95.704, 114.000], ["M7", 104.704, 114.000], ["M7", 107.704, 114.000], ["M7", 116.704, 114.000], ["M7", 119.704, 114.000], ["M7", 128.704, 114.000], ["M7", 131.704, 114.000], ["M7", 140.704, 114.000], ["M7", 143.704, 114.000], ["M7", 152.704, 114.000], ["M7", 155.704, 114.000], ["M7", 164.704, 114.000], ["M7", 167.704, 114.000], ["M7", 176.704, 114.000], ["M7", 179.704, 114.000], ["M7", 188.704, 114.000], ["M7", 191.704, 114.000], ["M7", 200.704, 114.000], ["M7", 203.704, 114.000], ["M7", 212.704, 114.000], ["M7", 215.704, 114.000], ["M7", 224.704, 114.000], ["M7", 227.704, 114.000], ["M7", 236.704, 114.000], ["M7", 239.704, 114.000], ["M7", 248.704, 114.000], ["M7", 251.704, 114.000], ["M7", 260.704, 114.000], ["M7", 263.704, 114.000], ["M7", 272.704, 114.000], ["M7", 275.704, 114.000], ["M7", 284.704, 114.000], ["M7", 287.704, 114.000], ["M7", 296.704, 114.000], ["M7", 299.704, 114.000], ["M7", 308.704, 114.000], ["M7", 311.704, 114.000], ["M7", 320.704, 114.000], ["M7", 323.704, 114.000], ["M7", 332.704, 114.000], ["M7", 335.704, 114.000], ["M7", 344.704, 114.000], ["M7", 347.704, 114.000], ["M7", 356.704, 114.000], ["M7", 359.704, 114.000], ["M7", 368.704, 114.000], ["M7", 371.704, 114.000], ["M7", 380.704, 114.000], ["M7", 383.704, 114.000], ["M7", 392.704, 114.000], ["M7", 395.704, 114.000], ["M7", 404.704, 114.000], ["M7", 407.704, 114.000], ["M7", 416.704, 114.000], ["M7", 419.704, 114.000], ["M7", 428.704, 114.000], ["M7", 431.704, 114.000], ["M7", 440.704, 114.000], ["M7", 443.704, 114.000], ["M7", 452.704, 114.000], ["M7", 455.704, 114.000], ["M7", 464.704, 114.000], ["M7", 467.704, 114.000], ["M7", 476.704, 114.000], ["M7", 479.704, 114.000], ["M7", 488.704, 114.000], ["M7", 491.704, 114.000], ["M7", 500.704, 114.000], ["M7", 503.704, 114.000], ["M7", 512.704, 114.000], ["M7", 515.704, 114.000], ["M7", 524.704, 114.000], ["M7", 527.704, 114.000], ["M7", 536.704, 114.000], ["M7", 539.704, 114.000], ["M7", 548.704, 114.000], ["M7", 551.704, 114.000], ["M7", 560.704, 114.000], ["M7", 563.704, 114.000], ["M7", 572.704, 114.000], ["M7", 575.704, 114.000], ["M7", 584.704, 114.000], ["M7", 587.704, 114.000], ["M7", 596.704, 114.000], ["M7", 599.704, 114.000], ["M7", 608.704, 114.000], ["M7", 611.704, 114.000], ["M7", 620.704, 114.000], ["M7", 623.704, 114.000], ["M7", 632.704, 114.000], ["M7", 635.704, 114.000], ["M7", 644.704, 114.000], ["M7", 647.704, 114.000], ["M7", 656.704, 114.000], ["M7", 659.704, 114.000], ["M7", 668.704, 114.000], ["M7", 671.704, 114.000], ["M7", 680.704, 114.000], ["M7", 683.704, 114.000], ["M7", 692.704, 114.000], ["M7", 695.704, 114.000], ["M7", 704.704, 114.000], ["M7", 707.704, 114.000], ["M7", 716.704, 114.000], ["M7", 719.704, 114.000], ["M7", 728.704, 114.000], ["M7", 731.704, 114.000], ["M7", 740.704, 114.000], ["M7", 743.704, 114.000], ["M7", 752.704, 114.000], ["M7", 755.704, 114.000], ["M7", 764.704, 114.000], ["M7", 767.704, 114.000], ["M7", 776.704, 114.000], ["M7", 779.704, 114.000], ["M7", 788.704, 114.000], ["M7", 791.704, 114.000], ["M7", 800.704, 114.000], ["M7", 803.704, 114.000], ["M7", 812.704, 114.000], ["M7", 815.704, 114.000], ["M7", 824.704, 114.000], ["M7", 827.704, 114.000], ["M7", 836.704, 114.000], ["M7", 839.704, 114.000], ["M7", 848.704, 114.000], ["M7", 851.704, 114.000], ["M7", 860.704, 114.000], ["M7", 863.704, 114.000], ["M7", 872.704, 114.000], ["M7", 875.704, 114.000], ["M7", 884.704, 114.000], ["M7", 887.704, 114.000], ["M7", 896.704, 114.000], ["M7", 899.704, 114.000], ["M7", 908.704, 114.000], ["M7", 911.704, 114.000], ["M7", 920.704, 114.000], ["M7", 923.704, 114.000], ["M7", 932.704, 114.000], ["M7", 935.704, 114.000], ["M7", 944.704, 114.000], ["M7", 947.704, 114.000], ["M7", 956.704, 114.000]]
