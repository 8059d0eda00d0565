The ECO step
============

A late functional change can be made in metal alone, on the spare cells that the base layers
of both levels carry (Moguer-QM specification, section Spare cells). The step takes three
things, named on make's command line:

``ECO_PATCHES``
  patches of ``rtl/`` and ``tb/``, made with ``diff -u`` from the repository's root (``patch
  -p1``). Make applies them, in the order given, to copies of ``rtl/`` and ``tb/`` under
  ``build/eco/src``; a patch that does not apply exactly (no fuzz) or was applied already
  stops the build. ``rtl/`` and ``tb/`` themselves stay as the base was built from them.
``ECO_CHANGES``
  the change list of the slice: the same change gate by gate, in the kinds that the spare
  islands hold, on the nets of the base's routed slice (the form is given at the head of
  ``flow/slice/eco.tcl``, and ``release-1.2/slice_changes.txt`` is an example).
``ECO_READS`` (optional)
  slice input ports that the change starts to read, which are taken off the slice's
  unread-input list in the ECO's sign-off configuration.

Nothing else is written for a change: the ECO's sign-off configurations and design files are
written from the base's by ``scripts/eco_config.py`` under ``build/eco/signoff``, with a
``[frozen]`` table against the base's routed DEF of each level (the slice keeps every cell,
port, pin and clock tree cell and its M5 and M6 wiring; the top keeps its netlist, placement
and wiring on every layer).

A change held in ``eco/NAME/`` is made and signed off, after ``make signoff`` of the base, by::

    make eco-release ECO_CHANGES=eco/NAME/slice_changes.txt \
                     ECO_PATCHES="eco/NAME/rtl.patch eco/NAME/bench.patch"
    make eco-handoff ECO_CHANGES=eco/NAME/slice_changes.txt \
                     ECO_PATCHES="eco/NAME/rtl.patch eco/NAME/bench.patch"

An ECO target without ``ECO_CHANGES`` or ``ECO_PATCHES``, or with a file that is missing,
stops before it runs anything. None of these targets is run by ``make signoff``, ``make
handoff`` or CI, which judge the base.

===================== ========================================================================
target                does
===================== ========================================================================
``eco-src``           the patched copy under ``build/eco/src``
``eco-configs``       the ECO's sign-off configurations and design files, from the base's
``eco-rtl-top``       lock, design, bench, mutants and coverage of the top's ECO configuration
``eco-rtl-slice``     lock, design and bench of the slice's ECO configuration
``eco-synth-slice``   the patched slice synthesized with the base's settings, to
                      ``build/eco/slice/synth/qm_slice.v``
``eco-slice``         the ECO'd slice, to ``build/eco/slice/final``
``eco-top``           the ECO'd top, to ``build/eco/top/final``
``signoff-slice-eco`` the whole run of the slice's ECO configuration
``signoff-top-eco``   the whole run of the top's ECO configuration
``eco-xor``           the masks of the ECO, base and ECO GDS compared layer by layer
``eco-xor-damaged``   the comparison run on a copy of the base slice with a cell moved, which
                      it must refuse
``picture-spares``    the spare islands of the ECO'd slice, wired ones in red
``eco-release``       all of the above in order, then the project's netlist checks, flat
                      timing and clock report on the ECO'd levels
``eco-handoff``       the hand-off of the ECO'd design
===================== ========================================================================

How the layout takes a change
-----------------------------

``flow/slice/eco.tcl`` reads the change list on a copy of the base's routed database, takes
for each gate the nearest free spare of its kind, rewires, and routes the changed nets alone
on M2 to M4 with every other net held as special wiring; a net with wiring on M5 or M6 is
refused. ``flow/slice/eco_merge.tcl`` puts their wiring back into the edited database, and the
flow's own final report and GDS run in a layout variant of their own (``eco``). No cell is
added, removed, moved or resized. The top's ECO step (``flow/top/eco.tcl``) reads the base
top's DEF around the ECO'd slice's abstract.

Release 1.2's change
--------------------

``release-1.2/`` holds release 1.2's change (GRANT_OVERFLOW write-one-to-clear and CONTROL's
REFUSE_ALL in bit 23; Moguer-QM interface, section Register port, Slice registers): the two
patches and the change list on release 1.2's base slice. Release 1.2 (commit 99f439f) made it
as a metal-only ECO. From release 1.3 the new base layers carry the change, and the two
patches are applied in ``rtl/`` and ``tb/`` (Moguer-QM specification, section RTL freeze
record), so on this commit make refuses them as applied already. Release 1.2 is rebuilt from
its own commit (the README says how). The files stay here as the record of the change and as
an example of the form.
