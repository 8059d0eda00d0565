include = "signoff/qm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/qm_top.v"
def = "build/top/final/qm_top.def"
gds = "build/top/final/qm_top.gds"

# modes: functional, memory BIST at clk_core, scan shift at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# memories, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# the hardened slice, placed eight times
[[macro]]
name = "qm_slice"
lef = "build/slice/views/qm_slice.lef"
gds = "build/slice/final/qm_slice.gds"
lib = { slow = "build/slice/views/qm_slice_SS.lib", typical = "build/slice/views/qm_slice_TT.lib", fast = "build/slice/views/qm_slice_FF.lib" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
