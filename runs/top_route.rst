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

6. Wires over the partitions
============================

The routed picture of the earlier top (453.912 x 312.120 um) showed dense
vertical wiring over the inner halves of all four partition copies, up to
the north and south die edges. The partitions own M1 to M5 over their
outlines, so every top wire over a copy runs on M6 (horizontal) or M7
(vertical), both at a 0.064 um pitch from 0.016 um (the platform's track
script). ``make top-overfly`` reads the routed DEF, lists every net with M6
or M7 wire over a copy and counts the distinct track positions that the
net takes over each copy. Tracks within spacing of a supply strap (the M6
straps every 2.7 um per rail, the M7 straps every 10.8 um) are set apart,
and shares are of the tracks left free. Each net is grouped by the start
and end of its worst setup path at SS, which the timing tool finds on the
routed database, and the groups are gathered into families by the logic
they serve. The worst path through every spine cell outside the spine band
is traced the same way, to tell what logic sits in the margins and the
channels. The full group table is in ``build/top/overfly.rpt``, and
``make top-overfly-bad`` shows the report failing on a missing DEF, on a
route statement that it cannot read and on a net without a path line.

Both layouts were timed at SS on the routing stage's own extraction. The
earlier layout's sign-off parasitics give +35.4 ps in place of +36.1 ps. The
new layout (468.180 x 312.120 um, with the north margin blocked and
``u_bridge`` in the centre guide) has no sign-off parasitics yet. The
routing stage reported +53.6 ps for it where the report reads +59.6 ps. The
report measures the mean clock arrival, from which the port budgets count,
on the extracted wires, and the 6 ps were not traced further. About 290 nets
in each layout cross a copy edge by less than 2 um to reach a pin. They are
counted, with under 0.3% of the wire. The families before and after:

========================  ===============  ===============  =============  =============  ================
Family (worst path)       Nets             Off the band     M6 + M7 over   M6 + M7 over   Worst setup
                          before / after   before / after   the copies,    the copies,    before / after
                                                            before (um)    after (um)     (ps)
========================  ===============  ===============  =============  =============  ================
Gather broadcast          1,329 / 1,098    896 / 551        103,091        95,768         +36.1 / +178.1
Register file and bridge  705 / 585        556 / 386        55,315         48,570         +42.4 / +124.1
Lanes                     407 / 470        369 / 400        33,379         38,348         +43.0 / +59.6
Hyperprior broadcast      270 / 426        100 / 109        13,090         29,140         +50.8 / +176.6
Scan chains               279 / 307        245 / 257        18,199         17,272         +132.0 / +149.0
Latent output             289 / 104        277 / 36         14,898         5,638          +76.3 / +222.6
Reset                     0 / 7            0 / 4            0              237            none / +355.5
Clock                     10 / 6           6 / 1            384            202            untimed
All                       3,289 / 3,003    2,449 / 1,744    238,353        235,173        +36.1 / +59.6
========================  ===============  ===============  =============  =============  ================

A net is off the band when one of its pins lies in a margin, in a channel
or on a port. The distinct tracks that all families take over each copy
(1,336 or 1,345 free M6 tracks and about 2,900 free M7 tracks a copy):

=======  ==================  ==================  ==================  ==================
Copy     M6 before           M6 after            M7 before           M7 after
=======  ==================  ==================  ==================  ==================
u_part0  978 (73.2%)         530 (39.7%)         988 (34.1%)         1,172 (40.1%)
u_part1  1,234 (92.4%)       405 (30.3%)         1,210 (41.7%)       1,166 (40.3%)
u_part2  790 (58.7%)         1,037 (77.1%)       1,236 (42.7%)       1,513 (51.8%)
u_part3  700 (52.0%)         1,075 (79.9%)       1,334 (46.0%)       1,431 (49.4%)
=======  ==================  ==================  ==================  ==================

The spine cells outside the band, by the family of their worst path:

=============  ===============  ===============  ============================================
Region         Cells before     Cells after      Largest families after
=============  ===============  ===============  ============================================
South margin   6,447            7,273            lanes 5,778, gather 607, register file 507
North margin   1,925            147              register file 108, gather 39
Channels       1,356            495              register file 188, hyperprior 137
West margin    2,199            2,485            hyperprior 1,933, register file and AHB 441
East margin    1,512            1,850            latent output 1,574, scan 169
=============  ===============  ===============  ============================================

Each family leaves the band for its own reason:

- Gather broadcast (``u_gather.gin_data`` to ``u_partN/gin_data``). The 512
  registers stand in the centre guide and drive the pins of all four
  copies, which all face the band. The registers give QN, and the inverter
  that restores each bit, with the buffers of its tree, was placed outside
  the band: 607 cells in the south margin after (243 inverters), 546 before
  with 413 more in the north margin. The nets between them and the band
  run down and back up over the south copies, on 1,043 M7 tracks of
  ``u_part2`` and 1,042 of ``u_part3``. No pin of this family lies outside
  the band.
- Register file and bridge. The registers of ``u_regs`` and ``u_bridge``
  are guided to the centre, their next-state and response logic is not.
  Before, 1,386 cells on their paths (455 gates and 33 registers of
  ``u_bridge`` and ``u_ahb``) stood in the north margin, and their nets
  crossed the north copies (``u_bridge.cmd_addr`` to ``u_regs.cmd_rdata``,
  ``u_regs.scratch`` to ``u_regs.cmd_rdata``).
  After, 507 such cells (135 gates) stand in the south margin, and the
  groups ``u_regs.positions``, ``u_regs.commands`` and ``u_regs.scratch``
  take 133 to 144 M6 tracks over ``u_part3`` each.
- Lanes. Each lane's return buffer (``u_laneK.buffer``, six entries of 38
  bits) with its read multiplexer and counters lies in the south margin,
  beside the output register ``u_laneK.rans_res`` and the lane's ports,
  spread along up to 200 um of the margin's 7.6 um of rows (x from 49 to
  423 um for 96% of the 5,778 lane cells there). Its data come from
  ``u_laneK.return_data`` in the band, so each lane's 32 to 37 nets from
  ``return_data`` to ``rans_res`` drop over a south copy on M7 (3,800 to
  4,700 um a lane). The slot registers of lanes
  0 and 1 sit at the lane pins in the south margin and feed the north
  copies, across the whole south half (31 and 21 nets).
- Hyperprior broadcast (``u_hyp.part_hyp_data`` to ``u_partN/hyp_data``).
  317 of the 426 nets have every pin in the band or on a copy pin. The
  router took M6 and M7 over the copies as a bypass of the band's lower
  layers, which carry all the pin wiring.
- Scan chains. The chain ports stand on the west and east edges beside the
  copies, so the wires between the partitions' scan pins in the band and
  the ports run on M6 over the copies. They follow from the ports.
- Latent output. The ``lat_pins`` guide holds ``u_lat.lat_data`` and its
  selects in the east margin over a span of 134 um, three times the
  band's height. The wires from ``u_lat.entry``, which stands in the band
  beside the copy that each entry serves, run east on M6 over the copies.
  In the east margin of 15.1 um (7.8 um before) the family fell from 289
  to 104 nets.

The spill is placed by global placement itself. Its routability mode
inflates cells where the estimated routing exceeds the tracks (the first
estimate of the new layout put its top 1% at 8.5 times the target) and
pushes them to whatever rows are free. All 243 gather inverters in the
south margin of the new layout stood there after placement. The guides are
removed after global placement, so later stages hold nothing in place.

The placement change moved the wiring rather than removing it. The north
margin blockage emptied the north margin (1,925 cells to 147), and the M6
tracks taken over ``u_part1`` fell from 1,234 to 405. The register file's
spill went to the south margin instead, where the gather trees still lie,
and the top's wires now take 77% and 80% of the free M6 tracks over the
south copies. The wire over the copies fell by 1.3% (238,353 to 235,173 um)
and the nets by 9%. The wider east margin took most of the latent output
family off the copies. The nets of the gather, hyperprior and register file
families with a pin in a margin or a channel still carry 115,404 um, 49% of
the wire over the copies, 107,429 um of it over the south copies. The guides
that would keep the broadcast trees and the register file's logic in the
band were not tried, and the sign-off parasitics and hold of the new layout
were not read by this report.

7. The 3:2 outline and the guided centre logic
==============================================

The die was 453.912 x 312.120 um, an aspect ratio of 1.454, where the
specification asks for a 3:2 landscape. It had drifted when the spine band
grew from 30.24 to 45.36 um. The outline is now derived from the height:
the width is 1.5 times 312.120 um, 468.180 um, the channel stays at 10.056
um, and the west and east margins take 14.688 and 15.132 um
(Coppermine-EPN Specification, section 8.1). The partition master, its pins
and its database are unchanged. The floorplan check of the top
(``make top-check``) holds the ratio within one site of 1.5, and it failed on
the earlier outline::

    check_top_floorplan: die 453.912 x 312.120 um, ratio 1.4543, W - 1.5 H = -14.268 um
    check_top_floorplan: FAIL die 453.912 x 312.120 um is 14.268 um off a 1.5 ratio, more than 0.054 um

The same runs took the new reset constraints (section 3.5 of the design
review): ``hresetn`` is timed as an hclk input, and only the synchronizers'
clears keep a bound and lose hold. Seven runs led to the layout that is
signed off.

==========================================  ===========  ===========  ===========  ============  ===========
Run                                         Setup after  Setup after  Setup on     Wire (um)     Result
                                            placement    the tree     extracted
                                            (ps)         (ps)         wires (ps)
==========================================  ===========  ===========  ===========  ============  ===========
1. 3:2, north margin blocked                -284.7       -297.5       -53.2        1,201,933     missed
2. as 1, ``u_bridge`` in the centre guide,  -101.0       -105.6       not routed   not routed    overflow
   lane buffers in the south channel
3. as 1, ``u_bridge`` in the centre guide   +25.8        +5.5         +53.6        1,224,337     met
4. as 3, the centre logic guided too        +22.1        -45.5        +65.3        861,950       met
5. as 4, ``rst_n`` asynchronous in the      -4.6         -52.2        +40.2        846,348       met
   functional mode
6. as 5, port buffers restored after        +0.1         -67.3        +29.4        845,320       met
   repair
7. as 6, strings of single clock buffers    +0.1         -61.7        +32.3        837,676       met, kept
   cut behind the gates
==========================================  ===========  ===========  ===========  ============  ===========

Run 1 blocked the north margin, which has no port. The logic that used to
spill there went elsewhere. The bridge's clk half moved to the west margin,
beside the AHB-Lite port, and the register file's decode gates were spread
from the north margin to the east margin. The worst path ran from
``u_bridge.cmd_addr`` at x = 11 um through gates at (110, 306) and (455,
230) um to ``u_regs.cmd_rdata`` at the die centre, and missed by 297 ps
after the tree. The bridge's clk half only serves the register file, so
run 3 guides it to the centre with ``u_regs``. Its crossing from the AHB
slave stays bounded by one clk period.

Run 2 also guided the lanes' return buffers (948 registers) into the south
channel, straight above the lane pins. Global routing then overflowed on
20,000 gcell edges, up to 396% near (314.6, 8.0) um, since the buffers'
read multiplexers stayed in the south margin and every bit crossed the
channel's mouth. The run was stopped and the guide dropped.

Run 3 met timing (+53.6 ps) but moved the wiring rather than removing it
(section 6). Run 4 adds to the centre guide the inverters and buffers behind
the gather and broadcast registers (found by a forward walk from their
outputs to the next register) and the fan-in logic of the register file
and the bridge, 1,862 more cells (2,954 in all). The wire over the copies
fell from 235,173 to 71,021 um, and the total wire by 30%. Run 6 reads
73,271 um. The flow also bounds the trees of
``scan_en`` and ``test_mode`` into the hclk registers by the hclk period in
place of the crossing's clk period, since those ports change only between
shift and capture. On the stricter bound, run 4's first routing put
``u_ahb.cross_wdata`` 22 ps short through the ``scan_en`` tree, a path that
both sign-off modes hold constant or time at 5 ns.

Run 4's sign-off run found two faults. The crossings check failed because
``rst_n`` had an input delay in the functional mode, so it was taken as
synchronous and the listed crossing of its assertion into the aligning
registers matched nothing. ``rst_n`` is now timed against clk only in the
shift mode, and the flow times it like the test ports (run 5). The
crossing check then took every path of ``rst_n`` under the synchronizers'
entry, and the listed crossing into the aligning registers, which matched
nothing, was removed. The electrical check found six ``ahb_haddr`` ports,
seven in run 5, that met logic with no buffer. Timing repair after
placement had rebuilt the first gate of each onto the port's net and
dropped the port buffer, although the buffer was marked dont_touch::

    [INFO RSZ-0059] Removed 3113 buffers.
    [INFO RSZ-9903] Rebuilt 184 cones of logic; equivalence checks take longer for it

Each stage now gives such a port a buffer again after its repair, and the
routing stage fails if routed repair leaves one. Run 6 restored seven after
placement and none later, and no data input of its routed netlist meets
logic directly.

Run 6 met timing, but the flat clock check of its sign-off parasitics
failed at SS: 72.2 ps of nominal skew and 112.4 ps derated, where the limit
is 100 ps. All 32 registers behind ``clock_gate_clone_1`` were clocked at
581 ps derated, 44 ps after the next gate's branch. The tree builder had
given that branch a string of seven BUFx24, each driving only the next, in
front of the leaf buffer, and routed, the string came out 44 ps later than
the tree stage's estimate, while every padded branch came out within a few
picoseconds of it. The tree stage now cuts each such string down to its
last buffer and pads the branch to the common target like the others (run
7, seven buffers taken out). On the routing stage's extraction run 7 reads
42.0 ps nominal and 80.1 ps derated at SS, where run 6 read 75.7 and
115.7 ps.

The families of section 6 on run 6 (``make top-overfly``, routing stage's
extraction). Run 7 changes only the clock tree behind one gate:

========================  ======  ==============  ============  ============  ==========
Family                    Nets    Off the band    M6 over the   M7 over the   Worst
                                                  copies (um)   copies (um)   setup (ps)
========================  ======  ==============  ============  ============  ==========
Lanes                     431     367             4,072         29,542        +32.2
Scan chains               334     254             6,541         10,775        +204.8
Register file and bridge  195     147             7,301         5,326         +231.8
Gather broadcast          429     31              2,454         2,114         +225.0
Latent output             103     46              3,588         675           +103.2
Hyperprior broadcast      107     2               261           76            +220.6
Clock and reset           12      6               126           419           untimed
All                       1,611   853             24,343        48,928        +32.2
========================  ======  ==============  ============  ============  ==========

The tracks that the top's wires take over each copy, as a share of the free
tracks:

=======  ============  ============  ============  ============
Copy     M6, run 3     M6, run 6     M7, run 3     M7, run 6
=======  ============  ============  ============  ============
u_part0  39.7%         16.7%         40.1%         20.5%
u_part1  30.3%         16.4%         40.3%         19.4%
u_part2  77.1%         27.1%         51.8%         24.1%
u_part3  79.9%         23.0%         49.4%         24.7%
=======  ============  ============  ============  ============

What is left follows from the ports. The lanes' ports lie on the south edge
under the south copies, and each lane's return buffer (5,806 cells in the
south margin) sits beside its output register, so its data drop from the
return registers in the band over a south copy on M7. Keeping the buffer in
the band instead would make the path from ``rans_res_ready`` through the
buffer's read select to ``rans_res``, the worst of the lanes, cross the
copy twice in one cycle. The scan chains and the latent output run to ports
on the west and east edges beside the copies. The slot registers of lanes 0
and 1 still feed the north copies from the south margin, a bus of 16 bits a
lane across the whole south half, since the registers must stand at their
pins to meet the 329 ps port budget.
