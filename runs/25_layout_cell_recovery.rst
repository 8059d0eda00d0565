Layout cell recovery: scan hold target, placement buffers, noise cures and the slice's clock tree
=================================================================================================

Release 1.0 routed 228,787 logic cells against the 195,020 that synthesis gives, and no limit
asked for most of the difference. This record reads where the added cells stood, gives the
cause of each class and the fix, and the figures before and after. The RTL, the bench, the
outlines, the macro placement and every limit are unchanged. All runs are on 15 cores,
2026-12-21, with the slice's layout at 8 threads and the top's at 4.

Where the cells stood
---------------------

``make area-report`` now also counts the hold buffers that feed a scan input and places
every repair cell by its way: the input port group where it starts at a port, else the unit
of the first register it drives, the macro pin group or the output port group. On release
1.0's layouts (the release build of runs/24):

=====================================  =======  =======  ================================================
class                                  slice    top      largest places
=====================================  =======  =======  ================================================
hold buffers                           1,605    323      slice: 1,419 on scan inputs; top: the pipe and
                                                         grant inputs
timing repair buffers                  1,386    1,890    slice: ``scan_en`` 256, ``u_node_free`` 231,
                                                         ``u_desc_free`` 161; top: ``u_reg_master`` 484
repeaters for slew, load and length    5        4,079    top: ``u_reg_master`` 912, ``u_lane2`` 388,
                                                         ``scan_out`` 359, slice ``reg_wdata`` 284
=====================================  =======  =======  ================================================

Causes and fixes
----------------

**Scan hold target.** Hold repair padded every endpoint to 25 ps at FF, scan inputs too. A
chain link joins two neighbouring flops over a short wire, so most links start between 20
and 30 ps, under the target, and each got a buffer. The run records had put this down to
chains that link flops under different clock gates, but the slice has two clock gates, and
only 130 of its 4,832 links crossed between gate groups. The chains are now stitched by gate
group and then by location within each band (7 links between groups, each chain still 605
flops), and the links get their own target. ``flow/slice/hold_loss.tcl`` (``make
hold-loss-slice``) reads each scan and data input's hold slack on the placement estimate and
on the sign-off extraction of the routed slice. The derivation is in the specification
(Hold repair targets). The trials, each on the routed slice with the sign-off command's
slack group (``--only slack,electrical``, own ``--out``):

=====  ===========================================  ======  =========  ========  =======  ===========================
trial  change                                       cells   hold bufs  setup SS  hold FF  hold loss check
=====  ===========================================  ======  =========  ========  =======  ===========================
1.0    release 1.0                                  27,387  1,605      +77.8     +10.0    not run
1      placement keeps no buffers (below), chains   25,857  257        +54.9     +7.5     not run
       by gate group, every scan input to 12 ps
2      chain heads back to 25 ps, links 12 ps       25,859  261 (78)   +39.2     +12.1    fails: needs 13 ps
4      links 13 ps                                  25,944  276 (85)   +46.5     +12.3    fails: needs 14 ps
5      links 14 ps                                  25,974  280 (97)   +56.4     +12.6    passes: needs 12 ps
=====  ===========================================  ======  =========  ========  =======  ===========================

Figures in ps; hold buffers with those on scan inputs in brackets. In trial 1 the worst hold
was a chain head, the path from ``scan_in[2]`` over a long wire, which had lost 19 ps from the
estimate; the heads went back to 25 ps. The check failed on trials 2 and 4 because the near
links of those layouts lost up to 6.1 and 7.0 ps (``u_enqueue.rel_ptr[10]``, 27.5 ps estimated,
20.5 ps extracted). Trial 3 only changed how a scan input's source is traced (through
inverters too) and gave trial 2's layout again.

**Placement buffers.** Timing-driven placement runs repair passes on ideal clocks and kept
their buffers: 1,365 of the slice's 1,386 timing repair buffers and 2,225 of the top's were in
the database from global placement on. Both levels now set ``GPL_KEEP_OVERFLOW = 0``, so
placement leaves the netlist alone. The slice's high-fanout nets then break the slew and load
limits at the placement repair (189 slew and 21 load faults), which adds 562 repeaters, and
repair after the tree adds 406 timing repair buffers where the built tree needs them.

**Noise cures.** At the top's global route the router's repair buffered 4,753 nets for 4,899
buffers, though it found 4 slew, 1 load and 140 length faults: it cures every net into or over
a hardened block for edges far sharper than any limit, and cuts long nets. No limit of the
specification asks for this, and the sign-off command has no crosstalk analysis. With the
cures off (tools/README.rst) the same repair on release 1.0's top added 8 buffers and left
global-route setup at +19.6 ps (+20.9 ps before). The placement repair of the new top adds
1,144 repeaters for 682 slew and 299 load faults on the spine's synthesized nets, which
timing-driven placement had buffered before.

**The slice's clock tree.** With fewer cells in the rows the tree builder aimed at a sharper
register pin slew, 33.1 ps against release 1.0's 37.5 ps, with 113 leaves against 75 and 0.25
mW more clock power. The aim is now pinned at 37.5 ps (86 leaves, 156 tree cells).

Power
-----

The slice's power at the workload, TT, from the sign-off command's power check:

==========================================  =========  ===========  ========
layout                                      power      clock tree   note
==========================================  =========  ===========  ========
release 1.0                                 62.47 mW   1.63 mW      126 cells
trial 5, the recovery above                 62.72 mW   1.88 mW      193 cells
trial 6, clock aim pinned at 37.5 ps        62.56 mW   1.73 mW      156 cells
trial 7, trial 6 with power recovery        62.58 mW   1.73 mW      156 cells
==========================================  =========  ===========  ========

Trial 7 ran ``repair_timing -recover_power 100`` after the tree, ahead of hold repair; it
removed 47 buffers, inserted 55 and gained nothing, and the same call at the global route had
every move taken back. It was dropped. The logic's share (without the SRAMs) is 7.10 mW in
trial 6 against 7.01 mW in release 1.0: hold, repair and repeater buffers together draw 0.77
mW against 0.82 mW, and the clock tree 0.10 mW more. The release target of 62.47 mW is missed
by 0.09 mW after these three attempts; what limits it is the clock tree, whose 30 more cells
than in release 1.0 follow from the registers' placement without the placement buffers.

Figures after
-------------

The whole runs of the final layouts, ``make signoff-slice SIGNOFF_FLAGS=--record`` and then
the top's, with flat timing, the clock report, the netlist checks and the area report:

==============================================  =====================  =====================
figure                                          release 1.0 (runs/24)  after
==============================================  =====================  =====================
slice logic cells                               27,387                 25,936
top logic cells                                 9,691                  6,109
block logic cells (8 slices and the top)        228,787                213,597
hold buffers, slice / top                       1,605 / 323            322 / 477
hold buffers on scan inputs, slice / top        1,419 / 3              116 / 2
timing repair buffers, slice / top              1,386 / 1,890          406 / 1,058
repeaters, slice / top                          5 / 4,079              562 / 1,144
clock tree cells, slice / top                   126 / 67               156 / 69
timing repair gate remaps, slice / top          84 / 37                334 / 40
port buffers, slice / top                       313 / 1,441            312 / 1,461
SLVT share of the block                         2.35%                  0.99%
slice power, TT (without SRAMs)                 62.47 mW (7.01 mW)     62.56 mW (7.10 mW)
top power, TT (own share)                       503.2 mW (3.2 mW)      503.7 mW (2.88 mW)
static drop, slice VDD / VSS                    0.52% / 0.54%          0.60% / 0.56%
static drop, top VDD / VSS                      1.77% / 1.86%          1.77% / 1.86%
flat setup SS / hold FF                         +38.5 / +7.0 ps        +32.6 / +8.5 ps
clock insertion SS, skew                        419.9 to 452.8, 32.9   430.2 to 461.6, 31.4
==============================================  =====================  =====================

The top's run counts each slice at 62.6 mW, the slice's figure rounded up, and its IR drop
was run again with it. Both whole runs end::

    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the new figures to ``runs/signoff.csv`` (``--record``). The worst paths:

=====  =====  ============================================================  =========================================================================
level  check  release 1.0                                                   after
=====  =====  ============================================================  =========================================================================
slice  setup  +77.8 ps, ``reg_addr[3]`` to ``u_registers.reg_rdata[1]``     +54.7 ps, ``reg_addr[3]`` to ``u_registers.reg_rdata[0]``
slice  hold   +10.0 ps, ``scan_in[0]`` to ``u_node_free.free_map[529]`` SI  +13.0 ps, ``u_queue_counts.held_queue[4]`` to ``u_bist.check_addr[7]`` SI
top    setup  +25.4 ps, ``s7_enq_data[84]`` into ``u_slice7``               +22.5 ps, ``s7_enq_data[77]`` into ``u_slice7``
top    hold   +9.3 ps, ``gnt3_queue[0]`` to ``u_grant_steer.queue_q[24]``   +8.6 ps, ``gnt3_slice[2]`` to ``u_grant_steer.slice_q[11]``
flat   setup  +38.5 ps, ``s7_enq_data`` to a slice's enqueue register       +32.6 ps, ``s7_enq_data[77]`` to ``u_slice7/u_enqueue.enq_ready``
flat   hold   +7.0 ps, ``s2_enq_data[58]`` into slice 2                     +8.5 ps, ``s0_enq_data[78]`` to ``u_slice0/u_enqueue.packet_queue[38]``
=====  =====  ============================================================  =========================================================================

``make hold-loss-slice`` on the final slice (the whole run's FF extraction)::

    kind                      count  max loss      99 %   min est   min ext max loss near
    scan input, chain link     4832     12.58      4.07     14.41     12.99         5.47
    scan input, chain head        8     23.77     19.12     29.40     20.96         7.56
    data input                 4840     18.85      7.88     22.37     17.98         8.68
    chain links: largest loss under 30 ps of estimate 5.47 ps + flat timing 6 ps = 12 ps; flow target 14 ps

The changed collar check was tried on two damaged copies of the placed slice netlist (made by
hand, not kept). With ``u_link2``'s write enable wired straight to the functional signal it
failed, as it must::

    FAIL we_in            functional only, after buffer load_slew7160 buffer load_slew7159 buffer load_slew7156 inverter _22889_ inverter _22888_
    collar check: FAIL, 10 macros, 1 pins failing

With the collar cell's BIST input fed the functional signal instead, it passed and reported
``gate(AO32x1_ASAP7_75t_R u_link2/_128_), BIST side constant``: the check counts levels, and
does not ask that the BIST side reach the pin. Whether the BIST fault runs catch such a copy
was not tried.

The recovery left the port buffers alone: no port that switches lost its buffer, and the
top has 1,461 of them against 1,441, all set at placement.

The netlist checks pass on the new layouts: scan flush of all 68 chains (42,228 bits, also
with 2 ns of register clock skew either way), four-state reset, BIST fault runs naming slice
and memory for all four kinds (3,066 cycles), and every damaged copy of the top is refused.
The collar check, with inputs of one source counted once, gives one level on every functional
SRAM input, ``u_link2``'s write enable included (an AO32 whose two functional pins repair had
fed from two buffers of ``deq_turn``). ``make handoff`` passes (4 minutes).

The placement changed at both levels; the pictures in the README and the specification are
drawn from the new layouts.

DRC draws
---------

Beside the other runs, the drc group ran on the final layouts with further draws, each with
its own ``--out`` (``signoff run signoff/qm_slice.toml --only drc --seed N -j 2 --out
build/signoff/drc_slice_sN``, and the same for the top), two of the slice (seeds 2 and 3) and
four of the top (seeds 2 to 5). Every draw passed with no violation; the top's took about
two hours each, four at a time beside the release build. ``scripts/drc_windows.py`` found
each drawn window's 10 um tile from its GDS cut and counted them over the whole run and the
further draws::

    level qm_slice, draws: 3, die 108.0 x 148.5 um, tiles of 10 um: 165
    build/signoff/qm_slice_full  pass     36       0
    build/signoff/drc_slice_s2   pass     36       0
    build/signoff/drc_slice_s3   pass     36       0
    distinct tiles: 70 of 165; unchecked: 95

    level qm_top, draws: 5, die 258.498 x 628.83 um, tiles of 10 um: 1638
    build/signoff/qm_top_full  pass     328      0
    build/signoff/drc_top_s2   pass     328      0
    build/signoff/drc_top_s3   pass     328      0
    build/signoff/drc_top_s4   pass     328      0
    build/signoff/drc_top_s5   pass     328      0
    distinct tiles: 951 of 1638; unchecked: 687

The script was seen to refuse a draw with one window's cut given twice, a cut with a shape
added far from its window, and a cut whose shapes fit four tiles. Nothing is claimed for the
95 and 687 windows that no draw checked.

Not checked
-----------

The noise that the router's cures guarded against is not analysed by any run. The power
recovery of trial 7 was judged by the slice's power alone.
