include = "signoff/qm_top.limits.toml"
design = "design.json"
patience = 4

# the slice views; CI, which does not route the slice, names those of the placed slice
[vars]
views = "build/slice/views"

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

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_master.busy_q", "u_reg_master.done_q"]
reason = "request, busy and done levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.write_q"]
to = ["u_reg_master.addr_q", "u_reg_master.wdata_q", "u_reg_master.write_q"]
reason = "address, data and direction are held from the request until it falls, and the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "read data are held from done until the request falls, and the clk_reg side takes them when the synchronized done level rises"

# slice scan inputs in the functional modes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "scan data into the slices' chains, which every scan flop of a slice takes only while scan_en is high, and both modes hold it low"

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
lef = "$views/qm_slice.lef"
gds = "build/slice/final/qm_slice.gds"
lib = { slow = "$views/qm_slice_SS.lib", typical = "$views/qm_slice_TT.lib", fast = "$views/qm_slice_FF.lib" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the top's first scan chain passes between clk_core and clk_reg, open while the launching clock is low, so that the first flop of the other domain takes the last bit of the first in shift"

# supply bumps
# Each rail has a bump of 16 um every 43.2 um across the die (every fourth M9 strap of the
# rail) and every 50.4 um up it, VSS offset from VDD by 16.2 um across and 25.2 um up. A
# bump feeds the M9 strap under it at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 11.34, 19.2], ["M9", 11.34, 25.2], ["M9", 11.34, 31.2], ["M9", 54.54, 19.2], ["M9", 54.54, 25.2], ["M9", 54.54, 31.2], ["M9", 97.74, 19.2], ["M9", 97.74, 25.2], ["M9", 97.74, 31.2], ["M9", 140.94, 19.2], ["M9", 140.94, 25.2], ["M9", 140.94, 31.2], ["M9", 184.14, 19.2], ["M9", 184.14, 25.2], ["M9", 184.14, 31.2], ["M9", 227.34, 19.2], ["M9", 227.34, 25.2], ["M9", 227.34, 31.2],
  ["M9", 11.34, 69.6], ["M9", 11.34, 75.6], ["M9", 11.34, 81.6], ["M9", 54.54, 69.6], ["M9", 54.54, 75.6], ["M9", 54.54, 81.6], ["M9", 97.74, 69.6], ["M9", 97.74, 75.6], ["M9", 97.74, 81.6], ["M9", 140.94, 69.6], ["M9", 140.94, 75.6], ["M9", 140.94, 81.6], ["M9", 184.14, 69.6], ["M9", 184.14, 75.6], ["M9", 184.14, 81.6], ["M9", 227.34, 69.6], ["M9", 227.34, 75.6], ["M9", 227.34, 81.6],
  ["M9", 11.34, 120.0], ["M9", 11.34, 126.0], ["M9", 11.34, 132.0], ["M9", 54.54, 120.0], ["M9", 54.54, 126.0], ["M9", 54.54, 132.0], ["M9", 97.74, 120.0], ["M9", 97.74, 126.0], ["M9", 97.74, 132.0], ["M9", 140.94, 120.0], ["M9", 140.94, 126.0], ["M9", 140.94, 132.0], ["M9", 184.14, 120.0], ["M9", 184.14, 126.0], ["M9", 184.14, 132.0], ["M9", 227.34, 120.0], ["M9", 227.34, 126.0], ["M9", 227.34, 132.0],
  ["M9", 11.34, 170.4], ["M9", 11.34, 176.4], ["M9", 11.34, 182.4], ["M9", 54.54, 170.4], ["M9", 54.54, 176.4], ["M9", 54.54, 182.4], ["M9", 97.74, 170.4], ["M9", 97.74, 176.4], ["M9", 97.74, 182.4], ["M9", 140.94, 170.4], ["M9", 140.94, 176.4], ["M9", 140.94, 182.4], ["M9", 184.14, 170.4], ["M9", 184.14, 176.4], ["M9", 184.14, 182.4], ["M9", 227.34, 170.4], ["M9", 227.34, 176.4], ["M9", 227.34, 182.4],
  ["M9", 11.34, 220.8], ["M9", 11.34, 226.8], ["M9", 11.34, 232.8], ["M9", 54.54, 220.8], ["M9", 54.54, 226.8], ["M9", 54.54, 232.8], ["M9", 97.74, 220.8], ["M9", 97.74, 226.8], ["M9", 97.74, 232.8], ["M9", 140.94, 220.8], ["M9", 140.94, 226.8], ["M9", 140.94, 232.8], ["M9", 184.14, 220.8], ["M9", 184.14, 226.8], ["M9", 184.14, 232.8], ["M9", 227.34, 220.8], ["M9", 227.34, 226.8], ["M9", 227.34, 232.8],
  ["M9", 11.34, 271.2], ["M9", 11.34, 277.2], ["M9", 11.34, 283.2], ["M9", 54.54, 271.2], ["M9", 54.54, 277.2], ["M9", 54.54, 283.2], ["M9", 97.74, 271.2], ["M9", 97.74, 277.2], ["M9", 97.74, 283.2], ["M9", 140.94, 271.2], ["M9", 140.94, 277.2], ["M9", 140.94, 283.2], ["M9", 184.14, 271.2], ["M9", 184.14, 277.2], ["M9", 184.14, 283.2], ["M9", 227.34, 271.2], ["M9", 227.34, 277.2], ["M9", 227.34, 283.2],
  ["M9", 11.34, 321.6], ["M9", 11.34, 327.6], ["M9", 11.34, 333.6], ["M9", 54.54, 321.6], ["M9", 54.54, 327.6], ["M9", 54.54, 333.6], ["M9", 97.74, 321.6], ["M9", 97.74, 327.6], ["M9", 97.74, 333.6], ["M9", 140.94, 321.6], ["M9", 140.94, 327.6], ["M9", 140.94, 333.6], ["M9", 184.14, 321.6], ["M9", 184.14, 327.6], ["M9", 184.14, 333.6], ["M9", 227.34, 321.6], ["M9", 227.34, 327.6], ["M9", 227.34, 333.6],
  ["M9", 11.34, 372.0], ["M9", 11.34, 378.0], ["M9", 11.34, 384.0], ["M9", 54.54, 372.0], ["M9", 54.54, 378.0], ["M9", 54.54, 384.0], ["M9", 97.74, 372.0], ["M9", 97.74, 378.0], ["M9", 97.74, 384.0], ["M9", 140.94, 372.0], ["M9", 140.94, 378.0], ["M9", 140.94, 384.0], ["M9", 184.14, 372.0], ["M9", 184.14, 378.0], ["M9", 184.14, 384.0], ["M9", 227.34, 372.0], ["M9", 227.34, 378.0], ["M9", 227.34, 384.0],
  ["M9", 11.34, 422.4], ["M9", 11.34, 428.4], ["M9", 11.34, 434.4], ["M9", 54.54, 422.4], ["M9", 54.54, 428.4], ["M9", 54.54, 434.4], ["M9", 97.74, 422.4], ["M9", 97.74, 428.4], ["M9", 97.74, 434.4], ["M9", 140.94, 422.4], ["M9", 140.94, 428.4], ["M9", 140.94, 434.4], ["M9", 184.14, 422.4], ["M9", 184.14, 428.4], ["M9", 184.14, 434.4], ["M9", 227.34, 422.4], ["M9", 227.34, 428.4], ["M9", 227.34, 434.4],
  ["M9", 11.34, 472.8], ["M9", 11.34, 478.8], ["M9", 11.34, 484.8], ["M9", 54.54, 472.8], ["M9", 54.54, 478.8], ["M9", 54.54, 484.8], ["M9", 97.74, 472.8], ["M9", 97.74, 478.8], ["M9", 97.74, 484.8], ["M9", 140.94, 472.8], ["M9", 140.94, 478.8], ["M9", 140.94, 484.8], ["M9", 184.14, 472.8], ["M9", 184.14, 478.8], ["M9", 184.14, 484.8], ["M9", 227.34, 472.8], ["M9", 227.34, 478.8], ["M9", 227.34, 484.8],
  ["M9", 11.34, 523.2], ["M9", 11.34, 529.2], ["M9", 11.34, 535.2], ["M9", 54.54, 523.2], ["M9", 54.54, 529.2], ["M9", 54.54, 535.2], ["M9", 97.74, 523.2], ["M9", 97.74, 529.2], ["M9", 97.74, 535.2], ["M9", 140.94, 523.2], ["M9", 140.94, 529.2], ["M9", 140.94, 535.2], ["M9", 184.14, 523.2], ["M9", 184.14, 529.2], ["M9", 184.14, 535.2], ["M9", 227.34, 523.2], ["M9", 227.34, 529.2], ["M9", 227.34, 535.2],
  ["M9", 11.34, 573.6], ["M9", 11.34, 579.6], ["M9", 11.34, 585.6], ["M9", 54.54, 573.6], ["M9", 54.54, 579.6], ["M9", 54.54, 585.6], ["M9", 97.74, 573.6], ["M9", 97.74, 579.6], ["M9", 97.74, 585.6], ["M9", 140.94, 573.6], ["M9", 140.94, 579.6], ["M9", 140.94, 585.6], ["M9", 184.14, 573.6], ["M9", 184.14, 579.6], ["M9", 184.14, 585.6], ["M9", 227.34, 573.6], ["M9", 227.34, 579.6], ["M9", 227.34, 585.6],
]
sources.VSS = [
  ["M9", 27.54, 44.4], ["M9", 27.54, 50.4], ["M9", 27.54, 56.4], ["M9", 70.74, 44.4], ["M9", 70.74, 50.4], ["M9", 70.74, 56.4], ["M9", 113.94, 44.4], ["M9", 113.94, 50.4], ["M9", 113.94, 56.4], ["M9", 157.14, 44.4], ["M9", 157.14, 50.4], ["M9", 157.14, 56.4], ["M9", 200.34, 44.4], ["M9", 200.34, 50.4], ["M9", 200.34, 56.4], ["M9", 243.54, 44.4], ["M9", 243.54, 50.4], ["M9", 243.54, 56.4],
  ["M9", 27.54, 94.8], ["M9", 27.54, 100.8], ["M9", 27.54, 106.8], ["M9", 70.74, 94.8], ["M9", 70.74, 100.8], ["M9", 70.74, 106.8], ["M9", 113.94, 94.8], ["M9", 113.94, 100.8], ["M9", 113.94, 106.8], ["M9", 157.14, 94.8], ["M9", 157.14, 100.8], ["M9", 157.14, 106.8], ["M9", 200.34, 94.8], ["M9", 200.34, 100.8], ["M9", 200.34, 106.8], ["M9", 243.54, 94.8], ["M9", 243.54, 100.8], ["M9", 243.54, 106.8],
  ["M9", 27.54, 145.2], ["M9", 27.54, 151.2], ["M9", 27.54, 157.2], ["M9", 70.74, 145.2], ["M9", 70.74, 151.2], ["M9", 70.74, 157.2], ["M9", 113.94, 145.2], ["M9", 113.94, 151.2], ["M9", 113.94, 157.2], ["M9", 157.14, 145.2], ["M9", 157.14, 151.2], ["M9", 157.14, 157.2], ["M9", 200.34, 145.2], ["M9", 200.34, 151.2], ["M9", 200.34, 157.2], ["M9", 243.54, 145.2], ["M9", 243.54, 151.2], ["M9", 243.54, 157.2],
  ["M9", 27.54, 195.6], ["M9", 27.54, 201.6], ["M9", 27.54, 207.6], ["M9", 70.74, 195.6], ["M9", 70.74, 201.6], ["M9", 70.74, 207.6], ["M9", 113.94, 195.6], ["M9", 113.94, 201.6], ["M9", 113.94, 207.6], ["M9", 157.14, 195.6], ["M9", 157.14, 201.6], ["M9", 157.14, 207.6], ["M9", 200.34, 195.6], ["M9", 200.34, 201.6], ["M9", 200.34, 207.6], ["M9", 243.54, 195.6], ["M9", 243.54, 201.6], ["M9", 243.54, 207.6],
  ["M9", 27.54, 246.0], ["M9", 27.54, 252.0], ["M9", 27.54, 258.0], ["M9", 70.74, 246.0], ["M9", 70.74, 252.0], ["M9", 70.74, 258.0], ["M9", 113.94, 246.0], ["M9", 113.94, 252.0], ["M9", 113.94, 258.0], ["M9", 157.14, 246.0], ["M9", 157.14, 252.0], ["M9", 157.14, 258.0], ["M9", 200.34, 246.0], ["M9", 200.34, 252.0], ["M9", 200.34, 258.0], ["M9", 243.54, 246.0], ["M9", 243.54, 252.0], ["M9", 243.54, 258.0],
  ["M9", 27.54, 296.4], ["M9", 27.54, 302.4], ["M9", 27.54, 308.4], ["M9", 70.74, 296.4], ["M9", 70.74, 302.4], ["M9", 70.74, 308.4], ["M9", 113.94, 296.4], ["M9", 113.94, 302.4], ["M9", 113.94, 308.4], ["M9", 157.14, 296.4], ["M9", 157.14, 302.4], ["M9", 157.14, 308.4], ["M9", 200.34, 296.4], ["M9", 200.34, 302.4], ["M9", 200.34, 308.4], ["M9", 243.54, 296.4], ["M9", 243.54, 302.4], ["M9", 243.54, 308.4],
  ["M9", 27.54, 346.8], ["M9", 27.54, 352.8], ["M9", 27.54, 358.8], ["M9", 70.74, 346.8], ["M9", 70.74, 352.8], ["M9", 70.74, 358.8], ["M9", 113.94, 346.8], ["M9", 113.94, 352.8], ["M9", 113.94, 358.8], ["M9", 157.14, 346.8], ["M9", 157.14, 352.8], ["M9", 157.14, 358.8], ["M9", 200.34, 346.8], ["M9", 200.34, 352.8], ["M9", 200.34, 358.8], ["M9", 243.54, 346.8], ["M9", 243.54, 352.8], ["M9", 243.54, 358.8],
  ["M9", 27.54, 397.2], ["M9", 27.54, 403.2], ["M9", 27.54, 409.2], ["M9", 70.74, 397.2], ["M9", 70.74, 403.2], ["M9", 70.74, 409.2], ["M9", 113.94, 397.2], ["M9", 113.94, 403.2], ["M9", 113.94, 409.2], ["M9", 157.14, 397.2], ["M9", 157.14, 403.2], ["M9", 157.14, 409.2], ["M9", 200.34, 397.2], ["M9", 200.34, 403.2], ["M9", 200.34, 409.2], ["M9", 243.54, 397.2], ["M9", 243.54, 403.2], ["M9", 243.54, 409.2],
  ["M9", 27.54, 447.6], ["M9", 27.54, 453.6], ["M9", 27.54, 459.6], ["M9", 70.74, 447.6], ["M9", 70.74, 453.6], ["M9", 70.74, 459.6], ["M9", 113.94, 447.6], ["M9", 113.94, 453.6], ["M9", 113.94, 459.6], ["M9", 157.14, 447.6], ["M9", 157.14, 453.6], ["M9", 157.14, 459.6], ["M9", 200.34, 447.6], ["M9", 200.34, 453.6], ["M9", 200.34, 459.6], ["M9", 243.54, 447.6], ["M9", 243.54, 453.6], ["M9", 243.54, 459.6],
  ["M9", 27.54, 498.0], ["M9", 27.54, 504.0], ["M9", 27.54, 510.0], ["M9", 70.74, 498.0], ["M9", 70.74, 504.0], ["M9", 70.74, 510.0], ["M9", 113.94, 498.0], ["M9", 113.94, 504.0], ["M9", 113.94, 510.0], ["M9", 157.14, 498.0], ["M9", 157.14, 504.0], ["M9", 157.14, 510.0], ["M9", 200.34, 498.0], ["M9", 200.34, 504.0], ["M9", 200.34, 510.0], ["M9", 243.54, 498.0], ["M9", 243.54, 504.0], ["M9", 243.54, 510.0],
  ["M9", 27.54, 548.4], ["M9", 27.54, 554.4], ["M9", 27.54, 560.4], ["M9", 70.74, 548.4], ["M9", 70.74, 554.4], ["M9", 70.74, 560.4], ["M9", 113.94, 548.4], ["M9", 113.94, 554.4], ["M9", 113.94, 560.4], ["M9", 157.14, 548.4], ["M9", 157.14, 554.4], ["M9", 157.14, 560.4], ["M9", 200.34, 548.4], ["M9", 200.34, 554.4], ["M9", 200.34, 560.4], ["M9", 243.54, 548.4], ["M9", 243.54, 554.4], ["M9", 243.54, 560.4],
  ["M9", 27.54, 598.8], ["M9", 27.54, 604.8], ["M9", 27.54, 610.8], ["M9", 70.74, 598.8], ["M9", 70.74, 604.8], ["M9", 70.74, 610.8], ["M9", 113.94, 598.8], ["M9", 113.94, 604.8], ["M9", 113.94, 610.8], ["M9", 157.14, 598.8], ["M9", 157.14, 604.8], ["M9", 157.14, 610.8], ["M9", 200.34, 598.8], ["M9", 200.34, 604.8], ["M9", 200.34, 610.8], ["M9", 243.54, 598.8], ["M9", 243.54, 604.8], ["M9", 243.54, 610.8],
]
