Release 1.4: sign-off, patterns and hand-off from a clean checkout
==================================================================

Release 1.4 is commit 7ea17c9: release 1.3's layouts with the capture mode, the stuck-at
patterns of the block and their checks. It was built once from a clean clone of the repository
with an empty build folder, on one 15-core machine, on 2026-12-22 (times UTC). Beside it ran
the work build's pattern run of record 31 for its first 20 minutes, and CI on another clean
clone of the same commit.

Commands
--------

In a fresh clone, with ``build/`` a link to an empty folder, the layouts were built first so
that the patterns could run beside the sign-off::

    make final-slice gds-slice; make views-slice; make gds-top final-top   18:33:07, 200 s, exit 0
    make signoff SIGNOFF_FLAGS=--release                                   3,131 s, exit 0
    make patterns            (beside it, from 90 s after its start)        1,228 s, exit 0
    make pattern-checks                                                    295 s, exit 0
    make handoff             (after both)                                  178 s, exit 0, 19:31:36

The sign-off lines, under the release bars (``"release": true`` in both reports)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone lay under ``/var/cache``, outside the folder that holds the specification's lock, so
the lock item had nothing to compare and was counted not applicable. The lock was then checked
on a clone of 7ea17c9 beside the lock: ``signoff lock`` gave LOCK PASS (0 of 4 locked files
missing or changed) and ``signoff run signoff/NAME.toml --only lock`` passed at both levels.
CI on its clone ran the lock check as well and passed.

Both runs time func, bist, shift and capture at SS, TT and FF. Capture: slice setup +6.41 ns
at SS and hold +12.5 ps at FF; top +4.84 ns and +10.4 ps.

The project's own checks in ``make signoff``::

    logic cells, block 216981, release target at most 225000: met
    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 611 flops at most, 42636 bits checked, register clock skew 0 ps
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    flat timing: pass
    clock report: pass
    flat timing: pass

with every damaged case caught (15 lines), and flat timing in capture of +4,835.4 ps setup at
SS and +11.4 ps hold at FF at both periods. ``make handoff`` caught its 12 damaged cases, and
its manifest lists the capture SDC of both levels and ``test/qm_top.stil``,
``test/qm_top_coverage.rpt`` and ``test/qm_top_faults_undetected.txt``.

The patterns::

    full       1912630  DT 1566061  PT 84426  UD 102615  AU 159019  ND 509   TC 88.85%  FC 81.88%
    patterns   3203 (chain test + 3202 capture patterns), test cycles 1960235
    pattern-sim: PASS, 3203 patterns (selection all), 115478938 bits compared, 13008896 masked
    caught memory_unmasked: WATCHED pattern 2323 chain0:430 expected 1 got x, miscompares
    caught inverted: WATCHED pattern 2323 chain36:298 expected 0 got 1, miscompares
    caught both_clocks: RULE pattern 2323 capture_clk_core pulses the clock pins 2 times
    pattern-agree: PASS, all of 40 faults (24 DT, 12 UD/AU/ND, 4 PT) agree

CI
--

``env HOME= bash .ci/run`` on a clean clone of 7ea17c9 ended ``checks: 9 passed, 0 failed``
in 545 seconds, the generator's known-answer tests among them (38 s).

The release build against the work build
----------------------------------------

* The two sign-off reports give the same figures as the work build's whole runs of record 31,
  all 110 of the slice's and 124 of the top's, but the bench's wall-clock time; the record
  item compared the main figures with ``runs/signoff.csv`` and found them equal.
* ``patterns.stil`` and ``faults_full.txt`` are byte for byte the work build's, so every
  coverage figure, the pattern count and the test time equal record 31's.
* Flat timing in capture and the other modes gave the work build's slack.

Every figure of the README's table of targets and results was compared with this build and
equals it.
