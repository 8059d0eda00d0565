Moguer-QM integration
=====================

The block is delivered as one hard macro, ``qm_top``, with the eight slices and the spine inside. Its ports and registers are specified in interface.rst, and its floorplan, clocks and budgets in spec.rst.

Views
-----

``make handoff`` builds these views from a clean checkout and collects them in build/handoff/, one folder for the top and one for the slice.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled layout of the top with the eight slices merged in
   * - LEF
     - outline, pins and obstructions of ``qm_top`` (M1 to M9), and the slice abstract
   * - Liberty
     - one model per corner (SS, TT and FF) with the port timing of the routed block in functional mode, each written in a session of its own and without the constraints' input drivers
   * - netlist
     - the routed Verilog netlist of both levels, with scan stitched
   * - SPEF
     - extracted parasitics of the top and of the slice, one file per corner
   * - SDC
     - constraints per mode (func, bist, shift)

Placement
---------

The block is a tall rectangle of 258.5 um by 628.8 um. Each ingress pipe abuts the outer edge of its slice, so pipe i sits on the west side for even i and on the east side for odd i, with slices 0 and 1 at the south end. The scheduler, the cell builders and the ``clk_core`` source connect at the south end of the spine. The register master and the test pins connect at the north end. The block uses all layers from M1 to M9, with signals up to M7 and its own power mesh on M8 and M9.

Clocks and resets
-----------------

``clk_core`` must come from the same source as the pipes and the cell builders, at 830.08 MHz. ``clk_reg`` is 200 MHz and may be asynchronous to it. In shift mode both clocks run at 100 MHz and in phase, their edges at the pins within 2 ns of each other; the shift constraints time the paths between them with that tolerance. ``rst_core_n`` and ``rst_reg_n`` are active low and are synchronized inside the block, so each must be held low for at least two edges of its own clock while that clock runs.

The reset sequence for functional use is the following.

1. Start both clocks and hold ``bist_mode``, ``scan_mode`` and ``scan_en`` low.
2. Assert ``rst_core_n`` and ``rst_reg_n``, and set the scheduler's credits for every slice to zero.
3. Release both resets. Each slice then runs its initialization walk of 256 cycles, about 0.31 us.
4. When its walk ends, a slice raises ``enq_ready`` and returns four credits on ``gnt_credit``, one per slot. INIT_DONE shows which slices have finished.
5. Write the threshold table and queue profiles if the reset values (every threshold at its maximum, every queue on profile 0) are not wanted.

The scheduler must take its credits to zero whenever it asserts ``rst_core_n``, because a core reset discards the grant queues.

BIST
----

1. Hold the functional ports idle and raise ``bist_mode``. It may be high from power-up.
2. Assert and release both resets. The walk waits while ``bist_mode`` is high, but register accesses complete.
3. Write 1 to bit 0 of BIST_CTRL (spine address 0x003).
4. Wait for ``bist_done``, about 3,100 cycles of ``clk_core`` (3.7 us). ``bist_fail`` is valid with it.
5. On a failure, read BIST_STATUS for the failing slices and BIST_RESULT (0x400 + m in the slice's space) for the failing memory and its first failing address.
6. Assert ``rst_core_n``, release it and lower ``bist_mode``. The walk then runs and the block is ready for traffic.

Scan
----

``scan_mode`` is held high for the whole test. It keeps the clock gates open and passes the reset pins straight to the logic. ``scan_en`` selects shift, and in shift both clocks run at 100 MHz in phase, within 2 ns of each other at the pins. The block has 68 chains.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
   * - 8s+k (s = 0 to 7, k = 0 to 7)
     - chain k of slice s
   * - 64 to 67
     - top chains 0 to 3 (spine and register port)

The slice chains are balanced within one flop and are the same in mirrored and unmirrored slices. A lockup latch sits where a top chain crosses between the two clock domains.

Power
-----

The block's grid is an M8 and M9 mesh that drops through M7 to the M6 straps of the slices. The static drop is budgeted at 1% inside a slice and 2% in the top, 3% per rail in all. The SRAMs are estimated at 2.5 mW each, 200 mW for the 80 of them. The logic's share comes from the activity of the testbench's workload run.

Measured figures
----------------

The figures below come from the routed layouts and their sign-off runs, recorded in runs/ (records 18 to 21).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 258.5 um by 628.8 um, slices 108.0 um by 148.5 um
   * - cells
     - 24,146 synthesized per slice, 1,852 in the spine
   * - power, workload at TT
     - 503 mW in all, 62.5 mW per slice
   * - static drop
     - 0.54% worst inside a slice, 1.86% worst in the top
   * - clock insertion of ``clk_core`` at SS
     - 420 to 453 ps over every flop and SRAM clock pin, 33 ps of skew
   * - scan chains
     - 64 slice chains of 605 flops, 4 top chains of 137 flops
   * - ``deq0_valid`` clock to output
     - 616 ps at SS, 448 ps at TT, 354 ps at FF

The SRAM views are typical only, so every figure that rests on them (their timing at SS and FF, and their power) stays an estimate.
