Bench, coverage and mutants on the RTL
======================================

The sign-off command's lock, design, bench, coverage and mutant checks ran on the top's RTL with the full testbench of eleven runs, eight jobs (``signoff run signoff/qm_top.toml --only ...``).

The first bench runs failed on two rules of the interface that the RTL did not keep and that were wrong:

* ``enq_ready`` stayed high for one cycle after a transfer when the held packet's last copy moved on at the next edge (``cycle 382: slice 1 enq_ready stayed high after a transfer``). The RTL's input register is free again at that edge, so a transfer may coincide with the move. We corrected the interface and the bench now fails only when two transfers follow each other or a packet with two or more copies is followed by another at once.
* Outputs were judged quiet two edges after the core reset pin fell, but the spine's distribution flop adds a third. The interface now gives the sampling edges, and the bench waits one cycle more.

With those corrections, and the scheduler holding off during the walk in the core reset run, every run passes::

    PASS  bench        15 of 15 items passed, 169 s
    figures: bench_slice_enqueue_mops=415 bench_slice_dequeue_mops=415
             bench_slice_packet_mops=307 bench_dequeue_latency_cycles=11

Each run takes under 1.5 s of simulation; the build takes about 2.5 minutes.

Coverage and mutants (15 minutes, most of it mutants)::

    PASS  coverage     3 of 3 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 887 s
    lines_percent=99.8 branches_percent=98.2 mutants_percent=86.7 control_mutants_percent=75.0

Nine mutants survived, four of the thirty drawn over all modules and five of the twenty in control logic:

============ ================================================================================
survivor     place and change
============ ================================================================================
5            ``qm_admission_tables.sv:52``, bit 1 of profile table entry 631 stuck at 0
7            ``qm_bist_compare.sv:40``, the comparator's reset inverted
9            ``qm_slice_registers.sv:153``, bit 2 of the BIST_RESULT index constant inverted
12           ``qm_dequeue.sv:139``, ``grant_overflow`` stuck at 0 (in slice 7)
95           ``qm_dequeue.sv:234``, the still-being-admitted match on a busy descriptor stuck at 0
100          ``qm_bist_sequencer.sv:122``, the 128-word regfile read enable stuck at 0
102          ``qm_queue_counts.sv:65``, the phase condition of the held dropped count inverted
108          ``qm_bist_compare.sv:51``, ``!fail`` inverted in the sticky fail update
109          ``qm_enqueue.sv:296``, ``copy_active`` stuck at 1 in the pool write enable
============ ================================================================================

These are listed as weaknesses of the bench. Each needs a sharper test: a profile written to a high queue of slice 1 and read back, a BIST run after a reset in the middle of a run, BIST_RESULT of memories 4 to 7, a grant overflow in every slice, a dequeue that meets a packet still being admitted in its busy stage, a stuck-at on the queue-state read port under BIST, a register read of DROPPED during traffic on the same queue, a second fault after the first, and a pool write without a copy in flight.

Seven branches are not covered, all in the scan-mode reset bypasses, one register case default and the table clock-gate enables.
