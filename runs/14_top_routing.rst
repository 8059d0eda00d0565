Routing the top: slice pins on their tracks
===========================================

The top routes its signals on M2 to M7, over the slices on M7 alone, with
the M8 and M9 grid above. Three faults stopped or spoiled the first routes.
All three came from the slices' position and the grid beside them, not from
congestion: global routing used 7% of the resources and ended with no
overflow each time.

Slice pins off their tracks
---------------------------

The first global route stopped before routing::

    [ERROR DRT-0073] No access point for u_slice7/bist_done (qm_slice). 1260 pins have none
    ... 1260 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

Every spine-edge pin of every slice (210 a slice, on M4) had no access
point. The slices stood on the cell rows, 1.08 um plus whole rows above the
die edge, and M4's tracks run every 0.048 um from 0.012 um, so each pin lay
half a pitch off its track. The outer-edge pins (M6, every 0.064 um from
0.016 um) were off their tracks too, but wide enough to be reached. The
outline now puts every slice on a multiple of 0.192 um, where both pitches
meet. The die is 258.498 x 628.830 um (was 628.560), the channels 10.86 um.

With M4 mended and the slices at multiples of 2.16 um (M4 and the rows, M6
still off), detailed routing ended with 926 violations, 912 of them shorts
on M6 at the outer edge of the west slices, where each pin wire overlapped
the slice's own obstruction to reach an off-track pin::

    Violations left: 912 Short on M6, 9 Short on M7, 5 Cut Spacing on V6.

Top straps at the outer edge
----------------------------

On the 0.192 um grid, 42 violations were left, all at x = 3.11 to 3.24 um,
between the west slices' outer edge and the top's M6 straps in the pin
strip::

    Violations left: 25 Short on M6, 10 Metal Spacing on M6, 7 Lef58EolKeepOut on M6.
      2 at ( 3.11 12.54 ) - ( 3.14 12.54 ): pins or wires hemmed in by obstructions or supply wires

The straps of one net ran to 3.136 um, 0.1 um from the slices' edge, and
the pin wires had no room to turn down to M5. The slices' macro grid now
has the rows' halo of 0.54 um on its side edges, which stops those straps
at 2.21 um on the west and 256.32 um on the east. Detailed routing then
closes in 15 to 20 s::

    [INFO DRT-0199]   Number of violations = 0.

=============================================== ========== ========== =========
step                                            overflow   DRT left   routed WNS
=============================================== ========== ========== =========
slices on the cell rows                         stopped    DRT-0073   not run
slices on 2.16 um (M4 on track)                 0          926        not run
slices on 0.192 um (M4 and M6 on track)         0          42         not run
and the grid's halo at the side edges           0          0          +13.4 ps
final build                                     0          0          +12.3 ps
=============================================== ========== ========== =========

Timing on the routes
--------------------

At global route the repair starts from -434 ps (``u_reg_master.rdata_q[11]``,
with the estimate of the routed wires) and ends at +2.8 ps setup and
+15.0 ps hold. After detailed routing and extraction the flow reads::

    Routed timing, slow corner: setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 39.0 ps, TNS 0.0 ps
    Routed timing, fast corner: setup WNS 310.2 ps, TNS 0.0 ps, hold WNS 11.2 ps, TNS 0.0 ps

The worst setup paths are the pass-through pipes into the slices
(``u_slice4/enq_data[53]``), whose 40 ps share at the top is spent mostly by
the 5% derate on the slice's own arcs.

Netlist names
-------------

Sign-off writes its netlist from the DEF, where a net with the name of a
port is that port. Two of our edits left such names on other nets: the
first port buffers moved the port to a new net and left its name on the old
one, and the flow's buffer removal had given the name ``scan_out[64]`` to
the constant net that also ties ``u_slice2/slice_id[2]``. The structure,
equivalence and RTL checks then failed on ``scan_out[64]`` and
``u_slice2/slice_id[2]``. Port buffers now keep the port on its net, and
the stitch renames a constant net that it takes a scan port off. The
clock buffers' nets had the names of their cells, which the netlist reader
refused; they now end in ``_net``.
