kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.5
fakeram7_256x32 = 2.5
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# Slice outline at 53% utilization: 3,947 um2 of logic cells and 4,307 um2 of SRAMs
# over the core, with the 1.08 um core margin, as frozen
[[goal]]
figure = "die_area_um2"
max = 16130
