qm_slice placed on its 108.0 x 148.5 um outline
===============================================

Synthesis, floorplan, scan swap, placement, the equivalence proof, the floorplan check and the early sign-off run of the slice, four threads, on the slice RTL as first committed. Run times from a clean build folder:

================== =========
target             time
================== =========
synth-slice        8.6 s
floorplan-slice    19.7 s
place-slice        66.2 s
equiv-slice        11.9 s
check-floorplan    6.7 s
early-slice        about 125 s
================== =========

Synthesis gave 24,366 cells, 4,854 of them flops, besides the ten SRAMs:

================= ====== =========
kind              count  area um2
================= ====== =========
other logic       15134  1705.4
buffers, inv.     4315   192.7
flops             4854   1415.4
adders            50     9.7
clock gates       2      0.5
================= ====== =========

LVT was 2.7% of the cells, RVT 95.1% and SLVT 2.1%.

The floorplan check passed: utilization 53.1% (8,230 of 15,489 um2), 115 pins on the east edge and 210 on the west, the clock pin 0.02 um from mid-height, every register a scan flop (4,854 SDFH), eight chains of 607 or 606 flops, SLVT 3.2% of the placed cells.

Placed timing at SS (0.63 V, 100 C), ideal clocks, scan flops, 5% derates, 10% on the SRAM views and 36 ps of setup uncertainty::

    Placed timing, slow corner: WNS 51.3 ps, TNS 0.0 ps
    u_registers.reg_rdata[0]$_SDFFE_PP0P_/D      1136.30 1085.02   51.28 (MET)
    u_enqueue.s1_headroom[20]$_DFFE_PP_/D        1127.83 1061.15   66.67 (MET)
    u_enqueue.enq_ready$_SDFF_PP0_/D             1127.52 1060.70   66.82 (MET)
    u_node_free.ready_index[0]$_SDFF_PP0_/D      1127.47 1052.36   75.11 (MET)

The worst path runs from ``reg_addr[6]`` (500 ps port budget) through 15 levels of the register read decode. The admission headroom (R12) is a chain of eight full adders after the profile lookup, with 66.7 ps of slack. The worst SRAM input is ``u_counts.u_macro/wd_in[63]`` from the count incrementer, with 155 ps. SRAM read data reaches its capture registers in about 247 ps.

The equivalence check proved the placed netlist equal to the RTL with ``scan_en`` at 0 and the scan outputs removed (exit 0). A netlist with AND2 cells changed to OR2 gave NOT-EQUIVALENT (exit 1). The early sign-off run passed lock, placement, exceptions, constrained and sdc.

Not checked in this run: clock tree and hold, routing and IR drop.
