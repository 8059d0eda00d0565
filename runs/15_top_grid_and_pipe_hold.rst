Top grid density and the pipes' hold window
===========================================

Two changes after the first complete top: a denser M8 and M9 mesh for the
static drop, and slower port buffers on a few pipe inputs for hold.

Static drop
-----------

Sign-off's drop check needs the workload's activity, and the workload fails
in the slices (``slice 1 enq_ready stayed high after a transfer`` at
460.5 ns), so ``power`` and ``ir`` end in an error at the top. We judged the
grid with the flow's own drop analysis instead: the routed top with its
parasitics at TT, the spine at an input activity of 0.2 (4.9 mW), each slice
as one load of 40 or 50 mW, and the bumps of ``signoff/qm_top.toml`` as
sources. A slice's logic gives about 22 mW at that activity on its own
routed database, and its ten memories 25 mW by the specification's 2.5 mW
each, so 50 mW is the realistic figure.

============================================== ========== ========== ==========
grid above M7                                   per slice  VDD drop   VSS drop
============================================== ========== ========== ==========
M8, M9 1.6 um straps, each net every 21.6 um    40 mW      1.97 %     2.33 %
M8, M9 2.0 um straps, each net every 10.8 um    50 mW      1.38 %     1.64 %
============================================== ========== ========== ==========

The kit's deck allows 2 um at most on M8 and M9, so the mesh is now as wide
as that and twice as dense. The bumps are 16 um pads, each rail's every
43.2 um across and 50.4 um up, each feeding its M9 strap at three points.
The flow's layer values for M8 and M9 are the extraction rules', higher than
the 0.4 ohm a square that sign-off takes for M9, so these figures should be
on the safe side. They are estimates: the slices' load is taken as uniform
over their M6 straps, and a slice's own drop (its 1% share) comes on top.

Pipe hold
---------

The first complete sign-off run on the new grid failed hold by 0.8 ps::

    fail hold/func/FF: -0.000797 ns (at least 0), s7_enq_data[44] to u_slice7/enq_data[44]; 6 of 2391 endpoints miss, by 0.003831 ns in all

A pipe input passes the top through one port buffer. Its setup budget
(540 ps outside, 580 ps in the slice) leaves the top about 40 ps, and the
slice's hold time on ``enq_data[44]`` (50.6 ps past its clock pin at FF)
leaves about as little on the other side, so setup and hold both lie within
15 ps. Repair at global route could not add delay, because the estimate
there put the worst setup at +0.7 ps, against +12.8 ps once routed and extracted.

``hold_trim.tcl`` now runs after detailed routing on extracted parasitics.
A pipe port buffer whose path has under 8 ps of hold at the fast corner and
over 12 ps of setup at the slow one goes from LVT to RVT of the same size,
which has the same layout, so nothing is routed again::

    Hold trim: 7 pipe port buffers now RVT
    Routed timing, slow corner: setup WNS 12.8 ps, TNS 0.0 ps, hold WNS 39.1 ps, TNS 0.0 ps
    Routed timing, fast corner: setup WNS 306.2 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps

======================================== ============ ============
sign-off slack                           before trim  after trim
======================================== ============ ============
setup (func, SS)                         +13.2 ps     +13.2 ps
hold (func, FF)                          -0.8 ps      +1.3 ps
======================================== ============ ============

The pipes keep only a few ps either way. Moving the spine flops later would
trade setup for hold on every pipe input, since the port budgets count from
their mean arrival; we left them on the slices' insertion as the plan asks.
