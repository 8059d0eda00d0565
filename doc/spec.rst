Moguer-QM specification
=======================

Moguer-QM is the virtual output queue manager of the fabric interface chip. Eight ingress pipes, one per slice, enqueue packet descriptors at up to 200 Gb/s each. A distant scheduler grants queues, and the block returns the granted descriptors on four lanes to the cell builders. A multicast packet is stored once and linked into one queue per non-empty fanout group. Its buffer goes back to the pipe on a release port only when the packet is refused, whole or copy by copy. Otherwise the cell builder frees it after the last copy. What is seen at the ports and registers is specified in the Moguer-QM interface, and this page does not repeat its tables.

Several ideas come from the reference documents. Store-once multicast and linked-list queues over a free list follow "Design and Implementation of a Multicast Input-Buffered ATM Switch for the iPOINT Testbed" (sections "Atomic multicast" and "Queueing structure"), and so do the per-queue counts kept in SRAM behind one incrementer (section "Switch management unit"). Discard by drop precedence against a buffer threshold follows the selective cell discard in "VHDL Design of an ATM Switch" (section "Output Processing").

Levels and floorplan
--------------------

The block is built in two levels. The slice ``qm_slice`` holds the queues of one ingress pipe in about 25,900 logic cells as routed (the requirements estimated 22,000; see Cells, power and voltage thresholds) and ten SRAMs. It is hardened once and placed eight times, as ``u_slice0`` to ``u_slice7``. The top ``qm_top`` holds the slices and the spine, which steers grants, merges dequeued descriptors and carries the register bus, BIST control and reset distribution.

Slice
~~~~~

In its own orientation the slice has its outer edge east and its spine edge west. The macros stand in three columns along the outer edge with their pin edges facing the spine, and each column has a pin-access channel on its pin side. The queue state is in the admission loop, so its column is the one nearest the logic.

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - width (um)
     - height (um)
   * - outer
     - 3 x fakeram_256x64 (pool banks 0 and 1, counts)
     - 16.72
     - 126.0
   * - middle
     - 3 x fakeram7_256x32 (link banks 0 to 2)
     - 8.36
     - 126.0
   * - inner
     - fakeram7_256x32 (link bank 3), 2 x fakeregfile_128x64, fakeregfile_64x64
     - 8.36
     - 137.2

.. image:: images/slice_final.png
   :width: 240
   :alt: the routed slice in its own orientation: three SRAM columns on its outer edge, logic towards the spine

Logic fills the 58 um between the inner column and the spine edge. Enqueue and release pins are on the outer edge and reach the logic over the macros on M5 and M6. Grant, descriptor, register, BIST, scan, clock and reset pins are on the spine edge, with the clock pin at mid-height. The outline is 108.0 um by 148.5 um, fixed after the first synthesis (see Cells, power and voltage thresholds). The slice routes M1 to M6 and its supply pins are its M6 straps.

Top
~~~

The top is a tall rectangle of 258.5 um by 628.8 um. The slices stand in four rows, row 0 at the south end. In row r, slice 2r is on the west and slice 2r+1 on the east. The west slices are mirrored (MY) so that their outer edge faces west, and all eight share one abstract. The spine is a strip about 36 um wide down the middle, and the plain channels between rows are 10.86 um, within the 12 um limit. The top routes up to M7 over the slices, and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - ports
     - side
   * - ``s{i}_enq_*``, ``s{i}_rel_*``
     - outer edge of slice i (west for even i, east for odd i)
   * - ``gnt*``, ``gnt_credit``, ``deq*``, ``clk_core``, ``rst_core_n``
     - south end of the spine
   * - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``scan_*``, ``bist_*``
     - north end of the spine

Clocks and modes
----------------

``clk_core`` runs at 830.08 MHz (period 1204.7 ps), the specification's grade. It is the 106.25 Gb/s fabric SerDes rate over a 128-bit word, which keeps the block in step with the pipes and cell builders. From release 1.3 the layouts are closed at a faster grade for 112.5 Gb/s links over the same word, 878.91 MHz, with a period of 1137.7 ps (1.13778 ns rounded down, so that the grade is met); the same layouts serve the 830.08 MHz grade. ``clk_reg`` runs at 200 MHz and is asynchronous to ``clk_core``. Setup is closed at SS, 0.63 V and 100 C, and hold at FF. The setup uncertainty is 36 ps and the hold uncertainty 8 ps, so a ``clk_core`` path has 1101.7 ps at the faster grade and 1168.7 ps at the specification's.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_reg``
     - use
   * - func
     - 878.91 MHz (830.08 MHz grade)
     - 200 MHz
     - traffic
   * - bist
     - 878.91 MHz (830.08 MHz grade)
     - 200 MHz
     - memory BIST, started and read through the register port
   * - shift
     - 100 MHz
     - 100 MHz, in phase with ``clk_core``
     - scan shift
   * - capture
     - one pulse at 100 MHz
     - one pulse at 100 MHz, never with ``clk_core``
     - scan capture

The top clock tree runs from ``clk_core`` at the south end, up a trunk in the spine to the die centre and through an H to the eight slice clock pins. Its insertion delay must stay within 595 ps to every flop and SRAM pin, with skew within 100 ps across both levels.

.. list-table::
   :header-rows: 1

   * - budget
     - insertion (ps)
     - skew (ps)
   * - top tree, pin to slice clock pin
     - 330
     - 30 between slices
   * - slice tree, clock pin to flop or SRAM pin
     - 230
     - 50 inside a slice
   * - spine flops against slice flops
     -
     - 20
   * - total (limit)
     - 560 (595)
     - 100 (100)

The spine's flops hang on leaves delayed to the same 560 ps. On taps at the 330 ps level they would be clocked about 200 ps ahead of the slices' flops, twice the skew limit (review R5). The ``clk_reg`` tree is local to the register port at the north end.

Slice memories
--------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents and addressing
   * - descriptor pool
     - fakeram_256x64
     - 2
     - 512 descriptors, bank on index bit 8, address index bits 7:0
   * - link nodes
     - fakeram7_256x32
     - 4
     - 1,024 nodes, bank on node bits 9:8, address node bits 7:0
   * - queue state
     - fakeregfile_128x64, two-port, bit mask
     - 2
     - 256 queues, bank on queue bit 0, address queue bits 7:1
   * - remaining copies
     - fakeregfile_64x64, two-port, byte mask
     - 1
     - one byte per descriptor, word index bits 8:3, byte index bits 2:0
   * - accept and drop counts
     - fakeram_256x64
     - 1
     - one word per queue

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - pool
     - 23:0, 34:24, 37:35, 39:38
     - buffer pointer, length, traffic class, drop precedence (63:40 unused)
   * - link node
     - 9:0, 18:10, 21:19, 29:22
     - next node, descriptor index, group number, group bits (31:30 unused)
   * - queue state
     - 9:0, 19:10, 40:20, 50:41
     - head (10), tail (10), byte occupancy (21), copy count (10), 63:51 unused
   * - remaining copies
     - one byte
     - copies of the descriptor still queued or being admitted (0 to 6)
   * - count
     - 31:0, 63:32
     - accepted copies, dropped copies

The widths follow from the sizes. A queue holds at most the 768 free nodes, so the copy count needs 10 bits. Its occupancy is at most 768 x 2,047 = 1,572,096 bytes, which fits in 21 bits. The descriptor index takes 9 bits for the 512 descriptors that ``DESC_ENTRIES`` sets. The parameter accepts 256 to 1,024 entries with one pool bank per 256, and a second remaining-copy bank above 512, and 512 is the value built.

Every queue owns a dummy tail node, so an enqueue is one link write. The copy is written into the queue's tail node, which is pointed at a newly allocated node, and the new node becomes the tail. A queue is empty when head equals tail. After reset the initialization walk sets queue q to head = tail = node q with occupancy and copy count 0, and clears the count words. Nodes 256 to 1,023 are then free. The descriptor and node free lists are bitmaps in flip-flops, and a find-first-set allocator holds the next free index ready one slot ahead.

Slot and phases
---------------

A slice works in slots of two cycles. A phase flop toggles every cycle and starts from ``slot_phase``, which the top ties to the slice's bit 0. In one phase the enqueue pipeline owns the pool and link macros and both ports of the two-port macros, and in the other phase the dequeue pipeline owns them. The count memory belongs to the enqueue pipeline alone, which reads it in its own phase and writes it in the other, so one read-modify-write fits in every slot (review R1).

Odd slices run one cycle behind even ones. The two slices of a pair therefore never present a descriptor in the same cycle, and lane r is a two-way mux of slices 2r and 2r+1 into the lane register.

Enqueue
-------

The input register takes a packet and holds it until its last copy has been processed, with ``enq_ready`` low in between. Each slot takes the next non-empty group in ascending order and hashes it to a queue (the hash is in the Moguer-QM interface, section Enqueue). The descriptor is written into the pool once, in the first copy's slot, and its remaining-copy byte is set to the number of non-empty groups. The steps of one copy, counted from the enqueue-phase edge of its slot, are these.

.. list-table::
   :header-rows: 1

   * - edge
     - enqueue step
   * - 0
     - queue-state and count read addresses sampled, headroom and borrow computed from the profile and threshold tables
   * - 1
     - queue state and count word captured, headroom and borrow registered
   * - 2
     - admission result drives the link write and the queue-state write (tail, occupancy, copy count), and the next copy's reads are sampled
   * - 3
     - the incremented count word is written

Admission compares the queue's occupancy plus the length with the threshold of the queue's profile and the packet's drop precedence. In plain form that loop (adder, compare and write enables into the collar mux) takes about 1.24 ns at SS in RVT cells against 1.17 ns available (review R12). The profiles and thresholds are therefore kept in flip-flop tables, and the headroom (threshold minus length) is computed while the queue state is read. The loop that remains closes in one cycle from the registers. A copy is accepted when the borrow is clear, the forwarded occupancy is at most the headroom and a link node is free.

The borrow of the subtraction is kept in a register beside the 21-bit headroom and forces a refusal. Without it a threshold below the length wraps to a headroom near 2^21 and nearly everything is accepted (review S4). The table shows the cases, all at occupancy 0.

=========  ======  =========  ======  ============================
threshold  length  headroom   borrow  result
=========  ======  =========  ======  ============================
1,000      1,500   2,096,652  1       refused
1,499      1,500   2,097,151  1       refused
1,500      1,500   0          0       accepted
0          64      2,097,088  1       refused
0          0       0          0       accepted (occupancy 0 only)
=========  ======  =========  ======  ============================

A refused copy, or one that finds no free node, writes nothing to the queue and decrements the remaining-copy byte. Whole-packet refusals (empty bitmap, no free descriptor) take one slot and are released at once, as the Moguer-QM interface describes (section Enqueue, Whole-packet refusals). Each copy, accepted or refused, adds one to its queue's accepted or dropped count through the one incrementer.

Dequeue
-------

Up to four grants per cycle are written into the slice's four-entry grant queue in lane order. A grant leaves the queue to start its dequeue at most once per slot, and the slice returns its credit at that moment. Each dequeue reads the queue state, then the head link node, then the pool and the remaining-copy byte. Each read's data is captured one cycle after its address and drives the next read's address on the dequeue's next edge. Between the capture register and the address there is functional forwarding and bank selection, and the collar adds one mux.

.. list-table::
   :header-rows: 1

   * - edge
     - dequeue step
   * - 1
     - grant captured at the south end of the spine
   * - 2
     - grant written into the slice's grant queue, after up to 550 um of spine wire
   * - 3 (4 when waiting for the phase)
     - queue-state read address sampled
   * - 5
     - head link-node read address sampled
   * - 7
     - pool and remaining-copy read addresses sampled
   * - 8
     - descriptor captured in the slice
   * - 9
     - slice output register, and queue state written back (head, occupancy, copy count)
   * - 10
     - lane output register, descriptor on ``deq{r}_*``

That is 10 cycles from grant to descriptor, and 11 when the grant waits for its phase, against the limit of 11. The slice output register can be removed if the path from the capture register to the lane register closes, which would give one cycle of margin. A grant to an empty queue (head equals tail) returns a descriptor with the empty flag. The dequeue that takes the remaining-copy byte to zero frees the descriptor and sets the last-copy flag.

Forwarding rules
----------------

Reads and writes of one queue or descriptor overlap across the two pipelines, so three rules keep every update on the newest value.

1. Counts (R1). A copy that follows a copy of the same queue takes the last written count word instead of its own stale read. A refused copy writes its dropped count, so the count write enable is not the admission result.
2. Queue state (R2). Only the dequeue writes a head and only the enqueue writes a tail, each under the bit mask. Every write of occupancy and copy count applies its own change to the newest value, forwarded from the queue-state writes still in flight. A dequeue reads at edge 3 and writes at edge 9, so writes of the last three slots can be in flight. For example, if an enqueue to queue 7 writes tail N and occupancy 128 between a dequeue's read and its write-back, the write-back leaves tail N alone, because a dequeue writes no tail, and subtracts its length from 128.
3. Remaining copies (R3). One read-modify-write stage serves the first copy's initial write, refusals and dequeues, and every read takes the newest value in flight for its descriptor index. When descriptor 37 has copies in queues 12 and 40 that are dequeued in adjacent slots, the first writes 1 and the second reads that 1, writes 0 and carries the last-copy flag.

The operation that takes the byte to zero frees the descriptor. A dequeue then sets the last-copy flag, and a refusal sends the pointer out on the release port, once per packet.

Late refusal
------------

A dequeue never takes a copy of a packet whose copies are still being admitted. It returns the empty flag, leaves the queue and the remaining-copy byte unchanged, and returns its credit as usual (Moguer-QM interface, section Release). A packet is in admission from its first copy until two slots after its last one, at most 16 cycles after the enqueue transfer. The dequeue finds the case by comparing the descriptor index in the head link node with that of the packet in admission, which the enqueue pipeline holds until two slots after the last copy.

The rule exists because of this case (review S1). A six-group packet has copy 1 accepted and dequeued at once, so the cell builder starts reading its buffer without the last-copy flag. Copies 2 to 6 are then refused, the last refusal takes the count to zero and the pointer is released while the buffer is still in use.

Register port and resets
------------------------

The register port is a four-phase request and acknowledge in ``clk_reg`` (Moguer-QM interface, section Register port). The request crosses into ``clk_core`` through a two-flop synchronizer, with address and data held stable and qualified by it. The core captures address and data when it takes the request, performs the access on the register bus and raises a done level, which crosses back. The ``clk_reg`` side then raises ``reg_ack`` from its own flop, holds it until ``reg_req`` falls and withdraws the request to the core, so that an acknowledged access is never repeated. The core holds a busy level from taking a request until it has seen the request fall, and the ``clk_reg`` side takes a new request only when the crossed busy level is low (review R4). Address bits 15:12 select the spine or a slice, and the spine passes a slice access down the register bus as a one-cycle request. A slice access is a one-cycle ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held until the slice answers with a one-cycle ``reg_ack``, with ``reg_rdata`` valid in that cycle. At a slice's own ports the race rules of GRANT_OVERFLOW and of table writes hold with its ``gnt_valid`` and this bus in place of the top's ports. The slice is handed off as a hardened partition, and the 1,024-descriptor configuration builds only with the slice as top. A read of the count memory waits for an enqueue slot that the input register leaves empty, and takes one from a held packet only after 23 slots (section Throughput).

Each reset is synchronized in its own domain and then used synchronously. No port accepts a transfer while the logic behind it is in reset.

* A core reset alone clears the queues, free lists, grant queues, credits, drop-cause counters and BIST results, returns the threshold and profile tables to their reset values and starts the initialization walk of 256 cycles. During the reset and the walk ``enq_ready`` is low, grants are ignored, no credit is returned and no slice register access completes. The credits stop from the first ``clk_core`` edge at which the pin is low: ``gnt_credit`` is gated by the AND of the synchronizer's two flops, which is low from that edge until the retimed reset holds the spine's credit register, so no path runs from the pin to ``gnt_credit``. ``gnt_credit`` may still pulse in the cycle in which the pin falls, and a scheduler that drives the pin from a ``clk_core`` register and takes its count to zero at the first edge at which the pin is low, without counting that pulse, ends every core reset holding four credits a slice. At the end of its walk each slice returns four credits, one per slot. An access the core had taken but not finished is taken again after the reset and performed once more. It was not acknowledged before, so the master sees one acknowledge. The acknowledge of an access that was already acknowledged is held by the ``clk_reg`` flop, so it is neither dropped early nor repeated.
* A register port reset alone drops ``reg_ack`` and any request not yet acknowledged. The core side is not reset. The busy synchronizer resets to busy, so no new request is taken until the core has finished the dropped one and seen its request fall. A request in the first ``clk_reg`` cycle after the reset is acknowledged with its own data.

The walk waits while ``bist_mode`` is high, with ``enq_ready`` and the credits held, because the collars would otherwise discard its writes (review R8). Slice register accesses are held during the reset and while the walk actually runs, and spine register accesses during the reset and its 16 settling cycles. BIST can therefore be started and read with ``bist_mode`` high from power-up (review S2).

Release 1.2 adds two slice register functions, which release 1.1 and its layout lack (Moguer-QM interface, section Register port, Slice registers). A STATUS write with bit 3 set clears GRANT_OVERFLOW, and CONTROL bit 23 refuses every copy as a threshold refusal does. Both are decoded in the access sequence's WRITE_SETTLE state, a cycle after a table write takes effect and a cycle before the slice acknowledges. The refuse-all bit is bit 23 because the read data bits above the threshold table's 21 had the most setup slack in the base layout (155 to 176 ps, against 86 to 121 ps for bits 0 to 20), and bit 23 the most, which the ECO's read-back gates spend. The clear is a one-cycle pulse into the dequeue pipeline's overflow flop, where an overflow in the same cycle wins. The refuse bit is a flop that is ORed into the admission borrow register beside the headroom, so the one-cycle admission loop is unchanged. A core reset clears both. Release 1.2's layout took the change as a metal-only ECO on spare cells, with the RTL and bench of release 1.1 frozen and the change kept as patches beside them. From release 1.3 the change is part of the RTL and the bench (section RTL freeze record).

BIST
----

Each slice has a BIST engine that tests all its macros at once at ``clk_core``, and all slices run together. It runs March C- with solid backgrounds on every macro, on both ports of the two-port macros and with full masks. A masked-write pass on the masked macros (both queue-state banks and the remaining copies) follows. Above 512 descriptors the added pool banks and the second remaining-copy bank take the commands of pool bank 0 and of the first remaining-copy bank, and report as BIST_RESULT memories 10 to 12. It writes inverted data with every other mask bit disabled, first the even bits and then the odd ones, and checks that the disabled bits kept their value. March C- alone writes only full masks, so a mask bit stuck enabled would pass it (review S3).

March C- takes 10 operations per word, and the masked pass 4 per word of the 128-word macros. A run therefore takes 10 x 256 + 4 x 128 = 3,072 cycles plus a few for control, about 3,100 cycles or 3.7 us.

Every macro input passes through a collar, one 2:1 mux between the functional and BIST inputs selected by ``bist_mode``. Read data goes straight to the functional capture register, which the BIST comparator reads. The collar thus adds at most one gate level on functional inputs and nothing on read data beyond the capture register (review R11). BIST starts on a write of BIST_CTRL in bist mode and reports per macro in the slice's BIST_RESULT registers. The spine drives ``bist_done`` when every slice has finished and ``bist_fail`` when any slice failed. A BIST run destroys the memories' contents, so a core reset must follow before functional use.

Scan
----

Scan flip-flops replace every flop after the floorplan, and the chains are stitched after global placement, by clock gate group and then by location. Each slice has eight chains balanced within one flop, on its ports ``scan_in[7:0]`` and ``scan_out[7:0]``, and the chains are identical in both orientations. The top's own flops form four balanced chains. Top scan bit 8s+k is chain k of slice s, and bits 64 to 67 are the top chains. A lockup latch separates the two clock domains where a chain crosses them. ``scan_mode`` holds the clock gates open and makes the resets controllable from their pins. In shift mode both clocks run at 100 MHz in phase, their edges within 2 ns of each other at the pins. A lockup latch is open while its launching clock is low, so the first flop of the other domain has half a period of hold margin. Shift-mode timing takes the two clocks as one synchronous pair, with setup and hold checked on every path between them and the 2 ns added to the uncertainty between them.

Scan test
---------

The scan test is a stuck-at test of the whole block through its 68 chains, with one capture cycle a pattern. The patterns, the capture constraints and the pattern simulation all assume the procedure below, and the pattern file (STIL, IEEE 1450) states it as procedures that a tester runs.

``scan_mode`` is high and ``bist_mode`` low for the whole test. ``scan_mode`` holds both admission table clock gates open and passes ``rst_core_n`` and ``rst_reg_n`` straight to the logic, bypassing their synchronizers. In shift the resets are held high and the other functional inputs low. In a capture cycle the pattern sets every functional input, resets included, so a pattern with a reset low captures the reset value in every flop of that clock that has one. All resets are synchronous, so a reset pin changes nothing until a capture edge.

Load and unload run through all 68 chains at once at 100 MHz with ``scan_en`` high, both clocks pulsed on every cycle, and take 611 cycles, the longest chain. The unload of one pattern overlaps the load of the next. A chain shorter than 611 takes fill bits first, which leave through its ``scan_out`` before its own bits arrive. Whether a chain inverts, and where, follows from its scan flops, whose only output is QN, and from the inverting buffers on the chain. The chain tracer (``scripts/netlist_scan_chains.py --cells``) writes an inversion table that gives, for every flop, the inversion between ``scan_in`` and its stored bit and between its stored bit and ``scan_out``, and the patterns are written from that table. In the routed block each slice's chain 0 and the four top chains invert between their pins and the other 56 chains do not, so no single rule serves all chains.

A capture cycle forces the functional inputs, strobes the functional outputs and then pulses exactly one clock, ``clk_core`` or ``clk_reg``, with ``scan_en`` low. The flops of that clock capture their functional inputs and the flops of the other clock keep their loaded bits. Pulsing both clocks together would break hold on every path between them, because the tester's edges may lie 2 ns apart, and the register port's crossing registers would then capture unknown values. The tester must therefore drive the two clock pins independently during capture, although in shift they come from one source. The pattern file has one capture procedure for each clock, and the pattern simulation asserts on every pattern that only that procedure's clock pulses and that no flop of the other clock sees an edge. Timing of the capture mode follows the same rule: a path between the clocks is launched by the last shift edge and captured at least one period later, so it is bounded to one period without clock latency and has no hold check.

.. list-table::
   :header-rows: 1

   * - step
     - ``scan_en``
     - ``clk_core``
     - ``clk_reg``
     - inputs and outputs
   * - load and unload, 611 cycles
     - 1
     - pulse
     - pulse
     - ``scan_in`` applied, ``scan_out`` strobed, resets high, other inputs low
   * - capture of ``clk_core``
     - 0
     - one pulse
     - low
     - inputs forced, outputs strobed before the pulse
   * - capture of ``clk_reg``
     - 0
     - low
     - one pulse
     - inputs forced, outputs strobed before the pulse

Every test cycle is 10 ns long. Inputs change at 0 ns, outputs are strobed at 4 ns and a clock pulse rises at 5 ns and falls at 7.5 ns. The first pattern is the chain test, a 0011 sequence loaded and unloaded with no capture between.

During shift the collars pass the functional side and the memories take a write on every shift edge from whatever the chains hold, so no memory word is known in capture. The memories are black boxes: their read data are unknown, and no pattern relies on a memory word. ``bist_mode`` stays low in capture, so the BIST side of every collar is not exercised by the patterns.

The unknown values of a capture come from the memories' read data, which go straight into capture registers, and from the lockup latches, which feed only scan inputs. All other flops are on the chains, so no flop is uninitialized. The pattern generator reports any undriven net as a further source. Every unloaded bit and every strobed output that an unknown value can reach in the fault-free block is masked (X) in the pattern file. With the memories and the held clock gate enables, these sources set the ceiling of the test coverage, which the pattern generator's coverage report gives.

Throughput
----------

A slice takes one enqueue copy and one dequeue per slot, 830.08 / 2 = 415 M/s of each at the specification's grade, and 878.91 / 2 = 439 M/s at the faster grade. The requirement is 200 Gb/s of minimum-size Ethernet per pipe, plus one copy in three.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - bits per 64-byte packet on the wire, (64 + 20) bytes x 8
     - 672
   * - packet rate, 200e9 / 672
     - 297.6 M/s
   * - slots per packet when one packet in three has two groups
     - 4/3
   * - packet rate of a slice, 415 / (4/3)
     - 311 M/s, at least 298
   * - with count reads taking at most one slot in 24, 415 x 23/24 / (4/3)
     - 298.3 M/s

A read of ACCEPTED or DROPPED needs an enqueue slot, because the counts sit behind the slice's one incrementer. It takes a slot that the input register leaves empty, and takes one from a held packet only after waiting 23 slots. Back-to-back reads could otherwise take one slot in 22.4 (a read every 53.9 ns), which left 297.3 M/s in the bench. With the wait, a read costs a packet at most one slot in 24, so the slice keeps 298 M/s under any register traffic, and the bench measures 304.5 M/s with back-to-back reads at 1.2047 ns (runs/33).

Four grant lanes at 830 MHz carry 3,320 M/s (3,516 M/s at 878.91 MHz), which is one grant per slot for each of the eight slices. A credit spends about six cycles in its loop, so four credits allow about 0.67 grants per cycle against the 0.5 that one dequeue per slot needs (review R6).

Sizes and margins
-----------------

Slice area
~~~~~~~~~~

==================  ===========  =====  ==========
macro               size (um)    count  area (um2)
==================  ===========  =====  ==========
fakeram_256x64      16.72 x 42   3      2,106.7
fakeram7_256x32     8.36 x 42    4      1,404.5
fakeregfile_128x64  8.36 x 33.6  2      561.8
fakeregfile_64x64   8.36 x 28    1      234.1
total                            10     4,307
==================  ===========  =====  ==========

The logic of about 22,000 cells was estimated at 2,900 um2, which at 53% utilization (cells and macros over the core) gave a core of (4,307 + 2,900) / 0.53 = 13,600 um2 and a first outline of about 92 x 150 um. The first synthesis gave 3,100 um2 of cells, and scan flops, port buffers and repair grew that to about 3,800 um2 once placed, so the outline is now 108.0 x 148.5 um (core 105.84 x 146.34 um). That holds 53% and keeps every channel within 12 um, with the tallest column (137.2 um) and its halos inside the height. The floorplan check holds the slice's cells and macros, without tap and filler cells, to at most 53.4% of the core, the 53% target with 0.4 point to spare, on the placed slice in CI and on the routed slice that is handed off. The top then takes 2 x 108 + 36 um plus a strip of rows for the pipe buffers on each outer edge, 258.5 um across, and 628.8 um in height with 10.86 um channels between the rows. The review found a 140 um slice too short for the halos (R9).

Cells, power and voltage thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimated the slice at about 22,000 cells and the block at about 191,000 as placed. The table gives the logic cells (tap, filler and decap cells aside) of the synthesized netlists and of the routed layouts of release 1.6 (runs/35), counted by the area report (``make area-report``). The slice's planned size is corrected from the estimate to its routed count of about 26,000 cells, 400 of them spare cells, as the spine's was, and no logic is added or taken away to meet an estimate.

=====================  ====================  ==============  =============
part                   requirements (cells)  synthesized     routed
=====================  ====================  ==============  =============
slice, each of eight   22,000                24,207          26,589
spine                  15,000                1,851           5,922
block                  191,000               195,507         218,634
=====================  ====================  ==============  =============

The synthesized block is 2.4% over the requirements' estimate, and the layout steps add the rest of the 14.5%. The area report names each cell by the step that added it (the flow names the cells it adds by their purpose), and a cell that kept its synthesized name counts as synthesized even where it was resized:

=====================================  =======  =======  ========
cells                                  slice    top      block
=====================================  =======  =======  ========
synthesized netlist                    24,207   1,851    195,507
removed or merged in the layout        -116     -34      -962
hold buffers of the flow's repair      197      147      1,723
hold buffers on enqueue branches       298      0        2,384
timing repair buffers                  438      1,487    4,991
repeaters for slew, load and length    559      803      5,275
port buffers                           315      1,441    3,961
clock tree                             162      72       1,368
timing repair gate remaps              129      43       1,075
tie cells at slice inputs              0        30       30
scan lockup latches                    0        2        2
spare cells                            400      80       3,280
routed layout                          26,589   5,922    218,634
=====================================  =======  =======  ========

In the slice, 110 of the 197 hold buffers of the flow's repair feed a scan input (1,419 of 1,605 in release 1.0), because the chain links are repaired to a target of their own, and 298 more delay the enqueue inputs' short branches (Hold repair targets). Placement keeps none of the buffers of its own timing-driven passes, so the slice's 559 repeaters are what the slew and load limits of its high-fanout nets need. The spine grows about three times: its synthesized logic is small, but it spans the 628.8 um height of the die between the slices' spine edges and the ports at its ends, so the repair of slew and load adds 803 repeaters, and its 1,464 signal pins take 1,441 port buffers. The router's noise cures, which buffered every net over the slices in release 1.0, are off (runs/25). The descriptor pool keeps 512 entries, the size that brings the synthesized total nearest the requirements' 191,000 (runs/10); the spine's own units (grant steering, lane and credit registers, the register port, BIST status and the reset tree) need far fewer cells than the requirements' 15,000 (review R10).

Synthesis mixes LVT, RVT and SLVT cells, with SLVT at most 28% of the cells of the block. The area report counts them on the routed layouts of release 1.6 (runs/35): SLVT is 806 of the slice's 26,589 logic cells (3.03%), 197 of the top's 5,922 (3.33%), and 6,645 of the block's 218,634 (3.04%). Release 1.2's top used none; from release 1.3 the top may use SLVT cells as the slice does. The static IR drop limit of 3% per rail is divided between the levels, because their drops add. A slice may drop 1% and the top grid 2%. The drop is analysed with 2.5 mW per SRAM. Each slice has M1 and M2 rails and M5 and M6 straps, and the top grid is an M8 and M9 mesh that drops through M7 to the slices' M6 straps. The SRAM views are typical only, so their paths carry a 10% derate and the figures that rest on them are estimates.

Hold repair targets
~~~~~~~~~~~~~~~~~~~

Layout repairs hold at FF against its estimate of the wires, and sign-off reads the extracted layout, so each repair target must cover what a path loses between the two. We repair every endpoint of the slice to 25 ps, except the scan inputs that another scan flop feeds (the chain links), which get 16 ps (14 ps up to release 1.2). The eight chain heads, fed from ``scan_in`` over long wires, keep 25 ps. The top repairs all of its endpoints to 15 ps, as in release 1.0.

The links' target is their largest loss near the target plus what flat timing costs inside a block. A repair leaves a link at its target or about one hold buffer above it, so a link counts as near when its estimated slack is under 30 ps. On the routed slice of release 1.1 (runs/26) the near links lose at most 5.5 ps, and 99% of all 4,832 links lose under 4.1 ps. The few that lose more, up to 12.6 ps, have long wires and start from 30 ps or more. Flat timing reads hold inside a block 4 to 6 ps worse than the block alone, and we take 6 ps. That gives 11.5 ps, which rounds up to 12 ps, and we keep 14 ps because an earlier layout's near links lost up to 7.0 ps. The data inputs keep 25 ps because the pipe inputs set the hold window of flat timing (runs/20), and their own loss near the target reaches 8.7 ps. On the first routed slice of release 1.3, built with 14 ps, the near links lost up to 9.2 ps, and with 6 ps for flat timing the target became 16 ps; on the slice built with 16 ps they lose up to 9.5 ps, which still needs 16 ps (runs/29), and on release 1.5's slice up to 6.4 ps (runs/33).

From release 1.3 the enqueue inputs' hold delay stands on the short branches alone. An enqueue input leaves its port buffer both for the registers that take it as it is (the packet fields and group bits) and for the long logic of the ready decision and the copy count. The flow's repair padded the stem that both share, with 47 ps in the slice and 42 ps at the top on release 1.2's worst enqueue input, which delayed the long paths too. Each input's loads that miss the 25 ps target now get delay buffers of their own before the flow's repair runs, and the slice holds 25 ps of early arrival on its enqueue inputs (section Port budgets), so that the top needs no hold buffer on them.

``make hold-loss-slice`` reads the hold slack of every scan and data input twice, on the repair's estimate and on the sign-off extraction. It fails if the links' target is under their near loss plus 6 ps, or if any scan input ends under 6 ps once extracted. On the layout built with a 13 ps target it failed, because a near link had lost 7.0 ps (runs/25).

Spare cells
~~~~~~~~~~~

From release 1.2 the base layers of both levels carry spare cells, so that a late functional change can be made in metal alone. They stand in islands, each a tie cell that holds every spare input low and one cell of each kind that a small change needs:

==============  =====================  ==========  =====================================================
kind            cell                   area (um2)  use
==============  =====================  ==========  =====================================================
inverter        INVx1_ASAP7_75t_R      0.044       polarity
buffer          BUFx2_ASAP7_75t_R      0.073       a long wire or a second load
NAND2           NAND2x1_ASAP7_75t_R    0.087       any function, with NOR2 and inverters
NOR2            NOR2x1_ASAP7_75t_R     0.087       any function, with NAND2 and inverters
AOI21           AOI21x1_ASAP7_75t_R    0.117       AND-OR in one level, half of a 2:1 mux
OAI21           OAI21x1_ASAP7_75t_R    0.117       OR-AND in one level, half of a 2:1 mux
XOR2            XOR2x2_ASAP7_75t_R     0.160       compare and parity
hold delay      HB1xp67_ASAP7_75t_R    0.058       hold on a new short path
scan flop       SDFHx1_ASAP7_75t_R     0.365       a new register bit
tie             TIELOx1_ASAP7_75t_R    0.044       holds the island's inputs
island                                 1.152       11 cells
==============  =====================  ==========  =====================================================

The gates take the drive of the netlist's common cells. A metal-only change cannot add a cell, so the hold delay cell is what gives a new short path its hold. The gates and the tie cell are dont_touch. The flop is not, because a dont_touch flop stops the clock tree builder: it is clocked by ``clk_core`` from placement on, so that the tree takes it as a sink, its D is tied low and its SE takes ``scan_en``, and it is stitched into a chain like every other scan flop. The scan checks, the flush and the pin map therefore hold with the spares in place, and a change that uses a spare flop keeps it on its chain and changes only its D and QN nets.

The count follows from area. One island is 1.152 um2, and about 1.25% of the slice's 3,884 um2 of logic cells is 48 um2, so the slice carries 40 islands (46.1 um2, 1.18%). They stand on a grid of 4 columns and 10 rows over the logic region, from the core's west edge to the pin keep-out of the inner SRAM column (58.3 um by 146.3 um). The pitch is 14.6 um in both directions, so every logic cell of the slice lies within 7.3 um in x and 7.3 um in y of an island that has each kind. The spine carries 8 islands (9.2 um2, 1.33% of the top's 695 um2 of logic cells) down its middle, one in each eighth of the die's height, 78.3 um apart, which puts every spine cell within 39 um along the spine and 18 um across it of one. The block then holds 3,280 spare cells (378 um2, 1.19% of its logic cell area), and 214,420 logic cells in all (runs/27). At 2%, about 80 islands a slice, the block would hold some 6,400 spare cells, and the 220,000-cell target of release 1.2 would not be met (review E5).

The islands are placed after global placement and legalized with the other cells. The area report counts the spares as their own class, checks that each kind stands in every island as placed (no repair removed or resized one), and gives the slice's utilization with and without them (53.2% and 52.9% in release 1.6, whose slice is release 1.5's, tap cells aside). In release 1.6 the same islands are 1.17% of the slice's 3,928 um2 of logic cells, 1.40% of the top's 657 um2 and 1.18% of the block's (runs/35).

Port budgets
~~~~~~~~~~~~

The top's budgets are those of its neighbours, and stay in nanoseconds at either grade, since the ingress pipes, the scheduler and the cell builders take the same time at either clock. The inside figure is what is left of the period after the outside budget and the 36 ps uncertainty, at the faster grade's 1.1377 ns and at the specification's 1.2047 ns.

.. list-table::
   :header-rows: 1

   * - top ports
     - outside (ps)
     - inside at 1.1377 ns (ps)
     - inside at 1.2047 ns (ps)
   * - enqueue and release (abutting pipes)
     - 540
     - 562
     - 629
   * - grants and credits (distant scheduler)
     - 660
     - 442
     - 509
   * - descriptor lanes (abutting cell builders)
     - 480
     - 622
     - 689
   * - register port, against ``clk_reg``
     - 2,000
     - 2,964
     - 2,964
   * - core reset ``rst_core_n``, to its synchronizer, func and bist (50% of the period)
     - 569 (602 at 1.2047 ns)
     - 533
     - 567
   * - test and status pins, func and bist (50% of the period)
     - 569 (602 at 1.2047 ns)
     - 533
     - 567
   * - every pin in shift (10 ns)
     - 3,000
     - 6,964
     - 6,964

In func and bist the core reset reaches only the two flops of its synchronizer, and the credit stop is taken from those flops (section Register port and resets), so no path runs from the pin to an output and the pin keeps the half period that the sign-off limits give every input they do not name.

The slice budgets follow from these, and from what the top adds between its pins and the slice's. The enqueue and release pins of a slice abut the top's own pins, so the slice keeps the top's 540 ps and adds the top's port buffer, its wire, and the top's later mean clock arrival. Release 1.2's routed top spent 39 ps in the port buffer of its worst enqueue input, and its mean arrival at the registers was 16 ps later than the slices' own (the slice's clock pin plus the slice's mean insertion), so the slice budget is 600 ps (540, 40 for the buffer and 20 for the wire and the later mean). Release 1.2 gave 40 ps in all (580), which the top exceeded by 37 ps with a hold buffer on that input behind its port buffer. For hold, the slice's enqueue inputs take a minimum input delay of -25 ps: at FF the top's mean arrival and port buffer put an enqueue input at the slice's pin within a few ps of the slice's hold window, which release 1.2's top met with that hold buffer, and the slice now holds those 25 ps inside, on the loads that need them (section Hold repair targets). The other slice pins connect to a spine register across up to 550 um of spine wire, which takes the same time at either clock.

.. list-table::
   :header-rows: 1

   * - slice ports
     - outside (ps)
     - made up of
     - inside at 1.1377 ns (ps)
   * - ``enq_*``, ``rel_*``
     - 600
     - 540 at the top pin, 40 top port buffer, 20 top wire and later mean arrival
     - 502
   * - grants, credit, descriptor, register bus, BIST, reset
     - 500
     - 60 spine flop clock-to-output, 400 repeated wire at SS, 40 decode
     - 602
   * - scan, in shift
     - 3,000
     - the top's figure
     - 6,964

RTL freeze record
-----------------

The RTL and the bench are frozen at each release, and change only for the reason given here.

* Release 1.0 froze the RTL and the specification's bench.
* Release 1.1 recovered layout-added cells, with the RTL and bench unchanged.
* Release 1.2 added the two register functions of section Register port and resets as a metal-only ECO on the spare cells of the base layers. The RTL and bench stayed frozen, and the change was kept as two patches, one of the RTL and one of the bench, applied to copies of them by the build.
* Release 1.3 makes new base layers of both levels, for the faster grade of section Clocks and modes, so the metal-only ECO has no base to be made on. The new base layers carry release 1.2's change, so its two patches are applied to the RTL and the bench as they stood, exactly as the build applied them, and the specification's bench is release 1.0's with the bench patch applied. The function is release 1.2's: a rebuild of release 1.2 and the RTL of release 1.3 take the same register accesses to the same results.
* Release 1.4 added the scan test's capture mode and patterns, with the RTL unchanged.
* Release 1.5 mends three faults of the RTL on legal input, each with a test of its own: the credits after a core reset's fall (section Register port and resets), the enqueue slots that count reads take (section Throughput), and BIST of the memories above 512 descriptors (section BIST). The bench is the project's own from this release; the specification's lock keeps its reference model. Both levels are laid out again from the new RTL.
* Release 1.6 takes the credit stop from the reset synchronizer's two flops instead of the pin, under a credit rule that lets ``gnt_credit`` pulse in the cycle in which ``rst_core_n`` falls (section Register port and resets), and brings the bench's core reset test in line with that rule. The top is laid out again; the slice's layout is release 1.5's.

Figures
-------

The workload run of the top's testbench prints these figures from the steady part of the run, at the bench's clock period.

.. list-table::
   :header-rows: 1

   * - figure line
     - meaning
     - goal
   * - ``FIGURE slice_enqueue_mops N``
     - the lowest slice's copy enqueues per microsecond
     - at least 415
   * - ``FIGURE slice_dequeue_mops N``
     - the lowest slice's dequeues per microsecond
     - at least 415
   * - ``FIGURE slice_packet_mops N``
     - the lowest slice's packets per microsecond, one packet in three with two groups
     - at least 298
   * - ``FIGURE dequeue_latency_cycles N``
     - the longest grant-to-descriptor latency of a grant that found its grant queue empty
     - at most 11

The project's own scripts measure what the sign-off command does not: utilization, channel widths and pin sides (floorplan check), insertion delay, skew and timing across both levels (flat-timing script), the SLVT share, the collar gate levels (collar script), the scan flush through all 68 chains, the four-state reset simulation, the BIST fault test, and the stuck-at patterns with their coverage and their simulation on the routed netlist. The results are kept in runs/.
