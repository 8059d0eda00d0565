Shift timing across the lockup latches, named parasitic gaps, the slice's outline goal, cell origins and SLVT share
===================================================================================================================

A reading of the constraints, flow scripts and run records as a hand-off is read found the
scan crossings untimed in shift, a count where flat timing needed names, and figures of the
specification and README measured on less than they claim (review rows H1 to H4). The
specification's limits for the slice gained a goal on the outline. Nothing of the RTL or of
either layout changed; both levels were run whole again.

Commands
--------

The slice's whole run at commit 9833ce0 (the limits with the outline goal), the top's at
commit a753cf9 (the shift constraints of commit 7861443), then the project's own checks on
the same layouts with the scripts of commit d944b1a::

    signoff run signoff/qm_slice.toml -j 8 --out build/signoff/qm_slice_full
    signoff run signoff/qm_top.toml -j 8 --record --out build/signoff/qm_top_full
    make netlist-checks netlist-top netlist-top-damaged          # build/netlist* emptied first
    make flat-timing clock-report area-report flat-lockup-damaged flat-parasitics-damaged

Times on 15 cores: the slice's run 33 minutes and the top's 74, each beside other work; the
netlist checks with their damaged copies 5 minutes; flat timing, the clock and area reports
and the two damaged flat runs 6 minutes.

The layouts are those of records 19 and 20. This session's checkout gave every source file
a new date, so make rebuilt the slice (during the slice's run) and later the top from their
sources at the pinned thread counts. The rebuilt slice DEF equals the one that the slice's
run exported, but for one header line; the rebuilt top DEF equals the one that the top's run
exported, but for the order of the members of one placement group. The top's GDS was not
rebuilt.

Whole runs
----------

::

    PASS  goals        1 of 1 items passed, 0 s          die_area_um2 16038 (at most 16130)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run wrote its figures with ``--record``, since the exceptions moved: 17 exceptions
over 684 endpoints (15 over 772 before), and the longest maximum delay is now the functional
modes' 1.2047 ns (11.2047 before, from the shift mode's one-period bound). Slack is as in
record 21 at both levels: slice setup +77.8 ps (SS), hold +10.0 ps (FF); top setup +25.4 ps,
hold +9.3 ps. The top's worst setup in shift is now +2,473.8 ps at SS, +2,594.3 at TT and
+2,662.5 at FF, on the path out of ``scan_lockup_64_0``; its worst hold in shift is the
functional modes' (+41.8, +23.9 and +9.3 ps), on other paths.

Shift crossings
---------------

The shift constraints no longer source the functional crossing exceptions. In shift
``clk_core`` and ``clk_reg`` come in phase from the tester, so they are timed as one
synchronous pair, with clock latency, and 2 ns of phase tolerance at the pins is added to
the setup and hold uncertainty between them (specification, Scan). A first timing of the
routed top with only that change showed 86 paths between the clocks at each check: the two
lockup latch paths into scan inputs, and 84 into the D pins of the register port's crossing
registers (synchronizer first stages, held address, data and direction, held read data),
whose hold failed by up to 2,094 ps at FF under the 2 ns. Shift holds ``scan_en`` high, so
no edge of the mode captures a D pin; those 84 paths keep their setup check with clock
latency and lose their hold check, with that reason above the two lines. The sign-off
command's crossings check searched no crossing in shift (its note: the mode only shifts
scan chains).

The latch paths, from flat timing (``build/flat/summary.txt``), in ps::

    session   latch             path  check  slack
    shift_SS  scan_lockup_64_0  in    setup  4857.2   u_spine_regs.scratch_q[12] to the latch
    shift_SS  scan_lockup_64_0  in    hold     87.7
    shift_SS  scan_lockup_64_0  out   setup  2473.6   the latch to u_reg_port.addr_q[2]/SI
    shift_SS  scan_lockup_64_0  out   hold   3369.3
    shift_SS  scan_lockup_64_1  in    setup  4830.1   u_reg_port.wdata_q[24] to the latch
    shift_SS  scan_lockup_64_1  in    hold    105.7
    shift_SS  scan_lockup_64_1  out   setup  3181.6   the latch to u_spine_regs.scratch_q[30]/SI
    shift_SS  scan_lockup_64_1  out   hold   2665.1
    shift_FF  scan_lockup_64_0  in    setup  4917.4
    shift_FF  scan_lockup_64_0  in    hold     34.6
    shift_FF  scan_lockup_64_0  out   setup  2662.4
    shift_FF  scan_lockup_64_0  out   hold   3226.8
    shift_FF  scan_lockup_64_1  in    setup  4899.6
    shift_FF  scan_lockup_64_1  in    hold     45.1
    shift_FF  scan_lockup_64_1  out   setup  3125.0
    shift_FF  scan_lockup_64_1  out   hold   2767.9

Into a latch the path stays within one clock; out of it, the latch opens on the falling
edge of its launching clock, half a period before the next capture edge, so the hold out of
it keeps about 3 ns after the 2 ns tolerance. The clock report shows why the latches are
needed: at SS the ``clk_reg`` flops are clocked at 70.6 to 84.2 ps, the ``clk_core`` spine
flops at 423.2 to 444.5 ps.

A damaged copy (``make flat-lockup-damaged``): ``scripts/lockup_bypass.py`` makes
``scan_lockup_64_0`` a buffer, so chain 64 crosses into ``clk_reg`` without its latch::

    caught at SS: hold -1586.196289 ps from u_spine_regs.scratch_q[12]$_DFFE_PP_/QN to u_reg_port.addr_q[2]$_DFFE_PP_/SI
    caught at FF: hold -1757.966918 ps from u_spine_regs.scratch_q[12]$_DFFE_PP_/QN to u_reg_port.addr_q[2]$_DFFE_PP_/SI

The same damaged copy, timed once by hand at FF with the shift constraints of commit 9833ce0
(which sourced the crossing exceptions), found no hold check on that path at all:
``u_reg_port.addr_q[2]$_DFFE_PP_/SI`` is missing from the hold endpoints, the session's
lockup report stopped with ``Error: no min path out of scan_lockup_64_1``, and the worst hold
was +7.2 ps on another path. Without the 2 ns tolerance the bypassed crossing would hold by
about 240 ps at FF, so what the new constraints catch is a chain that fails once the tester's
two clock edges are up to 2 ns apart.

Parasitics in flat timing
-------------------------

``flow/flat/unannotated.txt`` names the drivers that may lack parasitics, with their reason:
the carry outputs ``_23957_/CON``, ``_23979_/CON`` and ``_26758_/CON`` of full adders in the
slice, each driving a net with no load (``_05623_``, ``_05650_``, ``_08599_``), 24 in the
eight copies. Each session writes its unannotated drivers with the loads of their nets
(``unannotated.tsv``), and the summary fails a session where a driver is not listed, a
listed one has parasitics, a listed one's net has a load, or any driver is partly
annotated. Every session of this run found exactly the 24, none with a load.

A damaged copy (``make flat-parasitics-damaged``): ``scripts/spef_drop_net.py`` takes the
first net with a driver and a load out of the top's SPEF at FF::

    parasitics of net _0001_ taken out of build/signoff/qm_top_full/parasitics/FF.spef
    caught: Parasitics: func_FF: u_grant_steer.credit_q\[0\]$_DFF_P_/QN lacks parasitics and is not listed

Flat timing
-----------

=====  ======  =========  ========  =======
mode   corner  setup WNS  hold WNS  verdict
=====  ======  =========  ========  =======
bist   FF      327.1      7.0       pass
bist   SS      67.1       41.4      pass
func   FF      322.1      7.0       pass
func   SS      38.5       41.4      pass
func   TT      223.7      19.3      not judged
shift  FF      2662.4     7.0       pass
shift  SS      2473.6     41.4      pass
=====  ======  =========  ========  =======

Func and bist are as in record 20; shift setup at FF fell from 4,899.6 ps (the session of
record 20, then bounded by the crossing exceptions) to the latch paths' 2,662.4 ps, as the
tolerance asks. The clock report is as in record 20: insertion 419.9 to
452.8 ps at SS, 484.3 ps the latest late arrival, skew 32.9 ps.

Cell counts, their origin and the SLVT share
--------------------------------------------

``make area-report`` now counts the logic cells by threshold voltage and by the layout step
that added them, read from the instance names that each step gives, and compares them with
the synthesized netlist (each module once for every instance of it, macros aside).
``scripts/block_report.tcl`` adds eight slices and the top (``build/reports/block.txt``)::

                                                  slice        top      block
    logic                                         27387       9691     228787
    RVT                                           25224       6868     208660
    LVT                                            1492       2823      14759
    SLVT                                            671          0       5368
    synthesized                                   24146       1852     195020
    kept                                          23868       1822     192766
    added: clock tree                               126         67       1075
    added: port buffers                             313       1441       3945
    added: repeaters for slew, load and length        5       4079       4119
    added: timing repair buffers                   1386       1890      12978
    added: timing repair gate remaps                 84         37        709
    added: hold buffers                            1605        323      13163
    added: scan lockup latches                        0          2          2
    added: tie cells at slice inputs                  0         30         30
    SLVT share, slice   2.45 %
    SLVT share, top     0.00 %
    SLVT share, block   2.35 % of 228787 logic cells (limit 28 %)

The synthesized counts equal the sign-off command's ``synth_cells`` of each level (24,146
and 1,852). A count by hand of what the slice's hold buffers drive found 1,407 of the 1,605
on a scan input. The block is 19.8% over the requirements' 191,000: synthesis 2.1%, the
layout steps the rest, most of it hold and timing repair buffers in the slices and
repeaters and port buffers in the spine. The specification's table follows these counts.

The block report was seen to fail on a copy of the slice's report with 9,000 SLVT cells
(``FAIL  the block's SLVT share is over 28 %``, 31.47%) and on one without the synthesized
count (``FAIL  ... has no figure 'synthesized'``); the area report stops where the
synthesized netlist is not given.

Netlist checks
--------------

On the same layouts, with ``build/netlist`` and ``build/netlist_top`` emptied first: collar
check 10 macros with no pin failing; scan flush of the slice (8 chains of 605) and of the top
(68 chains, 42,228 bits, with 0 and 2,000 ps of register clock skew either way); four-state
reset with 8 and 31 control outputs known; the BIST fault runs naming each faulted memory.
``make netlist-top-damaged`` ran its eleven damaged copies on these layouts and each was
caught for its expected reason (``caught scan_cut`` to ``caught missing``), so the
demonstrations of record 18 now stand on the signed-off layouts.

Repository text
---------------

The README shows one picture, ``doc/images/top_overview.png``, drawn by ``make
overview-top`` (``flow/top/overview.py``) from the routed DEFs of both levels: the slices,
their 80 SRAMs, the logic cells of the slices and of the spine, and a mark at each of the
top's 1,464 signal pins. The routed slice's picture moved into the specification. Record 22
quotes its log line with the path given from the repository.

What was not done
-----------------

The 2 ns phase tolerance is a requirement on the tester that the specification now states;
no tester figure was given to the project. The lockup latch paths at the top alone are the
sign-off command's shift figures; they were listed path by path only in flat timing. The
hold buffers' loads were counted once by a script that is not in the project.

After these runs, ``scripts/source_dates.py`` (commit 77c1c8f) runs at the start of each
make: a committed file whose SHA-256 equals the one recorded at the last make gets that
make's date back. Seen once: a source of the slice's synthesis touched without a change got
its date back and ``make -q`` found the synthesized netlist up to date; the same file with
one line added made it out of date. Products of the build are still compared by date, so a
stage whose input was rebuilt with the same content is redone.
