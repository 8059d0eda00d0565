first full sign-off of the routed slice
=======================================

What was run
  signoff run signoff/qm_slice.toml --out build/signoff/qm_slice_full -j 8, 16:18 to 16:41
  (22 minutes), on the layout of record 05 (route repair, hold margin 15 ps).

Result
  SIGNOFF FAIL qm_slice (not signed off): 19 passed; failed: bench, coverage, mutants,
  gatesim, structure, power, ir, electrical, record
  figures: setup_slack_ns=0.04275 hold_slack_ns=0.00479 clock_skew_ns=0.01958
  clock_latency_ns=0.168 port_skew_ns=0.0106 clock_slew_ps=26.96

Failures and what followed
  structure  fail unread_input: 11 unread inputs not listed under [[allow]] what =
             "unread_input": reg_wdata[21], reg_wdata[22], ... and 6 more
             The widest slice register field is a 21-bit threshold table entry, and bits
             31:21 of a write are reserved. Listed under [[allow]] in signoff/qm_slice.toml.
  electrical fail port_buffers: 5 ports meet logic with no buffer or pad between:
             enq_data[27], enq_data[29], scan_out[5], scan_out[6], scan_out[7]
             The placer's port buffering passed over two enqueue inputs, and the scan
             outputs are wired to their last flops only after it (scan_out[0] to [4] got a
             slew buffer by chance). flow/slice/port_buffers.tcl, sourced at the end of the
             scan stitch, now buffers every signal port that has no buffer of its own and
             sets dont_touch on the new buffers.
             The first version moved the port to a new net; the netlist then gave the old
             net the port's name, and structure failed with 13 undriven pins and 13 nets
             with fighting drivers. The port now keeps its net and the logic moves.
  slack      passed, but hold at FF was only +4.8 ps (the flow's own report said +7.9 ps).
             The worst ends are scan SI pins and scan_in ports. The hold margin went from
             15 to 25 ps (about 1,600 hold buffers at the tree instead of 278), and spine-edge port
             buffers now stand at their port, since a long port wire made the estimate on
             the global routes 8 fF heavier than extraction (scan_in[0]: 17.2 against
             9.2 fF) and hid about 20 ps of hold loss.
  bench, coverage, mutants, gatesim, power, ir
             The workload test of the bench fails on the RTL itself ("cycle 382: slice 1
             enq_ready stayed high after a transfer"; gatesim from random starts: "cycle 2:
             slice 2 release of ptr ... during reset or BIST"). The bench is still being
             finished, and power and ir need its workload, so these were not worked on here.
  record     runs/signoff.csv has no row for qm_slice. Left open in signoff/pending.

                                first full run   after the fixes (--only runs)
  structure                     fail (11)        pass (7 of 7)
  electrical port_buffers       fail (5 ports)   pass (19 of 19)
  hold WNS, FF                  +4.8 ps          +1.7 ps, then +13.7 ps with the
                                                 buffers at the spine-edge ports
  setup WNS, SS                 +42.8 ps         +61.8 ps, then +49.7 ps

The --only runs were build/signoff/qm_slice_only_electrical (structure, electrical, slack,
clocks: 8 minutes, and structure, electrical, slack: 4.5 minutes).
