The credit stop from registers, and a new layout of the top
===========================================================

Release 1.5 stopped ``gnt_credit`` at a core reset through one gate from the ``rst_core_n``
pin. That path from port to port could not meet the half period that the sign-off limits give
the pin beside ``gnt_credit``'s 660 ps, so the top's whole run ended SIGNOFF OPEN. The credit
rule now lets ``gnt_credit`` pulse in the cycle in which the pin falls, and the stop is taken
from the reset synchronizer's two flops alone. The top was laid out again from the new RTL with
the slice's layout unchanged, and both whole runs were made. All runs are of the work build on
one 15-core machine on 2026-12-23 (times UTC); the figures name the commit whose files made
them.

The change
----------

RTL (commit 8b25445). ``qm_reset_sync`` gains an output ``rst_seen_n``, the AND of its two
flops, which is low from the first edge that samples the pin low until both flops hold it high
again, in every mode. ``qm_reset_tree`` drives ``credit_enable`` from it, in place of the pin
ANDed with the synchronizer's output, and ``qm_grant_steer`` gates ``gnt_credit`` with it as
before. For a reset sampled low at edges F+1 and F+2, ``credit_enable`` is low in cycles F+1 to
F+3 and the retimed reset holds the spine's credit register from cycle F+4, so the stop is
continuous; only cycle F, the cycle of the fall, may now carry a credit. The register port's
synchronizer leaves the new output open. ``rst_core_n`` keeps the half period in
``constraints/top/ports.sdc``, and ``signoff/pending`` is empty again.

Bench (commit 8b25445). The bench's scheduler zeroes its credits at the first edge at which the
pin is low, after the grants of the cycle of the fall were driven, and does not count a pulse
sampled at that edge. From the next cycle until the walk's four credits any pulse fails the
run, and after each walk the scheduler still spends four grants a slice in one cycle. With the
stop gated by the synchronizer's output alone (``credit_enable = core_rst_sync_n``, a
throwaway copy of the tree, not kept), ``signoff run signoff/qm_top.toml --only design,bench``
fails ``+test=core_reset``::

    ERROR at 1464.037 ns: cycle 1286: slice 0 returned a credit after rst_core_n fell in cycle 1285

and on the mended RTL all 16 bench runs pass with the figures unchanged (439, 439, 325 and a
latency of 11 cycles). Release 1.5's RTL was not run on the new bench.

Slice synthesis (commit f74fb0e). The slice's synthesis read every common RTL file, so the
synchronizer's change would have made it stale. It now reads only the package and the clock
gate, as the slice's design file lists them. A synthesis of the slice with the new list in a
scratch folder gave a netlist equal byte for byte to the work build's.

The layouts
-----------

``make gds-top`` took the top from synthesis to its GDS in 71 s at the pinned four threads.
Synthesis gave 1,851 cells (1,852 before). The flow's own reports: setup +57.4 ps after the
tree, +54.9 ps at global route with no gcell edge over capacity, and routed +60.7 ps at SS,
hold +9.9 ps at FF. The slice's layout and views are release 1.5's; ``make -n gds-slice
views-slice`` has nothing to do.

Whole runs
----------

* ``make signoff-top SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit 8b25445: SIGNOFF FAIL on
  levels alone, 28 passed, in 27 minutes. Levels failed because the slice's whole run predated
  the change to the top's RTL and the bench, which the slice's run reads. The sdc check passed
  39 of 39 items, with ``input_delay/func`` and ``input_delay/bist`` among them. Setup +59.7 ps
  at SS (``s5_enq_data[47]`` into slice 5), the path from the synchronizer's first flop to
  ``gnt_credit[7]`` +185.0 ps, hold +5.9 ps at FF (``gnt3_queue[0]`` into the spine's grant
  register), capture setup +4.83 ns, 522.23 mW at the workload at TT, static drop 1.84% VDD and
  1.93% VSS, mutants 100% and 95% with survivor 104 as before, and the deck on 328 of 1,638
  windows with no violation.
* ``make signoff-slice SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit 21441dd: SIGNOFF PASS,
  28 passed, in 14 minutes, with every figure as in record 33 (setup +63.1 ps, hold +12.2 ps,
  64.78 mW, drop 0.54% and 0.52%) and the same four surviving mutants, 10, 12, 25 and 93.
* The records of both runs are commit b6c4303. The top's whole run was not made again in the
  work build; the release build of record 36 makes it after the slice's.

Across both levels
------------------

On the layouts of commit 8b25445, with the slice's extraction from its release 1.5 run (the
same layout):

* Flat timing at 1.1377 ns: setup +58.8 ps at SS, inside slice 6 in the node free list's search;
  hold +3.2 ps at FF, from ``gnt3_queue[0]`` into ``u_grant_steer.queue_q[24]``; the credit
  stop's path +136.1 ps. At 1.2047 ns setup +125.8 ps. Lockup latch paths in shift: setup
  +2,456.2 ps, hold +35.5 ps. Capture: setup +4,811.4 ps, hold +3.2 ps.
* Clock report: ``clk_core`` insertion 426.5 to 463.4 ps at SS over every flop and SRAM pin of
  both levels, 495.9 ps latest late arrival, 36.9 ps of skew.
* Area report: 218,634 logic cells in the block (26,589 a slice, 5,922 top), 195,507
  synthesized, SLVT 3.04% of the block (3.33% at the top), spare cells 1.18% of the logic cell
  area (1.40% at the top), top cell area 656.7 um2.
* Patterns (``make patterns``, 12 minutes): a chain test and 3,227 captures, 1,975,535 test
  cycles (19.76 ms at 100 MHz), test coverage 88.90% of 1,920,820 faults (87.53% collapsed),
  fault coverage 82.03%, each slice 88.77% and the spine 95.75%, 85.32% with the test pins
  only; the procedure's ceiling stays 91.26%.
* ``make pattern-checks``: the simulation of all 3,228 patterns on the routed top (116,508,533
  bits compared, 13,111,296 masked), its damaged files and the agreement runs pass. The
  agreement runs plant faults sampled from the new fault list, and this sample's two ND faults
  are ordinary logic faults; the generator still does not model a scan enable fault in shift
  (record 33), so that miss stands, unseen by this sample.

The top's hold slack fell from +9.5 ps to +5.9 ps in its whole run and from +10.6 ps to
+3.2 ps in flat timing, both on a grant input's path into the spine's grant register. Both
are within the limits (at least 0); the cause in the new layout was not looked into. The
project's netlist checks and the hand-off ran in the release build (record 36).
