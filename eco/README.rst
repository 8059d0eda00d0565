Release 1.2 ECO
===============

Release 1.2 makes one functional change to the slice, which the routed layout takes as a
metal-only ECO on the spare cells of the base layout. The RTL in ``rtl/`` and the bench in
``tb/`` stay exactly as they are (``tb/`` is locked against the specification's lock), so that
make rebuilds the base. The change is held here as two patches, which make applies to copies
under ``build/eco/src``, and as a change list that the ECO script wires on the spares.

The change
----------

The registers are described in the Moguer-QM interface (section Register port, Slice
registers).

* GRANT_OVERFLOW (STATUS bit 3) becomes write-one-to-clear. ``qm_slice_registers`` gives
  ``overflow_clear = state == WRITE_SETTLE && reg_addr == 12'h000 && reg_wdata[3]``. In
  ``qm_dequeue`` the flag is reset to 0, set by ``overflow`` and otherwise cleared by
  ``overflow_clear``, so an overflow wins. The assertion ``a_overflow_kept``
  (``overflow |=> grant_overflow``) holds the flag set after an overflow in the cycle of a
  clear.
* CONTROL, a read-write register at slice address 0x003: bit 23 is ``refuse_all``, a flop in
  ``qm_slice_registers``, reset 0 and written with ``reg_wdata[23]`` when
  ``state == WRITE_SETTLE && reg_addr == 12'h003``. It reads back as
  ``{8'd0, refuse_all, 23'd0}``. In ``qm_enqueue`` the admission borrow register becomes
  ``admit_borrow <= headroom[OCCUPANCY_W] | refuse_all``, so that every copy is refused as a
  threshold refusal is.

``rtl.patch`` changes ``qm_slice_registers.sv``, ``qm_dequeue.sv``, ``qm_enqueue.sv`` and
``qm_slice.sv``. ``bench.patch`` changes the reference model (``refuse_all`` refuses every copy
as its threshold would) and the testbench, whose runs stay the same:

* the grants run clears GRANT_OVERFLOW on every slice, shows that a STATUS write with bit 3
  clear, a read with bit 3 in its write data and writes of bit 3 to other registers leave it,
  and sweeps an overflow burst against a clearing write: an overflow before the request ends
  cleared, one after the acknowledge ends set, and one in between may end either way;
* the admission run sets and clears CONTROL bit 23 on every slice while all slices enqueue
  and dequeue, and checks the release port, THRESHOLD, ACCEPTED and DROPPED of a queue that
  refused copies meanwhile, and the bit read back, against the model. The slice being written
  takes no packet while the write is in flight, whose outcome the interface leaves free;
* the register reset run reads CONTROL's other bits and checks that a core reset clears the
  bit in every slice.

The layout's change
-------------------

``slice_changes.txt`` gives the same change gate by gate, in the kinds that the spare islands
hold, on the nets of the base layout. ``flow/slice/eco.tcl`` reads it on a copy of the base's
routed database, takes for each gate the nearest free spare of its kind, rewires, and routes
the changed nets alone on M2 to M4 with every other net held; ``flow/slice/eco_merge.tcl``
puts their wiring back into the edited database. No cell is added, removed, moved or resized.
The top's ECO step (``flow/top/eco.tcl``) reads the base top around the ECO'd slice's views.

===================== ========================================================================
target                does
===================== ========================================================================
``eco-src``           the patched copy under ``build/eco/src``
``eco-rtl-top``       lock, design, bench, mutants and coverage of ``signoff/qm_top_eco.toml``
``eco-rtl-slice``     lock, design and bench of ``signoff/qm_slice_eco.toml``
``eco-synth-slice``   the patched slice synthesized with the base's settings, to
                      ``build/eco/slice/synth/qm_slice.v``
``eco-slice``         the ECO'd slice, to ``build/eco/slice/final``
``eco-top``           the ECO'd top, to ``build/eco/top/final``
``signoff-slice-eco`` the whole run of ``signoff/qm_slice_eco.toml``
``signoff-top-eco``   the whole run of ``signoff/qm_top_eco.toml``
``eco-xor``           the masks of the ECO, base and ECO GDS compared layer by layer
===================== ========================================================================

The copy under ``build/eco/src`` is made again only when a patch or a file of ``rtl/`` or
``tb/`` has changed, and a patch that does not apply exactly stops the build.
