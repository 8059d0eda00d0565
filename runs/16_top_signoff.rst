Whole sign-off of the routed top
================================

``signoff run signoff/qm_top.toml --out build/signoff/qm_top_full -j 8``
on the build of ``make -f flow/top/top.mk gds-top`` with the trunk's
buffers fixed, the M7 straps every 5.4 um and each slice drawing 62.5 mW.
The slice views and GDS are those of 17:33.

Builds
------

Clean build in a separate folder, 4 threads, while other jobs shared the
machine; 141 s in all. It gives the same DEF as ``build/top``, byte for
byte.

============== ======== ==========================================================
target         time     result
============== ======== ==========================================================
synth-top      2.9 s    1,850 cells, 548 flops, beside 8 slices
floorplan-top  13.3 s   die 258.498 x 628.830 um, channels 10.86 um, 548 scan flops
place-top      25.1 s   4 chains of 137 flops, 2 lockup latches, 9 port buffers
cts-top        13.3 s   slice pins 290 ps, spine flops 431 to 451 ps (estimate, SS)
grt-top        25.5 s   no overflow (7.6% of resources), setup +16.0 ps, hold +15.1 ps
route-top      24.5 s   0 violations, no pipe buffer trimmed
final-top      15.7 s   setup +26.4 ps (SS), hold +11.9 ps (FF), extracted
gds-top        21.2 s   merged with the eight slice instances, no orphan cell
============== ======== ==========================================================

Result
------

::

    PASS  drc          3 of 3 items passed, 3782 s
            note: the deck ran on 328 of the die's 1638 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 785 s
    PASS  slack        54 of 54 items passed, 98 s
    PASS  clocks       24 of 24 items passed, 414 s
    OPEN  gatesim      0 of 22 items passed, 418 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN qm_top (not signed off): 27 passed; open: gatesim, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: lock, size, structure, design, equiv, rtl, bench,
coverage, mutants, crossings, placement, macros, grid, routing, lvs, power,
parasitics, corners, electrical, sdc, constrained, exceptions and goals.
The deck found no marker beyond the rules that stock blocks break
(358,923 of those). The static drop is 1.79% on VDD and 1.86% on VSS
(13.0 mV) at 503 mW, against the top's 2%. The clock reaches the top's own
registers at a mean of 430 ps with 22.5 ps of skew and 27 ps of slew.

Timing, from the run's report (ns):

======= ======= ======= ======= ======= ======= =======
mode    setup   hold    setup   hold    setup   hold
        SS      SS      TT      TT      FF      FF
======= ======= ======= ======= ======= ======= =======
func    +0.032  +0.039  +0.218  +0.022  +0.320  +0.010
bist    +0.032  +0.039  +0.218  +0.022  +0.320  +0.010
shift   +4.828  +0.039  +4.873  +0.022  +4.898  +0.010
======= ======= ======= ======= ======= ======= =======

Open rows
---------

``gatesim`` fails in the slices' RTL, which the top simulates for each
slice: an assertion of the node free list fires from a random start before
the reset reaches it. ``levels`` waits for a whole run of the slice that
passes on this GDS. ``record`` waits for the first row of
``runs/signoff.csv``, which a run with ``--record`` writes once the rest
passes. The rows in ``signoff/pending`` say the same.

Not checked
-----------

The drop is an estimate: sign-off counts each slice as 62.5 mW spread over
its supply pins, not its own grid. The drc deck ran on 328 of the die's
1,638 windows. Scan shift through the top's chains was not simulated here.
