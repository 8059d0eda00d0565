Release 1.2 ECO
===============

Release 1.2 makes one functional change to the slice, which the routed layout takes as a
metal-only ECO on spare cells. The RTL in ``rtl/`` and the bench in ``tb/`` stay exactly as
they are (``tb/`` is locked against the specification's lock); the change is held here as two
patches, which make applies to copies under ``build/eco/src``.

The change
----------

The registers are described in the Moguer-QM interface (section Register port, Slice
registers).

* GRANT_OVERFLOW (STATUS bit 3) becomes write-one-to-clear. ``qm_slice_registers`` gives
  ``overflow_clear = proceed && write_access && reg_addr == 12'h000 && reg_wdata[3]``, where a
  threshold write is given. In ``qm_dequeue`` the flag is reset to 0, set by ``overflow`` and
  otherwise cleared by ``overflow_clear``: an overflow wins. The assertion
  ``a_overflow_kept`` (``overflow |=> grant_overflow``) holds the flag set after an overflow in
  the cycle of a clear. ``qm_slice`` wires ``overflow_clear`` between the two.
* CONTROL, a read-write register at slice address 0x003: bit 12 is ``refuse_all``, a flop in
  ``qm_slice_registers``, reset 0 and written with ``reg_wdata[12]`` when
  ``proceed && write_access && reg_addr == 12'h003``. It reads back as
  ``{19'd0, refuse_all, 12'd0}``. ``qm_slice`` takes it to ``qm_enqueue``, where the admission
  borrow register becomes ``admit_borrow <= headroom[OCCUPANCY_W] | refuse_all``, so that every
  copy is refused as a threshold refusal is.

``rtl.patch`` changes ``qm_slice_registers.sv``, ``qm_dequeue.sv``, ``qm_enqueue.sv`` and
``qm_slice.sv``. ``bench.patch`` changes the reference model (``refuse_all`` refuses every copy
as its threshold would) and the testbench, whose runs stay the same:

* the grants run clears GRANT_OVERFLOW on every slice, shows that a STATUS write with bit 3
  clear, a read with bit 3 in its write data and writes of bit 3 to other registers leave it,
  and sweeps an overflow burst against a clearing write: an overflow before the request ends
  cleared, one after the acknowledge ends set, and one in between may end either way;
* the admission run sets and clears CONTROL bit 12 on every slice while all slices enqueue
  and dequeue, and checks the release port, THRESHOLD, ACCEPTED and DROPPED of a queue that
  refused copies meanwhile, and the bit read back, against the model; the slice being written
  takes no packet while the write is in flight, whose outcome the interface leaves free;
* the register reset run reads CONTROL's reserved bits and checks that a core reset clears the
  bit in every slice.

How make applies them
---------------------

``eco/eco.mk``, included by the Makefile, copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
applies both patches there with ``patch -p1`` and no fuzz; a patch that does not apply stops
the build. The copy is made again only when a patch or a file of ``rtl/`` or ``tb/`` has
changed. The patches also apply with ``git apply`` in the repository's root.

==================== =========================================================================
target               does
==================== =========================================================================
``eco-src``          the patched copy under ``build/eco/src``
``eco-rtl-top``      lock, design, bench, mutants and coverage of ``signoff/qm_top_eco.toml``
``eco-rtl-slice``    lock, design and bench of ``signoff/qm_slice_eco.toml``
``eco-synth-slice``  the patched slice synthesized with the base's settings, to
                     ``build/eco/slice/synth/qm_slice.v``
==================== =========================================================================

``designs/qm_slice_eco.json`` and ``designs/qm_top_eco.json`` are the base design files with the
RTL, bench and model paths moved to ``build/eco/src``. The configurations
``signoff/qm_slice_eco.toml`` and ``signoff/qm_top_eco.toml`` include the base's locked limits
and take the ECO layout's files and its ``[frozen]`` start.
