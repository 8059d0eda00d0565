Moguer-QM integration
=====================

The block is delivered as one hard macro, ``qm_top``, with the eight slices and the spine inside. Its ports and registers are specified in the Moguer-QM interface, and its floorplan, clocks and budgets in the Moguer-QM specification; the hand-off carries both beside these notes. Release 1.2 is the design handed off: the base layout with spare cells and the slice's metal-only engineering change on them (below). The figures here come from the release run of release 1.2 (runs/28), which built the base and the ECO of both levels from a clean checkout and signed off all four, and gave the same figures as the work build of runs/27.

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

``clk_core`` must come from the same source as the pipes and the cell builders, at 830.08 MHz. ``clk_reg`` is 200 MHz and may be asynchronous to it. In shift mode both clocks run at 100 MHz and in phase, their edges at the pins within 2 ns of each other; the shift constraints time the paths between them with that tolerance. ``rst_core_n`` and ``rst_reg_n`` are active low and are synchronized inside the block, so each must be held low for at least two edges of its own clock while that clock runs.

The reset sequence for functional use is the following.

1. Start both clocks and hold ``bist_mode``, ``scan_mode`` and ``scan_en`` low.
2. Assert ``rst_core_n`` and ``rst_reg_n``, and set the scheduler's credits for every slice to zero.
3. Release both resets. Each slice then runs its initialization walk of 256 cycles, about 0.31 us.
4. When its walk ends, a slice raises ``enq_ready`` and returns four credits on ``gnt_credit``, one per slot. INIT_DONE shows which slices have finished.
5. Write the threshold table and queue profiles if the reset values (every threshold at its maximum, every queue on profile 0) are not wanted.

The scheduler must take its credits to zero whenever it asserts ``rst_core_n``, because a core reset discards the grant queues.

Slice budgets
-------------

Each slice is timed alone against port budgets, counted from the mean clock arrival at its registers. The outside share is the input or output delay that the slice's constraints set on the port, and the inside share is the rest of the period, from which the slice's own paths also lose the 36 ps of setup uncertainty and the derates. The minimum delay outside is 0 on every port, so each port's hold is met inside the slice alone.

.. list-table:: Slice port budgets (ps)
   :header-rows: 1

   * - port group
     - ports
     - func and bist, outside
     - func and bist, inside
     - shift, outside
     - shift, inside
   * - enqueue and release
     - ``enq_valid``, ``enq_data``, ``enq_ready``, ``rel_valid``, ``rel_ptr``
     - 580
     - 624.7
     - 3,000
     - 7,000
   * - grants and descriptor lanes
     - ``gnt_valid``, ``gnt_queue``, ``gnt_credit``, ``deq_valid``, ``deq_desc``
     - 500
     - 704.7
     - 3,000
     - 7,000
   * - register bus
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 500
     - 704.7
     - 3,000
     - 7,000
   * - reset, slice number and status
     - ``rst_n``, ``slice_id``, ``slot_phase``, ``init_done``
     - 500
     - 704.7
     - 3,000
     - 7,000
   * - BIST and scan
     - ``bist_mode``, ``bist_start``, ``scan_mode``, ``scan_en``, ``scan_in``, ``bist_done``, ``bist_fail``, ``scan_out``
     - 500
     - 704.7
     - 3,000
     - 7,000

The period is 1,204.7 ps in func and bist and 10,000 ps in shift. The enqueue and release ports face the ingress pipe, which has 540 ps outside the top, so the slice's 580 ps leaves 40 ps for the top's port buffer and the wire to the slice edge. Every other slice port faces a spine register or a spine port buffer. Flat timing across both levels (below) checks the budgets' sum, since it times every such path whole.

Timing across both levels
-------------------------

``make flat-timing`` times the top with all eight slice netlists and the parasitics of both levels in one session per mode and corner. Worst slack in ps, on the ECO'd design:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - func
     - +30.8
     - +11.0
   * - bist
     - +46.6
     - +11.0
   * - shift
     - +2,474.8
     - +11.0

The worst setup path enters at ``s5_enq_data`` and ends at a slice's enqueue ready register. The worst hold path lies inside a slice, from the grant queue into the admission tables' profile table, and the worst from a port runs from an enqueue port into a slice (+15.6 ps). ``make clock-report`` gives the insertion of ``clk_core`` at SS as 411.0 to 437.1 ps over every flop and SRAM clock pin of both levels, with 26.1 ps of skew and 468.3 ps as the latest late arrival. Every path through an SRAM uses its typical view with a 10% derate, so its slack at SS and FF is an estimate.

BIST
----

1. Hold the functional ports idle and raise ``bist_mode``. It may be high from power-up.
2. Assert and release both resets. The walk waits while ``bist_mode`` is high, but register accesses complete.
3. Write 1 to bit 0 of BIST_CTRL (spine address 0x003).
4. Wait for ``bist_done``. The run measured on the routed netlist took 3,066 cycles of ``clk_core`` (3.7 us) from the write's acknowledge. ``bist_fail`` is valid with it.
5. On a failure, read BIST_STATUS (0x004) for the failing slices and BIST_RESULT (0x400 + m in the slice's space) for the failing memory and its first failing address.
6. Assert ``rst_core_n``, release it and lower ``bist_mode``. The walk then runs and the block is ready for traffic.

Test
----

The test pins, the chains and the BIST registers are listed in the pin map, ``qm_top_pin_map.rst`` in the top's hand-off folder. It is written by ``make pin-map`` from the routed top's DEF and netlist, and gives every test pin's direction, edge, layer and position, every chain's pins, length, clocks and lockup latches, the constant pins and clocks of each test mode, and the BIST run length. It refuses to be written when the DEF, the netlist and the chain tracer disagree.

``scan_mode`` is held high for the whole scan test. It keeps the clock gates open and passes the reset pins straight to the logic, so both resets must be held high (inactive) while shifting. ``bist_mode`` stays low. Both clocks run at 100 MHz from one source, their rising edges within 2 ns of each other at the pins. With ``scan_en`` high, each clock edge moves every chain by one flop. The slice chains have 610 flops and the top chains 139, spare flops included, so 610 shift cycles fill or empty all 68 chains at once. Every chain inverts between ``scan_in`` and ``scan_out``, since the scan flops have an inverting output. Chain 64 passes from ``clk_core`` to ``clk_reg`` and back through two lockup latches. The block has been simulated in shift only: no capture cycle and no ATPG pattern set was run.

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
   * - power on the workload, TT (estimate)
     - 62.64 mW, 55.46 mW of it in the ten SRAMs
     - 504.5 mW, 501.6 mW of it in the eight slices
   * - static drop, VDD (estimate)
     - 0.51% of the 1% share
     - 1.77% of the 2% share
   * - static drop, VSS (estimate)
     - 0.57% of the 1% share
     - 1.86% of the 2% share

The power comes from the ECO's sign-off runs, on the activity of the testbench's workload run. The SRAMs have no power view of their own beyond the typical one, and each is given 2.5 mW on top of it, so both the power and the drop that follows from it are estimates. The top's run counts each slice copy at 62.7 mW, its own figure rounded up. The worst drops add to 2.43% on VSS.

Measured figures
----------------

The figures below come from the routed layouts of release 1.2 and their sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 258.5 um by 628.8 um, slices 108.0 um by 148.5 um
   * - logic cells as routed
     - 26,023 per slice and 6,236 in the top, spare cells included (400 and 80), 214,420 in all
   * - scan chains
     - 64 slice chains of 610 flops, 4 top chains of 139 flops
   * - ``deq0_valid`` clock to output, first entry of the Liberty table
     - 546 ps at SS, 398 ps at TT, 314 ps at FF

The SRAM views are typical only, so every figure that rests on them (their timing at SS and FF, and their power) is an estimate.

Engineering change of release 1.2
---------------------------------

Release 1.2 makes one functional change to the slice as a metal-only ECO. GRANT_OVERFLOW becomes write-one-to-clear, and CONTROL (slice address 0x003) gains REFUSE_ALL in bit 23 (Moguer-QM interface, section Register port, Slice registers). The base layers of both levels, and the cells in them, are the base layout's, which carries spare cells for such a change (Moguer-QM specification, section Spare cells): 40 islands in each slice and 8 in the spine.

The change uses 36 of the slice's 400 spare cells, in 13 of its 40 islands: 11 NAND2, 11 NOR2, 7 inverters, 3 OAI21, 2 buffers, one hold delay cell and one scan flop, which holds REFUSE_ALL. ``eco/slice_changes.txt`` lists them gate by gate, and ``build/eco/slice/reports/eco.txt`` names the spare that each gate took. No cell was added, removed, moved or resized at either level. In the slice, 68 nets changed their pins: 51 were routed anew and 17 kept their wiring with a branch added, all on M2 to M4. Every other wire of the slice and every wire of the top is as in the base. The spare flop stays in its place on scan chain 5, so the chains and the pin map are those of the base.

The masks that change are those of the slice's M2, V1, M3, V2, M4 and V3, in every copy of the slice. No base layer changes at either level, nor the slice's M5 and M6, nor any of the top's own shapes. ``make eco-xor`` compares each level's GDS with the base's layer by layer and lists them.

The change is rebuilt from the repository by ``make signoff``: the base of both levels is built from the frozen RTL and scripts, then ``flow/slice/eco.tcl`` wires the change list on a copy of the base's routed slice, ``flow/top/eco.tcl`` reads the base top around the ECO'd slice's views, and both ECO'd levels are signed off (``signoff/qm_slice_eco.toml``, ``signoff/qm_top_eco.toml``) against the base by their ``[frozen]`` tables. The patches in ``eco/`` carry the RTL and bench change, and the hand-off's views are those of the ECO'd design.
