routed qm_slice, final full sign-off
====================================

What was run
  make THREADS=8 final-slice gds-slice views-slice (from placement: port buffers, the tree,
  hold margin 25 ps, macros two M4 tracks apart, route repair), then
  signoff run signoff/qm_slice.toml --out build/signoff/qm_slice_full -j 8, 17:03 to 17:26.

Run times (8 threads), stage by stage from the flow's logs
  stage                          time
  clock tree and repair          18 s
  global route and repair        14 s
  detailed route, route repair   31 s (one repair round)
  filler cells, fill copy        7 s
  final report and extraction    7 s
  GDS merge                      10 s
  Each make target adds a few seconds a DEF. make final-slice gds-slice after a change in
  placement took 2 min 29 s, views-slice 1 min 31 s, the full sign-off 22 minutes.

Clock tree (slow corner, SS 0.63 V 100 C)
  [INFO CTS-0018]     Created 114 clock buffers.
  [INFO CTS-0901]  Latency 176.4 - 190.5 ps, skew 14.1 ps, largest slew at a register 44.9 ps
  Routed and extracted, without derates: 144.6 to 189.0 ps over every register and SRAM
  clock pin (the SRAM pins are the latest, about 190 ps); with the 5 % derates 137.4 to
  198.4 ps. sign-off: clock_latency_ns=0.162 (mean), clock_skew_ns=0.0205,
  port_skew_ns=0.0130, clock_slew_ps=33.3

Global route
  Overflow of the first routes: 3339 tracks on 1855 gcell edges; after the extra rounds
  Total          1622996        305503           18.82%             0 /  0 /  0
  Tightest area (75.2, 94.6) (77.5, 96.9) um: 93 % of what detailed routing can fill

Timing, flow's report on the extracted layout
  Routed timing, slow corner: setup WNS 32.3 ps, TNS 0.0 ps, hold WNS 35.6 ps, TNS 0.0 ps
  Routed timing, fast corner: setup WNS 309.1 ps, TNS 0.0 ps, hold WNS 19.7 ps, TNS 0.0 ps

Sign-off
  SIGNOFF FAIL qm_slice (not signed off): 21 passed; failed: bench, coverage, mutants,
  gatesim, power, ir, record
  figures: cell_area_um2=3958.7 utilisation_pct=54.1 wire_length_um=1.7615e+05
  setup_slack_ns=0.04967 hold_slack_ns=0.013704 router_violations=0 drc_violations=0
  drc_stock_markers=14116 (10 stock rules, not judged)

  mode, corner    setup WNS    hold WNS
  func SS         +49.7 ps     +28.7 ps
  func TT         n/a          +20.5 ps
  func FF         +318.5 ps    +13.7 ps  (enq_data[38] to u_enqueue.packet_fields[38])
  shift SS        +6343 ps     +28.7 ps
  TNS is 0 in every mode and corner. bist equals func.

  Passed: lock, placement, grid, size, design, structure, equiv, lvs, parasitics,
  electrical, slack, corners, crossings, routing, rtl, macros, drc, exceptions, clocks,
  constrained, sdc. Not applicable: frozen, antenna (ASAP7 has no antenna rules), rebuilt,
  levels, goals, faults.
  Failed because the bench's workload fails on the RTL: bench, coverage, mutants, gatesim,
  power, ir. Open: record (no row in runs/signoff.csv yet).

                        placed    tree      global route   routed (flow)   sign-off
  setup WNS SS (ps)     +49.9     +4.2      +23.9          +32.3           +49.7
  hold WNS FF (ps)      n/a       +25.0     +25.0          +19.7           +13.7
  utilization           53.0 %    n/a       n/a            54 %            54.1 %
  router / DRC faults   n/a       n/a       0 overflow     0               0 / 0

Not checked: IR drop and power (they need the workload), the bench on the netlists, and the
top's flat timing across both levels. The SRAM timing views are typical only, so paths
through them are estimates. The hold margin at FF rests on port paths whose input delay the
constraints set to 0 at the mean clock arrival.
