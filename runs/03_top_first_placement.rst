First floorplan and placement of qm_top
=======================================

The top was synthesized with the eight slices as black boxes, floorplanned
from the slice abstract, given its power grid and placed at SS (0.63 V,
100 C) with ideal clocks. The slice views are the slice's first ones
(``build/slice/views``, written from its placed database without a clock
tree), so every slack below is an estimate.

Runs
----

Clean runs from the project's root, ``make -f flow/top/top.mk TARGET``:

============== ======== =====================================================
target         time     result
============== ======== =====================================================
synth-top      2.4 s    1,848 spine cells, 548 of them flops, beside 8 slices
floorplan-top  15.8 s   die 258.498 x 628.560 um, spine 36.018 um, channels 10.8 um
place-top      28.6 s   WNS 0, TNS 0, worst slack +128.6 ps (after the floorplan)
early-top      46.3 s   lock, placement, exceptions, constrained, sdc: PASS
============== ======== =====================================================

``signoff run signoff/qm_top.toml --early build/top/synth/qm_top.v`` passed
as well (38 s). The last early run in ``build/signoff/qm_top.early`` is the
one on the placed DEF::

    PASS  exceptions   3 of 3 items passed, 39 s
    PASS  constrained  26 of 26 items passed, 40 s
    PASS  sdc          30 of 30 items passed, 43 s
    figures: timed_endpoints=7191 exceptions=16 excepted_endpoints=776

Size
----

The spine synthesizes to 1,848 cells. After placement it holds 6,572 cells
(548 flops, 742 gates, 554 inverters, 33 ties, 4,695 buffers) besides
15,159 tap and end cells. Of the buffers, 920 are the pipe port buffers
beside the slices' outer edges, 526 the port buffers at the spine ends, and
the rest repeaters on the 550 um spine wires. This is near the plan's 5,000
and far below the requirements' 15,000.

The die follows the abstract: the slice is now 108 x 148.5 um, so the die
is 258.5 um wide, not the planned 220. Across it lie a 2.7 um strip of rows
for the pipe buffers, a slice, the 36 um spine, a slice and another strip.

Worst paths
-----------

========================================= ========= =======================================
interface                                 slack     worst end
========================================= ========= =======================================
register bus to slices                    128.6 ps  u_slice7/reg_addr[6]
pipe inputs to slices                     145.1 ps  u_slice0/enq_data[45]
capture register to slice grant queue     154.4 ps  u_slice7/gnt_valid[1]
slice read data to bus master             174.6 ps  u_reg_master.rdata_q[20]
slice output register to lane register    190.6 ps  u_lane3.valid_q
slices to pipe outputs                    260.3 ps  s6_enq_ready
grant pins to capture registers           383.1 ps  u_grant_steer.valid_q[3]
========================================= ========= =======================================

The grant to the top row runs through eight repeaters and arrives at
``u_slice7/gnt_valid[1]`` 573 ps after the clock edge, and the slice output
of row 3 reaches its lane register through eleven (942 ps).

Cause and fix
-------------

Before the slice views existed, a stand-in abstract of the planned outline
(92 x 150 um) was used, with arcs set so that each slice port used exactly
its budget. Four faults showed and were fixed in the scripts:

* The pipe port buffers landed in the channels or over the slices, up to
  100 um from their pins, because global placement saw the thin rows beside
  the slices as full. There were no rows there at first. We added the strips
  and put each buffer back beside its pin after global placement.
* In functional mode the test pins' budget of half a period left no time for
  the scan inputs to reach the row 0 slices from the north end. Scan data
  moves only in shift, so the func and bist constraints drop the paths
  through the scan pins, with their reason.
* The core reset pin reached the slices' ``rst_n`` through the scan-mode
  bypass of the reset tree. Synthesis builds that mux with a consensus term
  that case analysis cannot close, so the timer saw a 600 um path from the
  pin in functional mode. The func and bist constraints now cut it, with its
  reason.
* The register bus master drifted to the north end, so the read data of row
  0 missed. A region halfway up the spine holds it now, and regions hold the
  grant capture and lane registers at the south end and the clk_reg side of
  the register port at the north end.

=================================================== ============ ===========
change                                              before       after
=================================================== ============ ===========
strips of rows beside the slices (stand-in views)   -304.6 ps    -66.9 ps
scan pins not timed in func and bist                -66.9 ps     -46.8 ps
pipe buffers put back beside their pins             -43.5 ps     +11.4 ps
reset bypass cut (views from the slice database)     -441.6 ps    +122.1 ps
register master halfway up (stand-in views)         -57.4 ps     +9.1 ps
final, with the slice's own views                                +128.6 ps
=================================================== ============ ===========

The slack is the worst setup slack of the run. Between the second and third
rows the row halo beside the slices went from 1.08 to 0.54 um.

Open points
-----------

* Nothing was routed, and no clock tree was built, so hold, skew, insertion
  (R5) and congestion are unchecked. The slice views carry no clock tree
  latency yet.
* With the stand-in views, the pass-through release paths kept only 9 to
  11 ps. The 5% late derate on the slice's own arcs (about 28 ps) eats most
  of the top's 40 ps share, so the slice should keep that much of its
  enqueue and release budget in hand.
* One early run started while the slice views were being written and failed
  on 464 unconstrained endpoints. The same run passed on the finished views.
* The top's own four scan chains are not stitched, and the top has no
  equivalence check or power and drop analysis yet.
