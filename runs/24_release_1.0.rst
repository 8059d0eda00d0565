Release 1.0: make signoff and make handoff from a clean checkout
================================================================

Release 1.0 was built twice from a clean clone of the repository, each time with an empty
build folder, on one 15-core machine, to see that the committed files alone give both signed-
off levels and the hand-off. The first build passed but showed the hand-off short of what a
release carries; the second, after the fixes below, is the release. Both ran on 2026-12-21;
times are UTC.

Commands
--------

In a fresh clone, with ``build/`` a link to an empty folder, one script ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

and wrote a UTC time stamp, the commit, the count of changed files (0) and the count of
entries in the build folder (0) before each command, and each command's exit status after it.
``--release`` makes the sign-off command apply its release bars to both whole runs.

First build, commit 26bd4a4
---------------------------

Started 10:45:22. ``make signoff`` ended with exit 0 at 11:53:32 (68 minutes) and
``make handoff`` with exit 0 at 11:57:25 (4 minutes). Both whole runs ended::

    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Reading its hand-off against what a release hands over found three gaps, and each was
closed before the second build:

* The integration notes were not in the hand-off folder. ``make handoff`` now copies them,
  with the specification and the interface that they refer to and the specification's
  picture, into ``doc/``, and the manifest lists each (commit 6ac0f59).
* The count of the GDS's cell tree had no damaged case. ``make handoff`` now runs it on a
  copy of the top's GDS without one slice instance, which it must refuse (commit d3734d6).
  Tried on the first build's hand-off, it was refused::

      caught gds-slice (qm_slice at (147.258, 479.232) removed): FAIL  qm_top holds 7 qm_slice instances (7 through the hierarchy), expected 8

  The first try of that case stopped in the damaging script itself (a wrong method name);
  the target then failed with ``no damaged copy for gds-slice``, as it must.
* ``make signoff`` did not run the top's netlist checks on their damaged copies. It now
  does (commit 185bc48); on the first build's netlists all ten cases were caught, in
  1 minute 47 seconds.

The specification and the integration notes now cite the interface by title and section,
and the notes name the release run as the source of their figures (commit 31456c3).

The test command ``make ci`` also ran on a clean clone of commit 26bd4a4, with an empty
``HOME`` as CI runs it: ``checks: 8 passed, 0 failed`` in 12 minutes 39 seconds, partly beside
the netlist run above.

Second build, commit 31456c3: the release
-----------------------------------------

Started 12:19:35 in a new clone with a new empty build folder. ``make signoff`` ended with
exit 0 at 13:28:39 (69 minutes) and ``make handoff`` with exit 0 at 13:32:44 (4 minutes).
The steps, from the files' times:

==========================================================  =============  =========
step                                                        ended          minutes
==========================================================  =============  =========
synthesis, layout and GDS of the slice                      12:21:41       2
the slice's whole run                                       12:39:45       18
the slice's views, the top's layout and merged GDS          12:41:45       2
the top's whole run                                         13:23:57       42
netlist checks of both levels, the top's damaged cases      13:26:15       2
flat timing, clock and area reports, damaged flat runs      13:28:39       2
``make handoff``                                            13:32:44       4
==========================================================  =============  =========

The sign-off lines, under the release bars (``"release": true`` in both reports, nothing
listed as not run)::

    PASS  drc          3 of 3 items passed, 948 s
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 2530 s
            note: the deck ran on 328 of the die's 1638 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks in ``make signoff``::

    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew -2000 ps
    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew 0 ps
    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew 2000 ps
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    bist_top_tb: PASS, run of 3066 cycles, bist_fail 0, BIST_STATUS 00ff, 0 of 80 memories failed
    (and eight fault runs, each naming its slice and memory)
    caught scan_cut, scan_enable, scan_unbalanced, lockup_missing, lockup_skew, reset_hold,
           bist_hidden, unparsed, timeout, missing          (the ten damaged netlist cases)
    caught at SS: hold -1586.196289 ps from u_spine_regs.scratch_q[12]$_DFFE_PP_/QN to u_reg_port.addr_q[2]$_DFFE_PP_/SI
    caught at FF: hold -1757.966918 ps from u_spine_regs.scratch_q[12]$_DFFE_PP_/QN to u_reg_port.addr_q[2]$_DFFE_PP_/SI
    caught: Parasitics: func_FF: u_grant_steer.credit_q\[0\]$_DFF_P_/QN lacks parasitics and is not listed

``make handoff``: each mode's SDC timed on the hand-off copies gave the slack of the
project's constraints on the signed-off level (ps, at SS)::

    qm_slice func, bist   setup 77.8    hold 27.7
    qm_slice shift        setup 6352.1  hold 27.7
    qm_top func, bist     setup 25.4    hold 41.8
    qm_top shift          setup 2473.8  hold 41.8

The reading of the views (``build/handoff/read/summary.txt``, abridged)::

    top/qm_top_SS.lib   with qm_top.lef: pins both ways, clocks, arcs, wrapper link, timing PASS  1464 signal pins, 880 checked inputs, 3 listed untimed, 579 clocked outputs
    slice/qm_slice_SS.lib with qm_slice.lef: ...                                      PASS  325 signal pins, 177 checked inputs, 11 listed untimed, 136 clocked outputs
    (the same at TT and FF)
    top/qm_top.gds      KLayout cell tree: one top cell, outline = LEF, slices and SRAMs PASS  8x qm_slice, 80 SRAMs (32x fakeram7_256x32, 24x fakeram_256x64, 16x fakeregfile_128x64, 8x fakeregfile_64x64), 4 SRAM kinds without shapes
    slice/qm_slice.gds  KLayout cell tree: one top cell, outline = LEF, SRAMs          PASS  10 SRAMs
    top/qm_top_TT.spef  not read; the same bytes as the SS file     (and FF, and the slice's)

The damaged hand-off cases::

    caught: > setup 81.2, ... against < setup 77.8, ...          (slice func SDC counted from another register's clock pin)
    caught pin_removed, pin_inward, pin_south, pin_direction, chain_short, bist_failed,
           bist_log_missing, shift_unparsed                       (pin map)
    caught liberty-arc: FAIL  output bist_done of qm_top has no clock-to-output arc
    caught lef-pin: FAIL  Liberty pin bist_done of qm_top is not in build/handoff_damaged/read/qm_top.lef
    caught gds-slice (qm_slice at (147.258, 479.232) removed): FAIL  qm_top holds 7 qm_slice instances (7 through the hierarchy), expected 8

``build/handoff/MANIFEST.rst`` lists 32 files and the reading's folder, and opens::

    Built by ``make handoff`` from a clean checkout of commit 31456c3. The layouts are those of these sign-off runs:

    * qm_slice: sign-off command 1.6d, whole run of qm_slice, SIGNOFF PASS (build/signoff/qm_slice_full)
    * qm_top: sign-off command 1.6d, whole run of qm_top, SIGNOFF PASS (build/signoff/qm_top_full)

After the run, ``make check-floorplan`` in the same clone read the placed slice for the
channel and utilization figures (``check_floorplan: all passed``).

The test command ``make ci`` then ran alone on a clean clone of commit 31456c3, with an empty
``HOME``: ``checks: 8 passed, 0 failed`` in 13 minutes 13 seconds.

The two builds against each other
---------------------------------

Both whole runs' figures are equal between the builds, but for the seconds of the RTL
simulation. The hand-off files are byte-for-byte equal, but for the date line of the SPEF
files and the record dates inside the GDS files; a comparison made once by hand with
KLayout's LayoutDiff (not a script of the project) found both GDS files of each level
identical in geometry and hierarchy. The flat timing summary differs only in its seconds
column, and the clock and area reports not at all.

The figures against the README
------------------------------

Every figure that the README gave before the release, against the release build. Slack in
ps, from the reports named.

==============================================  ==========================  ==========================  ====================================
figure                                          README before               release build               read from
==============================================  ==========================  ==========================  ====================================
enqueues, dequeues, packets per slice (/us)     415, 415, 307               415, 415, 307               both whole runs, goals and figures
grant to descriptor, idle grant queue           11 cycles                   11 cycles                   both whole runs
lines and branches covered, top                 99.76 %, 98.17 %            99.76 %, 98.17 %            top whole run, coverage
mutants caught, all and control (%)             100/95 top, 90/95 slice     the same                    whole runs, mutants
surviving mutants                               10, 12, 24, 93; 102         10, 12, 24, 93; 102         whole runs, mutants notes
slice setup SS, hold FF                         +77.8, +10.0                +77.8, +10.0                slice whole run
top setup SS, hold FF                           +25.4, +9.3                 +25.4, +9.3                 top whole run
flat setup SS, hold FF (func)                   +38.5, +7.0                 +38.5, +7.0                 build/flat/summary.txt
flat bist, shift setup at SS                    +67.1, +2,473.6             +67.1, +2,473.6             build/flat/summary.txt
lockup latch paths, worst setup and hold        +2,473.6, +34.6             +2,473.6, +34.6             build/flat/summary.txt
clock insertion at SS, latest late arrival      419.9 to 452.8, 484.3       419.9 to 452.8, 484.3       build/flat/clock_report.txt
clock skew at SS                                32.9                        32.9                        build/flat/clock_report.txt
slice utilization, without taps                 54.0 %, 53.3 %              53.98 %, 53.3 %             slice whole run, area report
widest channel, slice                           11.27 um                    11.17 um                    make check-floorplan
channels between the top's rows                 10.86 um                    10.860 um                   the top's floorplan log
cell and macro area, slice                      3,947, 4,307 um2            3,947.1, 4,307.1 um2        build/reports/area_slice.txt
cell and macro area, top                        968, 128,304 um2            967.9, 128,304.0 um2        build/reports/area_top.txt
slice outline                                   16,038 um2, 108.0 x 148.5   16,038, 108.0 x 148.5       slice whole run, goals
logic cells routed: slice, top, block           27,387; 9,691; 228,787      27,387; 9,691; 228,787      build/reports/block.txt
synthesized cells, block                        195,020                     195,020                     build/reports/block.txt
SLVT share: block, slice, top                   2.35, 2.45, 0 %             2.35, 2.45, 0.00 %          build/reports/block.txt
static drop slice VDD, VSS                      0.52 %, 0.54 %              0.52114 %, 0.54071 %        slice whole run, ir
static drop top VDD, VSS                        1.77 %, 1.86 %              1.7684 %, 1.8591 %          top whole run, ir
power slice, of it SRAMs (TT)                   62.47, 55.46 mW             62.47, 55.46 mW             slice whole run
power top, of it slices (TT)                    503.2, 500 mW               503.2, 500.0 mW             top whole run
scan chains                                     64 of 605, 4 of 137         same, all 68 flushed        scan flush, pin map
BIST run length                                 3,066 cycles                3,066 cycles                BIST netlist run
collar levels on SRAM inputs                    one on every pin            at most one: one pin at     build/netlist/collar/
                                                                            none, the rest at one or
                                                                            BIST only
deq0_valid clock to output, SS, TT, FF          616, 448, 354 ps            615.59, 448.32, 353.67 ps   hand-off Liberty, first entry
==============================================  ==========================  ==========================  ====================================

Two differences were found and fixed in the README:

* The slice's widest channel was given as 11.27 um, the figure of the first outline in
  record 01. The floorplan check of the routed outline reads 11.17 um (the north channel
  of ``u_counts`` and ``u_link2``), within the 12 um limit. The README now gives 11.17 um.
* The collar row said one level on every pin. The check counts one level on every input
  but these: the write enable of ``u_link2`` has none (why was not looked into; the BIST
  fault run on ``u_link2`` of slice 3 names that memory), and 144 data inputs are driven by
  BIST only, their functional side constant. Every pin is within the limit of one, and the
  table and its counts are the same in both builds. The README now says so.

What was not checked
--------------------

* The DRC deck ran on the command's draws only: 36 of the slice's 165 windows and 328 of the
  top's 1,638, the same draws as the earlier whole runs; about 1,110 of the top's windows
  have never been checked.
* The netlist runs are zero-delay; no simulation with back-annotated delays was run, and no
  capture cycle or ATPG pattern set.
* Every timing and power figure through an SRAM rests on its typical view.
* The view reading times each model with ideal clocks in its wrapper, so its slack figures
  show that the arcs time, not a chip's slack.
* Both builds ran on one machine.
