Moguer-QM integration
=====================

The block is delivered as one hard macro, ``qm_top``, with the eight slices and the spine inside. Its ports and registers are specified in the Moguer-QM interface, and its floorplan, clocks and budgets in the Moguer-QM specification; the hand-off carries both beside these notes. Release 1.6 is the design these notes describe: the RTL with release 1.5's three mends (the credit stop at a core reset, count reads that leave packets their slots, and BIST of every memory above 512 descriptors) and release 1.6's credit stop from the reset synchronizer's flops (Clocks and resets), closed with ``clk_core`` at 878.91 MHz (period 1.1377 ns), in release 1.2's outlines, macro placement, pins and power grid, with spare cells. The slice's layout is release 1.5's and the top's is new. The same layouts serve the specification's 830.08 MHz grade, and flat timing is run at both periods. The figures here come from the work build of release 1.6 (runs/35).

Views
-----

``make handoff`` builds these views after ``make signoff`` and collects them in build/handoff/: one folder for the top, one for the slice, and ``doc/`` with these notes, the specification and the interface. ``MANIFEST.rst`` beside them lists every file with its size, its checksum, what it holds and the run that made it, and names the commit it was built from.

.. list-table::
   :header-rows: 1

   * - view
     - top (``top/``)
     - slice (``slice/``)
   * - GDS
     - the assembled layout, with the eight slices and their 80 SRAMs merged in
     - the slice with its ten SRAMs
   * - LEF
     - outline, pins and obstructions on M1 to M9
     - the slice abstract, M1 to M6
   * - Liberty
     - one model per corner (SS, TT, FF) of the routed block in mode func
     - the same for the slice
   * - netlist
     - the routed netlist, scan stitched, with the slices as instances of ``qm_slice``
     - the routed netlist of the slice
   * - SPEF
     - one file per corner, from the sign-off run's extraction
     - the same for the slice
   * - SDC
     - one file per mode (func, bist, shift)
     - one file per mode, with the port budgets below
   * - pin map
     - ``qm_top_pin_map.rst`` and ``.csv``: the test pins and chains (see Test)
     -

Each Liberty model was written in a timing session of its own corner, from constraints without the input drivers, so the FF model carries the fast clock-to-output. The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction. Each SDC file is the mode's constraints in one file. Its port delays count from the clock arrival at one named register clock pin, the register nearest the mean arrival of the routed clock tree, in place of the sign-off command's clock arrival procedure that the project's constraints call. Both the project's constraints and the written file are timed on the routed level at SS when the file is written, and they must give the same worst setup and hold slack. The kit's SRAMs have no layout, so their cells in both GDS files are empty: the chip's assembly must put the memories' own layouts in their place.

``make handoff`` then reads the views as an integrator would (``make handoff-read``): the top's LEF and Liberty, and the slice's, each linked in a small wrapper and timed at every corner, and the GDS's cell tree counted. ``read/summary.txt`` gives what was read and what was not.

Placement
---------

The block is a tall rectangle of 258.5 um by 628.8 um. Each ingress pipe abuts the outer edge of its slice, so pipe i sits on the west side for even i and on the east side for odd i, with slices 0 and 1 at the south end. The scheduler, the cell builders and the ``clk_core`` source connect at the south end of the spine. The register master and the test pins connect at the north end. The block uses all layers from M1 to M9, with signals up to M7 and its own power mesh on M8 and M9.

Clocks and resets
-----------------

``clk_core`` must come from the same source as the pipes and the cell builders, at up to 878.91 MHz (a period of at least 1.1377 ns), the grade that the layouts are closed at, or at the specification's 830.08 MHz (1.2047 ns). The hand-off's SDC files hold 1.1377 ns; for the 830.08 MHz grade the chip's constraints set the longer period, and every port budget stays in nanoseconds. ``clk_reg`` is 200 MHz and may be asynchronous to it. In shift mode both clocks run at 100 MHz and in phase, their edges at the pins within 2 ns of each other; the shift constraints time the paths between them with that tolerance. In capture each pattern pulses one of the two clocks alone (section Test). ``rst_core_n`` and ``rst_reg_n`` are active low and are synchronized inside the block, so each must be held low for at least two edges of its own clock while that clock runs.

The reset sequence for functional use is the following.

1. Start both clocks and hold ``bist_mode``, ``scan_mode`` and ``scan_en`` low.
2. Assert ``rst_core_n`` and ``rst_reg_n``, and set the scheduler's credits for every slice to zero.
3. Release both resets. Each slice then runs its initialization walk of 256 cycles, about 0.31 us.
4. When its walk ends, a slice raises ``enq_ready`` and returns four credits on ``gnt_credit``, one per slot. INIT_DONE shows which slices have finished.
5. Write the threshold table and queue profiles if the reset values (every threshold at its maximum, every queue on profile 0) are not wanted.

The scheduler must take its credits to zero whenever it asserts ``rst_core_n``, because a core reset discards the grant queues. It drives ``rst_core_n`` from a ``clk_core`` register, within half a period of the clock edge (Top budgets), and takes its credits to zero at the first ``clk_core`` edge at which the pin is low, whatever ``gnt_credit`` shows at that edge, or at any later edge up to the end of the walk. ``gnt_credit`` may pulse in the cycle in which the pin falls, and stays low from the next cycle until each slice's walk returns its four credits, for a reset of any legal length, so such a scheduler holds exactly four credits a slice after every core reset. The stop is taken from the two flops of the block's reset synchronizer, so no path runs from ``rst_core_n`` to ``gnt_credit``.

Top budgets
-----------

The block's port budgets are the requirements', counted from the mean clock arrival at the block's registers, and stay in picoseconds at either grade. The inside share is the period less the outside share and the 36 ps of setup uncertainty.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - ports
     - outside
     - inside at 1,137.7
     - inside at 1,204.7
   * - enqueue and release (``s*_enq_*``, ``s*_rel_*``), abutting pipes
     - 540
     - 561.7
     - 628.7
   * - grants and credits (``gnt*``), distant scheduler
     - 660
     - 441.7
     - 508.7
   * - descriptor lanes (``deq*``), abutting cell builders
     - 480
     - 621.7
     - 688.7
   * - register port, against ``clk_reg`` (5,000)
     - 2,000
     - 2,964
     - 2,964
   * - core reset (``rst_core_n``), test and status pins, func and bist: half the period
     - 568.9 (602.4 at 1,204.7)
     - 532.9
     - 566.4
   * - every pin in shift (10,000)
     - 3,000
     - 6,964
     - 6,964

Slice budgets
-------------

Each slice is timed alone against port budgets, counted from the mean clock arrival at its registers. The outside share is the input or output delay that the slice's constraints set on the port, and the inside share is the rest of the period, from which the slice's own paths also lose the 36 ps of setup uncertainty and the derates. The outside shares are in picoseconds and are the same at both grades; the inside share is given at the faster grade's 1,137.7 ps, at the specification's 1,204.7 ps, and in shift (10,000 ps). The minimum delay outside is 0 on every port but the enqueue inputs (``enq_valid``, ``enq_data``), which take -25 ps: the slice holds those inputs 25 ps before its own mean arrival, on the loads that need it, so that the top's port buffer alone meets their hold (Moguer-QM specification, sections Port budgets and Hold repair targets). Each port's hold is met inside the slice alone.

.. list-table:: Slice port budgets (ps)
   :header-rows: 1

   * - port group
     - ports
     - func and bist, outside
     - inside at 1,137.7
     - inside at 1,204.7
     - shift, outside
     - shift, inside
   * - enqueue and release
     - ``enq_valid``, ``enq_data``, ``enq_ready``, ``rel_valid``, ``rel_ptr``
     - 600
     - 537.7
     - 604.7
     - 3,000
     - 7,000
   * - grants and descriptor lanes
     - ``gnt_valid``, ``gnt_queue``, ``gnt_credit``, ``deq_valid``, ``deq_desc``
     - 500
     - 637.7
     - 704.7
     - 3,000
     - 7,000
   * - register bus
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 500
     - 637.7
     - 704.7
     - 3,000
     - 7,000
   * - reset, slice number and status
     - ``rst_n``, ``slice_id``, ``slot_phase``, ``init_done``
     - 500
     - 637.7
     - 704.7
     - 3,000
     - 7,000
   * - BIST and scan
     - ``bist_mode``, ``bist_start``, ``scan_mode``, ``scan_en``, ``scan_in``, ``bist_done``, ``bist_fail``, ``scan_out``
     - 500
     - 637.7
     - 704.7
     - 3,000
     - 7,000

The enqueue and release ports face the ingress pipe, which has 540 ps outside the top, so the slice's 600 ps leaves 40 ps for the top's port buffer and 20 ps for the wire to the slice edge and the top's later mean clock arrival (release 1.2 gave 580 ps). Every other slice port faces a spine register or a spine port buffer. Flat timing across both levels (below) checks the budgets' sum, since it times every such path whole.

Timing across both levels
-------------------------

``make flat-timing`` times the top with all eight slice netlists and the parasitics of both levels in one session per mode and corner, with the project's constraints at 1.1377 ns; ``make flat-timing-830`` times the same layouts again with the top's constraints copied at 1.2047 ns in func and bist (shift keeps its 100 MHz). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, 1.1377 ns
     - hold at FF, 1.1377 ns
     - setup at SS, 1.2047 ns
     - hold at FF, 1.2047 ns
   * - func
     - +58.8
     - +3.2
     - +125.8
     - +3.2
   * - bist
     - +58.8
     - +3.2
     - +125.8
     - +3.2
   * - shift
     - +2,456.2
     - +3.2
     - +2,456.2
     - +3.2

The worst setup path lies inside a slice, in the node free list's search (``u_node_free.ready_index``, +58.8 ps); the credit stop's path from the reset synchronizer's first flop to ``gnt_credit`` keeps +136.1 ps. The worst hold path runs from ``gnt3_queue[0]`` into the spine's grant register (+3.2 ps). ``make clock-report`` gives the insertion of ``clk_core`` at SS as 426.5 to 463.4 ps over every flop and SRAM clock pin of both levels, with 36.9 ps of skew and 495.9 ps as the latest late arrival. Every path through an SRAM uses its typical view with a 10% derate, so its slack at SS and FF is an estimate.

BIST
----

1. Hold the functional ports idle and raise ``bist_mode``. It may be high from power-up.
2. Assert and release both resets. The walk waits while ``bist_mode`` is high, but register accesses complete.
3. Write 1 to bit 0 of BIST_CTRL (spine address 0x003).
4. Wait for ``bist_done``. The run measured on the routed netlist took 3,065 cycles of ``clk_core`` from the write's acknowledge, 3.5 us at 878.91 MHz and 3.7 us at 830.08 MHz. ``bist_fail`` is valid with it.
5. On a failure, read BIST_STATUS (0x004) for the failing slices and BIST_RESULT (0x400 + m in the slice's space) for the failing memory and its first failing address.
6. Assert ``rst_core_n``, release it and lower ``bist_mode``. The walk then runs and the block is ready for traffic.

Test
----

The test pins, the chains and the BIST registers are listed in the pin map, ``qm_top_pin_map.rst`` in the top's hand-off folder. It is written by ``make pin-map`` from the routed top's DEF and netlist, and gives every test pin's direction, edge, layer and position, every chain's pins, length, clocks and lockup latches, the constant pins and clocks of each test mode, and the BIST run length. It refuses to be written when the DEF, the netlist and the chain tracer disagree.

``scan_mode`` is held high for the whole scan test. It keeps the clock gates open and passes the reset pins straight to the logic, so both resets must be held high (inactive) while shifting. ``bist_mode`` stays low. In shift both clocks run at 100 MHz from one source, their rising edges within 2 ns of each other at the pins. With ``scan_en`` high, each clock edge moves every chain by one flop. Each slice has one chain of 611 flops and seven of 610, and the top chains have 139, spare flops included, so 611 shift cycles fill or empty all 68 chains at once. Whether a chain inverts between ``scan_in`` and ``scan_out`` depends on its flops and buffers: each slice's chain 0 and the four top chains invert, and the other 56 chains do not (the pin map's chain table). Chain 64 passes from ``clk_core`` to ``clk_reg`` and back through two lockup latches.

A capture cycle sets ``scan_en`` low, forces the functional inputs, strobes the functional outputs and pulses one clock, ``clk_core`` or ``clk_reg``, never both. The tester must therefore drive the two clock pins independently during capture. Pulsed together, with their edges up to 2 ns apart, they would break hold on the paths between the clocks. The pattern file (STIL) holds one capture procedure for each clock, the load and unload procedure and the expected unload with unknown bits masked, and it was simulated on the routed netlist as handed off. The memories are black boxes in capture, and the resets are inputs like any other. The specification's section Scan test gives the whole procedure.

The patterns are in the hand-off's ``test/qm_top.stil``: a chain test and 3,227 captures, 1,975,535 test cycles or 19.76 ms at 100 MHz. They were generated on the routed netlists of the hand-off, and every pattern passes a simulation of the routed top's netlist in which the memories start unknown. Their stuck-at test coverage is 88.90% of the block's 1,920,820 faults, with a fault coverage of 82.03%, and 85.32% when only the test pins serve. ``test/qm_top_coverage.rpt`` gives the coverage by class, level and module, and ``test/qm_top_faults_undetected.txt`` lists every fault that the patterns do not detect, with its class. The logic that only feeds the memories' inputs and the collars' BIST side are untestable by these patterns, so the memories' BIST run must be part of the production test.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chain
   * - 8s+k (s = 0 to 7, k = 0 to 7)
     - chain k of slice s
   * - 64 to 67
     - top chains 0 to 3 (spine and register port)

The slice chains are balanced within one flop and are the same in mirrored and unmirrored slices.

Power and IR drop
-----------------

The block's grid is an M8 and M9 mesh that drops through M7 to the M6 straps of the slices. The static drop limit of 3% per rail is shared between the levels, because their drops add: 1% inside a slice and 2% in the top grid.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - power on the workload at 1.1377 ns, TT (estimate)
     - 64.78 mW, 57.15 mW of it in the ten SRAMs
     - 522.23 mW, 519.2 mW of it in the eight slices
   * - static drop, VDD (estimate)
     - 0.54% of the 1% share
     - 1.84% of the 2% share
   * - static drop, VSS (estimate)
     - 0.52% of the 1% share
     - 1.93% of the 2% share

The power comes from the whole sign-off runs, on the activity of the testbench's workload run at the faster grade's clock. The SRAMs have no power view of their own beyond the typical one, and each is given 2.5 mW on top of it, so both the power and the drop that follows from it are estimates. The top's run counts each slice copy at 64.9 mW, its own figure rounded up, so the top's own cells draw about 3.0 mW. The worst drops add to 2.45% on VSS and 2.38% on VDD. At 830.08 MHz the power that follows the clock is lower, and no run was made there.

Measured figures
----------------

The figures below come from the routed layouts of release 1.6 and their sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 258.5 um by 628.8 um, slices 108.0 um by 148.5 um
   * - logic cells as routed
     - 26,589 per slice and 5,922 in the top, spare cells included (400 and 80), 218,634 in all
   * - scan chains
     - 64 slice chains of 610 or 611 flops, 4 top chains of 139 flops
   * - ``deq0_valid`` clock to output, first entry of the Liberty table
     - 578 ps at SS, 423 ps at TT, 334 ps at FF

The SRAM views are typical only, so every figure that rests on them (their timing at SS and FF, and their power) is an estimate.

Release 1.2's change and later changes
--------------------------------------

Release 1.2 made one functional change to the slice as a metal-only ECO on spare cells: GRANT_OVERFLOW became write-one-to-clear, and CONTROL (slice address 0x003) gained REFUSE_ALL in bit 23 (Moguer-QM interface, section Register port, Slice registers). Release 1.3's base layers are new, so that change is now part of the RTL and of the base layout, and no ECO is made: release 1.3's masks are all new, and a chip built with release 1.2's masks is not one of release 1.3's.

The base layers of both levels carry spare cells again, 40 islands in each slice and 8 in the spine (Moguer-QM specification, section Spare cells), so that a later change can be made in metal alone. The flow's ECO step takes such a change as a change list and patches of the RTL and bench, named on make's command line, and signs the ECO'd levels off against the base (``eco/README.rst``).
