===========
Top Routing
===========

1. Routing stage
================

The top routes signals on M2 to M7 over the partition views of the routed
partition, with its M8 and M9 grid from the planned bumps. On global
routes the stage repairs setup with a 10 ps margin and hold with 5 ps, then
routes in detail, repairs on extracted wires and fills. The steps that
changed it are listed below, each from the placed top with the scripts of
that time.

=========================================  ==============  ==============  ============
Change                                     Edges over      Routed setup /  Pins over
                                           after repair    hold (ps)       slew limit
=========================================  ==============  ==============  ============
repair_design on global routes             88              not routed      not routed
Slew left to repair on routed wires        0               +102.9 / +5.8   66
Scan enable and test_mode trees built      0               +47.5 / +6.4    158
with the case analysis lifted, further
rounds of routed repair
Three rounds, ports and trees held         0               +20.7 / +7.6    122
Spine padded 23.5 ps late (flow)           2               +49.6 / +8.4    223
=========================================  ==============  ==============  ============

repair_design on global routes added 15,759 buffers, most to sharpen the
edges of 8,876 nets into or over the partitions, and they overflowed the
channels between the partitions. Routed repair never brought the slew
limits to zero: the worst pins are the four partitions' ``test_mode`` pins
(up to 161% over in the stage's extraction), on a net that the case
analysis makes constant, so repair does not see it, and the rest are signal
pins up to about 30% over. The routing stage therefore ends without the
limits check, and sign-off's electrical check judges them. The last row is
the flow's top: 0 router markers, 845,938 um of wire and 111,066 um2 of
design area.

2. Partition abstract
=====================

The partition's abstract draws its M1 to M5 obstructions from the
partition's own shapes, so the top router used the gaps between them. The
routed picture shows M5 and M4 wires of the top over the inner halves of
all four partitions. The top's sign-off found 4 shorts in LVS, 16,598
routing rule violations (14,241 of them shorts against the partitions'
obstructions on M2 to M5, for example at (210.888, 194.762) um inside
``u_part0``) and DRC errors on 17 rules, among them 12,760 markers of 'M4
may not bend' where top and partition wires on M4 overlap. The grid's vias
from M3 to M6 land in the same gaps (8 shorts of VDD and VSS to the
obstructions). The partition owns M1 to M5 (Coppermine-EPN Specification,
section 8.4), so those wires break the plan as well as the rules.

A view with every layer from M1 to M5 blocked over the whole partition
(``write_abstract_lef -bloat_occupied_layers``) was tried. The first global
route then overflowed 4 edges, up to 157% at (217.7, 167.6) um at the inner
corner of ``u_part0``, but the nets that had crossed the partitions on M5
detoured round them: ``u_regs.reg_wdata[5]`` drove 63 fF and reached
``u_part3`` 745 ps late at SS, and the repair that followed overflowed
1,727 edges. The first full pass kept the shape-drawn view. Section 4
gives the floorplan that routes with the blocked view.

3. Flat timing and clock
========================

The project's flat checks read both routed netlists with the stages' own
extracted parasitics (each partition copy by its instance path). The tree
of section 4 of the top tree record first left the spine registers' mean
23.5 ps before the partition registers' at SS, since the routed clock wires
of the top were faster than the tree stage's estimate, and the derated skew
was 113.5 ps. With the spine padded that much later, both checks pass. The
figures before and after are listed below.

=========================================  ===================  ===================
Figure at SS                               Spine balanced to    Spine 23.5 ps later
                                           the estimate
=========================================  ===================  ===================
Flat setup, func (WNS)                     -1.7 ps              +25.0 ps
Flat hold at FF, func and shift (WNS)      +6.5 ps              +6.5 ps
Flat setup, shift (WNS)                    +2,367.6 ps          +2,363.1 ps
Insertion, nominal / derated               507.1 / 532.4 ps     510.3 / 535.9 ps
Skew, nominal / derated                    77.5 / 113.5 ps      49.6 / 85.7 ps
Spine registers (min / mean / max)         429.5 / 457.5 /      460.8 / 479.6 /
                                           478.4 ps             492.5 ps
Partition registers (min / mean / max)     465.2 / 481.4 /      468.5 / 484.7 /
                                           507.1 ps             510.3 ps
=========================================  ===================  ===================

At TT and FF the skew check passes with 67.6 and 59.2 ps derated. The
sign-off command's own parasitics give the figures of the sign-off record.

4. Blocked abstract and spine band
==================================

The partition abstract now blocks M1 to M5 over the whole outline
(``write_abstract_lef -bloat_occupied_layers``), so every wire between the
spine and a partition pin runs in the spine band below M6, or over the
partitions on M6 and M7. With the 30.24 um band of the first pass, global
routing detoured the nets round the crowded inner ends of the partitions
(``u_regs.reg_wdata[5]`` drove 63 fF) and the repair overflowed. The global
routes of the placed trials below were read as maps of track use per 0.57
um cell, each layer against its own track count, and by the worst paths.

===================================  ==========  ==============  ===========
Trial, from the placed top           Band (um)   Cells over 90%  Setup at SS
                                                 of tracks, H/V  on global
                                                                 routes (ps)
===================================  ==========  ==============  ===========
Blocked abstract, first floorplan    30.24       9,618 / 6,924   -745.2
Band widened                         45.36       5,714 / 4,331   -840.1
Band widened further                 60.48       4,861 / 3,661   -642.3
45.36 um band, placement sees        45.36       4,566 / 1,922   -274.2
routes
===================================  ==========  ==============  ===========

The maps showed the band's middle rows half empty even at 30.24 um; the
crowding sat at the band's edges next to the inner pin groups and in the
channel north of the band, where the placer had put spine logic (the
register-file bit ``u_regs.reg_addr[1]`` had its inverter 35 um north in the
channel, and the net between them went round over ``u_part1``). A taller
band alone left the worst paths where they were. The layout therefore takes
a 45.36 um band, routability-driven placement and soft blockages over both
channels, which keep the placer out and let repair buffers in. The routed
trials:

=========================================  ==============  ==============  ============
Routed trial, old partition views          Setup / hold    Setup / hold    Router
                                           repaired on     extracted (ps)  markers
                                           global routes
=========================================  ==============  ==============  ============
Band 45.36 um, routability, channels       -9.1 / +4.6     +27.5 / +6.5    0
The same, centre guide 60 um wide          -28.0 / +2.2    +11.2 / +8.2    0
=========================================  ==============  ==============  ============

The first trial's layout passed the sign-off command's routing check (0
rule violations, 0 shorts) and its electrical check (worst slew 0.207 ns
at SS against 0.32 ns), with the test ports free in the layout as in the
partition. The wider centre guide lost 16 ps, so the guide stays 40 um wide.
The flow rebuilt from the floorplan on the new partition views gave the
figures below.

=========================================  ====================
Figure                                     Value
=========================================  ====================
Die                                        453.912 x 312.120 um
Setup at SS, placement                     -128.0 ps
Setup at SS, clock tree                    -68.1 ps
Setup / hold, first global route           -111.9 / -27.2 ps
Setup / hold, repaired global route        +4.0 / -0.2 ps
Edges over capacity                        0
Router markers left                        0
Setup at SS, extracted                     +17.3 ps
Hold at FF, extracted                      +6.8 ps
Signal and clock wire                      1,142,377 um
Design area (partitions included)          111,852 um2
=========================================  ====================

5. Supply mesh and bump landings
================================

The third whole sign-off run left the static drop open at 4.20% on VDD and
4.29% on VSS (run record Top Sign-off, section 3). Its files
``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` were read for this step.
The four lowest voltages are the nodes where the sign-off solver joins each
partition copy's supply current to the grid: one node on each M5 supply pin
of the copy, on the copy's horizontal centre line (``u_part0`` at
(114.81, 241.92) um). Each M5 pin there carries about 1.8 mA into a 0.12 um
strap whose nearest M6 crossings lay 2.5 and 2.9 um away. The worst top cell
dropped 16.4 mV (2.34%), at the west margin 25 um from the nearest VDD bump
column, and the M8 straps next to the bump rows carried up to 8.1 mA. Two
things were therefore wrong: the bumps fed the 1.6 um M8 and M9 straps at one
point each, and the partitions' M5 pins met the top's M6 only every 5.4 um.

Three grids were judged by the sign-off command's ``ir`` check alone (with
the power and activity that it needs), each on the routed layout of the
third run with the supply shapes edited and no signal wire touched:

============================================  ============  ============  ==================
Grid, on the third run's routed top           VDD drop      VSS drop      Sources
============================================  ============  ============  ==================
M8, M9 straps 1.6 um every 40 um (third run)  4.20%         4.29%         one point a bump
M8, M9 mesh, 16 um landings (e1)              2.00%         1.92%         landing pins
Mesh, landings, M6 at 2.7 um over the         1.19%         1.54%         landing pins
partitions (e2)
============================================  ============  ============  ==================

The mesh is 0.48 um straps 1.2 um apart on M8 and M9, alternating VSS and
VDD, with M7 to M8 vias at every crossing. At each bump site a 16 um square
of M9 holds only the bump's rail, and its straps are the top's supply pins,
so the drop is fed over the pad's area rather than at one point. In e2 the
worst nodes were again the partition joints (8.3 mV on VDD), and the worst
top cell dropped 3.5 mV (0.50%). The sign-off command's DRC check passed on
the e1 layout (295 of the die's 1,472 windows, 1,058 s). An earlier study
with an own resistance solver, on an earlier routed top with the mesh and
landings, had put 8.8 to 9.0 mV of the 13.9 to 14.9 mV at the partition
joints in the M5 pins, which agrees.

The flow now draws this grid at the floorplan (``flow/top/pdn.tcl``): the
mesh, the bump landings as the supply pins, and over each partition pair
(north R0 and MY, south MX and R180) a macro grid of M6 straps. The M6
straps over the partitions take 25% of M6 there, where the top's signals
used 3.4% of the tracks (56,657 um of 237,477 um of M6 wire). The spine
keeps the 5.4 um pitch, because its M6 tracks are half used.

The first rebuild gave the macro grids a 5.4 um pitch at the halfway
offset, in the belief that the core grid's straps would stay beside them.
pdngen draws a macro grid's straps in place of the core grid's over the
macro, so each copy still had one M6 strap of each rail every 5.4 um, only
moved by 2.7 um; the check after pdngen then looked at the whole die and
passed on the two phases it found inside and outside the partitions. That
top routed clean (+34.3 ps setup, +6.2 ps hold extracted, 1,096,193 um of
wire), and its whole sign-off run read 2.03% on VSS at ``u_part3`` (VDD
passed), so it was stopped after the ``ir`` result. The macro grids now
have a 2.7 um pitch on the core grid's phase, and the check counts the
phases over each copy; with the 5.4 um macro pitch it stops the floorplan
(``pdn: VDD M6 straps over u_part0 at phases 1293 24, in place of two half
a pitch apart``). Every copy now has 23 or 24 straps of each rail at each
phase. The top was rebuilt from the floorplan on the unchanged partition
views (3 min 33 s on 4 threads):

=========================================  ====================  ====================
Figure                                     First rebuild         Rebuild, 2.7 um M6
                                           (M6 moved only)
=========================================  ====================  ====================
Setup at SS, placement                     -78.6 ps              -76.9 ps
Setup at SS, clock tree                    -123.4 ps             -103.3 ps
Setup / hold, first global route           -86.1 / -7.6 ps       -155.4 / -16.5 ps
Setup / hold, repaired global route        +15.1 / +5.7 ps       -2.6 / +5.0 ps
Edges over capacity                        0                     0
Router markers left                        0                     0
Setup at SS, extracted                     +34.3 ps              +36.1 ps
Hold at FF, extracted                      +6.2 ps               +6.0 ps
Signal and clock wire                      1,096,193 um          1,149,327 um
Design area (partitions included)          111,790 um2           112,059 um2
Bump landings                              96 VSS, 88 VDD        96 VSS, 88 VDD
Sign-off drop, VDD / VSS                   passed / 2.03%        section 4 of the
                                                                 sign-off record
=========================================  ====================  ====================
