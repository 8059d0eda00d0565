Capture mode, stuck-at patterns and their coverage
==================================================

Release 1.3's layouts were given a scan capture mode at both levels and a stuck-at pattern set
for the whole block, written by the project's own pattern generator (``atpg/``) from the routed
netlists that the hand-off carries and checked by simulation of the routed top. The layouts,
the grade and every release 1.3 figure are unchanged. All runs are of the work build on one
15-core machine on 2026-12-22, beside other runs.

The procedure
-------------

The specification's section Scan test was written first and fixes what the patterns, the
constraints and the simulation assume. ``scan_mode`` is high and ``bist_mode`` low throughout,
shift runs all 68 chains at 100 MHz for 611 cycles with both clocks, and a capture pulses one
clock alone, ``clk_core`` or ``clk_reg``, with ``scan_en`` low. The tester must drive the two
clock pins apart in capture; the integration notes and the pin map say so. The memories are
black boxes whose read data are unknown in capture, since shift writes them on every edge.

Capture mode
------------

``constraints/slice/capture.sdc`` and ``constraints/top/capture.sdc`` hold the mode. At the
top the paths between the clocks keep ``set_max_delay -ignore_clock_latency`` of one period and
lose their hold check, because each capture pulses one clock, which the pattern simulation
asserts. The locked limits, which now name ``capture`` beside ``shift``, were copied first, and
the mode was added to both sign-off configurations in the same work. The sign-off command's
crossings check found 84 crossings in capture, all of them the register port's, taken by its
existing entries, so no entry needed the capture mode. The slice's configuration holds the
specification's 0.60 ns enqueue and release budget.

=====================  =========================  ==========================
capture mode           setup, SS                  hold, FF
=====================  =========================  ==========================
slice whole run        +6.41 ns                   +12.5 ps
top whole run          +4.84 ns                   +10.4 ps
flat timing            +4,835.4 ps                +11.4 ps
=====================  =========================  ==========================

``make signoff SIGNOFF_FLAGS=--record`` then ran both whole runs with the new mode (SIGNOFF PASS
qm_slice, 28 passed; SIGNOFF PASS qm_top, 29 passed), the project's checks and flat timing at
both periods, in 80 minutes, and wrote ``runs/signoff.csv``. Only the slice's timed endpoints
(31,872 to 42,386) and exceptions (8 to 11) changed, since they count the new mode.

The inversion table
-------------------

The chain tracer now writes each chain's flops in shift order with the inversion between the
scan-in pin and the stored bit and between the stored bit and the scan-out pin. Its first
version took the cells of a slice after the slice's own inversion, so on the 16 chains whose
slice part inverts every cell was one inversion off. The scan flush, which checks each chain's
total inversion, could not see it. The generator's own shift of every cell and the pattern
simulation's check of every loaded bit both found it, and the tracer was mended (review T6).
Each slice's chain 0 and the four top chains invert between their pins and the other 56 do
not; the integration notes had said that every chain inverts (review T8).

The generator
-------------

The generator reads the kit's Liberty files as the build does and models each of the 232 cell
types in the two routed netlists from their functions; a cell without a model stops the run.
It flattens the top with its eight slices: 217,061 cells, 39,604 flops on 68 chains, 16 clock
gates, 2 lockup latches and 80 memories. Faults are stuck-at-0 and stuck-at-1 on every cell pin
and port: 1,912,630 in the full list and 1,431,659 collapsed. The chain test is fault simulated
from unknown bits, random patterns are fault simulated 64 at a time, and every remaining fault
goes to a SAT solver on its cone, under the procedure and, where that proves no test, under a
relaxed model (memory pins free, held pins free) that tells AU from UD. Tests are packed into
patterns and dropped in reverse order where they add nothing.

The run at seed 1 and 8 threads took 19 minutes (1,148 s, beside the release build; an
earlier run on a lighter machine took 13 minutes), and a clean checkout gave byte-identical
patterns and fault lists (runs/32). Earlier runs at 3, 5, 6 and 8 threads gave byte-identical
output but for the header line that names the thread count.

Coverage
--------

Of the final run (``build/atpg/run/coverage.rpt``), full list first::

    list          faults       DT       PT  UD-tied UD-unused UD-blocked UD-redundant      AU   ND    TC%    FC%
    full         1912630  1566061    84426     3614     12304        113        86584  159019  509  88.85  81.88
    collapsed    1431659  1126052    81786     3610      8286         91        86114  125321  399  87.51  78.65

The procedure's ceiling, with every AU fault lost, is 91.21% of the full list. UD-redundant
faults are mostly cells with two pins on one net, such as an AO32 with A2 and A3 joined; each is
proved by the solver. The AU faults are the loss that the memories and the held pins bring (specification, section Scan test):

=========================================  =========  ==========================================
AU faults                                  count      why
=========================================  =========  ==========================================
scan enable pin of every scan flop, sa0    39,618     takes effect only in shift
every other AU fault                       119,401    logic that only feeds memory inputs, the
                                                      collars' BIST side, and what ``scan_mode``
                                                      holds (clock gate enables, reset bypass)
=========================================  =========  ==========================================

By module, the memory wrappers (u_qstate0/1, u_remain, u_counts, u_pool0/1, u_link0 to 3) and
the BIST engine hold 121,884 AU faults, their own flops' scan enables included; their test
coverage is 19% to 47%, and 88% for the BIST engine.

PT faults (84,426) are mostly clock lines (79,240 on the flops' clock pins): a stuck clock leaves its flops with an unknown bit,
which a four-state simulation cannot name, although on a die the chain test then sees a
constant against its 0011 stream. They count half. By level, each slice has 88.73% test
coverage and the spine 95.60%. With the functional ports held and unobserved (``faultsim
--hold-functional``, the same patterns), test coverage is 85.21%, 85.56% a slice and 67.05% for
the spine, whose logic is mostly port logic.

3,202 capture patterns and the chain test take 1,960,235 shift and capture cycles, 19.60 ms at
100 MHz.

The target of 98% is missed by 9.15 points. Nothing was tried to cure it in this release: the
loss is in logic that only the memories observe, and each known cure is a change
of the procedure and of the generator (patterns that write a memory word and read it back in
later capture cycles, with the memories modelled, about 6.4 points at most; the BIST run fault
simulated for the collars' BIST side and the BIST engine) or of the RTL (the clock gates' test
enable from ``scan_en``, a few hundred faults). The chain test's credit for scan enable and
clock faults would take test coverage from 88.85% towards the 91.21% ceiling if it were fault
simulated sequentially.

Checks of the patterns
----------------------

``make pattern-checks`` on the final patterns:

* ``pattern-sim``: all 3,203 patterns loaded, captured and unloaded on the routed netlist with
  memories that start unknown and write unknown data on an unknown enable or address: PASS,
  115,478,938 bits compared and 13,008,896 masked, in 93 s on 6 runs of 2 threads. The capture
  rule held on every pattern.
* ``pattern-sim-damaged``: an X strobe of a memory-fed flop made H (``u_slice0/u_link3/
  rdata_q[14]``) failed as an X compare, an expected bit inverted failed as a mismatch, and a
  ``capture_clk_core`` that also pulses ``clk_reg`` failed the capture rule. Each is caught.
* ``pattern-agree``: 24 DT faults over the eight slices and the spine (four from the chain
  test), 12 from UD, AU and ND, and 4 PT, each planted in a netlist copy, a slice fault in a
  renamed copy of the slice module for its own instance. Before the last mend two PT faults
  disagreed (below); the release run's result is in runs/32.

``make atpg-tests`` in CI runs the generator on three small netlists of the kit's cells, each
with a known answer, and each also on a bad input: all six checks pass and all four bad inputs
are caught.

Failures on the way
-------------------

* The tracer's inversion table was one inversion off on 16 chains (above).
* The first whole run left 380,000 collapsed faults untargeted behind a cap on SAT calls; every
  fault is now targeted (472,951 calls in the final run, 429 aborted).
* A stale SAT literal called 66 detected faults redundant in an early run. Each run now
  simulates every UD-redundant and UD-blocked fault against its patterns (none detected).
* The known-answer test of a redundant fault crashed the generator, on a netlist with no clock.
* The agreement runs found five DT faults credited to the chain test on a fault-free start (a
  scan enable stuck at 0 behind an enable-hold, stuck clock lines, and a stuck scan input named
  at a strobe that expected the stuck value). After the first mend (test coverage 92.12%), two
  PT faults of the chain test, a scan enable buffer and a scan enable pin stuck at 0, showed a
  known value at the named strobe. The chain test now gives no credit where a pulsed flop takes
  its functional input, and a stuck clock line gives an unknown capture too; test coverage
  went from 93.29% to 90.04% and then to 88.85% with these mends.
* The first pattern sets had 3,717 and 3,289 capture patterns, over 20 ms of test time; larger
  SAT batches and dropping passes bring it to 3,202.

DRC draws of the top
--------------------

``signoff run signoff/qm_top.toml --only drc --seed N`` with seeds 2, 3 and 4, each with its own
``--out``, and the whole run checked 833 of the top's 1,638 windows, every draw without a
violation (``scripts/drc_windows.py``). Each draw took 1.5 to 2.5 hours at 2 to 5 jobs beside
the other runs, so the 1,150 windows aimed at were not reached; a fifth draw was stopped to
keep the release build on time. The draws favour busy windows: the spine's four columns of
windows are almost all checked, and the unchecked windows lie mostly over the slices' memory
columns and the slices' logic away from the spine.

Not checked
-----------

* No cure of the coverage was tried (above).
* The agreement runs check the detecting pattern named by the generator, not that it is the
  first; the undetected faults drawn are simulated on 128 patterns, not all.
* The chain test's credit is pessimistic: a fault whose four-state value cannot be named gets PT
  or none, although on a die the chain test finds it.
* The capture rule is watched at the pins and on 225 flops (every ``clk_reg`` flop and each
  chain's first and last), not on every flop. The damaged copy with a memory-fed bit unmasked
  picks among flops whose D pin is wired straight to a memory's read data.
* The generator takes ``scan_in`` as unknown in capture, although a tester holds its last shift
  value, and models the clock gate by its Liberty kind (clock and enable or test enable), not by
  reading its state table. A fault cone of more than 3,000 gates keeps only the paths to its 24
  nearest observation points, and an untestable answer there leaves the fault ND. UD-blocked is
  a label given after both SAT models fail and ignores reconvergence. The dropping passes keep
  every DT detection, not every PT one.
