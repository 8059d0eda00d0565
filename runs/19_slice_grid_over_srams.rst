Slice grid over the SRAMs
=========================

The slice's static drop was 1.41 % on VDD and 1.19 % on VSS against its 1 % share, worst at
``u_remain/u_macro``, the register file at the top of the inner column. The sign-off run's
drop analysis gives each two-port register file about 7.1 mW and each single-port SRAM
about 4.9 mW. The register files are 8.4 um wide, and the core's M5
straps stand 5.4 um apart, so each of their M4 supply stripes met one or two M5 straps of
its net. The V4 cuts under those straps carried the whole macro current.

Fix
---

The SRAMs' own grid now adds M5 straps at 1.08 um (0.12 um wide, as in the core) over each
macro and its halo, joined to the M4 stripes below and the M6 straps above. Signal routing
over the macros loses about a third of its M5 tracks, which it did not need. Before the
run, a quick analysis of the floorplan with only the macros' power (our own script, not
committed) gave the top register file 14.2 mV of drop on the old grid, 7.8 mV at 1.08 um
and 6.8 mV at 0.72 um. We took 1.08 um. pdngen now warns that it drops 167 vias where the
macro grid's halo meets the rails and the core straps (PDN-0195, PDN-0110). The grid check
and the sign-off grid check both pass.

The whole slice flow was run again from the floorplan (``make views-slice THREADS=8``, six
minutes to GDS and views), then ``make signoff-slice SIGNOFF_JOBS=6`` (37 minutes).

Results
-------

=================================== ================ ================
item                                before (run 07)  after
=================================== ================ ================
static drop, VDD                    1.41 %           0.52 %
static drop, VSS                    1.19 %           0.54 %
worst point                         u_remain/u_macro u_qstate1 clock buffer
setup WNS, func SS                  +49.7 ps         +77.8 ps
hold WNS, func FF                   +13.7 ps         +10.0 ps
router violations, DRC              0, 0             0, 0
placed cells                        27,485           27,387
utilization                         54.1 %           54.0 %
clock latency (mean, SS), skew      162 ps, 20.5 ps  162 ps, 16.5 ps
=================================== ================ ================

From the run's report::

    PASS  ir           drop/VDD 0.52114 % (at most 1), 3.65 mV at u_qstate1/u_macro_clock_buffer (58.05, 113.13)
                       drop/VSS 0.54071 % (at most 1), 3.79 mV at clkbuf_3_8__f_clk_core (59.886, 125.28)
    PASS  power        62.47 mW on the run test=workload, mode func, corner TT
    PASS  gatesim      22 of 22 items passed
    FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    OPEN  record       runs/signoff.csv has no row for qm_slice
    SIGNOFF FAIL qm_slice (not signed off): 25 passed; failed: mutants, ir; open: record

The ir check failed only on its stale open row, which is now removed.

Mutants
-------

The mutant check of the slice's own run failed. The sign-off command draws its sample
afresh when the bench changes, and this run came after the bench began to switch the
design's assertions off until the reset has reached the flops. Three of the eleven
survivors are lost resets (``rst_n`` stuck at 1 in ``qm_queue_counts``, and a BIST
comparator's ``clear`` and ``fail``), which the assertions may have caught before from
random start states. All eleven are weaknesses of the bench, listed here as found:

* ``qm_enqueue.sv:335``, ``admit_headroom[18]`` stuck at 0 in the fit test
* ``qm_grant_queue.sv:73``, a constant bit in ``total > 4'd4``
* ``qm_slice.sv:344``, ``walk_index[7]`` inverted in the walk's write enable
* ``qm_admission_tables.sv:65``, ``read_profile[1]`` stuck at 0
* ``qm_queue_counts.sv:55``, the reset lost
* ``qm_free_list.sv:54``, ``free_index[6]`` inverted in the group match
* ``qm_bist_compare.sv:34``, ``odd_ones`` stuck at 1
* ``qm_dequeue.sv:242``, ``head_valid`` stuck at 1
* ``qm_bist_compare.sv:47`` and ``:48``, ``fail`` and ``clear`` stuck at 0
* ``qm_enqueue.sv:311``, ``deq_turn`` inverted as the condition of ``admit_kind``

Not run here: the record (a run with ``--record`` follows once the bench is settled), and the
top's checks against these views (record 20).
