Spare cells in the base and release 1.2's change as a metal-only ECO
====================================================================

Both levels were rebuilt with spare cells in their base layers, signed off, and then the slice
took release 1.2's change (GRANT_OVERFLOW write-one-to-clear and CONTROL's refuse-all bit) as
a metal-only ECO on those spares, and both ECO'd levels were signed off against the base. All
runs are of the work build, on one 15-core machine, on 2026-12-21.

Spare cells
-----------

``flow/spare_cells.tcl`` places the islands after global placement, from the slice's scan
stitch hook (``flow/slice/spares.tcl``) and the top's (``flow/top/spares.tcl``). Detailed
placement legalizes them with the other cells. The specification (section Spare cells) derives
the mix, count and spacing. The placement logs::

    Spare grid: x 1.08 to 59.40 um, y 1.08 to 147.42 um, pitch 14.58 by 14.63 um
    Spare cells: 40 islands, 400 cells, 46.1 um2
    Scan chain 0: 610 flops in 1 clock gate groups
    Spare column: x 129.25 um, y 1.08 to 627.75 um, pitch 78.33 um
    Spare cells: 8 islands, 80 cells, 9.2 um2
    Scan chains: 556 flops in 4 chains, 2 lockup latches

The area report on the routed base (``make area-report``)::

    spare cells              400          46.1 um2   1.18 % of the logic cell area
    cells and macros over the core, spare cells aside  52.6 %
    spare cells               80           9.2 um2   1.33 % of the logic cell area
    spare cells, block 378.0 um2, 1.19 % of 31828.2 um2 of logic cells
    logic cells, block 214420, release target at most 220000: met

Every kind stands in every island with the master it was given, so no repair removed or
resized a spare. The floorplan check passes with 4,880 scan flops on 8 chains of 610.

.. image:: ../doc/images/slice_spares.png
   :width: 300
   :alt: the ECO'd slice in its own orientation: SRAM columns on the east, logic cells in grey, 40 spare islands on a 4 by 10 grid over the logic, the 36 spares that the ECO wired in red in the upper middle

The picture is drawn by ``make picture-spares`` from the ECO'd slice's DEF
(``doc/images/slice_spares.png`` is a copy).

The base against release 1.1
----------------------------

==============================  =====================  =====================
figure                          release 1.1 (run 26)   base of release 1.2
==============================  =====================  =====================
slice logic cells               25,936                 26,023 (400 spares)
top logic cells                 6,109                  6,236 (80 spares)
block logic cells               213,597                214,420 (3,280 spares)
slice setup slack, SS           +54.7 ps               +84.8 ps
slice hold slack, FF            +13.0 ps               +11.0 ps
slice power, TT                 62.56 mW               62.64 mW
slice static drop, VDD and VSS  0.60% and 0.56%        0.51% and 0.57%
SLVT share of the block         0.99%                  2.54%
hold buffers on scan inputs     116 a slice            90 a slice
==============================  =====================  =====================

Both whole runs ended SIGNOFF PASS (slice 28 passed, top 29 passed), recorded with
``--record``. The slice's first run failed only ``record``, since its setup slack (84.8 ps)
differed from the recorded 54.7 ps by more than the tolerance. The layout of both levels came
out of the same scripts as release 1.1 but for the spares, and its repair took a different
course: more slack, fewer scan hold buffers and more SLVT cells. The worst setup path of the
base slice runs from ``enq_data[78]`` to ``u_enqueue.enq_ready``; the worst hold path is the grant
queue's into the admission tables' profile table (+11.0 ps).

The change list
---------------

``eco/slice_changes.txt`` gives the change as 35 gates and one flop, in the kinds of the
islands, on nets of the base layout. The registers of the patched RTL match it one for one:
the write strobe is the state WRITE_SETTLE (2) decoded from the state register, the CONTROL
address from the address decode that the read mux already has, and each register's next state
is built on its existing next-state gate. ``scripts/eco_nets.py`` found those nets by
simulating the netlist against each wanted function. The ECO script took these spares (from
``build/eco/slice/reports/eco.txt``; distances from the middle of the pins that each gate joins)::

    access_high_n      nand2  spare_25_nand2   at   21.71   96.12 um,  11.63 um from the middle of its pins
    access             nor2   spare_25_nor2    at   22.19   96.12 um,  11.99 um from the middle of its pins
    read_access_n      nand2  spare_21_nand2   at   21.38   81.27 um,   8.68 um from the middle of its pins
    refuse_all_n       flop   spare_25_flop    at   22.57   95.85 um,  13.24 um from the middle of its pins
    overflow_next      inv    spare_20_inv     at    7.72   81.81 um,   6.58 um from the middle of its pins
    borrow             inv    spare_22_inv     at   36.02   81.54 um,   5.92 um from the middle of its pins

In all 11 NAND2, 11 NOR2, 7 inverters, 3 OAI21, 2 buffers, 1 hold delay cell and 1 scan flop,
in 13 of the 40 islands, at most 29.7 um from the middle of their pins. 68 nets changed their
pins: 51 were routed anew and 17 kept their wiring with a branch added, all on M2 to M4.

The ECO's figures
-----------------

The slice's ECO run, against the routed base (``[frozen]``)::

    PASS  frozen       9 of 9 items passed
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=68
    layer/M5: 0 changes   layer/M6: 0 changes   base_layers: 0 changes   clock_tree: 0 changes
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS qm_slice_eco: 29 passed

The equivalence check proves the ECO'd layout equal, register by register, to the synthesis of
the patched RTL (24,089 cells, 4,841 registers). The ECO's worst setup path runs from
``reg_addr[5]`` to ``u_registers.reg_rdata[23]`` through the read-back gates, +68.9 ps at SS
(base +84.8 ps); hold is unchanged at +11.0 ps. On the flow's estimate at FF, the new and
changed endpoints have hold of +60.7 ps (the spare flop), +50.6 ps (GRANT_OVERFLOW), +64.7 ps
(the admission borrow) and +72.5 ps (reg_rdata[23]), above the 25 ps target. Read again on the sign-off run's FF extraction (its
``parasitics/FF.spef``, in the layout tool's timer with the flow's constraints), the four
endpoints have +58.6, +46.4, +63.7 and +71.1 ps. Power is
62.638 mW against 62.637 mW, and M5 and M6 carry exactly the base's wire length (39,955 and
23,025 um).

``make eco-xor``::

    M2                 20/0        1.236 um2    234 shapes
    V1                 21/0        0.067 um2    207 shapes
    V2                 25/0        0.101 um2    311 shapes
    M3                 30/0       12.339 um2    308 shapes
    V3                 35/0        0.137 um2    316 shapes
    M4                 40/0        7.598 um2    159 shapes
    changed layers: M2 V1 V2 M3 V3 M4
    changed layers: none        (the top's own shapes)

``make eco-xor-damaged`` moves one inverter of the base slice by a site and is refused::

    gds_xor: FAIL, well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT BOUNDARY changed
    caught: a slice with a cell moved

The top's ECO run, against the routed base top::

    PASS  frozen       17 of 17 items passed
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
    ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    layer/M1 to layer/M9: 0 changes
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS qm_top_eco: 30 passed

Its setup slack is +28.6 ps and its hold +11.7 ps (base +28.3 and +11.7 ps); static drop
1.77% VDD and 1.86% VSS; power 504.48 mW with each slice copy at 62.7 mW. The base top was run
again with 62.7 mW a slice (62.6 before) and recorded.

The project's own checks on the ECO'd design
--------------------------------------------

=========================================  ===============================================
check                                      result
=========================================  ===============================================
collar check, ECO'd slice                  PASS, 10 macros, 0 pins failing; both damaged
                                           collar copies refused
scan flush, ECO'd slice                    8 chains of 610 flops, 5,008 bits
scan flush, ECO'd top                      68 chains, 42,568 bits, also with 2 ns of
                                           register clock skew either way
four-state reset                           slice 8, top 31 control outputs known
BIST fault runs                            slice 7, top 9 runs, each naming its memory
damaged top netlists                       all ten refused
flat timing, SS and FF, every mode         setup +30.8 ps (func), hold +11.0 ps
lockup latches in shift                    setup +2,474.8 ps, hold +37.1 ps
clock insertion and skew, SS               411.0 to 437.1 ps, skew 26.1 ps, latest 468.3 ps
damaged flat runs                          latch bypass fails hold (-1,566.6 ps SS,
                                           -1,747.9 ps FF); a dropped net refused
``make handoff``                           passed in 2 minutes 23 seconds
=========================================  ===============================================

What failed on the way
----------------------

* Flat timing of the ECO'd design failed in every session: the open outputs of the unused
  spare gates (2,368 in all, 8 slice copies and the top) carry no parasitics, and the list of
  drivers that may lack them named drivers one by one. The list now names the spare outputs by
  a pattern (``spare_*/Y``), whose matches may lack parasitics only with no load. Given a
  session table in which one spare output had a load, the summary refused it::

      Parasitics: func_FF: spare_00_aoi21/Y is an open spare output by its pattern, but its net has 1
      flat timing: FAIL in func_FF

* ``make hold-loss-slice`` stopped on the base slice: an unused spare flop's D is tied low and
  ends no path, so its slack is infinite both ways. Such inputs are now left out and counted
  (40). On the base slice the near chain links lose 6.53 ps, which with flat timing's 6 ps
  needs 13 ps, under the 14 ps target; the least extracted link slack is 11.09 ps::

      kind                      count  max loss      99 %   min est   min ext max loss near
      scan input, chain link     4872     10.72      5.11     14.00     11.09         6.53
      scan input, chain head        8     27.29      9.38     28.02     20.85         7.16
      data input                 4840     19.04      8.13     23.58     19.74         8.13

* ``make handoff`` stopped at the manifest, which took the ECO's slice run as no run of
  ``qm_slice``; it now takes the ECO's runs of both levels, and lists the layout views as made
  by the ECO's targets. The pin map's damaged case of a shortened chain expected release 1.1's
  chain lengths (136 flops traced); it now expects the form of the message.

* The first change list wrote the strobes at ``proceed && write_access``, as the first RTL
  patch did, and put the refuse-all bit in bit 12 (116 ps of read slack in release 1.1). No net
  of the base carries ``proceed``, and bit 12's read-back left 0.9 ps on the flow's estimate,
  where bits 21 to 30 had 155 to 176 ps. The bit is bit 23 and the strobes are WRITE_SETTLE,
  in the RTL patch, the bench patch and the interface alike (review E9).
* A decode of seven x1 spares, 15 to 30 um apart, missed setup by 80.6 ps. The decode is now
  shallower and its gates come first in the list (review E11).
* Rerouting nets with M5 and M6 wiring changed 8 nets on the frozen layers; rerouting a gained
  net with the layers held to M2 to M4 made the router take its M5 wiring away. The list names
  only nets wired below M5, and the script refuses any other (it refused ``_08066_``,
  review E6).
* The router moved a jog of ``_08078_`` by 0.144 um to make way, also with every other net
  dont_touch: 55 nets against 54. The other nets are now held as special wiring while the
  changed nets are routed, and their wiring is merged back (review E7).
* The sign-off's port buffer check refused ``reg_addr[0]`` and ``reg_addr[1]`` taken at their
  ports. Each now passes a spare buffer (review E8).
* Two makes started together on the same slice stages and broke each other (a ``3_4`` stage
  written twice, and the ECO top's results folder emptied under a running stage). Each was run
  again alone.

Collar check
------------

The BIST fault runs were run on the damaged slice whose ``u_link2`` collar cell takes the
functional write enable (``deq_turn``) on its BIST input. At the slice all seven runs fail and
name ``u_link2``. On the routed top all nine runs fail, but only slices 1, 3, 5 and 7 report
``u_link2``: the damaged enable follows ``deq_turn``, and whether the March writes land depends
on the slot phase. The collar check now also asks that each SRAM input follow the BIST engine's
registers alone with ``bist_mode`` held (review E10). On the ECO'd slice::

    collar check: PASS, 10 macros, 0 pins failing
    caught collar_missing: u_link2 we_in: no BIST path and no select: the collar is missing; ...
    caught collar_bist_input: u_link2 we_in: in BIST mode it follows deq_turn$_DFF_P_, not the BIST engine alone ...

CI
--

``make ci`` on a clean clone of commit 8aeee23 with an empty ``HOME`` passed, 10 checks in
19 minutes 22 seconds, beside the two whole runs of the top (``eco-rtl-top`` 383 s,
``eco-rtl-slice`` 42 s). Later commits change checks, documents and records only.

Not checked
-----------

* The sign-off's DRC deck runs on 36 of the slice's 165 windows in each run. The ECO'd
  slice's whole run and three more draws (``signoff run signoff/qm_slice_eco.toml --only drc
  --seed N`` for N of 2 to 4) passed without a violation, and ``scripts/drc_windows.py --list``
  counts 85 distinct windows among them. The ECO changed wires (statements of the DEF added or
  removed) in 32 windows, of which 29 were checked; windows (0, 6), (0, 12) and (4, 8), counted
  in 10 um tiles from the south-west, were not. The top was not drawn again.
