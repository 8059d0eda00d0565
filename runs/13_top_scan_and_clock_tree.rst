Top scan chains and the clk_core trunk
======================================

The top now swaps its flops for scan flops after the floorplan, stitches
four chains after global placement and builds its own clk_core trunk ahead
of the tree builder. The slice views are those of the routed slice of
17:03 (``make views-slice`` of 17:04), whose slow view gives the slice
tree 128 to 166 ps (early) and 167 to 205 ps (late) over its input slew.

Scan
----

``netlist_edits.tcl`` swaps the 548 ``DFFHQNx1`` for ``SDFHx1`` after the
floorplan, and ``scan_stitch.tcl`` stitches them after global placement::

    Scan swap: 548 registers now SDFH
    Scan chain 64: 137 flops, last u_spine_regs.scratch_q\[18\]$_DFFE_PP_
    Scan chain 65: 137 flops, last u_reg_master.wdata_q\[26\]$_DFFE_PP_
    Scan chain 66: 137 flops, last u_reg_master.wdata_q\[30\]$_DFFE_PP_
    Scan chain 67: 137 flops, last u_reg_master.wdata_q\[17\]$_DFFE_PP_
    Scan chains: 548 flops in 4 chains, 2 lockup latches

Chain 64 holds the 90 clk_reg flops between two runs of clk_core flops at
the north end, with a ``DLLx1`` lockup latch at each change of domain. The
first version put the clk_reg flops first, so that ``scan_in[64]``, which
the constraints time against clk_core, fed a clk_reg flop. That made a
crossing path from the pin that missed its one-period bound by 34 ps in
the functional modes. Both ends of every chain are now clk_core flops near
the north end. Chains 65 to 67 take the rest of the clk_core flops in turn
from north to south, so that none of them ends at the south end, where the
first version left ``scan_out[67]`` 100 ps short of its budget.

Reset bypass
------------

Synthesis builds each row's ``rst_n`` mux as an OA222 whose third term,
``rst_core_n | reset flop``, is the consensus of the other two. Case
analysis on ``scan_mode`` cannot close it, so the timer saw a path from the
``rst_core_n`` pin to every slice in func and bist (-236 ps to
``u_slice0/rst_n`` at the floorplan). The old constraints cut it with a
false path. ``netlist_edits.tcl`` now rebuilds the four muxes as OA22
(same function, since the first pins of the two other terms are
complements), and the false path is gone from ``ports.sdc``. The scan pin
exceptions are narrowed to the slices' own scan pins.

Clock tree
----------

``clock_trunk.tcl`` builds seven levels of ``BUFx12f`` (LVT) from the
clk_core pin: three steps up the spine to the middle of the rows, a branch
to the middle of each half, a node per row and a buffer beside each slice
clock pin. Every slice pin has the same buffers and about the same wire.
The spine flops hang on one leaf net per row, behind a chain of
``BUFx2`` delay buffers from the row node, and the tree builder works only
below those four leaves and on clk_reg (``-clk_nets``). ``clock_repair.tcl``
then sets the number of stages and their threshold voltage until each
leaf's flops sit within 4 ps of the slice pins' mean arrival plus the slice
tree's insertion, rereads the constraints with the tree built and repairs.

::

    Leaf tuning 1, row 0: flops at 482.4 ps against 479.1, 5 stages of 22.9 ps, change +0
    Leaf tuning 1, row 1: flops at 467.1 ps against 479.1, 5 stages of 26.0 ps, change +0
    Leaf tuning 2, row 1: flops at 480.8 ps against 479.1, 5 stages of 28.3 ps, change +0
    Slice clock pins: 327.0 to 328.8 ps at 13.8 ps slew, slice tree 151.7 ps, slice flops about 478.7 to 480.5 ps
    Spine flops: 474.9 to 485.2 ps
    Tree timing: setup WNS 10.7 ps, TNS 0.0 ps (slow), hold WNS 15.0 ps (fast)

Routed and extracted, without derates, the arrivals are (ps):

========== =============== ================ ================= ==============
corner     slice pins      slice flops      spine flops       both levels
========== =============== ================ ================= ==============
SS         311 to 325      441 to 497       449 to 486        skew 56, max 497
TT         245 to 257      342 to 383       344 to 371        skew 41, max 383
FF         208 to 218      285 to 321       284 to 306        skew 37, max 321
========== =============== ================ ================= ==============

The slice flops are the pin arrival plus the slice view's early and late
clock tree paths, so most of the skew is the slice's own. The top row's
pins (``u_slice6``, ``u_slice7``) arrive with the others. clk_reg has 90
sinks under three leaf buffers, 73 to 89 ps.

================================================= ============ ============
change                                            before       after
================================================= ============ ============
delay stages BUFx2 RVT, then LVT with RVT swaps   469 to 484   475 to 485
chain 64 starts in clk_reg                        -33.9 ps     +2.1 ps (tree)
chains 65 to 67 by stripes (scan_out[67])         -100.5 ps    met
rst_core_n consensus path to u_slice0/rst_n       -236.4 ps    no path
================================================= ============ ============

Not checked here: shift of the chains in simulation, and the stage count of
the leaf chains on other slice views (the tuning runs again on each build).
