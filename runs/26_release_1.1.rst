Release 1.1: make signoff and make handoff from a clean checkout
================================================================

Release 1.1 is commit c02e44e, the layouts of record 25. It was built once from a clean clone
of the repository with an empty build folder, on one 15-core machine, on 2026-12-21 (times
UTC). The top's four further DRC draws of record 25 ran beside it, each on two cores.

Commands
--------

In a fresh clone, with ``build/`` a link to an empty folder, one script ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

and wrote a time stamp, the commit, the count of changed files (0) and the count of entries
in the build folder (0) before each command, and each command's exit status after it::

    === 2026-12-21T19:01:11Z commit c02e44e836d56946c01fa1fcc18c4d21d8efb4ea status: 0 changed files; build: 0 entries
    === 2026-12-21T20:11:10Z end make signoff rc=0
    === 2026-12-21T20:14:48Z end make handoff rc=0

==========================================================  =============  =========
step                                                        ended          minutes
==========================================================  =============  =========
synthesis, layout and GDS of the slice                      19:03:05       2
the slice's whole run                                       19:22:13       19
the slice's views, the top's layout and merged GDS          19:24:22       2
the top's whole run                                         20:06:22       42
netlist checks of both levels, the top's damaged cases      20:08:36       2
flat timing, clock and area reports, damaged flat runs      20:11:10       3
``make handoff``                                            20:14:48       4
==========================================================  =============  =========

The sign-off lines, under the release bars (``"release": true`` in both reports, nothing
listed as not run)::

    PASS  drc          3 of 3 items passed, 945 s
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 960 s
    PASS  drc          3 of 3 items passed, 2519 s
            note: the deck ran on 328 of the die's 1638 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared the main figures of both runs with ``runs/signoff.csv``, which the work
build of record 25 wrote, and found them equal.

The project's own checks in ``make signoff``::

    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew 0 ps
    (and at 2000 ps and -2000 ps of register clock skew)
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    bist_top_tb: a run of 3066 cycles, bist_fail 0, BIST_STATUS 00ff, 0 of 80 memories failed
    (and eight fault runs, each naming its slice and memory)
    caught scan_cut, scan_enable, scan_unbalanced, lockup_missing, lockup_skew, reset_hold,
           bist_hidden, unparsed, timeout, missing          (the ten damaged netlist cases)
    caught at SS: hold -1571.556762 ps from u_spine_regs.scratch_q[15]$_DFFE_PP_/QN to u_reg_port.addr_q[6]$_DFFE_PP_/SI
    caught at FF: hold -1749.187500 ps from u_spine_regs.scratch_q[15]$_DFFE_PP_/QN to u_reg_port.addr_q[6]$_DFFE_PP_/SI
    caught: Parasitics: func_FF: u_grant_steer.credit_q\[0\]$_DFF_P_/QN lacks parasitics and is not listed

``make handoff`` passed with every damaged hand-off case refused (the slice's SDC counted from
another register's clock pin, eight pin-map cases, a Liberty arc, a LEF pin and a slice taken
out of the GDS). Its reading of the views::

    top/qm_top_FF.lib      with qm_top.lef: ... timing PASS  1464 signal pins, 880 checked inputs, 3 listed untimed, 579 clocked outputs
    slice/qm_slice_SS.lib  with qm_slice.lef: ... timing PASS  325 signal pins, 177 checked inputs, 11 listed untimed, 136 clocked outputs
    top/qm_top.gds         KLayout cell tree: ... PASS  8x qm_slice, 80 SRAMs (32x fakeram7_256x32, 24x fakeram_256x64, 16x fakeregfile_128x64, 8x fakeregfile_64x64), 4 SRAM kinds without shapes

After the run, ``make check-floorplan`` and ``make hold-loss-slice`` ran in the same clone
(``check_floorplan: all passed``; the hold loss check passed, record 25).

The release build against the work build
----------------------------------------

The routed DEFs of both levels are equal to the work build's of record 25, line for line but
for the date. Every figure of both whole runs is equal but for the release flag, and the flat
timing summary differs only in its seconds column. The clock, area and block reports are
equal.

The figures against the README
------------------------------

The README before this record gave the figures of the work build (record 25). Against the
release build, slack in ps:

==============================================  ==========================  ==========================  ====================================
figure                                          README before               release build               read from
==============================================  ==========================  ==========================  ====================================
enqueues, dequeues, packets per slice (/us)     415, 415, 307               415, 415, 307               both whole runs
grant to descriptor, idle grant queue           11 cycles                   11 cycles                   both whole runs
lines and branches covered, top                 99.76 %, 98.17 %            99.763 %, 98.168 %          top whole run, coverage
mutants caught, all and control (%)             100/95 top, 90/95 slice     the same                    whole runs, mutants
slice setup SS, hold FF                         +54.7, +13.0                +54.738, +13.038            slice whole run
top setup SS, hold FF                           +22.5, +8.6                 +22.493, +8.569             top whole run
flat setup SS, hold FF (func)                   +32.6, +8.5                 +32.6, +8.5                 build/flat/summary.txt
lockup latch paths, worst setup and hold        +2,460.4, +34.8             +2,460.4, +34.8             build/flat/summary.txt
clock insertion at SS, latest late arrival      430.2 to 461.6, 493.6       430.2 to 461.6, 493.6       build/flat/clock_report.txt
clock skew at SS                                31.4                        31.4                        build/flat/clock_report.txt
slice utilization, without taps                 53.6 %, 52.9 %              53.57 %, 52.9 %             slice whole run, area report
widest channel, slice                           11.17 um                    11.17 um                    make check-floorplan
cell and macro area, slice                      3,884, 4,307 um2            3,883.5, 4,307.1 um2        build/reports/area_slice.txt
cell and macro area, top                        682, 128,304 um2            682.3, 128,304.0 um2        build/reports/area_top.txt
slice outline                                   16,038 um2, 108.0 x 148.5   16,038, 108.0 x 148.5       slice whole run, goals
logic cells routed: slice, top, block           25,936; 6,109; 213,597      25,936; 6,109; 213,597      build/reports/block.txt
synthesized cells, block                        195,028                     195,028                     build/reports/block.txt
hold buffers on scan inputs, slice              116 of 322                  116 of 322                  build/reports/block.txt
SLVT share: block, slice, top                   0.99, 1.02, 0 %             0.99, 1.02, 0.00 %          build/reports/block.txt
static drop slice VDD, VSS                      0.60 %, 0.56 %              0.60 %, 0.56 %              slice whole run, ir
static drop top VDD, VSS                        1.77 %, 1.86 %              1.77 %, 1.86 %              top whole run, ir
power slice, of it SRAMs (TT)                   62.56, 55.46 mW             62.560, 55.461 mW           slice whole run
power top, of it slices (TT)                    503.7, 500.8 mW             503.676, 500.8 mW           top whole run
scan chains                                     64 of 605, 4 of 137         same, all 68 flushed        scan flush
BIST run length                                 3,066 cycles                3,066 cycles                BIST netlist run, pin map
collar levels on SRAM inputs                    one on every functional     the same                    build/netlist/collar/
                                                input, 144 by BIST only
deq0_valid clock to output, SS, TT, FF          555, 406, 322 ps            555.17, 405.86, 321.67 ps   hand-off Liberty, first entry
hand-off views read                             1,464 and 325 pins          the same                    build/handoff/read/
==============================================  ==========================  ==========================  ====================================

Every figure of the README matched. One figure of the specification did not: the section
Hold repair targets, as released, gave the links' largest loss as 13.8 ps and the data
inputs' loss near the target as 6 ps, the figures of trial 5 of record 25. On the released
slice they are 12.6 ps and 8.7 ps; the specification now says so, and its derivation of the
14 ps target does not change. The hand-off of this release carries the specification as
released.

The test command ``make ci`` ran on a clean clone of commit c02e44e with an empty ``HOME``:
``checks: 8 passed, 0 failed`` in 12 minutes 33 seconds, with the DRC window count of
record 25 running beside it.

Release 1.0 is rebuilt the same way from a clean clone checked out at commit 31456c3.
