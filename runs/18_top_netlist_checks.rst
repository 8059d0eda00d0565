Netlist checks of the routed top
================================

The scan flush, four-state reset and BIST runs had only been run on the placed slice. They
now run on the routed top, whose netlist holds the eight slice instances as one module
``qm_slice``. We first ran them on a copy of the previous routed layouts, then on the
layouts of this record's commit (the slice with its denser grid over the SRAMs, and the top
routed again against its views, record 19), with the defaults of the target::

    make netlist-top

``netlist-top`` writes the slice netlist from the slice DEF, the top netlist from the top DEF
with the slice abstract, and runs ``scan-flush``, ``reset-4state`` and ``bist-netlist`` on
the pair in ``build/netlist_top``. On the previous layouts the two netlists had the same 9,743 top and 27,495 slice
instances, with the same connections, as the layout's own Verilog. Every simulation runs in
four states from X, with zero delays and the cell models' specify blocks off.

Scan
----

The chain tracer follows every chain from ``scan_in`` through the slice instances to
``scan_out``, and now also traces the clock of each flop and latch back to a clock pin of
the top. Where a chain changes clock domain, it requires a lockup latch clocked by the
launching domain, and it requires the chains through one kind of block, and the top's own
chains, to be within one flop of each other::

    68 chains, 39268 of 39268 scan flops chained, lengths 137 to 605
    chains through qm_slice: 64, 605 to 605 flops
    own chains: 4, 137 to 137 flops
    2 lockup latches, 2 clock domain crossings latched
    crossing chain 64: clk_core to clk_reg after u_spine_regs.scratch_q[11]$_DFFE_PP_, latch scan_lockup_64_0
    crossing chain 64: clk_reg to clk_core after u_reg_port.wdata_q[29]$_DFFE_PP_, latch scan_lockup_64_1

The flush drives both clock pins at 100 MHz. It runs three times: with the two clocks in
phase, with ``clk_reg`` 2 ns late and with it 2 ns early. Without a lockup latch, one of the
skewed runs loses a bit at the crossing, because the capturing flop then sees the launching
flop's new value::

    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew 0 ps
    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew 2000 ps
    scan_flush_tb: PASS, 68 chains of 605 flops at most, 42228 bits checked, register clock skew -2000 ps

Four-state reset
----------------

The harness ties every functional input low, drives ``clk_core`` at 1.2 ns and ``clk_reg``
at 5 ns, and holds both resets for 8 core cycles and then 4 register cycles. It watches the
31 control outputs listed in the Moguer-QM interface (``s*_enq_ready``, ``s*_rel_valid``,
``gnt_credit``, ``deq*_valid``, ``reg_ack``, ``bist_done``, ``bist_fail``), and fails if a
name in that list matches no output::

    reset_tb: PASS, 31 control outputs known for 400 cycles after reset, initialization done in cycle 260

All eight ``enq_ready`` are high from cycle 260 after the reset pins rise, four cycles later than
on the slice alone. That is the core reset's way up the spine (Moguer-QM interface, section
Clocks and resets).

A second run by hand, with ``RESET_CONTROLS='*'``, watched every output of the top. Only 10
of the 68 ``scan_out`` bits stayed X, because the last flops of those chains have no reset.
The data outputs (``rel_ptr``, ``deq*_desc``, ``reg_rdata``) were known from the first
cycle after reset.

BIST
----

The new bench ``tests/netlist/bist_top_tb.sv`` works only on the register port. It holds
``bist_mode`` high from power-up, reads ID, writes BIST_CTRL and waits for ``bist_done``.
It then reads BIST_STATUS, and STATUS and all ten BIST_RESULT registers of every slice
(Moguer-QM interface, sections Spine registers and Slice registers). It expects exactly the
macro named in the fault plusarg to fail, at its address.

================================= ================== =========== ========================
run                               macro              BIST_STATUS reported
================================= ================== =========== ========================
clean                                                00ff        no memory failed
``+mem_fault=1,u_pool1,200,63``   fakeram_256x64     02ff        slice 1 u_pool1 at 200
``+mem_fault=3,u_link2,17,5``     fakeram7_256x32    08ff        slice 3 u_link2 at 17
``+mem_fault=5,u_qstate1,127,0``  fakeregfile_128x64 20ff        slice 5 u_qstate1 at 127
``+mem_fault=6,u_remain,63,40``   fakeregfile_64x64  40ff        slice 6 u_remain at 63
``+mem_fault=7,u_counts,9,33``    fakeram_256x64     80ff        slice 7 u_counts at 9
``+mem_fault=0,u_link0,0,0``      fakeram7_256x32    01ff        slice 0 u_link0 at 0
``+mem_fault=4,u_pool0,255,31``   fakeram_256x64     10ff        slice 4 u_pool0 at 255
``+mem_mask_fault=2,u_qstate0,6`` fakeregfile_128x64 04ff        slice 2 u_qstate0 at 0
================================= ================== =========== ========================

Each run took 3,066 core cycles from the start to ``bist_done`` and reported one of the 80
memories, or none in the clean run.

Damaged netlists
----------------

``make netlist-top-damaged`` runs ``netlist-top`` and then each check once
more on a damaged copy of the netlists made by ``scripts/netlist_damage.py``. The target
fails if a check passes on its copy, or fails with another message than the expected one.

=============== ======================================== ==================================================================
case            damage                                   result
=============== ======================================== ==================================================================
scan_cut        SI of the 10th flop of chain 65 tied low ``the chain ends at net _0068_, which reaches no scan stage``
scan_enable     SE of the 10th flop of chain 66 tied low ``scan_flush_tb: FAIL, 600 of 42228 bits wrong``
scan_unbalanced two flops taken out of slice chain 3     ``chains through qm_slice are not balanced, 603 to 605 flops``
lockup_missing  ``scan_lockup_64_0`` made a buffer       ``no lockup latch from clk_core to clk_reg after ...``
lockup_skew     the same, crossing allowed, 2 ns skew    ``scan_flush_tb: FAIL, 310 of 42228 bits wrong``
reset_hold      flop of ``reg_ack`` holds its own value  ``reset_tb: FAIL, 400 unknown control samples``
bist_hidden     load of ``u_slice3.bist_fail`` tied low  ``bist_fail is 0``, ``BIST_STATUS is 000000ff, expected 000008ff``
unparsed        a line that is no Verilog                ``cannot read the netlist near token 162``
timeout         simulation limit of 1 s                  the simulator is stopped and the run fails
missing         slice netlist that does not exist        ``No rule to make target``
=============== ======================================== ==================================================================

Run times
---------

On 4 threads, with other jobs on the machine:

=========================================== ========
run                                         time
=========================================== ========
``make netlist-top``, netlists written anew 65 s
one scan flush of the top                   2 to 4 s
one BIST run of the top                     3 to 7 s
``make netlist-top-damaged``                191 s
slice checks on the placed slice            35 s
=========================================== ========

The slice checks (``make scan-flush reset-4state bist-netlist collar-check``) still pass on
the placed slice with these changes, with the same results as in
``11_slice_function_power_and_netlist_checks``. The collar check also passes on the routed
slice netlist (10 macros, 0 pins failing).

Not checked
-----------

The simulations have no delays, so the skewed flush stands in for clock skew but says
nothing about hold margins of the real trees. The shift runs only with ``scan_mode`` high
and both clocks at 100 MHz, and capture cycles are not simulated. The reset run starts with
every flop at X, but the memory models start with zero contents and outputs, so an X from a
macro is not tried. The BIST runs inject one fault at a time, and the mask fault's first
address is not compared. The damaged copies were made from the previous layouts only, and
the run times below are from there too. The results quoted above are those of the current
layouts, which equal the earlier ones line for line.
