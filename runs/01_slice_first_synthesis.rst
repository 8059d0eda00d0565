First synthesis of qm_slice and its outline
===========================================

We synthesized the first complete slice RTL (slow corner, LVT, RVT and SLVT cells) and placed it on the plan's outline of 92.88 x 150.12 um, four threads, before the slice RTL was first committed.

Synthesis gave 23,090 cells, 4,854 of them flops, and 3,102 um2 of cells against the plan's 2,900. SLVT was 2.8% of the cells.

The floorplan check failed twice on that outline::

    FAIL  utilization 60.3 % (8088 of 13423 um2), target 53 +- 5 %
    FAIL  u_counts.u_macro channels at most 12.0 um (east 2.18, north 12.07, south 0.00)

The plan sized the core from the synthesized cell area, but the cells grow after the floorplan: the scan swap (SDFH is 0.073 um2 larger than DFFHQN, 354 um2 over 4,854 flops), the port buffers (325 um2), the scan_en tree and timing repair took 3,102 um2 to about 3,780 um2 placed. The 126 um columns centred in a 150.12 um core also left 12.06 um to the north and south edges.

We widened the outline to 108.0 x 148.5 um (core 105.84 x 146.34 um). The height is the least that keeps the 137.2 um column with its halos and brings the shorter columns within 12 um of the edges. The width puts the placed cells and macros at 53% of the core. The logic region west of the macros is about 58 um wide instead of 45 to 50 um, and the top needs about 2 x 108 + 36 = 252 um instead of 220 um.

============================ ================== ================
figure                       planned outline    new outline
============================ ================== ================
die (um)                     92.88 x 150.12     108.0 x 148.5
utilization, placed          60.3 %             52.3 %
widest channel               12.07 um           11.27 um
WNS at SS, placed            +43.3 ps           +48.5 ps
============================ ================== ================

An earlier bring-up on a scratch design failed in detailed placement (DPL-0033), because the pin-access band in front of each macro column was a hard blockage and the end caps of the cut rows stood in it. The band is now a soft blockage: global placement keeps out, and taps and later hold buffers may stand there.

Not checked in this run: clock tree, hold, routing and IR drop.
