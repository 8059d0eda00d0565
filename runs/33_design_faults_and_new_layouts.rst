Three design faults mended, CI checks restored, and new layouts of both levels
==============================================================================

Three faults of release 1.4's RTL broke the interface or the requirements on legal input: the
credits that came after a core reset's fall, the packet rate under back-to-back count reads,
and BIST of the upper descriptor banks above 512 descriptors. Each was mended in the RTL with a
test that fails on release 1.4's RTL, both levels were laid out again from the new RTL with
release 1.4's outlines, macro placement, pins, power grid and flow settings, and both whole
runs were made. CI now runs the slice's mutant and coverage checks and holds the slice to the
utilization ceiling. All runs are of the work build on one 15-core machine on 2026-12-23 (times
UTC), from commit 9fc2a87 onwards; the figures below name the commit whose files made them.

The faults and their tests
--------------------------

Credits after a core reset (commit 685514c). The core reset is synchronized on assertion as
well as release and then retimed in the spine, so the spine's credit register and the slices'
dequeue pipelines ran on until the fourth ``clk_core`` edge after the pin fell: a scheduler
that took its count to zero in the cycle of the fall got up to three more credits a slice,
and after a two-edge reset those came after the pin had risen. ``gnt_credit`` is now held low
by the pin and by the synchronizer's output (``credit_enable`` of ``qm_reset_tree``, gated in
``qm_grant_steer``), so no credit comes from the cycle of the fall until each slice's walk
returns its four. The bench no longer ignores credits after the fall and adds eight core
resets of two to five edges at full grant rate, half counted from the fall and half from the
rise, each followed by four grants in one cycle once the walk has ended. On release 1.4's RTL
(commit 1bab5d6) with the new bench, built by the simulator and run at 1.1377 ns, ``+test=core_reset``
fails at once::

    ERROR at 1462.899 ns: cycle 1285: slice 1 returned a credit after rst_core_n fell in cycle 1285

and reaches the bench's limit of 100 errors; on the new RTL it passes.

Count reads and the packet rate (commit 685514c). A read of ACCEPTED or DROPPED took the next
enqueue slot whatever the input register held. It now takes a slot that the input register
leaves empty, or the slot after it has waited 23, so reads use at most one slot in 24. The
bench's rate run offers one slice 64-byte packets without a break, one in three with two
groups, at 1.2047 ns, with back-to-back reads of that slice's counts, and needs 298 packets
per us. With the bench of commit 6f5c288::

    release 1.4's RTL  count reads: slice 3 took 1792 packets in 5000 cycles of 1.2047 ns (297.5 per us) with 112 count reads
    new RTL            count reads: slice 3 took 1834 packets in 5000 cycles of 1.2047 ns (304.5 per us) with 56 count reads

Commit 685514c's message gives 297.3 for release 1.4's RTL, from the first form of the run.

BIST above 512 descriptors (commit 7d0979f). The slice's upper pool banks and second
remaining-copy bank had their BIST inputs tied off. They now take the BIST commands of pool
bank 0 and of the first remaining-copy bank, and ``qm_bist`` compares them as memories 10 to
12 (BIST_RESULT, BIST_STATUS and ``bist_fail``). ``make bist-unit`` adds a slice built with
1,024 descriptors, started and read through its register port, with a clean run and a fault
in each added memory (and a mask fault in the second remaining-copy bank); the fault runs
fail on release 1.4's RTL and pass now::

    PASS slice 1024 +mem_fault=0,u_pool2,77,9
    PASS slice 1024 +mem_fault=0,u_pool3,200,63
    PASS slice 1024 +mem_fault=0,u_remain1,40,3
    PASS slice 1024 +mem_mask_fault=0,u_remain1,12
    PASS slice 1024 +mem_fault=0,u_link3,5,30

When a freed descriptor serves a new packet
-------------------------------------------

For the interface's sentence on a freed descriptor or link node, a slice was simulated alone
on throwaway copies of the bench, not kept, in both slot phases. A descriptor freed by a
dequeue went to a packet transferred from two cycles before that dequeue's descriptor was on
its lane, a link node from four cycles before, and a descriptor freed by a refusal to a packet
transferred in the release cycle. The interface therefore says that whether a packet
transferred in the five cycles before gets it is free (commit e955425).

rst_core_n's budget
-------------------

The credit stop makes a path from ``rst_core_n`` through one gate to ``gnt_credit``, from port
to port in one cycle. With the pin's budget at 300 ps the flow's routed top missed it by
37.4 ps at SS, since a path from port to port also loses the 62 ps between the early and late
clock arrival at the reference register; at 240 ps the routed top meets it (commit 72d5b95).
The sign-off command's limits ask at least half a period (568.85 ps) of every input that no
other entry names, and ``gnt_credit``'s own budget is 660 ps, so the two together exceed the
period at 1.1377 ns and at 1.2047 ns, and no layout can meet the path within them. An
experiment on the routed top in the timer (not kept) confirmed that a ``set_max_delay`` on the
path still counts both port delays. The 240 ps budget therefore stands in the constraints, and
the sdc check's two items on it, in func and bist, are listed as pending (commit 4f3189b).

CI checks
---------

``make rtl-slice``, which CI runs, now runs the slice's mutant and coverage checks beside lock,
design and bench (commit dec12bc). The floorplan check judges utilization without tap and
filler cells against 53.4%, where it passed anything within 5 points of 53%: on the placed
slice in CI (52.44%) and, as ``make check-floorplan-routed`` in ``make signoff``, on the routed
slice (53.17%, this run). ``make check-floorplan-damaged``, in CI, gives it a placed slice with
every scan flop at the largest drive (55.2%) and must see it fail.

The layouts
-----------

``make gds-slice views-slice THREADS=8`` took 2 minutes 27 s and ``make final-top gds-top
THREADS=8`` 1 minute 27 s. The flow's own final report: slice setup +47.3 ps, top setup
+7.4 ps at SS (the path from ``rst_core_n`` to ``gnt_credit``) and hold +13.0 ps at FF.

The whole runs (commit 6f5c288's bench, then 4f3189b's record):

* ``make signoff-slice SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 28 passed, in 14
  minutes. Setup +63.1 ps at SS (``reg_addr[2]`` to the register read data), hold +12.2 ps,
  64.78 mW at the workload at TT, static drop 0.54% VDD and 0.52% VSS, outline 16,038 um2.
  Mutants: survivors 10, 12, 25 and 93, the same four as before.
* ``make signoff-top SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: SIGNOFF FAIL on sdc alone (the two
  rst_core_n items), 28 passed, in 30 minutes; with the pending rows, ``--only sdc`` ends OPEN
  on them. Setup +65.1 ps at SS (``s7_enq_data[47]`` into slice 7), the path from
  ``rst_core_n`` to ``gnt_credit`` +70.8 ps, hold +9.5 ps at FF, 522.21 mW, static drop 1.84%
  VDD and 1.93% VSS, mutants 100% and 95% with one survivor (104, the same mutation as runs/17's
  102, argued equivalent there).
* Flat timing across both levels at 1.1377 ns: setup +6.9 ps at SS (the same rst_core_n path),
  hold +10.6 ps at FF; at 1.2047 ns setup +73.9 ps. Lockup latch paths in shift: setup
  +2,458.8 ps, hold +35.3 ps. Clock report: insertion 427.7 to 467.6 ps at SS over every flop
  and SRAM pin (500.3 ps latest late arrival), skew 39.9 ps. Every damaged case was refused.
* Area report: 218,650 logic cells in the block (26,589 a slice, 5,938 top), 3.18% SLVT,
  spare cells 1.18% of the logic cell area; slice 53.2% cells and macros over the core
  without tap cells, 53.9% with them.
* ``make hold-loss-slice``: the near chain links lose up to 6.38 ps, which with flat timing's
  6 ps stays under the 16 ps target, and the least link keeps 13.94 ps once extracted.
* Netlist checks of the routed levels: collar check, scan flush of the 68 chains, four-state
  reset run and BIST fault runs pass, and each damaged copy is refused.
* Patterns (``make patterns``, 13 minutes beside the whole runs): a chain test and 3,190
  captures, 1,952,891 test cycles, test coverage 88.90% of 1,920,890 faults, 85.29% with the
  test pins only. ``make pattern-checks``: the pattern simulation and its damaged files pass;
  the agreement runs fail on one of 40 planted faults (below).

Failures on the way
-------------------

* The first whole run of the slice, at commit 9fc2a87, failed power and ir: the workload run
  also held the count-read rate run at 1.2047 ns, so its activity ran ``clk_core`` at 1.1601 ns on average, and the power check refuses a workload at
  another period than the mode's. The rate run moved to the same-queue run (commit 6f5c288).
* The top's RTL checks (``make rtl-top``) kept mutant 95 (``u_slice4``: the dequeue's admission match on the
  copy stage lost). Reads now wait for an empty slot, so the bench's read between the copies of
  a packet no longer fell between them. A run in which 27 to 32 packets with empty bitmaps hold
  the input register while a read waits its 23 slots puts the read's slot between the two
  copies in every slice (with 29 or 30 of them), and catches the mutant (commit 6f5c288). Hand
  mutations of the RTL, built by the simulator: dropping the copy stage's match fails
  ``+test=multicast`` in every slice and in slice 4 alone; dropping the input register's match
  (``packet_valid && packet_started``) passes every run. That match is argued redundant: in a
  dequeue cycle in which the input register holds a started packet, the copy stage holds that
  packet's latest copy, or a count read with that copy in the settled stage, and two reads
  never take consecutive slots, since a read needs a new register access. No tool proved it.
* Flat timing refused every session: the new synthesis left five unused full-adder carries with
  new names (commit 408fd67).
* Two makes started together stopped one on the other's staged source-date record (commit
  b1123d2).
* The agreement runs of ``make pattern-checks`` fail: planted fault f31, ``u_slice4/load_slew6339
  A`` stuck at 0, a buffer of the slice's scan enable tree, is ND in the generator's fault list,
  and the simulation of the routed top detects it in the chain test (``scan_out[36]`` at its
  first strobe). The generator does not model a scan enable fault in shift, so it leaves such a
  fault undetected; the scan enable pins stuck at 0, counted ATPG untestable, are the same case.
  The coverage it reports is therefore low by those faults, never high. This is listed as a
  miss; the generator was not changed.

Not done
--------

* Release 1.3's target of 150 slice DRC windows was met on the old slice. On the new slice
  further draws ran beside the release build (record 34), which reached 111 windows.
* The rst_core_n budget conflict is for the specification's owner to settle; nothing here
  changes a limit.
