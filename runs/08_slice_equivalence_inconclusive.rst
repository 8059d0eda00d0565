equivalence inconclusive on one RTL snapshot
============================================

What was run
  make equiv-slice on the RTL of 14:58 (qm_dequeue.sv and qm_enqueue.sv edited at 14:58),
  then by hand with other job settings in build/slice/scratch, then again on the RTL of 15:03.

Result on the 14:58 RTL (placed netlist against the RTL, mode replace, scan_en = 0)
  the equivalence check: the search is at work, 660 s of 1200
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name
  the reset, which may be rst_n=0
  diagnosis: suspect: u_bist.u_sequencer.sram_we$_SDFF_PP0_ ... u_pool0.u_macro.we_in (pin)
  The make target failed, as it must (only exit 0 passes).

Diagnosis
  The RTL against the synthesized netlist alone was just as undecided, on three points only:
    diagnosis: points that differ, with registers paired by name or behaviour (3):
    _11314_[0]:data, _11316_[0]:data, _11316_[1]:data
    diagnosis: suspect: u_dequeue.u_grant_queue.overflow$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R)
    diagnosis: no trace: no run was found that reaches a case in which the designs part
  So the layout flow was not at fault. Naming the reset (rst_n = 0, 2 and 4 cycles, with
  unset_registers: chosen_after_reset), golden_x: dont_care, and registers paired one to one
  all ran out of budget or were refused (paired registers find no partner for the memory-like
  profile table in the reference).

Fix
  None in the flow. The RTL of 15:03 (qm_grant_queue.sv rewritten) proved equivalent again:
  Verdict: EQUIVALENT (exit 0), make equiv-slice 81 s including synthesis and layout.
  The job's budget is now 600 s, so that an undecided proof fails CI in ten minutes.

                      RTL 14:30 to 14:57   RTL 14:58           RTL 15:03
  the equivalence check verdict     EQUIVALENT, 10-25 s  INCONCLUSIVE, 12 min EQUIVALENT, about 20 s

Not settled: why that grant queue version could not be proved. If it comes back, the RTL
engineers should look at u_dequeue.u_grant_queue (count and overflow from unreachable counts).
