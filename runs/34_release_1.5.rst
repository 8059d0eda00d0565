Release 1.5: sign-off and patterns from a clean checkout
=========================================================

Release 1.5 is commit 4f3189b: the RTL with the three mends of record 33, new layouts of both
levels, and the top's rst_core_n budget as its one pending item. It was built once from a clean
clone of the repository, lying beside the specification's lock, with ``build/`` a link to an
empty folder, on one 15-core machine on 2026-12-23 (times UTC). Beside it ran the work build's
DRC draws of the slice for the last 30 minutes of the sign-off.

Commands
--------

The layouts were built first so that the patterns could run beside the sign-off::

    make final-slice gds-slice       06:03:59, 128 s, exit 0
    make views-slice                 33 s, exit 0
    make gds-top final-top           83 s, exit 0
    make signoff                     06:08:03, 3,126 s, exit 0
    make patterns                    (beside it, from 06:09:03) 922 s, exit 0
    make pattern-checks              382 s, exit 2
    make handoff                     (after the sign-off) 7 s, exit 2, 07:00:16

``make signoff`` ran with the normal bars: the release bars allow nothing open, and the top has
its pending item. The sign-off lines::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  sdc          37 of 39 items passed, 326 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN qm_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The lock item passed at both levels, since the clone lay beside the lock. The sdc items left
open are ``input_delay/func`` and ``input_delay/bist`` on ``rst_core_n`` (record 33).

The project's own checks in ``make signoff`` all passed, with every damaged case caught (15
lines)::

    pass  utilization 53.17 % without tap and filler cells (8235 of 15489 um2), target 53 %, at most 53.4 %
    logic cells, block 218650, release target at most 225000: met
    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 611 flops at most, 42636 bits checked, register clock skew 0 ps, 1 s
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    flat timing: pass
    clock report: pass
    flat timing: pass

``make pattern-checks``::

    PASS  pattern-sim  (199 s, log build/checks/pattern-sim.log)
    PASS  pattern-sim-damaged  (51 s, log build/checks/pattern-sim-damaged.log)
    FAIL  pattern-agree  (132 s, log build/checks/pattern-agree.log)
        DISAGREE f31 ND           u_slice4/load_slew6339 A sa0 (u_slice4): detected: pattern 0 scan_out[36] cycle 0 cell chain36:610 expected 1 got 0

``make handoff``::

    handoff: build/signoff/qm_top_full did not end SIGNOFF PASS

The hand-off check refuses an open top, as it should, so release 1.5 has no hand-off.

Against the work build
----------------------

Every figure of both whole runs' reports equals the work build's of record 33, apart from the
bench's simulation seconds. The slice's and top's DEF files and netlists are equal byte for
byte, and the slice's GDS files are equal record for record apart from their date records.
The area report, flat timing at both periods and the clock report give the same figures, and
``patterns.stil`` is equal byte for byte; only run times differ.

Slice DRC draws
---------------

On the work build's slice, whose layout this build repeats, ``signoff run signoff/qm_slice.toml
--only drc --seed N -j 3`` ran for seeds 2 to 12, three or four at a time, beside this build and
its CI. Counted with ``scripts/drc_windows.py`` together with the whole run, the 12 runs checked 111 of the slice's 165 windows of 10 um, against release 1.3's target of 150. Every
draw passed with no violation.

CI
--

``.ci/run`` on a clean clone of commit e136b29 (documents after 4f3189b), with an empty
``HOME``, beside the last four DRC draws: 9 checks passed and ``early-top`` failed, in 1,041 s.
The early constraint check counts only pending rows of its own (``early/NAME:CHECK:ITEM``), so
the two sdc items on rst_core_n failed there. Commit f08e230 adds the two early rows to
``signoff/pending``; nothing else that a build reads changed, so the whole runs above stand for
it. On a clean clone of f08e230, alone on the machine::

    PASS  rtl-top  (485 s, log build/checks/rtl-top.log)
    PASS  rtl-slice  (192 s, log build/checks/rtl-slice.log)
    PASS  bist-unit  (10 s, log build/checks/bist-unit.log)
    PASS  atpg-tests  (40 s, log build/checks/atpg-tests.log)
    PASS  place-slice  (34 s, log build/checks/place-slice.log)
    PASS  equiv-slice  (5 s, log build/checks/equiv-slice.log)
    PASS  check-floorplan  (4 s, log build/checks/check-floorplan.log)
    PASS  check-floorplan-damaged  (5 s, log build/checks/check-floorplan-damaged.log)
    PASS  early-slice  (83 s, log build/checks/early-slice.log)
    PASS  early-top  (52 s, log build/checks/early-top.log)
    checks: 10 passed, 0 failed

in 910 s.
