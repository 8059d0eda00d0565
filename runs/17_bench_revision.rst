Testbench revision and the mutant survivors
===========================================

The revised testbench (``tb/qm_tb.sv`` and ``tb/qm_ref_model.sv``) was run through the sign-off command's bench, coverage and mutant checks at both levels, with four jobs (``--only bench,coverage,mutants -j 4``). The revision sweeps refusals around a grant in every slice with three packet shapes, overflows every slice's grant queue, and adds a random round that fills the slices to their node and descriptor limits and one that drains them. As first applied it already passed at the top and caught the grant overflow flag of slice 7, one of the nine survivors of runs/09. We then added a sharper check for each survivor, derived from the specification and the interface, and ran both levels again. The design's assertions are now switched off at time zero and back on once the reset has reached the flops, so that the random or unknown state before it is not judged.

What changed
------------

The reference model now records the cycle in which a packet's last copy moves on, which the bench sees as ``enq_ready`` rising while the packet is held. A dequeue decides whether to take the head copy in the cycle that ends at its edge 7 (specification, Dequeue), four cycles before its descriptor is on the lane. The model judges every answer against the admission window of two slots after the last copy (specification, Late refusal). A copy taken inside the window fails the run, and so does an empty answer after it. Before, both answers were accepted for 16 cycles after the transfer. A sweep of ACCEPTED reads, timed so that the read's slot falls between the two copies of a packet whose second copy is refused, then checks the window where the read makes it one slot longer. This catches the lost match on the copy stage (survivor 95), which the model accepted before because the early copy carried a correct last-copy flag.

Descriptors now run out in every slice except the node slice, and each such slice refuses packets for want of a descriptor. A pool write outside a first copy (survivor 109) then overwrites descriptor 0 with the refused packet's fields, and the drain that follows shows it. In the node slice, 48 dequeues each return one node, which the next copy takes at once, so a free list that loses a returned node refuses that copy.

The admission run writes every queue profile of slice 1 twice, with complementary values, and reads eight of them back each time. Thresholds of precedence 0 refuse every copy with a length when the profile has odd parity, so one wrong profile bit turns a refusal into an acceptance or back (survivor 5). The run also sets headrooms of exactly 2^k bytes for k = 0 to 20, spread over the slices, where the second copy takes the occupancy to the edge. The other slices overflow their grant queue by one, two and three grants, not only by four.

The BIST fault run reads ``+mem_mask_fault`` as well as ``+mem_fault``, takes a name as a common part of several memory names, as the memory models do (``u_link`` for all four link banks), and starts BIST a second time. It checks that done, fail and the results are clear while the run is still in its first write pass, and that the same faults come back.

Results
-------

Top, revision as first applied::

    PASS  bench        15 of 15 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 926 s
    lines_percent=99.76 branches_percent=98.17 mutants_percent=90.0 control_mutants_percent=75.0

Top, with the new checks::

    PASS  bench        15 of 15 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 919 s
    rtl_simulation_s=5.66 lines_percent=99.76 branches_percent=98.17
    mutants_percent=93.33 control_mutants_percent=85.0

Slice, revision as first applied, which fell short of the slice's bar::

    FAIL  mutants      1 of 2 items passed, 550 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Slice, with the new checks::

    PASS  bench        14 of 14 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 675 s
    rtl_simulation_s=6.53 lines_percent=99.72 branches_percent=99.07
    mutants_percent=86.67 control_mutants_percent=75.0

=================================  =========  ==================  ================
bench                              top runs   top mutants (all)   top mutants
                                                                  (control)
=================================  =========  ==================  ================
landed (runs/09)                   11 pass    26 of 30            15 of 20
revision as first applied          11 pass    27 of 30            15 of 20
with the new checks                11 pass    28 of 30            17 of 20
=================================  =========  ==================  ================

=================================  ==================  ================
bench                              slice mutants       slice mutants
                                   (all)               (control)
=================================  ==================  ================
revision as first applied          22 of 30            15 of 20
with the new checks                26 of 30            15 of 20
=================================  ==================  ================

At the slice a mutant is placed in all eight slices at once. The new checks caught four of its survivors: a lost headroom bit (the 2^k headrooms), the grant-queue count limit (overflow by one to three grants), bit 1 of the profile read-back, and a node returned to group 10 of the free list that the group summary missed (the single-node returns).

The eleven runs take 5.7 s of simulation together against the 40 s limit. The admission run is the longest at about 36 us, most of it the 512 profile writes. Every run also passes in the four-state simulator.

Survivors
---------

At the top, one survivor is equivalent at the ports of ``qm_top`` and four need a memory fault that the runs do not give:

========  ==========================================  =====================================================
survivor  place                                       reason
========  ==========================================  =====================================================
7         ``u_slice1.u_compare_link2`` mismatch       only a fault in link bank 2 of slice 1 can show it
          reset inverted
9         ``u_slice4`` BIST_RESULT index 4 compared   only a fault in link bank 2 of slice 4 can show it
          as 0
100       ``u_slice5`` register-file read enable      only a queue-state fault in slice 5 can show it
          stuck at 0 under BIST
102       ``u_slice6.u_queue_counts.held_dropped``    equivalent: see below
          loaded on the dequeue edge
108       ``u_slice2.u_compare_qstate0`` sticky       only a fault in queue-state bank 0 of slice 2 can
          fail never set                              show it
========  ==========================================  =====================================================

Survivor 102 loads the dropped-count select one edge earlier, on the dequeue edge before the capture instead of the enqueue edge of the capture. The value it loads is the admission stage's, which changes only on enqueue edges, so in the dequeue cycle in which the read result is reported both hold the same value. The select differs only in the enqueue cycle before, when the slice's read data are not yet acknowledged, and the spine takes slice read data only with the slice's acknowledge.

At the slice, four survivors are equivalent and five need a memory fault:

========  ============================================  =================================================
survivor  place                                         reason
========  ============================================  =================================================
10        walk writes queue state in its second half    equivalent: see below
12        ``held_update``, ``held_report`` lose reset   equivalent: see below
21        queue-state bank 0 odd pattern always         only a masked-pass fault in queue-state bank 0
          matches                                       can show it
24        remaining-count read enable without a         equivalent: see below
          dequeue in the head stage
91        count memory sticky fail never set            only a count-memory fault can show it
92        link bank 3 fail not cleared by a start       only a link bank 3 fault and a second start can
                                                        show it
93        ``admit_kind`` loaded on the dequeue edge     equivalent: see below
104       pool bank 0 solid-background compare always   only a pool bank 0 fault can show it
          matches
105       queue-state bank 0 sticky fail never set      only a queue-state bank 0 fault can show it
========  ============================================  =================================================

Survivor 10 writes the 128 queue-state words with the same values in the last 128 cycles of the walk instead of the first. Nothing reads the queue state during the walk, and the walk ends in the same cycle.

Survivor 12 loses the reset of the two capture flags of the count memory. Both load the admission stage's flags, which the reset clears, on every enqueue edge. An even slice stays in the enqueue phase during reset and loads them every cycle. An odd slice stays in the dequeue phase and loads them on the first enqueue edge after the reset, and in the one cycle before it the walk, or BIST through the collar, owns the count memory while the register logic is idle from its own reset.

Survivor 24 reads the remaining-count memory in a dequeue cycle whose head stage holds no dequeue. The read data reach the capture register two edges later, in the dequeue cycle in which the entry stage holds that same empty slot and makes no update. Every enqueue update that uses the stored byte has its own read in the cycle between, and under BIST the collar passes BIST's reads instead.

Survivor 93 loads the admission kind on the dequeue edge, one cycle before the other admission fields. In every enqueue cycle it holds the same copy as the unmutated register. It differs only in dequeue cycles, where every use of it (queue-state, link and remaining-count writes, allocation, releases, counts and drop causes) is selected away by the phase or gated by it.

Two fault runs in place of the one BIST fault run catch every survivor above that needs a memory fault. Each was run by hand against the mutant build of each level, with every mutant off and with each of them on. A fault name of ``u_`` is common to all ten memory names, so the second run faults every memory of slice 1.

=====================================================================================  ==============================
run                                                                                    caught (passes unmutated)
=====================================================================================  ==============================
``+test=bist_fault +mem_fault=4,u_link,17,5 +mem_mask_fault=2,u_qstate0,9``            top 9 and 108, slice 21, 92
                                                                                       and 105
``+test=bist_fault +mem_fault=1,u_,40,3 +mem_mask_fault=5,u_qstate1,30``               top 7 and 100, slice 91, 92,
                                                                                       104 and 105
``+test=bist_fault +mem_fault=3,u_link2,17,5`` (the current run)                       none of these
=====================================================================================  ==============================

The figures above were made with the single fault run. The two runs have since replaced it in ``design.json`` and ``designs/qm_slice.json``, so the list has twelve, the most allowed. In the slice's whole sign-off run with them (record 21) only survivors 10, 12, 24 and 93 are left, the four argued equivalent above.

What failed or was not checked
------------------------------

No new check failed on the unmutated design. The strict admission window rests on the decision edge read from the specification's dequeue table. It held in all eleven runs, including the random run with 1,660 empty answers, but a later change of the dequeue pipeline's depth must change ``DECISION_TO_LANE`` in the model with it.

Gate-level runs were not part of these checks. They repeat every bench run on the netlists in the whole sign-off runs of record 21, where all 24 pass at the slice.
