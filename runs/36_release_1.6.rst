Release 1.6: sign-off, patterns and hand-off from a clean checkout
==================================================================

Release 1.6 is commit ad1e18b: the credit stop from the reset synchronizer's flops and the new
top of record 35, with release 1.5's slice layout. It was built once from a clean clone of the
repository, lying beside the specification's lock, with ``build/`` a link to an empty folder,
on one 15-core machine on 2026-12-23 (times UTC). A first clean build of commit b6c4303 was
stopped in the slice's whole run, since the documents that the hand-off carries changed after
that commit; nothing of it is used here.

Commands
--------

The layouts were built first so that the patterns could run beside the sign-off::

    make final-slice gds-slice       09:27:08, 94 s, exit 0
    make views-slice                 23 s, exit 0
    make gds-top final-top           62 s, exit 0
    make signoff SIGNOFF_FLAGS=--release   09:30:07, 2,924 s, exit 0
    make patterns                    (beside it, from 09:30:07) 848 s, exit 0
    make pattern-checks              297 s, exit 0
    make handoff                     153 s, exit 0, 10:26:21

For the last 48 minutes of the sign-off a DRC draw of the work build's top (seed 2) ran beside
it. The sign-off lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  sdc          38 of 38 items passed, 695 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  sdc          39 of 39 items passed, 246 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both whole runs ran under the release bars with nothing pending, and each compared its recorded
figures with ``runs/signoff.csv``. The top's sdc check holds ``input_delay/func`` and
``input_delay/bist`` with ``rst_core_n`` at half a period.

The project's own checks in ``make signoff`` all passed, with every damaged case caught::

    pass  utilization 53.17 % without tap and filler cells (8235 of 15489 um2), target 53 %, at most 53.4 %
    logic cells, block 218634, release target at most 225000: met
    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 611 flops at most, 42636 bits checked, register clock skew 0 ps, 1 s
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    run of 3065 cycles, bist_fail 0, BIST_STATUS 00ff, 0 of 80 memories failed, 1 s
    flat timing: pass
    clock report: pass
    flat timing: pass

``make pattern-checks``::

    PASS  pattern-sim  (136 s, log build/checks/pattern-sim.log)
    PASS  pattern-sim-damaged  (47 s, log build/checks/pattern-sim-damaged.log)
    PASS  pattern-agree  (114 s, log build/checks/pattern-agree.log)

``make handoff`` wrote ``build/handoff/`` and read it: the top's Liberty at SS, TT and FF with
its LEF (1,464 signal pins), the slice's (325), and the top's GDS with 8 slices and 80 SRAMs,
each passing, and each damaged input caught.

Against the work build
----------------------

Every figure of both whole runs' reports equals the work build's of record 35, apart from the
bench's simulation seconds. The top's and slice's DEF files and netlists are equal byte for
byte, and ``patterns.stil`` is equal byte for byte. The work build's top whole run had failed
levels only, since the slice's run was older than the change; here the slice's run came first
and levels passed.

CI
--

``.ci/run`` on a clean clone of commit ad1e18b, with an empty ``HOME``: ``checks: 10 passed, 0
failed`` in 14 minutes.

DRC draws
---------

On the work build's top, whose layout this build repeats, ``signoff run signoff/qm_top.toml
--only drc --seed N -j 3`` (seed 2 with ``-j 4``) ran beside this build and after it. Each
draw checks 328 windows and passed with no violation. Counted with ``scripts/drc_windows.py``
together with the whole run, the whole run and seeds 2 to 4 checked 829 of the top's 1,638
windows, against release 1.4's target of 1,150. On the slice, whose layout is release 1.5's, the
111 windows of record 34 stand, against release 1.3's target of 150.
