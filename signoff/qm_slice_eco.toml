# Release 1.2's ECO of the slice: the patched RTL and bench (eco/), and the base layout
# (with spare cells) changed in metal only, on its spares
include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice_eco.json"

[files]
synth = "build/eco/slice/synth/qm_slice.v"
def = "build/eco/slice/final/qm_slice.def"
gds = "build/eco/slice/final/qm_slice.gds"

# the routed slice of the base, whose cells, pins, clock tree and M5 and M6 wiring stay;
# the spare cells are wired below M5
[frozen]
start = "build/slice/final/qm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6"]
reason = "release 1.2's change is a metal-only ECO on the spare cells of the base's routed slice: every cell, port, pin and clock tree cell stays where it was, and the wiring of M5 and M6, which carries the enqueue and release pins over the SRAMs and the supply straps, is left as it was"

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

# slice port budgets, derived from the top's budgets and the spine wire (specification, Slice port budgets)
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["enq_*", "rel_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "*"
modes = ["shift"]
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
