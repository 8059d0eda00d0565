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

# modes: functional, memory BIST at clk_core, scan shift and capture at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top/capture.sdc"]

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
# Each rail has three columns of 16 um bumps over each column of slices, 43.2 um apart,
# and a bump every 50.4 um up the die, VSS 5.4 um beside VDD and 25.2 um above. A bump
# feeds the M9 strap of its rail under it along its whole 16 um, at eight points 2 um apart.
[power]
# Each slice draws 64.9 mW in its own run of the workload at 1.1377 ns (64.825 mW in record 29,
# rounded up), 57.3 mW of it in its memories (their views' power and 2.5 mW each on top).
macro_mw.qm_slice = 64.9
sources.VDD = [
  ["M9", 11.34, 18.2], ["M9", 11.34, 20.2], ["M9", 11.34, 22.2], ["M9", 11.34, 24.2], ["M9", 11.34, 26.2], ["M9", 11.34, 28.2], ["M9", 11.34, 30.2], ["M9", 11.34, 32.2],
  ["M9", 54.54, 18.2], ["M9", 54.54, 20.2], ["M9", 54.54, 22.2], ["M9", 54.54, 24.2], ["M9", 54.54, 26.2], ["M9", 54.54, 28.2], ["M9", 54.54, 30.2], ["M9", 54.54, 32.2],
  ["M9", 97.74, 18.2], ["M9", 97.74, 20.2], ["M9", 97.74, 22.2], ["M9", 97.74, 24.2], ["M9", 97.74, 26.2], ["M9", 97.74, 28.2], ["M9", 97.74, 30.2], ["M9", 97.74, 32.2],
  ["M9", 162.54, 18.2], ["M9", 162.54, 20.2], ["M9", 162.54, 22.2], ["M9", 162.54, 24.2], ["M9", 162.54, 26.2], ["M9", 162.54, 28.2], ["M9", 162.54, 30.2], ["M9", 162.54, 32.2],
  ["M9", 205.74, 18.2], ["M9", 205.74, 20.2], ["M9", 205.74, 22.2], ["M9", 205.74, 24.2], ["M9", 205.74, 26.2], ["M9", 205.74, 28.2], ["M9", 205.74, 30.2], ["M9", 205.74, 32.2],
  ["M9", 248.94, 18.2], ["M9", 248.94, 20.2], ["M9", 248.94, 22.2], ["M9", 248.94, 24.2], ["M9", 248.94, 26.2], ["M9", 248.94, 28.2], ["M9", 248.94, 30.2], ["M9", 248.94, 32.2],
  ["M9", 11.34, 68.6], ["M9", 11.34, 70.6], ["M9", 11.34, 72.6], ["M9", 11.34, 74.6], ["M9", 11.34, 76.6], ["M9", 11.34, 78.6], ["M9", 11.34, 80.6], ["M9", 11.34, 82.6],
  ["M9", 54.54, 68.6], ["M9", 54.54, 70.6], ["M9", 54.54, 72.6], ["M9", 54.54, 74.6], ["M9", 54.54, 76.6], ["M9", 54.54, 78.6], ["M9", 54.54, 80.6], ["M9", 54.54, 82.6],
  ["M9", 97.74, 68.6], ["M9", 97.74, 70.6], ["M9", 97.74, 72.6], ["M9", 97.74, 74.6], ["M9", 97.74, 76.6], ["M9", 97.74, 78.6], ["M9", 97.74, 80.6], ["M9", 97.74, 82.6],
  ["M9", 162.54, 68.6], ["M9", 162.54, 70.6], ["M9", 162.54, 72.6], ["M9", 162.54, 74.6], ["M9", 162.54, 76.6], ["M9", 162.54, 78.6], ["M9", 162.54, 80.6], ["M9", 162.54, 82.6],
  ["M9", 205.74, 68.6], ["M9", 205.74, 70.6], ["M9", 205.74, 72.6], ["M9", 205.74, 74.6], ["M9", 205.74, 76.6], ["M9", 205.74, 78.6], ["M9", 205.74, 80.6], ["M9", 205.74, 82.6],
  ["M9", 248.94, 68.6], ["M9", 248.94, 70.6], ["M9", 248.94, 72.6], ["M9", 248.94, 74.6], ["M9", 248.94, 76.6], ["M9", 248.94, 78.6], ["M9", 248.94, 80.6], ["M9", 248.94, 82.6],
  ["M9", 11.34, 119.0], ["M9", 11.34, 121.0], ["M9", 11.34, 123.0], ["M9", 11.34, 125.0], ["M9", 11.34, 127.0], ["M9", 11.34, 129.0], ["M9", 11.34, 131.0], ["M9", 11.34, 133.0],
  ["M9", 54.54, 119.0], ["M9", 54.54, 121.0], ["M9", 54.54, 123.0], ["M9", 54.54, 125.0], ["M9", 54.54, 127.0], ["M9", 54.54, 129.0], ["M9", 54.54, 131.0], ["M9", 54.54, 133.0],
  ["M9", 97.74, 119.0], ["M9", 97.74, 121.0], ["M9", 97.74, 123.0], ["M9", 97.74, 125.0], ["M9", 97.74, 127.0], ["M9", 97.74, 129.0], ["M9", 97.74, 131.0], ["M9", 97.74, 133.0],
  ["M9", 162.54, 119.0], ["M9", 162.54, 121.0], ["M9", 162.54, 123.0], ["M9", 162.54, 125.0], ["M9", 162.54, 127.0], ["M9", 162.54, 129.0], ["M9", 162.54, 131.0], ["M9", 162.54, 133.0],
  ["M9", 205.74, 119.0], ["M9", 205.74, 121.0], ["M9", 205.74, 123.0], ["M9", 205.74, 125.0], ["M9", 205.74, 127.0], ["M9", 205.74, 129.0], ["M9", 205.74, 131.0], ["M9", 205.74, 133.0],
  ["M9", 248.94, 119.0], ["M9", 248.94, 121.0], ["M9", 248.94, 123.0], ["M9", 248.94, 125.0], ["M9", 248.94, 127.0], ["M9", 248.94, 129.0], ["M9", 248.94, 131.0], ["M9", 248.94, 133.0],
  ["M9", 11.34, 169.4], ["M9", 11.34, 171.4], ["M9", 11.34, 173.4], ["M9", 11.34, 175.4], ["M9", 11.34, 177.4], ["M9", 11.34, 179.4], ["M9", 11.34, 181.4], ["M9", 11.34, 183.4],
  ["M9", 54.54, 169.4], ["M9", 54.54, 171.4], ["M9", 54.54, 173.4], ["M9", 54.54, 175.4], ["M9", 54.54, 177.4], ["M9", 54.54, 179.4], ["M9", 54.54, 181.4], ["M9", 54.54, 183.4],
  ["M9", 97.74, 169.4], ["M9", 97.74, 171.4], ["M9", 97.74, 173.4], ["M9", 97.74, 175.4], ["M9", 97.74, 177.4], ["M9", 97.74, 179.4], ["M9", 97.74, 181.4], ["M9", 97.74, 183.4],
  ["M9", 162.54, 169.4], ["M9", 162.54, 171.4], ["M9", 162.54, 173.4], ["M9", 162.54, 175.4], ["M9", 162.54, 177.4], ["M9", 162.54, 179.4], ["M9", 162.54, 181.4], ["M9", 162.54, 183.4],
  ["M9", 205.74, 169.4], ["M9", 205.74, 171.4], ["M9", 205.74, 173.4], ["M9", 205.74, 175.4], ["M9", 205.74, 177.4], ["M9", 205.74, 179.4], ["M9", 205.74, 181.4], ["M9", 205.74, 183.4],
  ["M9", 248.94, 169.4], ["M9", 248.94, 171.4], ["M9", 248.94, 173.4], ["M9", 248.94, 175.4], ["M9", 248.94, 177.4], ["M9", 248.94, 179.4], ["M9", 248.94, 181.4], ["M9", 248.94, 183.4],
  ["M9", 11.34, 219.8], ["M9", 11.34, 221.8], ["M9", 11.34, 223.8], ["M9", 11.34, 225.8], ["M9", 11.34, 227.8], ["M9", 11.34, 229.8], ["M9", 11.34, 231.8], ["M9", 11.34, 233.8],
  ["M9", 54.54, 219.8], ["M9", 54.54, 221.8], ["M9", 54.54, 223.8], ["M9", 54.54, 225.8], ["M9", 54.54, 227.8], ["M9", 54.54, 229.8], ["M9", 54.54, 231.8], ["M9", 54.54, 233.8],
  ["M9", 97.74, 219.8], ["M9", 97.74, 221.8], ["M9", 97.74, 223.8], ["M9", 97.74, 225.8], ["M9", 97.74, 227.8], ["M9", 97.74, 229.8], ["M9", 97.74, 231.8], ["M9", 97.74, 233.8],
  ["M9", 162.54, 219.8], ["M9", 162.54, 221.8], ["M9", 162.54, 223.8], ["M9", 162.54, 225.8], ["M9", 162.54, 227.8], ["M9", 162.54, 229.8], ["M9", 162.54, 231.8], ["M9", 162.54, 233.8],
  ["M9", 205.74, 219.8], ["M9", 205.74, 221.8], ["M9", 205.74, 223.8], ["M9", 205.74, 225.8], ["M9", 205.74, 227.8], ["M9", 205.74, 229.8], ["M9", 205.74, 231.8], ["M9", 205.74, 233.8],
  ["M9", 248.94, 219.8], ["M9", 248.94, 221.8], ["M9", 248.94, 223.8], ["M9", 248.94, 225.8], ["M9", 248.94, 227.8], ["M9", 248.94, 229.8], ["M9", 248.94, 231.8], ["M9", 248.94, 233.8],
  ["M9", 11.34, 270.2], ["M9", 11.34, 272.2], ["M9", 11.34, 274.2], ["M9", 11.34, 276.2], ["M9", 11.34, 278.2], ["M9", 11.34, 280.2], ["M9", 11.34, 282.2], ["M9", 11.34, 284.2],
  ["M9", 54.54, 270.2], ["M9", 54.54, 272.2], ["M9", 54.54, 274.2], ["M9", 54.54, 276.2], ["M9", 54.54, 278.2], ["M9", 54.54, 280.2], ["M9", 54.54, 282.2], ["M9", 54.54, 284.2],
  ["M9", 97.74, 270.2], ["M9", 97.74, 272.2], ["M9", 97.74, 274.2], ["M9", 97.74, 276.2], ["M9", 97.74, 278.2], ["M9", 97.74, 280.2], ["M9", 97.74, 282.2], ["M9", 97.74, 284.2],
  ["M9", 162.54, 270.2], ["M9", 162.54, 272.2], ["M9", 162.54, 274.2], ["M9", 162.54, 276.2], ["M9", 162.54, 278.2], ["M9", 162.54, 280.2], ["M9", 162.54, 282.2], ["M9", 162.54, 284.2],
  ["M9", 205.74, 270.2], ["M9", 205.74, 272.2], ["M9", 205.74, 274.2], ["M9", 205.74, 276.2], ["M9", 205.74, 278.2], ["M9", 205.74, 280.2], ["M9", 205.74, 282.2], ["M9", 205.74, 284.2],
  ["M9", 248.94, 270.2], ["M9", 248.94, 272.2], ["M9", 248.94, 274.2], ["M9", 248.94, 276.2], ["M9", 248.94, 278.2], ["M9", 248.94, 280.2], ["M9", 248.94, 282.2], ["M9", 248.94, 284.2],
  ["M9", 11.34, 320.6], ["M9", 11.34, 322.6], ["M9", 11.34, 324.6], ["M9", 11.34, 326.6], ["M9", 11.34, 328.6], ["M9", 11.34, 330.6], ["M9", 11.34, 332.6], ["M9", 11.34, 334.6],
  ["M9", 54.54, 320.6], ["M9", 54.54, 322.6], ["M9", 54.54, 324.6], ["M9", 54.54, 326.6], ["M9", 54.54, 328.6], ["M9", 54.54, 330.6], ["M9", 54.54, 332.6], ["M9", 54.54, 334.6],
  ["M9", 97.74, 320.6], ["M9", 97.74, 322.6], ["M9", 97.74, 324.6], ["M9", 97.74, 326.6], ["M9", 97.74, 328.6], ["M9", 97.74, 330.6], ["M9", 97.74, 332.6], ["M9", 97.74, 334.6],
  ["M9", 162.54, 320.6], ["M9", 162.54, 322.6], ["M9", 162.54, 324.6], ["M9", 162.54, 326.6], ["M9", 162.54, 328.6], ["M9", 162.54, 330.6], ["M9", 162.54, 332.6], ["M9", 162.54, 334.6],
  ["M9", 205.74, 320.6], ["M9", 205.74, 322.6], ["M9", 205.74, 324.6], ["M9", 205.74, 326.6], ["M9", 205.74, 328.6], ["M9", 205.74, 330.6], ["M9", 205.74, 332.6], ["M9", 205.74, 334.6],
  ["M9", 248.94, 320.6], ["M9", 248.94, 322.6], ["M9", 248.94, 324.6], ["M9", 248.94, 326.6], ["M9", 248.94, 328.6], ["M9", 248.94, 330.6], ["M9", 248.94, 332.6], ["M9", 248.94, 334.6],
  ["M9", 11.34, 371.0], ["M9", 11.34, 373.0], ["M9", 11.34, 375.0], ["M9", 11.34, 377.0], ["M9", 11.34, 379.0], ["M9", 11.34, 381.0], ["M9", 11.34, 383.0], ["M9", 11.34, 385.0],
  ["M9", 54.54, 371.0], ["M9", 54.54, 373.0], ["M9", 54.54, 375.0], ["M9", 54.54, 377.0], ["M9", 54.54, 379.0], ["M9", 54.54, 381.0], ["M9", 54.54, 383.0], ["M9", 54.54, 385.0],
  ["M9", 97.74, 371.0], ["M9", 97.74, 373.0], ["M9", 97.74, 375.0], ["M9", 97.74, 377.0], ["M9", 97.74, 379.0], ["M9", 97.74, 381.0], ["M9", 97.74, 383.0], ["M9", 97.74, 385.0],
  ["M9", 162.54, 371.0], ["M9", 162.54, 373.0], ["M9", 162.54, 375.0], ["M9", 162.54, 377.0], ["M9", 162.54, 379.0], ["M9", 162.54, 381.0], ["M9", 162.54, 383.0], ["M9", 162.54, 385.0],
  ["M9", 205.74, 371.0], ["M9", 205.74, 373.0], ["M9", 205.74, 375.0], ["M9", 205.74, 377.0], ["M9", 205.74, 379.0], ["M9", 205.74, 381.0], ["M9", 205.74, 383.0], ["M9", 205.74, 385.0],
  ["M9", 248.94, 371.0], ["M9", 248.94, 373.0], ["M9", 248.94, 375.0], ["M9", 248.94, 377.0], ["M9", 248.94, 379.0], ["M9", 248.94, 381.0], ["M9", 248.94, 383.0], ["M9", 248.94, 385.0],
  ["M9", 11.34, 421.4], ["M9", 11.34, 423.4], ["M9", 11.34, 425.4], ["M9", 11.34, 427.4], ["M9", 11.34, 429.4], ["M9", 11.34, 431.4], ["M9", 11.34, 433.4], ["M9", 11.34, 435.4],
  ["M9", 54.54, 421.4], ["M9", 54.54, 423.4], ["M9", 54.54, 425.4], ["M9", 54.54, 427.4], ["M9", 54.54, 429.4], ["M9", 54.54, 431.4], ["M9", 54.54, 433.4], ["M9", 54.54, 435.4],
  ["M9", 97.74, 421.4], ["M9", 97.74, 423.4], ["M9", 97.74, 425.4], ["M9", 97.74, 427.4], ["M9", 97.74, 429.4], ["M9", 97.74, 431.4], ["M9", 97.74, 433.4], ["M9", 97.74, 435.4],
  ["M9", 162.54, 421.4], ["M9", 162.54, 423.4], ["M9", 162.54, 425.4], ["M9", 162.54, 427.4], ["M9", 162.54, 429.4], ["M9", 162.54, 431.4], ["M9", 162.54, 433.4], ["M9", 162.54, 435.4],
  ["M9", 205.74, 421.4], ["M9", 205.74, 423.4], ["M9", 205.74, 425.4], ["M9", 205.74, 427.4], ["M9", 205.74, 429.4], ["M9", 205.74, 431.4], ["M9", 205.74, 433.4], ["M9", 205.74, 435.4],
  ["M9", 248.94, 421.4], ["M9", 248.94, 423.4], ["M9", 248.94, 425.4], ["M9", 248.94, 427.4], ["M9", 248.94, 429.4], ["M9", 248.94, 431.4], ["M9", 248.94, 433.4], ["M9", 248.94, 435.4],
  ["M9", 11.34, 471.8], ["M9", 11.34, 473.8], ["M9", 11.34, 475.8], ["M9", 11.34, 477.8], ["M9", 11.34, 479.8], ["M9", 11.34, 481.8], ["M9", 11.34, 483.8], ["M9", 11.34, 485.8],
  ["M9", 54.54, 471.8], ["M9", 54.54, 473.8], ["M9", 54.54, 475.8], ["M9", 54.54, 477.8], ["M9", 54.54, 479.8], ["M9", 54.54, 481.8], ["M9", 54.54, 483.8], ["M9", 54.54, 485.8],
  ["M9", 97.74, 471.8], ["M9", 97.74, 473.8], ["M9", 97.74, 475.8], ["M9", 97.74, 477.8], ["M9", 97.74, 479.8], ["M9", 97.74, 481.8], ["M9", 97.74, 483.8], ["M9", 97.74, 485.8],
  ["M9", 162.54, 471.8], ["M9", 162.54, 473.8], ["M9", 162.54, 475.8], ["M9", 162.54, 477.8], ["M9", 162.54, 479.8], ["M9", 162.54, 481.8], ["M9", 162.54, 483.8], ["M9", 162.54, 485.8],
  ["M9", 205.74, 471.8], ["M9", 205.74, 473.8], ["M9", 205.74, 475.8], ["M9", 205.74, 477.8], ["M9", 205.74, 479.8], ["M9", 205.74, 481.8], ["M9", 205.74, 483.8], ["M9", 205.74, 485.8],
  ["M9", 248.94, 471.8], ["M9", 248.94, 473.8], ["M9", 248.94, 475.8], ["M9", 248.94, 477.8], ["M9", 248.94, 479.8], ["M9", 248.94, 481.8], ["M9", 248.94, 483.8], ["M9", 248.94, 485.8],
  ["M9", 11.34, 522.2], ["M9", 11.34, 524.2], ["M9", 11.34, 526.2], ["M9", 11.34, 528.2], ["M9", 11.34, 530.2], ["M9", 11.34, 532.2], ["M9", 11.34, 534.2], ["M9", 11.34, 536.2],
  ["M9", 54.54, 522.2], ["M9", 54.54, 524.2], ["M9", 54.54, 526.2], ["M9", 54.54, 528.2], ["M9", 54.54, 530.2], ["M9", 54.54, 532.2], ["M9", 54.54, 534.2], ["M9", 54.54, 536.2],
  ["M9", 97.74, 522.2], ["M9", 97.74, 524.2], ["M9", 97.74, 526.2], ["M9", 97.74, 528.2], ["M9", 97.74, 530.2], ["M9", 97.74, 532.2], ["M9", 97.74, 534.2], ["M9", 97.74, 536.2],
  ["M9", 162.54, 522.2], ["M9", 162.54, 524.2], ["M9", 162.54, 526.2], ["M9", 162.54, 528.2], ["M9", 162.54, 530.2], ["M9", 162.54, 532.2], ["M9", 162.54, 534.2], ["M9", 162.54, 536.2],
  ["M9", 205.74, 522.2], ["M9", 205.74, 524.2], ["M9", 205.74, 526.2], ["M9", 205.74, 528.2], ["M9", 205.74, 530.2], ["M9", 205.74, 532.2], ["M9", 205.74, 534.2], ["M9", 205.74, 536.2],
  ["M9", 248.94, 522.2], ["M9", 248.94, 524.2], ["M9", 248.94, 526.2], ["M9", 248.94, 528.2], ["M9", 248.94, 530.2], ["M9", 248.94, 532.2], ["M9", 248.94, 534.2], ["M9", 248.94, 536.2],
  ["M9", 11.34, 572.6], ["M9", 11.34, 574.6], ["M9", 11.34, 576.6], ["M9", 11.34, 578.6], ["M9", 11.34, 580.6], ["M9", 11.34, 582.6], ["M9", 11.34, 584.6], ["M9", 11.34, 586.6],
  ["M9", 54.54, 572.6], ["M9", 54.54, 574.6], ["M9", 54.54, 576.6], ["M9", 54.54, 578.6], ["M9", 54.54, 580.6], ["M9", 54.54, 582.6], ["M9", 54.54, 584.6], ["M9", 54.54, 586.6],
  ["M9", 97.74, 572.6], ["M9", 97.74, 574.6], ["M9", 97.74, 576.6], ["M9", 97.74, 578.6], ["M9", 97.74, 580.6], ["M9", 97.74, 582.6], ["M9", 97.74, 584.6], ["M9", 97.74, 586.6],
  ["M9", 162.54, 572.6], ["M9", 162.54, 574.6], ["M9", 162.54, 576.6], ["M9", 162.54, 578.6], ["M9", 162.54, 580.6], ["M9", 162.54, 582.6], ["M9", 162.54, 584.6], ["M9", 162.54, 586.6],
  ["M9", 205.74, 572.6], ["M9", 205.74, 574.6], ["M9", 205.74, 576.6], ["M9", 205.74, 578.6], ["M9", 205.74, 580.6], ["M9", 205.74, 582.6], ["M9", 205.74, 584.6], ["M9", 205.74, 586.6],
  ["M9", 248.94, 572.6], ["M9", 248.94, 574.6], ["M9", 248.94, 576.6], ["M9", 248.94, 578.6], ["M9", 248.94, 580.6], ["M9", 248.94, 582.6], ["M9", 248.94, 584.6], ["M9", 248.94, 586.6],
]
sources.VSS = [
  ["M9", 16.74, 43.4], ["M9", 16.74, 45.4], ["M9", 16.74, 47.4], ["M9", 16.74, 49.4], ["M9", 16.74, 51.4], ["M9", 16.74, 53.4], ["M9", 16.74, 55.4], ["M9", 16.74, 57.4],
  ["M9", 59.94, 43.4], ["M9", 59.94, 45.4], ["M9", 59.94, 47.4], ["M9", 59.94, 49.4], ["M9", 59.94, 51.4], ["M9", 59.94, 53.4], ["M9", 59.94, 55.4], ["M9", 59.94, 57.4],
  ["M9", 103.14, 43.4], ["M9", 103.14, 45.4], ["M9", 103.14, 47.4], ["M9", 103.14, 49.4], ["M9", 103.14, 51.4], ["M9", 103.14, 53.4], ["M9", 103.14, 55.4], ["M9", 103.14, 57.4],
  ["M9", 157.14, 43.4], ["M9", 157.14, 45.4], ["M9", 157.14, 47.4], ["M9", 157.14, 49.4], ["M9", 157.14, 51.4], ["M9", 157.14, 53.4], ["M9", 157.14, 55.4], ["M9", 157.14, 57.4],
  ["M9", 200.34, 43.4], ["M9", 200.34, 45.4], ["M9", 200.34, 47.4], ["M9", 200.34, 49.4], ["M9", 200.34, 51.4], ["M9", 200.34, 53.4], ["M9", 200.34, 55.4], ["M9", 200.34, 57.4],
  ["M9", 243.54, 43.4], ["M9", 243.54, 45.4], ["M9", 243.54, 47.4], ["M9", 243.54, 49.4], ["M9", 243.54, 51.4], ["M9", 243.54, 53.4], ["M9", 243.54, 55.4], ["M9", 243.54, 57.4],
  ["M9", 16.74, 93.8], ["M9", 16.74, 95.8], ["M9", 16.74, 97.8], ["M9", 16.74, 99.8], ["M9", 16.74, 101.8], ["M9", 16.74, 103.8], ["M9", 16.74, 105.8], ["M9", 16.74, 107.8],
  ["M9", 59.94, 93.8], ["M9", 59.94, 95.8], ["M9", 59.94, 97.8], ["M9", 59.94, 99.8], ["M9", 59.94, 101.8], ["M9", 59.94, 103.8], ["M9", 59.94, 105.8], ["M9", 59.94, 107.8],
  ["M9", 103.14, 93.8], ["M9", 103.14, 95.8], ["M9", 103.14, 97.8], ["M9", 103.14, 99.8], ["M9", 103.14, 101.8], ["M9", 103.14, 103.8], ["M9", 103.14, 105.8], ["M9", 103.14, 107.8],
  ["M9", 157.14, 93.8], ["M9", 157.14, 95.8], ["M9", 157.14, 97.8], ["M9", 157.14, 99.8], ["M9", 157.14, 101.8], ["M9", 157.14, 103.8], ["M9", 157.14, 105.8], ["M9", 157.14, 107.8],
  ["M9", 200.34, 93.8], ["M9", 200.34, 95.8], ["M9", 200.34, 97.8], ["M9", 200.34, 99.8], ["M9", 200.34, 101.8], ["M9", 200.34, 103.8], ["M9", 200.34, 105.8], ["M9", 200.34, 107.8],
  ["M9", 243.54, 93.8], ["M9", 243.54, 95.8], ["M9", 243.54, 97.8], ["M9", 243.54, 99.8], ["M9", 243.54, 101.8], ["M9", 243.54, 103.8], ["M9", 243.54, 105.8], ["M9", 243.54, 107.8],
  ["M9", 16.74, 144.2], ["M9", 16.74, 146.2], ["M9", 16.74, 148.2], ["M9", 16.74, 150.2], ["M9", 16.74, 152.2], ["M9", 16.74, 154.2], ["M9", 16.74, 156.2], ["M9", 16.74, 158.2],
  ["M9", 59.94, 144.2], ["M9", 59.94, 146.2], ["M9", 59.94, 148.2], ["M9", 59.94, 150.2], ["M9", 59.94, 152.2], ["M9", 59.94, 154.2], ["M9", 59.94, 156.2], ["M9", 59.94, 158.2],
  ["M9", 103.14, 144.2], ["M9", 103.14, 146.2], ["M9", 103.14, 148.2], ["M9", 103.14, 150.2], ["M9", 103.14, 152.2], ["M9", 103.14, 154.2], ["M9", 103.14, 156.2], ["M9", 103.14, 158.2],
  ["M9", 157.14, 144.2], ["M9", 157.14, 146.2], ["M9", 157.14, 148.2], ["M9", 157.14, 150.2], ["M9", 157.14, 152.2], ["M9", 157.14, 154.2], ["M9", 157.14, 156.2], ["M9", 157.14, 158.2],
  ["M9", 200.34, 144.2], ["M9", 200.34, 146.2], ["M9", 200.34, 148.2], ["M9", 200.34, 150.2], ["M9", 200.34, 152.2], ["M9", 200.34, 154.2], ["M9", 200.34, 156.2], ["M9", 200.34, 158.2],
  ["M9", 243.54, 144.2], ["M9", 243.54, 146.2], ["M9", 243.54, 148.2], ["M9", 243.54, 150.2], ["M9", 243.54, 152.2], ["M9", 243.54, 154.2], ["M9", 243.54, 156.2], ["M9", 243.54, 158.2],
  ["M9", 16.74, 194.6], ["M9", 16.74, 196.6], ["M9", 16.74, 198.6], ["M9", 16.74, 200.6], ["M9", 16.74, 202.6], ["M9", 16.74, 204.6], ["M9", 16.74, 206.6], ["M9", 16.74, 208.6],
  ["M9", 59.94, 194.6], ["M9", 59.94, 196.6], ["M9", 59.94, 198.6], ["M9", 59.94, 200.6], ["M9", 59.94, 202.6], ["M9", 59.94, 204.6], ["M9", 59.94, 206.6], ["M9", 59.94, 208.6],
  ["M9", 103.14, 194.6], ["M9", 103.14, 196.6], ["M9", 103.14, 198.6], ["M9", 103.14, 200.6], ["M9", 103.14, 202.6], ["M9", 103.14, 204.6], ["M9", 103.14, 206.6], ["M9", 103.14, 208.6],
  ["M9", 157.14, 194.6], ["M9", 157.14, 196.6], ["M9", 157.14, 198.6], ["M9", 157.14, 200.6], ["M9", 157.14, 202.6], ["M9", 157.14, 204.6], ["M9", 157.14, 206.6], ["M9", 157.14, 208.6],
  ["M9", 200.34, 194.6], ["M9", 200.34, 196.6], ["M9", 200.34, 198.6], ["M9", 200.34, 200.6], ["M9", 200.34, 202.6], ["M9", 200.34, 204.6], ["M9", 200.34, 206.6], ["M9", 200.34, 208.6],
  ["M9", 243.54, 194.6], ["M9", 243.54, 196.6], ["M9", 243.54, 198.6], ["M9", 243.54, 200.6], ["M9", 243.54, 202.6], ["M9", 243.54, 204.6], ["M9", 243.54, 206.6], ["M9", 243.54, 208.6],
  ["M9", 16.74, 245.0], ["M9", 16.74, 247.0], ["M9", 16.74, 249.0], ["M9", 16.74, 251.0], ["M9", 16.74, 253.0], ["M9", 16.74, 255.0], ["M9", 16.74, 257.0], ["M9", 16.74, 259.0],
  ["M9", 59.94, 245.0], ["M9", 59.94, 247.0], ["M9", 59.94, 249.0], ["M9", 59.94, 251.0], ["M9", 59.94, 253.0], ["M9", 59.94, 255.0], ["M9", 59.94, 257.0], ["M9", 59.94, 259.0],
  ["M9", 103.14, 245.0], ["M9", 103.14, 247.0], ["M9", 103.14, 249.0], ["M9", 103.14, 251.0], ["M9", 103.14, 253.0], ["M9", 103.14, 255.0], ["M9", 103.14, 257.0], ["M9", 103.14, 259.0],
  ["M9", 157.14, 245.0], ["M9", 157.14, 247.0], ["M9", 157.14, 249.0], ["M9", 157.14, 251.0], ["M9", 157.14, 253.0], ["M9", 157.14, 255.0], ["M9", 157.14, 257.0], ["M9", 157.14, 259.0],
  ["M9", 200.34, 245.0], ["M9", 200.34, 247.0], ["M9", 200.34, 249.0], ["M9", 200.34, 251.0], ["M9", 200.34, 253.0], ["M9", 200.34, 255.0], ["M9", 200.34, 257.0], ["M9", 200.34, 259.0],
  ["M9", 243.54, 245.0], ["M9", 243.54, 247.0], ["M9", 243.54, 249.0], ["M9", 243.54, 251.0], ["M9", 243.54, 253.0], ["M9", 243.54, 255.0], ["M9", 243.54, 257.0], ["M9", 243.54, 259.0],
  ["M9", 16.74, 295.4], ["M9", 16.74, 297.4], ["M9", 16.74, 299.4], ["M9", 16.74, 301.4], ["M9", 16.74, 303.4], ["M9", 16.74, 305.4], ["M9", 16.74, 307.4], ["M9", 16.74, 309.4],
  ["M9", 59.94, 295.4], ["M9", 59.94, 297.4], ["M9", 59.94, 299.4], ["M9", 59.94, 301.4], ["M9", 59.94, 303.4], ["M9", 59.94, 305.4], ["M9", 59.94, 307.4], ["M9", 59.94, 309.4],
  ["M9", 103.14, 295.4], ["M9", 103.14, 297.4], ["M9", 103.14, 299.4], ["M9", 103.14, 301.4], ["M9", 103.14, 303.4], ["M9", 103.14, 305.4], ["M9", 103.14, 307.4], ["M9", 103.14, 309.4],
  ["M9", 157.14, 295.4], ["M9", 157.14, 297.4], ["M9", 157.14, 299.4], ["M9", 157.14, 301.4], ["M9", 157.14, 303.4], ["M9", 157.14, 305.4], ["M9", 157.14, 307.4], ["M9", 157.14, 309.4],
  ["M9", 200.34, 295.4], ["M9", 200.34, 297.4], ["M9", 200.34, 299.4], ["M9", 200.34, 301.4], ["M9", 200.34, 303.4], ["M9", 200.34, 305.4], ["M9", 200.34, 307.4], ["M9", 200.34, 309.4],
  ["M9", 243.54, 295.4], ["M9", 243.54, 297.4], ["M9", 243.54, 299.4], ["M9", 243.54, 301.4], ["M9", 243.54, 303.4], ["M9", 243.54, 305.4], ["M9", 243.54, 307.4], ["M9", 243.54, 309.4],
  ["M9", 16.74, 345.8], ["M9", 16.74, 347.8], ["M9", 16.74, 349.8], ["M9", 16.74, 351.8], ["M9", 16.74, 353.8], ["M9", 16.74, 355.8], ["M9", 16.74, 357.8], ["M9", 16.74, 359.8],
  ["M9", 59.94, 345.8], ["M9", 59.94, 347.8], ["M9", 59.94, 349.8], ["M9", 59.94, 351.8], ["M9", 59.94, 353.8], ["M9", 59.94, 355.8], ["M9", 59.94, 357.8], ["M9", 59.94, 359.8],
  ["M9", 103.14, 345.8], ["M9", 103.14, 347.8], ["M9", 103.14, 349.8], ["M9", 103.14, 351.8], ["M9", 103.14, 353.8], ["M9", 103.14, 355.8], ["M9", 103.14, 357.8], ["M9", 103.14, 359.8],
  ["M9", 157.14, 345.8], ["M9", 157.14, 347.8], ["M9", 157.14, 349.8], ["M9", 157.14, 351.8], ["M9", 157.14, 353.8], ["M9", 157.14, 355.8], ["M9", 157.14, 357.8], ["M9", 157.14, 359.8],
  ["M9", 200.34, 345.8], ["M9", 200.34, 347.8], ["M9", 200.34, 349.8], ["M9", 200.34, 351.8], ["M9", 200.34, 353.8], ["M9", 200.34, 355.8], ["M9", 200.34, 357.8], ["M9", 200.34, 359.8],
  ["M9", 243.54, 345.8], ["M9", 243.54, 347.8], ["M9", 243.54, 349.8], ["M9", 243.54, 351.8], ["M9", 243.54, 353.8], ["M9", 243.54, 355.8], ["M9", 243.54, 357.8], ["M9", 243.54, 359.8],
  ["M9", 16.74, 396.2], ["M9", 16.74, 398.2], ["M9", 16.74, 400.2], ["M9", 16.74, 402.2], ["M9", 16.74, 404.2], ["M9", 16.74, 406.2], ["M9", 16.74, 408.2], ["M9", 16.74, 410.2],
  ["M9", 59.94, 396.2], ["M9", 59.94, 398.2], ["M9", 59.94, 400.2], ["M9", 59.94, 402.2], ["M9", 59.94, 404.2], ["M9", 59.94, 406.2], ["M9", 59.94, 408.2], ["M9", 59.94, 410.2],
  ["M9", 103.14, 396.2], ["M9", 103.14, 398.2], ["M9", 103.14, 400.2], ["M9", 103.14, 402.2], ["M9", 103.14, 404.2], ["M9", 103.14, 406.2], ["M9", 103.14, 408.2], ["M9", 103.14, 410.2],
  ["M9", 157.14, 396.2], ["M9", 157.14, 398.2], ["M9", 157.14, 400.2], ["M9", 157.14, 402.2], ["M9", 157.14, 404.2], ["M9", 157.14, 406.2], ["M9", 157.14, 408.2], ["M9", 157.14, 410.2],
  ["M9", 200.34, 396.2], ["M9", 200.34, 398.2], ["M9", 200.34, 400.2], ["M9", 200.34, 402.2], ["M9", 200.34, 404.2], ["M9", 200.34, 406.2], ["M9", 200.34, 408.2], ["M9", 200.34, 410.2],
  ["M9", 243.54, 396.2], ["M9", 243.54, 398.2], ["M9", 243.54, 400.2], ["M9", 243.54, 402.2], ["M9", 243.54, 404.2], ["M9", 243.54, 406.2], ["M9", 243.54, 408.2], ["M9", 243.54, 410.2],
  ["M9", 16.74, 446.6], ["M9", 16.74, 448.6], ["M9", 16.74, 450.6], ["M9", 16.74, 452.6], ["M9", 16.74, 454.6], ["M9", 16.74, 456.6], ["M9", 16.74, 458.6], ["M9", 16.74, 460.6],
  ["M9", 59.94, 446.6], ["M9", 59.94, 448.6], ["M9", 59.94, 450.6], ["M9", 59.94, 452.6], ["M9", 59.94, 454.6], ["M9", 59.94, 456.6], ["M9", 59.94, 458.6], ["M9", 59.94, 460.6],
  ["M9", 103.14, 446.6], ["M9", 103.14, 448.6], ["M9", 103.14, 450.6], ["M9", 103.14, 452.6], ["M9", 103.14, 454.6], ["M9", 103.14, 456.6], ["M9", 103.14, 458.6], ["M9", 103.14, 460.6],
  ["M9", 157.14, 446.6], ["M9", 157.14, 448.6], ["M9", 157.14, 450.6], ["M9", 157.14, 452.6], ["M9", 157.14, 454.6], ["M9", 157.14, 456.6], ["M9", 157.14, 458.6], ["M9", 157.14, 460.6],
  ["M9", 200.34, 446.6], ["M9", 200.34, 448.6], ["M9", 200.34, 450.6], ["M9", 200.34, 452.6], ["M9", 200.34, 454.6], ["M9", 200.34, 456.6], ["M9", 200.34, 458.6], ["M9", 200.34, 460.6],
  ["M9", 243.54, 446.6], ["M9", 243.54, 448.6], ["M9", 243.54, 450.6], ["M9", 243.54, 452.6], ["M9", 243.54, 454.6], ["M9", 243.54, 456.6], ["M9", 243.54, 458.6], ["M9", 243.54, 460.6],
  ["M9", 16.74, 497.0], ["M9", 16.74, 499.0], ["M9", 16.74, 501.0], ["M9", 16.74, 503.0], ["M9", 16.74, 505.0], ["M9", 16.74, 507.0], ["M9", 16.74, 509.0], ["M9", 16.74, 511.0],
  ["M9", 59.94, 497.0], ["M9", 59.94, 499.0], ["M9", 59.94, 501.0], ["M9", 59.94, 503.0], ["M9", 59.94, 505.0], ["M9", 59.94, 507.0], ["M9", 59.94, 509.0], ["M9", 59.94, 511.0],
  ["M9", 103.14, 497.0], ["M9", 103.14, 499.0], ["M9", 103.14, 501.0], ["M9", 103.14, 503.0], ["M9", 103.14, 505.0], ["M9", 103.14, 507.0], ["M9", 103.14, 509.0], ["M9", 103.14, 511.0],
  ["M9", 157.14, 497.0], ["M9", 157.14, 499.0], ["M9", 157.14, 501.0], ["M9", 157.14, 503.0], ["M9", 157.14, 505.0], ["M9", 157.14, 507.0], ["M9", 157.14, 509.0], ["M9", 157.14, 511.0],
  ["M9", 200.34, 497.0], ["M9", 200.34, 499.0], ["M9", 200.34, 501.0], ["M9", 200.34, 503.0], ["M9", 200.34, 505.0], ["M9", 200.34, 507.0], ["M9", 200.34, 509.0], ["M9", 200.34, 511.0],
  ["M9", 243.54, 497.0], ["M9", 243.54, 499.0], ["M9", 243.54, 501.0], ["M9", 243.54, 503.0], ["M9", 243.54, 505.0], ["M9", 243.54, 507.0], ["M9", 243.54, 509.0], ["M9", 243.54, 511.0],
  ["M9", 16.74, 547.4], ["M9", 16.74, 549.4], ["M9", 16.74, 551.4], ["M9", 16.74, 553.4], ["M9", 16.74, 555.4], ["M9", 16.74, 557.4], ["M9", 16.74, 559.4], ["M9", 16.74, 561.4],
  ["M9", 59.94, 547.4], ["M9", 59.94, 549.4], ["M9", 59.94, 551.4], ["M9", 59.94, 553.4], ["M9", 59.94, 555.4], ["M9", 59.94, 557.4], ["M9", 59.94, 559.4], ["M9", 59.94, 561.4],
  ["M9", 103.14, 547.4], ["M9", 103.14, 549.4], ["M9", 103.14, 551.4], ["M9", 103.14, 553.4], ["M9", 103.14, 555.4], ["M9", 103.14, 557.4], ["M9", 103.14, 559.4], ["M9", 103.14, 561.4],
  ["M9", 157.14, 547.4], ["M9", 157.14, 549.4], ["M9", 157.14, 551.4], ["M9", 157.14, 553.4], ["M9", 157.14, 555.4], ["M9", 157.14, 557.4], ["M9", 157.14, 559.4], ["M9", 157.14, 561.4],
  ["M9", 200.34, 547.4], ["M9", 200.34, 549.4], ["M9", 200.34, 551.4], ["M9", 200.34, 553.4], ["M9", 200.34, 555.4], ["M9", 200.34, 557.4], ["M9", 200.34, 559.4], ["M9", 200.34, 561.4],
  ["M9", 243.54, 547.4], ["M9", 243.54, 549.4], ["M9", 243.54, 551.4], ["M9", 243.54, 553.4], ["M9", 243.54, 555.4], ["M9", 243.54, 557.4], ["M9", 243.54, 559.4], ["M9", 243.54, 561.4],
  ["M9", 16.74, 597.8], ["M9", 16.74, 599.8], ["M9", 16.74, 601.8], ["M9", 16.74, 603.8], ["M9", 16.74, 605.8], ["M9", 16.74, 607.8], ["M9", 16.74, 609.8], ["M9", 16.74, 611.8],
  ["M9", 59.94, 597.8], ["M9", 59.94, 599.8], ["M9", 59.94, 601.8], ["M9", 59.94, 603.8], ["M9", 59.94, 605.8], ["M9", 59.94, 607.8], ["M9", 59.94, 609.8], ["M9", 59.94, 611.8],
  ["M9", 103.14, 597.8], ["M9", 103.14, 599.8], ["M9", 103.14, 601.8], ["M9", 103.14, 603.8], ["M9", 103.14, 605.8], ["M9", 103.14, 607.8], ["M9", 103.14, 609.8], ["M9", 103.14, 611.8],
  ["M9", 157.14, 597.8], ["M9", 157.14, 599.8], ["M9", 157.14, 601.8], ["M9", 157.14, 603.8], ["M9", 157.14, 605.8], ["M9", 157.14, 607.8], ["M9", 157.14, 609.8], ["M9", 157.14, 611.8],
  ["M9", 200.34, 597.8], ["M9", 200.34, 599.8], ["M9", 200.34, 601.8], ["M9", 200.34, 603.8], ["M9", 200.34, 605.8], ["M9", 200.34, 607.8], ["M9", 200.34, 609.8], ["M9", 200.34, 611.8],
  ["M9", 243.54, 597.8], ["M9", 243.54, 599.8], ["M9", 243.54, 601.8], ["M9", 243.54, 603.8], ["M9", 243.54, 605.8], ["M9", 243.54, 607.8], ["M9", 243.54, 609.8], ["M9", 243.54, 611.8],
]
