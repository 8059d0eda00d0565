Runs
====

One row per run that decided something. Slack in ps at SS for setup and at FF for hold; overflow is the global router's at the end of its rounds; DRC counts the router's markers, then the sign-off deck's. Area is the standard-cell area without macros.

``signoff.csv`` is generated: the sign-off command writes it in a whole run with ``--record`` (record 21), and each later whole run compares its main figures with it.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 01_slice_first_synthesis
     - slice
     - placement, planned outline
     - +43.3
     - 0
     - not run
     - not run
     - not run
     - 3,102 synthesized
   * - 02_slice_placed
     - slice
     - placement, 108.0 x 148.5 um
     - +51.3
     - 0
     - not run
     - not run
     - not run
     - 3,297 synthesized
   * - 08_slice_equivalence_inconclusive
     - slice
     - placement, equivalence undecided
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - 03_top_first_placement
     - top
     - placement, slice views without tree
     - +128.6
     - 0
     - not run
     - not run
     - not run
     - spine only, not read
   * - 04_slice_clock_tree_and_global_route
     - slice
     - global route
     - +42.8
     - 0
     - +15.0
     - 2 edges, free tracks
     - not run
     - not read
   * - 05_slice_routing_faults_at_the_macros
     - slice
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 5, 6, then 0
     - not read
   * - 06_slice_first_full_signoff
     - slice
     - sign-off
     - +42.8
     - 0
     - +4.8
     - 0
     - 0 / 0
     - not read
   * - 07_slice_routed_slice_signoff
     - slice
     - sign-off
     - +49.7
     - 0
     - +13.7
     - 0
     - 0 / 0
     - 3,959
   * - 09_bench_coverage_mutants
     - top RTL
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 11_slice_function_power_and_netlist_checks
     - slice
     - sign-off function, power and drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,959
   * - 12_flat_timing_and_clock_report
     - both levels
     - flat timing, routed
     - +16.0
     - 0
     - +11.1
     - n/a
     - n/a
     - n/a
   * - 13_top_scan_and_clock_tree
     - top
     - clock tree
     - +10.7
     - 0
     - +15.0
     - not run
     - not run
     - not read
   * - 14_top_routing
     - top
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 926, 42, then 0
     - not read
   * - 15_top_grid_and_pipe_hold
     - top
     - sign-off
     - +13.2
     - 0
     - +1.3
     - 0
     - 0 router markers
     - not read
   * - 16_top_signoff
     - top
     - sign-off, SIGNOFF OPEN
     - +32
     - 0
     - +10
     - 0
     - 0 / 0
     - not read
   * - 17_bench_revision
     - both
     - bench, coverage and mutants
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 18_top_netlist_checks
     - top
     - netlist runs on the routed top
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 19_slice_grid_over_srams
     - slice
     - sign-off, SIGNOFF FAIL (mutants)
     - +77.8
     - 0
     - +10.0
     - 0
     - 0 / 0
     - 3,947
   * - 20_top_second_pass
     - top
     - sign-off, SIGNOFF OPEN (levels, record)
     - +25.4
     - 0
     - +9.3
     - 0
     - 0 / 0
     - 968
   * - 21_whole_runs_recorded
     - both
     - sign-off, SIGNOFF PASS at both levels
     - +77.8 slice, +25.4 top
     - 0
     - +10.0 slice, +9.3 top
     - 0
     - 0 / 0
     - 3,947 slice, 968 top
   * - 22_clean_rebuild
     - both
     - rebuilt from an empty build, SIGNOFF PASS at both levels
     - +77.8 slice, +25.4 top
     - 0
     - +10.0 slice, +9.3 top
     - 0
     - 0 / 0
     - 3,947 slice, 968 top
   * - 23_shift_crossings_and_counts
     - both
     - shift timed across the lockup latches, slice outline goal, SIGNOFF PASS at both levels
     - +77.8 slice, +25.4 top
     - 0
     - +10.0 slice, +9.3 top
     - 0
     - 0 / 0
     - 3,947 slice, 968 top
   * - 24_release_1.0
     - both
     - release 1.0 from a clean checkout: make signoff under the release bars and make handoff, SIGNOFF PASS at both levels
     - +77.8 slice, +25.4 top
     - 0
     - +10.0 slice, +9.3 top
     - 0
     - 0 / 0
     - 3,947 slice, 968 top
   * - 25_layout_cell_recovery
     - both
     - scan chain links' own hold target, no placement buffers, noise cures off at the top, the slice's clock aim pinned; SIGNOFF PASS at both levels with 213,597 logic cells
     - +54.7 slice, +22.5 top
     - 0
     - +13.0 slice, +8.6 top
     - 0
     - 0 / 0
     - 3,884 slice, 682 top
   * - 26_release_1.1
     - both
     - release 1.1 from a clean checkout of commit c02e44e: make signoff under the release bars and make handoff, SIGNOFF PASS at both levels
     - +54.7 slice, +22.5 top
     - 0
     - +13.0 slice, +8.6 top
     - 0
     - 0 / 0
     - 3,884 slice, 682 top
   * - 27_spare_cells_and_eco
     - both
     - spare cells in the base layers of both levels, SIGNOFF PASS at both levels; release 1.2's change as a metal-only ECO on them, SIGNOFF PASS at both levels against the base
     - +84.8 slice, +28.3 top; ECO +68.9 slice, +28.6 top
     - 0
     - +11.0 slice, +11.7 top; ECO +11.0 slice, +11.7 top
     - 0
     - 0 / 0
     - 3,892 slice, 695 top
   * - 28_release_1.2
     - both
     - release 1.2 from a clean checkout of commit 99f439f: make signoff under the release bars and make handoff, SIGNOFF PASS at both levels of the base and of the ECO
     - +84.8 slice, +28.3 top; ECO +68.9 slice, +28.6 top
     - 0
     - +11.0 slice, +11.7 top; ECO +11.0 slice, +11.7 top
     - 0
     - 0 / 0
     - 3,892 slice, 695 top
   * - 29_faster_grade
     - both
     - release 1.2's change folded into the RTL and bench; clk_core at 1.1377 ns; enqueue hold on the short branches, SLVT at the top, chain links' hold target 16 ps; SIGNOFF PASS at both levels, flat timing at 1.1377 and 1.2047 ns
     - +44.1 slice, +48.3 top
     - 0
     - +12.3 slice, +10.4 top
     - slice 8 gcell edges over the adjusted capacity, each with free tracks; top 0
     - 0 / 0
     - 3,932 slice, 682 top
   * - 30_release_1.3
     - both
     - release 1.3 from a clean checkout of commit 502c726: make signoff under the release bars and make handoff, SIGNOFF PASS at both levels at 1.1377 ns
     - +44.1 slice, +48.3 top
     - 0
     - +12.3 slice, +10.4 top
     - slice 8 gcell edges over the adjusted capacity, each with free tracks; top 0
     - 0 / 0
     - 3,932 slice, 682 top
   * - 31_scan_test
     - both
     - capture mode at both levels, whole runs recorded, and the stuck-at patterns of the routed top with their coverage (88.85%) and checks, on release 1.3's layouts
     - +44.1 slice, +48.3 top
     - 0
     - +12.3 slice, +10.4 top
     - as release 1.3
     - 0 / 0 (top: 833 of 1,638 windows over four draws)
     - 3,932 slice, 682 top
   * - 32_release_1.4
     - both
     - release 1.4 from a clean checkout of commit 7ea17c9: make signoff under the release bars, make patterns, make pattern-checks and make handoff, SIGNOFF PASS at both levels in four modes
     - +44.1 slice, +48.3 top
     - 0
     - +12.3 slice, +10.4 top
     - as release 1.3
     - 0 / 0
     - 3,932 slice, 682 top
   * - 33_design_faults_and_new_layouts
     - both
     - three RTL faults mended with tests (credits at a core reset, count-read slots, BIST above 512 descriptors), CI's slice mutants, coverage and utilization ceiling, new layouts of both levels; slice SIGNOFF PASS, top open on rst_core_n's 240 ps budget alone
     - +63.1 slice, +65.1 top
     - 0
     - +12.2 slice, +9.5 top
     - slice 2 gcell edges over the adjusted capacity, top 2, each with free tracks
     - 0 / 0
     - 3,928 slice, 646 top
   * - 34_release_1.5
     - both
     - release 1.5 from a clean checkout of commit 4f3189b: make signoff with the normal bars (slice SIGNOFF PASS, top SIGNOFF OPEN on rst_core_n's budget), make patterns and make pattern-checks (agreement runs fail on one fault), make handoff refused for the open top; slice DRC draws to 111 of 165 windows
     - +63.1 slice, +65.1 top
     - 0
     - +12.2 slice, +9.5 top
     - as record 33
     - 0 / 0 (slice: 111 of 165 windows over 12 runs)
     - 3,928 slice, 646 top
   * - 35_credit_stop_from_registers
     - top
     - credit stop from the reset synchronizer's flops, rst_core_n back at half a period, new layout of the top against release 1.5's slice; top whole run passes all but levels (the slice's run predated the change), slice SIGNOFF PASS on the new bench
     - +63.1 slice, +59.7 top
     - 0
     - +12.2 slice, +5.9 top
     - slice as record 33, top 0
     - 0 / 0
     - 3,928 slice, 657 top
   * - 36_release_1.6
     - both
     - release 1.6 from a clean checkout of commit ad1e18b: make signoff under the release bars (SIGNOFF PASS at both levels in four modes), make patterns, make pattern-checks and make handoff all pass; CI passes; top DRC draws
     - +63.1 slice, +59.7 top
     - 0
     - +12.2 slice, +5.9 top
     - as record 35
     - 0 / 0 (top: 829 of 1,638 windows over four runs)
     - 3,928 slice, 657 top
