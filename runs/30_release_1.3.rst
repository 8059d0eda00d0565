Release 1.3: make signoff and make handoff from a clean checkout
================================================================

Release 1.3 is commit 502c726: the layouts of record 29, with ``clk_core`` at 1.1377 ns and
release 1.2's change in the RTL. It was built once from a clean clone of the repository with
an empty build folder, on one 15-core machine, on 2026-12-22 (times UTC). Beside it ran the
slice's DRC draws of record 29 (three or four at a time, three jobs each) and, for 11 minutes,
a run of CI on another clean clone of the same commit.

Commands
--------

In a fresh clone (``git status`` showed no changed file), with ``build/`` a link to an empty
folder::

    make signoff SIGNOFF_FLAGS=--release      04:28:02 to 05:23:30, exit 0
    make handoff                              05:23:35 to 05:26:35, exit 0
    make hold-loss-slice                      afterwards, exit 0

``make signoff`` took 55 minutes and ``make handoff`` 3. The thread counts of the layouts are
pinned in the Makefile.

The sign-off lines, under the release bars (``"release": true`` in both reports, nothing
listed as not run)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared the main figures of both runs with ``runs/signoff.csv``, which the work
build of record 29 wrote, and found them equal; each run's period figure is 1.1377 ns.

The project's own checks in ``make signoff``::

    logic cells, block 216981, release target at most 225000: met
    collar check: PASS, 10 macros, 0 pins failing
    scan_flush_tb: PASS, 68 chains of 611 flops at most, 42636 bits checked, register clock skew 0 ps
    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260
    flat timing: pass
    clock report: pass
    flat timing: pass

(the second flat timing is ``make flat-timing-830``), with every damaged case caught: two
collar copies, ten top netlists, the latch bypass at SS and FF, and a dropped net of the top's
parasitics. ``make handoff`` caught its damaged cases too.

CI
--

``env HOME= bash .ci/run`` on a clean clone of 502c726 ended ``checks: 8 passed, 0 failed`` in
639 seconds, beside the release build.

The release build against the work build
-----------------------------------------

Every figure of the README was compared with this build:

* The two sign-off reports give the same figures as the work build's, all 101 of the slice's
  and 112 of the top's (slack in every mode and corner, power, static drop, cells, area,
  utilization, wire length, coverage, mutants, bench rates, clock arrivals), but for the RTL
  simulation's seconds.
* The area reports (``build/reports/block.txt``, ``area_slice.txt``, ``area_top.txt``) and the
  clock report are the same bytes.
* Flat timing at 1.1377 and 1.2047 ns gives the same slack in every session; only the
  seconds and the inputs' dates differ. The crossing and lockup latch tables are the same.
* The hand-off: the Liberty views of the top, the netlists, the top's DEF and the pin map are
  the same bytes, and the reading of the views (``read/summary.txt``) is the same. The GDS files
  have the same size and KLayout's layout comparison finds them equal; their bytes differ in
  the date stamps that the stream carries.
* ``make hold-loss-slice`` gives the same lines (near loss 9.46 ps, least link 12.51 ps).

The figures in the README are therefore this build's as well as the work build's.

Not checked
-----------

The release ran on the same machine as the work build. The hand-off carries the documents as
they stood at commit 502c726; the later commits change the README, the run records and the
DRC draws' count, and no file that the build reads.
