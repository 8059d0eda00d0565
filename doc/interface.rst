Moguer-QM interface
===================

This page gives everything that can be seen at the ports of ``qm_top`` and at its registers. The testbench and the reference model are written from it, so every outcome that depends on the order of two requests is stated here, or stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, up to 878.91 MHz (period 1137.7 ps, the faster grade that the layouts are closed at from release 1.3) or at the specification's 830.08 MHz (period 1204.7 ps) in modes func and bist, 100 MHz in shift
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous at the pin; for the credit rule the scheduler drives it from a ``clk_core`` register (section Core reset alone)
   * - ``clk_reg``
     - in
     - register port clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - register port reset, active low, asynchronous at the pin

Each reset passes through a two-flop synchronizer in its own domain and is then used synchronously. The register port's logic samples the synchronized reset at the third edge of ``clk_reg`` after its pin changes. The core reset passes one more flop on its way up the spine, so the spine and slices sample it at the fourth edge of ``clk_core`` after the pin changes. Registered outputs show their reset values from that edge on, and leave them from the same edge after the pin rises. A reset therefore needs its clock running. ``gnt_credit`` is the exception: it is gated by both flops of the synchronizer, so it is low from the cycle after the one in which ``rst_core_n`` falls.

Every port that accepts a transfer refuses it while the logic behind it is in reset. ``enq_ready`` is low, grants are ignored and no credit is returned during a core reset, and ``reg_ack`` stays low during a register port reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every queue, both free lists, the grant queues, the credit counters, the drop-cause counters, the BIST results, the threshold table (to its reset value) and the queue profiles. Descriptors in flight are lost and no release is sent for them. After the reset each slice runs an initialization walk of 256 cycles, which writes every queue's head, tail, occupancy and copy count and clears every accepted and dropped count. During the walk ``enq_ready`` stays low, grants are ignored and slice register accesses wait. When its walk ends, each slice raises ``enq_ready`` and returns four credits on ``gnt_credit``, one per slot. ``gnt_credit`` may still pulse in the cycle in which ``rst_core_n`` falls; from the next cycle no credit is returned until then, for a reset of any legal length. The scheduler drives ``rst_core_n`` from a ``clk_core`` register. It takes its credits to zero at the first ``clk_core`` edge at which ``rst_core_n`` is low, whatever ``gnt_credit`` shows at that edge, or at any later edge up to the end of the walk, and then holds exactly four credits a slice after every core reset.

The core takes no register request for the first 16 cycles after its reset, so that an acknowledge already on its way to the register side withdraws its request first. A register access that the core had taken but not finished when the core reset came is taken again after the reset and performed once more. It was never acknowledged, so the master sees exactly one acknowledge. An access that was already acknowledged is never repeated.

The walk waits while ``bist_mode`` is high. Slice register accesses are held during the reset and while a walk is actually running, and spine register accesses only during the reset and its 16 settling cycles, so BIST can be started and its results read with ``bist_mode`` high from power-up.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A register port reset drops ``reg_ack`` and any request that has not been acknowledged. The core side is not reset. If the core has taken the dropped request, it completes it (a write takes effect) and then waits until it sees the request fall. The register side starts with its copy of the core's busy level set, so it takes no new request until the core has finished the dropped one. A request raised in the first ``clk_reg`` cycle after the reset ends is therefore taken once the core is idle, and is acknowledged with its own data.

Enqueue (one port per slice)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s{i}_enq_valid``
     - in
     - a packet descriptor is offered
   * - ``s{i}_enq_ready``
     - out
     - slice i takes the packet at this edge if valid is also high
   * - ``s{i}_enq_data[87:0]``
     - in
     - the packet descriptor below

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - buffer pointer
   * - 34:24
     - length in bytes (0 to 2047)
   * - 37:35
     - traffic class
   * - 39:38
     - drop precedence (0 to 3)
   * - 87:40
     - destination bitmap; fanout group g (0 to 5) is bits 8g+47 to 8g+40 of the word

A transfer happens at a rising edge where valid and ready are both high. Until the transfer, the pipe may lower ``enq_valid`` or change ``enq_data``. The input register holds one packet until its last copy moves on to admission, one copy per slot. ``enq_ready`` is high when the register is empty, or when its packet's last copy moves on at the next edge, so a transfer can coincide with that move. It is low while the held packet still has a copy to move after the next edge. A packet with more than one copy that is refused whole leaves the input register at the edge of its slot, and ``enq_ready`` rises in the cycle after that edge. ``enq_ready`` is also low during reset and the walk, while ``bist_mode`` is high, and for a slot that a read of ACCEPTED or DROPPED takes from a held packet (section Slice registers).

Copies
~~~~~~

A packet has one copy per non-empty fanout group. The copies are processed one per slot (two cycles), in ascending group number. The copy of group g with group bits b goes to queue

``q = b ^ {b[4:0], b[7:5]} ^ (37 * g mod 256)``

of the same slice. For example, group 0 with bits 8'h01 goes to queue 8'h09, and group 1 with bits 8'h01 to queue 8'h2c.

The descriptor (pointer, length, traffic class, drop precedence) is stored once, in the first copy's slot, with a remaining-copy count equal to the number of non-empty groups.

Admission
~~~~~~~~~

Each queue has a profile (0 to 7), and each profile has a threshold for each drop precedence. A copy is accepted when

* the queue's byte occupancy plus the packet's length is at most the threshold of the queue's profile and the packet's drop precedence, and
* a link node is free.

The first condition is evaluated without wrap: a threshold below the length refuses the copy, and a threshold of 0 refuses every copy of that precedence with a non-zero length (a zero-length copy is accepted while the queue's occupancy is 0). An accepted copy adds its length to the queue's occupancy and one to its copy count. A refused copy changes nothing in the queue.

Back-to-back copies to one queue see each other, so admission always uses the occupancy that includes every earlier accepted copy and every earlier dequeue.

Whole-packet refusals
~~~~~~~~~~~~~~~~~~~~~

* A packet whose bitmap is zero is refused in one slot. Its pointer is released and the EMPTY_BITMAP drop-cause counter is incremented.
* A packet that finds no free descriptor in its first slot is refused in that slot. Its pointer is released and the NO_DESCRIPTOR counter is incremented.

A packet with an empty bitmap counts as EMPTY_BITMAP even when no descriptor is free. Neither refusal touches a queue or the per-queue counts.

A descriptor or link node freed by a dequeue or a refusal is free for a packet transferred from the cycle after the dequeue's descriptor is on its lane, or after the release. Whether a packet transferred in the five cycles before gets it is free. For a link node, a later copy of a packet transferred before them may also get it.

Per-queue counts
~~~~~~~~~~~~~~~~

Each copy increments exactly one of its queue's two 32-bit counts: ACCEPTED when accepted, DROPPED when refused by the threshold or for want of a link node. Refusals by the threshold also increment the THRESHOLD counter, and refusals for want of a node the NO_NODE counter. A copy that fails both conditions counts as a threshold refusal. The counts wrap.

Release (one port per slice)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s{i}_rel_valid``
     - out
     - one-cycle pulse, a buffer is returned to the ingress pipe
   * - ``s{i}_rel_ptr[23:0]``
     - out
     - the buffer pointer, valid with ``rel_valid``

The pipe always accepts a release. A buffer is released at most once, and only when no copy of its packet can still be read:

* a packet refused whole is released in its slot;
* a packet all of whose copies are refused is released when its last copy is refused;
* a packet with an accepted copy is never released here. Its buffer is freed by the cell builder when it sees the last-copy flag on the dequeue that takes the remaining count to zero.

Releases of different packets may leave in any order.

A dequeue never takes a copy of a packet whose copies are still being admitted. A grant whose queue's head copy belongs to such a packet returns a descriptor with the empty flag set and leaves the queue unchanged, and the scheduler grants the queue again later. This keeps a later refusal from taking the count to zero after a copy has left, which would release a buffer that a cell builder is still reading. A packet stays in this state from its first copy until two slots after its last copy (at most 16 cycles after the enqueue transfer).

Grants and credits
------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``gnt{j}_valid``
     - in
     - lane j (0 to 3) carries a grant
   * - ``gnt{j}_slice[2:0]``
     - in
     - the granted slice
   * - ``gnt{j}_queue[7:0]``
     - in
     - the granted queue of that slice
   * - ``gnt_credit[7:0]``
     - out
     - bit i pulses for one cycle for each credit that slice i returns

The scheduler holds four credits per slice, starts from zero at every core reset, spends one on each grant and gets one back on each ``gnt_credit`` pulse. Up to four grants in one cycle may name the same slice. They enter the slice's four-entry grant queue in lane order (lane 0 first) and are served in that order. A slice starts at most one dequeue per slot and returns the credit when the grant leaves its grant queue, so at most one credit per slot. A grant on the ``gnt`` ports in cycle c that finds its grant queue empty returns its credit in cycle c+4, or c+5 when it waits for its slice's dequeue phase.

A grant that arrives when its slice's grant queue is full (the scheduler granted without a credit) is discarded. No descriptor and no credit is returned for it, and the sticky GRANT_OVERFLOW bit of the slice's status register is set.

Descriptor lanes
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``deq{r}_valid``
     - out
     - lane r (0 to 3) carries a descriptor in this cycle
   * - ``deq{r}_desc[63:0]``
     - out
     - the descriptor below

Lane r carries the descriptors of slices 2r and 2r+1. The cell builders always accept.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - buffer pointer
   * - 34:24
     - length
   * - 37:35
     - traffic class
   * - 39:38
     - drop precedence
   * - 42:40
     - group number
   * - 50:43
     - group bits
   * - 51
     - last copy: this dequeue took the packet's remaining count to zero, and the cell builder frees the buffer after reading it
   * - 59:52
     - queue
   * - 62:60
     - slice
   * - 63
     - empty: the queue was empty, or its head copy belongs to a packet still being admitted; bits 51:0 are zero

Each grant returns exactly one descriptor. The descriptors of one slice leave in the order of its grants. Copies leave each queue in the order in which they were accepted.

A grant that is on the ``gnt`` ports in cycle c, and finds its slice's grant queue empty, puts its descriptor on the lane in cycle c+10, or c+11 when it has to wait one cycle for its slice's dequeue phase. That is the dequeue latency of 10 (at most 11) cycles.

A dequeue subtracts the copy's length from the queue's occupancy and one from its copy count, and one from the packet's remaining count.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1 for a write, stable while ``reg_req`` is high
   * - ``reg_addr[15:0]``
     - in
     - register address, stable while ``reg_req`` is high
   * - ``reg_wdata[31:0]``
     - in
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - acknowledge, held high until ``reg_req`` falls
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high

The port is a four-phase handshake in ``clk_reg``. The master raises ``reg_req``, the block performs the access in the core and raises ``reg_ack``, the master drops ``reg_req`` and the block drops ``reg_ack``. The master raises the next request only after ``reg_ack`` has fallen. Addresses count 32-bit registers. Bits 15:12 select the spine (0) or slice 0 to 7 (1 to 8), and bits 11:0 the register. An address that names no register reads 0, and a write to it is ignored but still acknowledged. Reserved bits read 0.

Spine registers (bits 15:12 = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ID
     - RO
     - 32'h514d_0001
   * - 0x001
     - SCRATCH
     - RW
     - 32 bits, reset 0 by a core reset
   * - 0x002
     - INIT_DONE
     - RO
     - bits 7:0, slice i has finished its walk
   * - 0x003
     - BIST_CTRL
     - WO, reads 0
     - writing bit 0 as 1 while ``bist_mode`` is high starts BIST in every slice; ignored otherwise
   * - 0x004
     - BIST_STATUS
     - RO
     - bits 7:0 slice i done, bits 15:8 slice i failed

Slice registers (bits 15:12 = i + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - STATUS
     - RO; bit 3 W1C in release 1.2
     - bit 0 walk done, bit 1 BIST done, bit 2 BIST failed, bit 3 GRANT_OVERFLOW (sticky until core reset, and in release 1.2 until a write of 1 to it, see below)
   * - 0x001
     - FREE_DESCRIPTORS
     - RO
     - number of free descriptors (512 after reset)
   * - 0x002
     - FREE_NODES
     - RO
     - number of free link nodes (768 after reset)
   * - 0x003
     - CONTROL
     - RW, release 1.2
     - bit 23 REFUSE_ALL: every copy refused (see below); reset 0
   * - 0x010
     - THRESHOLD
     - RO
     - copies refused by the threshold
   * - 0x011
     - NO_NODE
     - RO
     - copies refused for want of a link node
   * - 0x012
     - NO_DESCRIPTOR
     - RO
     - packets refused for want of a descriptor
   * - 0x013
     - EMPTY_BITMAP
     - RO
     - packets refused for an empty bitmap
   * - 0x040 + 4p + d
     - THRESHOLD_TABLE
     - RW
     - bits 20:0, threshold in bytes of profile p (0 to 7) and drop precedence d (0 to 3); reset 21'h1f_ffff
   * - 0x100 + q
     - QUEUE_PROFILE
     - RW
     - bits 2:0, profile of queue q; reset 0
   * - 0x200 + q
     - ACCEPTED
     - RO
     - accepted copies of queue q
   * - 0x300 + q
     - DROPPED
     - RO
     - dropped copies of queue q
   * - 0x400 + m
     - BIST_RESULT
     - RO
     - memory m (table below): bit 31 failed, bits 7:0 first failing address

The drop-cause counters are 32 bits and wrap. A read of ACCEPTED or DROPPED uses an enqueue slot of its slice: the first that finds the slice's input register empty, or else the 24th after the read reaches the slice, which it takes from the held packet, with ``enq_ready`` low for that slot. Reads thus take at most one slot in 24 from packets. A new threshold or profile applies to every copy admitted from the second cycle after the write's acknowledge has been raised in the core. Its effect on a copy admitted while the write is in flight is free.

.. list-table::
   :header-rows: 1

   * - m
     - memory
     - macro
   * - 0, 1
     - descriptor pool, banks 0 and 1
     - fakeram_256x64
   * - 2 to 5
     - link nodes, banks 0 to 3
     - fakeram7_256x32
   * - 6, 7
     - queue state, banks 0 and 1
     - fakeregfile_128x64
   * - 8
     - remaining copies
     - fakeregfile_64x64
   * - 9
     - accepted and dropped counts
     - fakeram_256x64
   * - 10, 11
     - descriptor pool, banks 2 and 3, with more than 512 and more than 768 descriptors
     - fakeram_256x64
   * - 12
     - remaining copies, second bank, with more than 512 descriptors
     - fakeregfile_64x64

Release 1.2 makes GRANT_OVERFLOW write-one-to-clear and adds CONTROL. Release 1.1 and its layout, on which release 1.2's layout is built, lack both: there STATUS is read-only, GRANT_OVERFLOW is cleared only by a core reset, and 0x003 names no register.

* GRANT_OVERFLOW: a write of STATUS with bit 3 set clears the bit, and a write with bit 3 clear leaves it. Bits 2:0 ignore writes, and no other access clears the bit. An overflow sets it whatever a write does in the same cycle. The clearing write is in flight from the rise of its ``reg_req`` to the rise of its ``reg_ack``. If every grant that overflows the grant queue is on the ``gnt`` ports before the request rises, the write leaves the bit clear; if one is on the ports after the acknowledge has risen, the bit is set afterwards. An overflow by grants on the ports while the write is in flight may leave the bit set or clear.
* REFUSE_ALL (CONTROL bit 23): while it is set, every copy of the slice is refused as a threshold refusal is. The copy is counted in THRESHOLD and in its queue's DROPPED, and the packet's buffer is released on ``rel_*`` once all its copies are refused. A packet refused whole (empty bitmap, no free descriptor) keeps its cause. The other bits of CONTROL read 0 and ignore writes. A write of the bit applies to every copy admitted from the second cycle after the write's acknowledge has been raised in the core, as a threshold write does, and its effect on a copy admitted while the write is in flight is free. Dequeues, BIST and the register port work as before, and a core reset clears the bit.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``bist_mode``
     - in
     - memory BIST mode, static while in use
   * - ``bist_done``
     - out
     - every slice has finished its BIST run
   * - ``bist_fail``
     - out
     - some slice found a fault
   * - ``scan_mode``
     - in
     - holds clock gates open and makes the reset synchronizers' outputs controllable, static
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_in[67:0]``
     - in
     - scan inputs; bit 8s+k is chain k of slice s, bits 64 to 67 the top's chains
   * - ``scan_out[67:0]``
     - out
     - scan outputs, numbered as ``scan_in``

BIST
~~~~

The tester holds the functional ports idle, raises ``bist_mode`` and writes BIST_CTRL. Every slice then runs March C- on all its memories at once at ``clk_core``, followed by a masked-write pass on the masked memories: inverted data is written with every other mask bit disabled, once for the even and once for the odd bits, and the disabled bits must keep their old value. A slice's run takes about 3,100 cycles. ``bist_done`` rises when every slice has finished. ``bist_fail`` rises as soon as a slice finds a fault and is valid once ``bist_done`` is high. Both stay until the next start or core reset. BIST_RESULT names the failing memory and its first failing address.

While ``bist_mode`` is high, ``enq_ready`` is low and grants are ignored. A BIST run destroys the memories' contents, so a core reset must follow before functional use. The walk after that reset waits until ``bist_mode`` is low.
