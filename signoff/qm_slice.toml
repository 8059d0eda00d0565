include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice.json"

[files]
synth = "build/slice/synth/qm_slice.v"
def = "build/slice/final/qm_slice.def"
gds = "build/slice/final/qm_slice.gds"

# modes: functional, memory BIST at clk_core, scan shift at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slice/capture.sdc"]

# slice port budgets, derived from the top's budgets and the spine wire (specification, Slice port budgets)
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["enq_*", "rel_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# register write data above the widest slice register field, but CONTROL's bit 23
[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest slice register field (a threshold table entry) is 21 bits, and of bits 31:21 of a write only bit 23 (CONTROL's REFUSE_ALL) is read"
