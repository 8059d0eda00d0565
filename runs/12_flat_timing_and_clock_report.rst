Flat timing and clock report across both levels
===============================================

``make flat-timing clock-report`` reads both routed netlists, each level's extracted parasitics from its sign-off run (the slice's once for each of the eight instances with ``-path``) and the top's constraints, one session per mode and corner (7 sessions, 2 min 47 s). The inputs were the slice's sign-off outputs of record 07 and the top's sign-off parasitics of its 17:30 run.

=====  ======  =========  =========  ========  ==========
mode   corner  setup WNS  setup TNS  hold WNS  verdict
=====  ======  =========  =========  ========  ==========
func   SS      16.0       0.0        35.8      pass
func   FF      305.0      0.0        11.1      pass
func   TT      203.7      0.0        21.8      not judged
bist   SS      16.0       0.0        35.8      pass
bist   FF      305.0      0.0        11.1      pass
shift  SS      4827.8     0.0        35.8      pass
shift  FF      4898.2     0.0        11.1      pass
=====  ======  =========  =========  ========  ==========

The worst setup path runs from ``s6_enq_data[47]`` into ``u_slice6/u_enqueue.packet_total[1]``, the worst hold path from ``reg_wdata[21]`` into the register port. An earlier top failed flat by 1.7 ps of setup and 4.8 ps of hold on pipe inputs into the slices, where both levels had put hold buffers on the same input (about 100 ps on ``enq_data[44]``), although each level passed alone. The current top passes.

Clock insertion (midway between early and late arrival) of clk_core, func mode:

======  ===========  ===========  ============  ==========
corner  min          max          latest late   skew
======  ===========  ===========  ============  ==========
SS      473.1        505.6        540.4         32.5
TT      365.8        393.1        419.6         27.3
FF      303.2        330.8        353.5         26.3
======  ===========  ===========  ============  ==========

The spine's flops sit at 473.9 to 490.2 ps at SS, with the slices' flops at 473.1 to 495.9 ps and their SRAM pins at 486.2 to 505.6 ps, so the spine is not early (finding R5). The top row's slices arrive with the others. clk_reg stays under 91 ps with 13 ps of skew.

A cross-check of func SS in OpenSTA (11 minutes) agreed within 0.2 ps on setup and hold and 0.1 ps on skew. The checks fail on a missing SPEF, a wrong instance list and tightened limits (skew limit 30 ps: ``MISS SS: clk_core skew 32.6 ps``).
