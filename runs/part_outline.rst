=======================================
Partition Outline and First Placement
=======================================

1. Cause
========

The first placement of the full partition netlist used the planned outline
of 186.024 x 108.000 um. The netlist needs 6,214 um2 of cells in 6,880 um2 of
free rows, so global placement raised its density target and legalization
filled the rows to 92.5%. Timing was lost in the crowd, and the utilization
is far over the specification's 53%. Some lines from that run:

.. code-block:: text

   GPL-0302  Target density 0.6000 is too low for the available free area.
   GPL-1004  Minimum Feasible Density        0.9032 (cell_area / free_area)
   DPL-0009  Utilization: 92.5%
   place: worst setup slack -608.1 ps against a target of -47.0 ps
   check_floorplan: utilization 91.7 % (cells 6440 um2 over 7024 um2 free of SRAMs and keep-outs)

The plan counted 3,700 um2 of cells after scan and the clock tree. The RTL
has 10,577 flops, which are 3,855 um2 as SDFH scan flops alone.

2. Fix
======

The outline was enlarged so that the final layout can meet 53% while every
rule of the plan stays. The free area must hold the final cells at 53%: the
placed cells take 6,577 um2 (taps included), and the clock tree and hold
buffers are taken to add about 5%, so about 6,900 um2 need 13,000 um2 of
free rows. With 11,842 um2 of SRAMs and about 1,100 um2 of keep-outs, the
core needs about 26,000 um2.

The top keeps its 3:2 outline, 30 um spine, 10 um channel and 8 um margin
ring, so a partition of width W and height H gives a top of 2W + 26 by
2H + 46 um, and W = 1.5 H + 21.5. The height is a multiple of 4.32 um, the
least common multiple of two rows (0.54 um) and the M4 pitch (0.048 um), so
that SRAMs flush with the north edge keep their pins on track. H = 125.28 um
and W = 209.400 um give 209.3 x 124.2 = 26,000 um2 of core and a top of
444.8 x 296.56 um. The width is 0.024 um above a multiple of 0.048 um.

The figures before and after are listed below, both from the same netlist.

=================================  =================  =================
Figure                             186.024 x 108.000  209.400 x 125.280
=================================  =================  =================
Core area (um2)                    19,879             25,996
Free rows for cells (um2)          6,880              12,985
Placed cell area (um2)             6,440              6,577
Utilization, cells over free (%)   91.7               50.1
Utilization with SRAMs (%)         92.0               70.9
Worst setup slack (ps)             -608.1             +46.4
Total negative slack (ps)          -104,242           0
SLVT share of cells (%)            12.1               5.7
=================================  =================  =================

3. Floorplan
============

The partition master is drawn as NW (R0). Its die, core and rows are listed
below.

====================  ==========================================
Item                  Value
====================  ==========================================
Die                   0, 0 to 209.400, 125.280 um
Core                  0.054, 1.080 to 209.358, 125.280 um
Rows                  460 rows of 3,876 sites (0.054 x 0.270 um)
SRAM keep-out         1.0 um on every side
Supply straps         M5, 0.120 um wide, 4.8 um pitch per pair
====================  ==========================================

The SRAMs lie flush with the north edge, the CDF block also with the inner
(east) edge. Each pair turns its pin edges towards its own channel. Their
origins and orientations are listed below.

=====================================================  ===============  ===========
Instance                                               Origin (um)      Orientation
=====================================================  ===============  ===========
``u_compute.u_weight_memory.macro[0].u_sram.u_macro``  0.054, 41.280    MY
``u_compute.u_weight_memory.macro[1].u_sram.u_macro``  32.774, 41.280   R0
``u_compute.u_latent_buffer.macro[0].u_sram.u_macro``  69.494, 41.280   MY
``u_compute.u_latent_buffer.macro[1].u_sram.u_macro``  98.214, 41.280   R0
``u_lookup.u_symbol.u_cdf0.u_macro``                   120.934, 31.680  MY
``u_lookup.u_symbol.u_cdf1.u_macro``                   120.934, 78.480  MY
``u_lookup.u_symbol.u_cdf2.u_macro``                   176.108, 31.680  R0
``u_lookup.u_symbol.u_cdf3.u_macro``                   176.108, 78.480  R0
=====================================================  ===============  ===========

The channels between the macros are listed below. The MAC array and the
requantization unit use the weight channel and the space east of it.

===================  ======================  ==========
Channel              x (um)                  Width (um)
===================  ======================  ==========
Weight pins          16.774 to 32.774        16.000
MAC and requant      49.494 to 69.494        20.000
Latent pins          86.214 to 98.214        12.000
Lookup gap           114.934 to 120.934      6.000
CDF comparators      154.184 to 176.108      21.924
===================  ======================  ==========

Every signal pin is an M5 shape of 0.024 x 0.288 um on the south edge,
centred on x = 0.012 + 0.096 k um, from 208.380 um westwards. The groups lie
as listed below (with 39 scan chains, 1,273 pins).

=========  ====  ==================
Group      Pins  x (um)
=========  ====  ==================
clk        1     208.380
rst_n      1     208.284
slot\_     18    208.188 to 206.556
res\_      39    206.460 to 202.812
gout\_     130   202.716 to 190.332
gin\_      514   190.236 to 140.988
reg\_      102   140.892 to 131.196
hyp\_      258   131.100 to 106.428
lat\_      130   106.332 to 93.948
scan_en    1     93.852
test_mode  1     93.756
scan_in    39    93.660 to 90.012
scan_out   39    89.916 to 86.268
=========  ====  ==================

Every instance origin X0 of the partition at the top must be a multiple of
0.048 um. The R0 and MX copies then put their pins on the top's M5 tracks
directly, and the MY and R180 copies do too, because X0 + W is then 0.024 um
modulo 0.048.

4. Not checked
==============

Only global placement and its repair were run. The utilization after the
clock tree and hold repair, routing and the grid's IR drop are not known yet,
and the 5% allowance for the tree and hold buffers is an estimate. The top's
floorplan, which must follow the new outline, was not touched here.
