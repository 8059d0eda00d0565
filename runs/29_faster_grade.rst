The 878.91 MHz grade in new base layers
=======================================

Both levels were built anew with ``clk_core`` at 1.1377 ns (878.91 MHz, rounded down), with
release 1.2's change folded into the RTL and the bench, in release 1.2's outlines, macro
placement, pins and power grid, and signed off. All runs are of the work build, on one 15-core
machine, on 2026-12-22.

The fold
--------

``eco/rtl.patch`` and ``eco/bench.patch`` were applied to ``rtl/`` and ``tb/`` with ``patch -p1
--batch --fuzz=0``, as the build had applied them to its copy, and ``tb/`` then equals the
specification's locked bench byte for byte (``diff -r`` shows only the lock's ``pending``). The
same commit (1a39007) took the ECO's targets, include, sign-off configurations and design files
out of the build and CI, and took ``reg_wdata[23]`` off the slice's unread inputs. ``make
rtl-slice`` (lock, design, bench) and ``make rtl-top`` (lock, design, bench, coverage, mutants)
passed on it before any layout work.

The ECO step stays (``eco/README.rst``): its rules take ``ECO_CHANGES``, ``ECO_PATCHES`` and
``ECO_READS`` by name and write the ECO's sign-off configurations from the base's
(``scripts/eco_config.py``). Seen on the way:

* ``make eco-slice`` without names stops: ``the ECO needs its change list``.
* ``make eco-src`` with release 1.2's patches (now in ``eco/release-1.2``) stops, since ``patch
  --forward`` finds them applied: ``Reversed (or previously applied) patch detected!``.
* A test patch (a comment in ``qm_enqueue.sv``) applied to the copy, and ``ECO_READS='reg_wdata[22]'``
  took that port off the generated slice configuration; both generated configurations pass
  ``signoff validate``. The generated configurations equal release 1.2's committed ones but for
  their comments and the unread list.

Constraints
-----------

``clk_core`` is 1137.7 ps in the design files, in every mode's constraints where it is the
functional or BIST clock, in the layout's constraints and in the hand-off's reading of the
views; the netlist benches clock the core at 1.1376 ns. The port budgets of the top stay in
nanoseconds. The slice's enqueue and release budget went from 580 to 600 ps (specification,
section Port budgets), since release 1.2's top spent 39 ps in the port buffer of its worst
enqueue input and another 42 ps in a hold buffer, and its mean arrival was 16 ps later than
the slices'. The other slice budgets stay at 500 ps.

The hand-off's reading of the views gives both levels' ``clk_core`` 1137.7 ps
(``handoff/read_views.mk``). The netlist benches toggle the core clock every 0.5688 ns on their
100 fs grid, a period of 1.1376 ns, within the grade.

Path classes before the work
----------------------------

``scripts/path_classes.tcl`` gives the worst setup slack at SS of each class of paths of a
routed level from a sign-off run's netlist and SS extraction. Release 1.2's routed base layouts,
then still in the work build from release 1.2's work, were read in the earlier session of this
work (whose build folder the machine's restart lost) with release 1.2's constraints and with
the faster grade's (ps; classes that were not read are marked so):

=========================  ===================  =====================
class                      at 1.2047 ns         at 1.1377 ns
=========================  ===================  =====================
slice: enqueue inputs      +84.8                -2.2
slice: register bus        +93.5                +26.5
slice: grant inputs        +157.9               not read
slice: SRAM writes         +99.0                +32.0
top: pipe inputs           +31.2                -35.8
=========================  ===================  =====================

Two classes missed at the new period, both on the enqueue inputs. Their worst path in release
1.2 runs from ``s3_enq_data[48]`` through the top's port buffer and a 42 ps hold buffer into the
slice, and there through another 47 ps of hold buffers on the input's stem, before the input
splits into the registers that take it as it is and the long logic of the ready decision and
the copy count. The flow's hold repair had padded the stem that both share, so the long paths
carried the delay that only the short ones needed.

What fixed each
---------------

* Enqueue inputs, slice and top: the hold delay stands on the short branches alone
  (``flow/slice/hold_repair.tcl``, ``repair_branch_hold``, before the flow's repair): 313 delay
  buffers on the loads that take an input as it is, and none on the stems. The slice holds 25 ps
  of early arrival on its enqueue inputs (``-min -25`` in its constraints), so the top's port
  buffer alone meets their hold and the top needs no hold buffer on them. The slice's
  enqueue budget went from 580 to 600 ps (section Constraints). With the stems padded, the
  first routed top at the new period had +7.8 ps; with the branches held, +60.0 ps.
* Register bus, SRAM writes and the other slice classes: synthesis and the layout's repair at
  the new period, with SLVT cells where the repair chose them, as in release 1.2 (at placement
  the slice's WNS before repair was -119.8 ps, against -203.6 ps for release 1.2 at 1.2047
  ns, and +43.3 ps at global route).
* Top: SLVT cells allowed in synthesis and layout, as in the slice; release 1.2's top used
  none.

No RTL change was made for timing: the one class that needed a structural fix was mended at
its cause in the hold repair. The outlines, macro placement, pins and power grid are release
1.2's.

Path classes of release 1.3
---------------------------

On the final layouts, read from the whole runs' netlists and SS extraction
(``/var/cache`` copies of the top's constraints with their paths made absolute):

=========================  ============  ===========================================================
class                      slack (ps)    worst path
=========================  ============  ===========================================================
slice: enqueue inputs      +49.2         ``enq_data[43]`` to ``u_enqueue.packet_total[1]``
slice: register bus        +44.6         ``reg_addr[6]`` to ``u_registers.reg_rdata[1]``
slice: grant inputs        +90.1         ``gnt_valid[0]`` to a grant queue entry
slice: control inputs      +89.4         ``rst_n`` to ``u_registers.reg_rdata[26]``
slice: SRAM writes         +51.5         ``u_queue_state.record_queue[3]`` to ``u_qstate0`` write data
slice: SRAM reads          +788.5        ``u_qstate0`` read data to its register
slice: outputs             +216.3        ``u_enqueue.enq_ready`` to ``enq_ready``
slice: register to reg.    +47.4         ``u_desc_free.group_any[14]`` to ``u_desc_free.ready_index[0]``
top: pipe inputs           +51.2         ``s7_enq_valid`` to ``u_slice7/enq_valid``
top: slices to pipes       +238.0        ``u_slice2/enq_ready`` to ``s2_enq_ready``
top: grant inputs          +181.2        ``gnt3_queue[6]`` to ``u_grant_steer.queue_q[30]``
top: credits out           +243.5        ``u_grant_steer.credit_q[2]`` to ``gnt_credit[2]``
top: descriptor lanes out  +386.8        ``u_lane0.desc_q[29]`` to ``deq0_desc[29]``
top: spine into slices     +158.1        ``u_reg_master.addr_q[2]`` to ``u_slice0/reg_addr[2]``
top: slices into spine     +188.9        ``u_slice1/reg_ack`` to ``u_reg_master.rdata_q[17]``
top: register port         +2,587.5      ``reg_req`` to ``u_reg_port.addr_q[3]``
=========================  ============  ===========================================================

The script reads the slice's worst path 0.5 ps above the sign-off run (+44.6 against +44.1
ps) and the top's 2.9 ps above (+51.2 against +48.3 ps), so the table ranks the classes and
the whole runs' figures are the slack.

Hold of the chain links
-----------------------

On the first routed slice at the new period, built with release 1.2's 14 ps target for the
chain links, ``make hold-loss-slice`` failed: the near links lost up to 9.23 ps between the
repair's estimate and the sign-off extraction, which with flat timing's 6 ps needs 16 ps. The
target is 16 ps (commit e930389; specification, section Hold repair targets). On the final
slice::

    scan input, chain link     4873      9.59      4.34     16.01     12.51         9.46
    chain links: largest loss under 30 ps of estimate 9.46 ps + flat timing 6 ps = 16 ps; flow target 16 ps
    scan input, chain link: least extracted slack 12.51 ps, flat timing needs 6 ps
    scan input, chain head: least extracted slack 18.34 ps, flat timing needs 6 ps

so it passes, and it gave the same lines on the same layout in the earlier session of this
work.

The whole runs
--------------

``make signoff SIGNOFF_FLAGS=--record`` built both levels from an empty build folder::

    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds their figures; release 1.2's ECO rows were taken out of it, since no
ECO configuration is built now.

==================================  =====================  =====================
figure                              release 1.2 (run 28)   release 1.3
==================================  =====================  =====================
``clk_core`` period                 1.2047 ns              1.1377 ns
slice setup slack, SS               +84.8 ps (base)        +44.1 ps
slice hold slack, FF                +11.0 ps               +12.3 ps
top setup slack, SS                 +28.3 ps (base)        +48.3 ps
top hold slack, FF                  +11.7 ps               +10.4 ps
slice power, TT                     62.64 mW               64.82 mW
top power, TT                       504.48 mW              522.33 mW
slice static drop, VDD and VSS      0.51% and 0.57%        0.53% and 0.56%
top static drop, VDD and VSS        1.77% and 1.86%        1.84% and 1.93%
bench enqueues, dequeues, packets   415, 415, 307 /us      439, 439, 325 /us
grant to descriptor                 11 cycles              11 cycles
top lines and branches covered      99.77% and 98.19%      99.77% and 98.19%
mutants, all and control            top 100% and 95%,      the same
                                    slice 90% and 95%
==================================  =====================  =====================

The bench's rates follow the clock: 415 per us at 1.2047 ns and 439 at 1.1377 ns, one
enqueue and one dequeue every two cycles.

Global routing of the final slice ends with 8 gcell edges over the router's adjusted capacity
by one track each, every one with free tracks left (the tightest area at 97% of what detailed
routing can fill); the top's ends with none. Detailed routing left no violation at either
level.

Power and drop
~~~~~~~~~~~~~~

The slice draws 64.82 mW at the workload at TT, under the release's 66 mW: 57.15 mW in the ten
SRAMs (25 mW of it their fixed 2.5 mW each), 1.89 mW in the clock tree and 1.30 mW of leakage.
The top's power configuration counts each slice at 64.9 mW, the measured figure rounded up, so
the top's own cells draw 522.33 - 8 x 64.9 = 3.13 mW. The top's static drop is 1.84% on VDD and
1.93% on VSS against its 2% share, so the grid stays as in release 1.2; with the slice's 0.56%
the worst drops add to 2.49% on VSS against 3%.

Cells, area and SLVT
~~~~~~~~~~~~~~~~~~~~

The area report (``make area-report``)::

    logic                                             26397       5805     216981
    SLVT                                                384        401       3473
    synthesized                                       23982       1850     193706
    added: hold buffers                                 212        127       1823
      of which on scan inputs                           107          5        861
    added: hold buffers on enqueue branches             313          0       2504
    added: spare cells                                  400         80       3280
    SLVT share, slice   1.45 %
    SLVT share, top     6.91 %
    SLVT share, block   1.60 % of 216981 logic cells (limit 28 %)
    spare cells, block 378.0 um2, 1.18 % of 32137.7 um2 of logic cells
    logic cells, block 216981, release target at most 225000: met

The slice's report gives 53.2% of the core for cells and macros without tap cells (53.9% with
them, the sign-off run's 53.88%), under the release's 53.4%, and 52.9% without the spares. The
specification's cell tables give every step.

Flat timing and clocks
~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ==================  ==================
mode   corner  1.1377 ns (ps)      1.2047 ns (ps)
=====  ======  ==================  ==================
func   SS      setup +42.6         setup +109.6
func   FF      hold +11.4          hold +11.4
bist   SS      setup +42.6         setup +109.6
bist   FF      hold +11.4          hold +11.4
shift  SS      setup +2,468.5      setup +2,468.5
shift  FF      hold +11.4          hold +11.4
=====  ======  ==================  ==================

By crossing at 1.1377 ns (setup at SS, hold at FF, worst over the modes): inside a slice
+42.6 ps setup (``u_desc_free.group_any[14]`` to ``u_desc_free.ready_index[0]``) and +12.5 ps
hold; from a port into a slice +50.8 ps (``s7_enq_data[43]``) and +20.3 ps; from a port into
the spine +182.7 ps and +11.4 ps (``reg_addr[14]``); spine to slice +160.7 ps; slice to spine
+195.0 ps; slice to port +207.9 ps (``enq_ready``). Release 1.2's worst flat path, +30.8 ps at
1.2047 ns, ran from ``s5_enq_data`` into a slice's enqueue ready register; that class, port into
slice, has +117.8 ps at 1.2047 ns on release 1.3's layouts, so the enqueue inputs no longer set
the block's clock.

The lockup latches' worst path in shift has +40.9 ps of hold at FF (into ``scan_lockup_64_1``)
and +2,468.5 ps of setup at SS. ``make clock-report``: ``clk_core`` insertion 421.4 to 454.6
ps at SS over every flop and SRAM pin of both levels, skew 33.2 ps, latest late arrival 486.8
ps (limits 595 and 100 ps). The damaged cases (the latch bypass caught at SS and FF, a net's
parasitics taken out caught) and the netlist checks (scan flush of 68 chains of at most 611
flops, 42,636 bits, also with 2 ns of register clock skew either way; the four-state reset run;
the BIST fault runs, 3,065 cycles at the top) pass, each damaged copy refused.

DRC draws
---------

The sign-off command's DRC checks 36 of the slice's 165 windows of 10 um in each run, drawn by
its seed. On the final slice the whole run and further runs of ``signoff run
signoff/qm_slice.toml --only drc --seed N -j 3`` (each with its own ``--out``,
``build/signoff/drc13_slice_sN``) were counted with ``scripts/drc_windows.py``. Every draw
passed with no violation. The count after each batch:

=====================  ==================
draws (whole run too)  distinct windows
=====================  ==================
7 (seeds 2 to 7)       98
11 (to seed 11)        116
13 (to seed 13)        119
20 (to seed 20)        123
28 (to seed 28)        131
47                     143
102 (to seed 102)      152
=====================  ==================

Every one of the 102 draws passed with no violation, and 152 of the 165 windows have been
checked on the 1.3 layout, over the release's target of 150. The draws do not fall evenly:
after 20 draws of 36 an even draw would leave about one window unchecked, and 42 were. The
windows drawn least are mostly those over the outer SRAM column (the two columns of windows
at the slice's outer edge) and some along its south edge, where the layout holds few cells;
13 are still unchecked. The draws ran three or four at a time with three jobs each, beside
the release run. The top's whole run checked 328 of its 1,638 windows, and no further draw of
the top was made.

Failures on the way
-------------------

* The top's floorplan stopped once SLVT cells were allowed: synthesis mapped one of the four
  row reset muxes as AO222, and the netlist edit that takes out the mux's consensus term knew
  only the other forms (commit bc49cdb). The layout pictures then failed for want of the SLVT
  cells' views (same commit).
* The top's clock tree step stopped: a spine leaf stage added back after one was taken out got
  the taken-out stage's net name, which stayed on the leaf net (commit 0c13655).
* The first routed top at the new period had +7.8 ps, on a slice whose enqueue stems were
  padded (commit fc16ec2 mended the cause).
* ``make hold-loss-slice`` failed on the slice built with 14 ps (above).
* ``make signoff``'s flat timing failed in every session: the slice's new synthesis named other
  unused full-adder carries, so four drivers without parasitics were not on the list and the
  three listed ones carried parasitics (commit 1924b77).
* ``make flat-timing-830`` failed every shift path (-2,937 ps at SS): its copy of the
  constraints had replaced shift's own 100 MHz period with 1204.7 ps as well. The period is now
  replaced in ``clocks.sdc`` alone, and the target stops if another file's period changes
  (commit f643c54); run with ``FLAT_GRADE_FILES='clocks.sdc shift.sdc'`` it stops with
  ``flat-timing-830: shift.sdc must keep its own clk_core period``, and on a copy of the
  constraints whose period line was renamed it stops with ``the copied constraints do not set
  clk_core to 1204.7 ps``.
* An earlier session of this work was cut off by the machine's restart; its build folder was
  lost, and every figure here comes from the build made again from the commits.
