Top against the slice with the denser grid
==========================================

The slice was routed again with its denser grid over the SRAMs (record 19), and its views
written anew, one corner a session. The top was then built again from synthesis against
those views (``make gds-top THREADS=4``, about four minutes to the merged GDS), its
hand-off views were written (``make views-top``, 14 s for SS, TT and FF), and the whole
sign-off run of the top followed (``make signoff-top SIGNOFF_JOBS=8``, 73 minutes, the DRC
deck ending last). The flat timing and the clock report then ran on
both levels' sign-off outputs (``make flat-timing clock-report``, 4 threads, about three
minutes).

Layout
------

The flow's own reports::

    Slice clock pins: 290.0 to 290.3 ps at 10.4 ps slew, slice tree 149.6 ps, slice flops about 439.6 to 439.9 ps
    Spine flops: 439.3 to 450.2 ps
    Global route timing: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS 15.1 ps, TNS 0.0 ps (fast)
    [INFO DRT-0199]   Number of violations = 0.
    Routed timing, slow corner: setup WNS 27.3 ps, TNS 0.0 ps, hold WNS 43.7 ps, TNS 0.0 ps
    Routed timing, fast corner: setup WNS 323.6 ps, TNS 0.0 ps, hold WNS 10.7 ps, TNS 0.0 ps

The slice's tree, as its new views give it, is 150 ps against 156 ps before, and the top
balances its spine flops to it.

Sign-off
--------

The run used the bench as it stood before the bench revision (record 17) was merged::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           drop/VDD 1.7684 % (at most 2), 12.4 mV at u_slice6 (56.894, 554.031)
                       drop/VSS 1.8591 % (at most 2), 13 mV at u_slice1 (201.258, 75.645)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4378 s
            note: the deck ran on 328 of the die's 1638 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    OPEN  levels       fail qm_slice: build/signoff/qm_slice_full/report.json says FAIL
    OPEN  record       runs/signoff.csv has no row for qm_top
    SIGNOFF OPEN qm_top (not signed off): 28 passed; open: levels, record

=========================== ================ ================
item                        before (run 16)  after
=========================== ================ ================
setup WNS, SS               +32 ps           +25.4 ps
hold WNS, FF                +10 ps           +9.3 ps
static drop, VDD / VSS      1.79 % / 1.86 %  1.77 % / 1.86 %
gatesim                     0 of 22          22 of 22
clock latency (mean, SS)    not read         439 ps
clock skew (top's own)      not read         18.9 ps
=========================== ================ ================

The top's gate-level runs pass now that the bench leaves the design's assertions off until
the reset has reached the flops. The levels item stays open until the slice's whole run
passes, and the record until a run with ``--record``.

Flat timing and clocks
----------------------

Both routed netlists with their sign-off parasitics, the slice's once for each instance::

    mode   corner  setup WNS  setup TNS  ends  hold WNS  hold TNS  ends  unannotated  seconds  verdict
    bist   FF      327.1      0.0        0     7.0       0.0       0     24           27       pass
    bist   SS      67.1       0.0        0     41.4      0.0       0     24           28       pass
    func   FF      322.1      0.0        0     7.0       0.0       0     24           24       pass
    func   SS      38.5       0.0        0     41.4      0.0       0     24           24       pass
    shift  FF      4899.6     0.0        0     7.0       0.0       0     24           22       pass
    shift  SS      4830.1     0.0        0     41.4      0.0       0     24           22       pass

The worst setup path runs from ``s7_enq_data[84]`` into ``u_slice7/u_enqueue.enq_ready``, the
worst hold path from ``s2_enq_data[58]`` into a packet register of slice 2, both at the
slices' pipe ports.

Clock insertion of clk_core over every flop and SRAM clock pin of both levels, func mode
(the arrival midway between early and late):

====== ======= ======= ================ ======= ===========
corner min     max     latest late      skew    spine flops
====== ======= ======= ================ ======= ===========
SS     419.9   452.8   484.3            32.9    423 to 445
TT     323.3   350.0   373.9            26.7    323 to 340
FF     265.5   292.0   311.4            26.5    266 to 281
====== ======= ======= ================ ======= ===========

All within 595 ps and 100 ps. The spine's flops sit among the slices' flops, not ahead of
them (finding R5).

Not run here: the whole runs with ``--record``, which follow once the slice passes whole.
