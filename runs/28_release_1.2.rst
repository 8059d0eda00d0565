Release 1.2: make signoff and make handoff from a clean checkout
================================================================

Release 1.2 is commit 99f439f: the base layouts of record 27 with their spare cells, and the
slice's change as a metal-only ECO on them. It was built once from a clean clone of the
repository with an empty build folder, on one 15-core machine, on 2026-12-21 and 22 (times
UTC). A run of ``make ci`` on a clean clone of a later commit (d3c2605, documents and records
only after 99f439f) ran beside it and passed, 10 checks in 17 minutes.

Commands
--------

In a fresh clone, with ``build/`` a link to an empty folder, one script ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make handoff

and wrote a time stamp, the commit, the count of changed files (0) and the count of entries
in the build folder (0) before each command, and each command's exit status after it::

    === 2026-12-21T23:42:17Z commit 99f439f3f01ec3e17995f780ef74293a69e0253f status: 0 changed files; build: 0 entries
    === 2026-12-22T00:43:34Z end make signoff rc=0
    === 2026-12-22T00:46:18Z end make handoff rc=0

``SIGNOFF_JOBS`` sets only how many checks the sign-off command runs at once; the layouts'
thread counts are pinned in the Makefile.

===================================================================  =========  =========
step                                                                 ended      minutes
===================================================================  =========  =========
synthesis, layout and GDS of the base slice, and its whole run       23:52:00   10
the slice's views, the base top's layout and GDS, and its whole run  00:11:24   19
the area report of the base                                          00:11:31   0
the patched RTL's synthesis, the slice's ECO and its whole run       00:19:35   8
the ECO'd slice's views, the ECO'd top and its whole run             00:37:59   18
the masks of the ECO and the damaged GDS                             00:39:05   1
netlist checks of the ECO'd design, the top's damaged cases          00:41:52   3
flat timing, clock report, damaged flat runs                         00:43:34   2
``make handoff``                                                     00:46:18   3
===================================================================  =========  =========

The sign-off lines, under the release bars (``"release": true`` in all four reports, nothing
listed as not run)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       9 of 9 items passed, 64 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       17 of 17 items passed, 39 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` compared the main figures of all four runs with ``runs/signoff.csv``, which the
work build of record 27 wrote, and found them equal.

The project's own checks in ``make signoff``::

    changed layers: M2 V1 V2 M3 V3 M4
    changed layers: none
    caught: a slice with a cell moved
    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 610 flops at most, 42568 bits checked, register clock skew 0 ps
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    flat timing: pass
    clock report: pass

with every damaged case caught (two collar copies, ten top netlists, the latch bypass at SS and
FF, a dropped net of the top's parasitics), and ``make handoff`` with its damaged cases caught
too.

The release build against the work build
-----------------------------------------

Every figure of the README was compared with this build:

* The four sign-off reports give the same figures as the work build's (setup and hold slack,
  power, static drop, cells, area, utilization, wire length, coverage, mutants, bench rates,
  ``cells_added`` to ``nets_rerouted``), but for the ECO'd top's power, 504.4786439 mW against
  504.4786495 mW. The drop, frozen and sign-off items read the same.
* The area report of the base (``build/reports/block.txt``), the masks of the ECO
  (``xor_slice.txt``, ``xor_top.txt``) and the clock report are the same bytes.
* Flat timing gives the same slack in every session; only the seconds differ.
* The reading of the hand-off views gives the same pins, arcs and GDS cell tree. Two of the
  top's output slacks in the wrapper differ by 0.1 and 0.2 ps (TT: 791.4 against 791.6 ps, FF:
  869.3 against 869.4 ps), since the work build's ECO top views were written from a database
  written again after a failed step (record 27).

The figures in the README are therefore this build's as well as the work build's.

Not checked
-----------

The release ran on the same machine as the work build. The hand-off carries the documents as
they stood at commit 99f439f, which give the work build's figures; the later commits change
the README, the tools' README, the integration notes' first paragraph, the run records, and
the hold loss check, which ``make signoff`` does not run.
