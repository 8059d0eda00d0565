Whole sign-off runs with the twelve bench runs, recorded
========================================================

After the bench revision (record 17) and the two memory fault runs, both levels had their
whole sign-off runs again on the layouts of records 19 and 20. Nothing in the layouts
changed.

Slice
-----

The first run, with ``--record`` (``signoff run signoff/qm_slice.toml -j 6 --record``, 35
minutes), passed every check and wrote the slice's rows of ``runs/signoff.csv``. It still
ended SIGNOFF FAIL, because the open row of the missing record was then stale::

    FAIL  record       fail pending/*: nothing fails under the pending row qm_slice:record: remove the row
    SIGNOFF FAIL qm_slice (not signed off): 27 passed; failed: record

With the row removed, the next whole run (``-j 8``, 26 minutes) passed::

    PASS  mutants      all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                       control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    PASS  coverage     lines 99.72 %, branches 99.07 %
    PASS  gatesim      24 of 24 items passed
    PASS  ir           0.54 % worst, on VSS
    PASS  record       18 of 18 items passed
    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of record 19 (setup +77.8 ps at SS, hold +10.0 ps at FF, 62.47 mW,
3,947 um2 of cells). The four mutants left are survivors 10, 12, 24 and 93 of record 17,
each argued equivalent there. The sign-off command's proof did not replace them, so they
count as survivors.

Top
---

With the slice's passing run in ``build/signoff/qm_slice_full`` and the top's two open rows
removed, the top's whole run with ``--record`` (``signoff run signoff/qm_top.toml -j 8
--record``, 73 minutes, most of it the DRC deck) passed and wrote the top's rows::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     lines 99.763 % (842 of 844), branches 98.168 % (375 of 382)
    PASS  mutants      all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                       control 95 % (at least 70), 19 of 20 caught
    PASS  ir           drop/VDD 1.7684 %, drop/VSS 1.8591 % (at most 2)
    PASS  drc          0 violations; the deck ran on 328 of the die's 1638 windows
    PASS  levels       qm_slice build/signoff/qm_slice_full/report.json says PASS
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing and drop equal those of record 20 (setup +25.4 ps at SS, hold +9.3 ps at FF). The
one mutant left is survivor 102 of record 17, argued equivalent at the top's ports there.
all_levels_cells, the cells of both levels, is 194,942.

What was not checked
--------------------

The DRC deck of the top ran on the 328 windows that the sign-off command drew, not on the
whole die; ``--seed`` would draw others, and no run here did. The SRAM views are typical
only, so their timing at SS and FF is the derated typical view.
