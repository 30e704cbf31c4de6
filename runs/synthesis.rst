=================================
Coppermine-EPN Synthesis Record
=================================

1. Runs
=======

Each level is synthesized on its own at the SS corner (0.63 V, 100 C) with
all three threshold flavours, the constraints of its functional mode and a
943 ps clock. The partition is built alone, and the top takes ``epn_part`` as
a black box. Registers keep their names and polarity. The figures below come
from the first synthesis of the full RTL at ``LANES`` = 16. The partition was
built with ``SCAN_CHAINS`` = 38, which changes only the number of scan ports.
The last partition synthesis (10,807 flops, 31,757 cells, 3.7% SLVT) met the
estimate with 1 ps, on ``u_compute.u_mac_array.product_first`` to
``g_row[7].accumulator[30]``.

The cell counts, flops and areas of both levels are listed below. Area is
standard-cell area, without the SRAMs (11,842.3 um2 in the partition).

=========================  ============  ============
Figure                     ``epn_part``  ``epn_top``
=========================  ============  ============
Cells                      31,917        11,230
Logic cells, no buffers    31,879        11,218
SRAMs or partitions        8             4
Flops on ``clk``           10,577        4,043
Flops on ``hclk``          0             131
Area (um2)                 5,108.6       1,799.7
RVT cells                  28,358        10,790
LVT cells                  2,166         367
SLVT cells                 1,385         69
SLVT share                 4.3%          0.6%
Estimated slack (ps)       +4            -55
=========================  ============  ============

Synthesis times against an estimate of the layout (wires, clock tree and port
buffers). The worst paths of that estimate are listed below.

=====  =======================================  ==================================================  ==========
Level  Start                                    End                                                 Slack (ps)
=====  =======================================  ==================================================  ==========
part   ``u_lookup.u_symbol.res_data[35]``       port ``res_data[35]``                               +4.0
part   ``u_compute.u_mac_array.product_first``  ``u_compute.u_mac_array.g_row[1].accumulator[20]``  +4.0
part   port ``reg_valid``                       ``u_reg_target.request_wdata[16]``                  +212.5
top    port ``rst_n``                           ``u_reset.part_reset_n[0]``                         -54.5
top    ``u_regs.commands[0]``                   ``u_regs.commands[31]``                             +36.0
top    ``u_hyp.hyp_ready``                      port ``hyp_ready``                                  +118.6
=====  =======================================  ==================================================  ==========

2. Findings
===========

The partition holds 10,577 flops, 2.3 times the planning figure, and 5,109
um2 of cells before scan against the plan's 3,700 um2 after scan and the
clock tree. The largest groups are the gather buffers (1,541 flops), the
symbol lookup (1,456), the index queue (1,315), the MAC array (1,055) and the
hyperprior buffer (1,029). The outline that follows from this is recorded in
the partition outline record.

The scan chain counts follow from the flop counts as ceil(n/280) per domain.
The partition RTL changed during this work, and its flop count rose from
10,577 to 10,807 in three updates, which moved its chain count from 38 to 39.
The spine has 15 + 1 = 16 chains (4,043 ``clk`` and 131 ``hclk`` flops).
At the last count ``SCAN_CHAINS`` of ``epn_part`` and ``PART_SCAN_CHAINS``
of ``epn_top`` must both be 39 and ``SPINE_SCAN_CHAINS`` 16, which gives
172 top scan chains. With the RTL's present 16 the stitching step stops,
because 10,807 flops do not fit in 16 chains of 300.

The SLVT share stays far under the 35% limit at both levels without a
setting of its own, so the price of leakage keeps its default.

The top's estimate misses by 55 ps on one path only, from the asynchronous
``rst_n`` pin through the test-mode bypass of the reset synchronizer to the
partitions' reset register. That path is cut in functional mode by
``test_mode`` = 0, and in the synthesis tool's own path report it starts at
0 under its ``set_max_delay`` bound and meets by over 800 ps. The estimate
starts it a clock period late. The next path kind meets with 36 ps.

3. Not checked
==============

The top was synthesized but not laid out here. The partition numbers are
from a build with the scan parameter overridden on the command line.
