Both levels rebuilt from an empty build folder, a second DRC draw, and the areas
================================================================================

Every level was built again from nothing on a 15-core machine, with an empty ``build/``, to
see that the committed files give the signed-off layouts, and the top's DRC deck ran on a
second draw of windows.

Commands
--------

At commit 5293b37 (the thread counts pinned: 8 for the slice, 4 for the top, the counts of
records 19 and 20), from an empty ``build/``::

    make signoff                                   # stopped after the top's run, see below
    signoff run signoff/qm_top.toml --only drc --seed 2 -j 8 --out build/signoff/top_drc_seed2
    make place-slice && make netlist-checks netlist-top && make flat-timing clock-report area-report

The DRC draw ran beside the top's whole run, from the moment the top's GDS was written.

Times: synthesis to the slice's GDS 3 minutes, the slice's whole run 24 minutes, the slice's
views and the top to its merged GDS 3 minutes, the top's whole run 66 minutes and the DRC
draw 61 minutes side by side, the netlist runs, flat timing, clock and area reports
7 minutes.

A fault of ``make signoff`` found
---------------------------------

``make signoff`` stopped after the top's whole run (the path, absolute in the log, is given
here from the repository)::

    make[1]: *** No rule to make target 'build/slice/placed.def', needed by 'build/netlist/qm_slice_placed.v'.  Stop.

The slice's netlist checks read the placed slice, which the routed layout never writes to
``build/slice/placed.def``; in the earlier builds that file was left by ``make place-slice``.
The ``signoff`` target now runs ``place-slice`` before the netlist checks (commit 537476e).
The last command above ran the rest of the target's steps by hand, in its order.

Results
-------

Both whole runs ended as in record 21, and the top's record check compared its figures
with ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of records 19 to 21: slice setup +77.8 ps at SS, hold +10.0 ps at
FF, 62.47 mW, 3,947.05 um2 of cells; top setup +25.4 ps, hold +9.3 ps; the same surviving
mutants (10, 12, 24 and 93 at the slice, 102 at the top). The project's own checks gave the
figures of records 18 and 20: collar check 10 macros with no pin failing; scan flush of the
68 chains of the routed top (42,228 bits, also with 2,000 ps of skew either way); four-state
reset with 31 control outputs known; the BIST fault runs naming each faulted memory by slice
and name; flat timing +38.5 ps setup at SS and +7.0 ps hold at FF; insertion 419.9 to
452.8 ps at SS (484.3 ps the latest late arrival).

Second DRC draw of the top::

    PASS  drc          3 of 3 items passed, 3644 s
            note: the deck ran on 328 of the die's 1638 windows; --seed draws others
            note: 381017 markers lie in 14 rules that stock blocks break too, and are not judged

The two draws overlap. A count made once by hand, by the extent of each window's
shapes in the two runs' window files, found about 128 in common, so about 528 of the 1,638
windows have been checked with no violation; that count's script is not in the project.

Areas
-----

``make area-report`` (``scripts/area_report.tcl``) read the routed DEFs:

=================================  ===========  ===========
                                   qm_slice     qm_top
=================================  ===========  ===========
logic cells                        27,387       9,691
logic cell area, um2               3,947.1      967.9
tap cells, um2                     107.0        442.2
filler and decap cells, um2        6,179.5      28,669.7
macros                             10 SRAMs     8 slices
macro area, um2                    4,307.1      128,304.0
core area, um2                     15,488.6     161,316.1
die area, um2                      16,038.0     162,551.3
cells, taps and macros over core   54.0 %       80.4 %
=================================  ===========  ===========

The script ends with exit 1 where it reads no standard cell; it was seen to do so on a DEF
without cells, and on a missing DEF.

The slice's SRAMs: four fakeram7_256x32 (351.1 um2 each), three fakeram_256x64 (702.2),
two fakeregfile_128x64 (280.9) and one fakeregfile_64x64 (234.1). The sign-off command's
utilisation of the slice, 53.98 %, counts the tap cells as the table's last row does;
without them it is 53.3 %. Over both levels the logic cells take 32,545 um2 (eight slices
and the spine) and the SRAMs 34,457 um2.

What was not checked
--------------------

The DRC deck has still not run on the whole die: about 1,110 windows stay unchecked. The
rebuild was made on one machine only.
