first clock tree and global route of qm_slice
=============================================

What was run
  make THREADS=8 cts-slice grt-slice on the placed slice (placed WNS +52 ps at SS, ideal
  clocks), with the new settings in flow/slice/route.mk: BUFx12f_ASAP7_75t_L tree, clock
  wires estimated as M5 (set_wire_rc -clock -layer M5), the 13 SRAM clock pins taken off
  clk_core before the tree (clock_prepare.tcl) and hung on the register tree after it
  (clock_repair.tcl), timing repair after the tree with the constraints read again on the
  built tree (SKIP_CTS_REPAIR_TIMING = 1), slow and fast corners, hold margin 15 ps.

Clock tree
  [INFO CTS-0010]  Clock net "clk_core" has 4840 sinks.
  [INFO CTS-0018]     Created 153 clock buffers.
  [INFO CTS-0901]  Latency 196.8 - 200.9 ps, skew 4.0 ps, largest slew at a register 37.6 ps
  Register tree: 95 leaf buffers outside the clock gates
  SRAM clock: u_qstate0.u_macro (wclk,rclk) from clkbuf_leaf_48_clk_core, 5.0 um away
  Each SRAM gets its own BUFx12f copy of the nearest leaf buffer outside the two clock gates,
  fed from the same net, so the SRAMs are clocked with the registers (within about 15 ps).

  Repair after the tree: no setup miss, 267 hold ends (worst -29 ps, scan SI pins), 278 hold
  buffers. Tree timing: setup WNS 30.8 ps, TNS 0.0 ps (slow), hold WNS 15.0 ps (fast)

Global route (M2 to M6, stock 0.25 adjustment)
  [INFO GRT-9038] Overflow of the first routes: 3738 tracks on 1872 gcell edges
  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  Total          1623414        303009           18.66%             1 /  0 /  2
  [INFO GRT-9011] Tightest area (61.6, 96.9) (63.8, 99.2) um: 93% of what detailed routing
  can fill; 0.0% of the die is above 100%.
  Repair on the global routes: 80 hold buffers, 28 resized cells.
  Global route timing: setup WNS 42.8 ps, TNS 0.0 ps (slow), hold WNS 15.0 ps (fast)

                      placed (ideal)   after tree   global route
  setup WNS, SS       +51.3 ps         +30.8 ps     +42.8 ps
  hold WNS, FF        n/a              +15.0 ps     +15.0 ps
  overflow            n/a              n/a          2 edges, free tracks left

Judgement: routable (18.7 % of the resources used, nothing above full), and the tree meets
the 230 ps share with room. Detailed routing went ahead. Run times: CTS stage 14 s, global
route stage 13 s (make targets about 1 and 2 minutes with the DEF writes and the rebuild of
the placement that the new settings file caused).
