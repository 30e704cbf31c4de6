==================================
Partition Clock Tree and Routing
==================================

1. Clock tree
=============

The clock tree of ``epn_part`` is built on the placed database with the
SDC read at both corners (SS for setup, FF for hold). The default tree used
the RVT BUFx10 family and the platform's clock wire estimate of 51 ohm/um,
and reached 446 to 474 ps of insertion at SS. With clock wires estimated on
M5 (19 ohm/um) and a tree of SLVT buffers under a 40 ps skew limit, the
insertion fell to 313 to 339 ps.

The tree builder keeps the SRAMs among the ordinary sinks here, so no
macro tree was formed and the clock pins were not rehung. The stage checks
the SRAM arrivals against the registers and stops if one falls outside
their range. After the tree the SDC is read again with the tree built, so
the port budgets count from the registers' mean arrival, and setup and hold
are repaired.

The first record of this section gave the figures of ``make part-cts`` on
an earlier netlist and tree: insertion of 313.0 to 339.4 ps, 841 clock
buffers and 5,915 repair cells, of them 5,934 hold buffers at 1,930
endpoints. They are kept in the first column below. The second column gives
the released build: the clock tree stage of the clean build
(``build/part/3_cts.log``) and the repair census of its routed partition
(``make repair-census``, ``scripts/repair_census.py``), which counts cells
by their instance names and agrees with the stage's own count line.

============================================  =================  =================
Figure                                        First record       Released build
============================================  =================  =================
Insertion at SS, nominal                      313.0 to 339.4 ps  273.8 to 289.9 ps
Register arrival spread at SS                 26.4 ps            16.1 ps
SRAM clock pins against the register mean     -8.2 to +2.6 ps    -1.6 to +5.5 ps
Setup at SS, WNS / TNS                        +2.6 / 0.0 ps      +43.1 / 0.0 ps
Hold at FF, WNS / TNS                         +6.5 / 0.0 ps      +6.2 / 0.0 ps
Clock tree cells added                        841                562
Cells added by repair at the tree stage       5,915              3,457
Hold buffers at the tree stage                5,934              3,465
Repair cells in the routed partition          not counted        9,072
Repair cells on scan-only paths               not counted        1,761
============================================  =================  =================

The clock tree stage prints ``cts: 562 cells added by the tree, 3457 by
repair``. Its 3,457 repair cells are 3,465 hold buffers and 93 rebuilt
logic cells, less 101 cells that the repair removed. The route stage then
adds 1,345 hold buffers, 903 setup buffers, 53 slew buffers and 113 rebuilt
cells, and removes 351. With the repair cells of placement, the routed
frozen partition holds 562 tree cells and 9,072 repair cells, 4,807 of them
hold buffers. The partition of release 1.0 holds 9,126, since the rounding
ECO repaired its new cone with 23 setup buffers and 31 rebuilt cells. The
metal-only ECO of release 1.1 adds none.

A repair cell lies on a scan-only path when every load behind it is the
scan input of a scan flop and its source is a flop output or a ``scan_in``
port with no logic between, so that it carries data only while ``scan_en``
is high. 1,620 repair cells (1,596 hold, 17 setup and 7 slew buffers) sit
on such paths from a flop's QN to the SI pin of 1,488 of the 10,787 scan
flops, and 141 more (138 hold, 3 setup) lie behind the 39 ``scan_in``
ports, 1,761 in all. The longest such chain has 6 cells. The other 3,073
hold buffers sit on functional paths.

The insertion misses the 250 ps partition budget (Coppermine-EPN
Specification, section 9) by about 80 ps. The tree runs 8 levels down to
the 70 ICGx1 clock gates, the gate itself takes about 38 ps, and 3 more
levels follow behind it, while free branches are padded to match. Larger
buffer spacing and sink clusters made the tree deeper, not shorter.

2. Global route
===============

The first global route, with a 12 um latent channel, overflowed, and the stage
stopped before detailed routing. The router put the tightest place at
(98.0, 45.6) um, with 9,203 gcell edges short of tracks, and counted 964
nets that must cross the edge from (85.5, 41.6) to (98.6, 125.3) um against
563 tracks. The log lines are kept with the tools.

The area named is the 12 um latent channel. Both latent SRAMs face it with
their pins (267 nets each), while the SRAMs block M1 to M4 and M5 runs
across them only vertically. Every net must therefore leave through the
channel's south mouth, which has room for 563 tracks on M3 and M5. The
layer adjustment cannot help, because the nets outnumber the tracks.

Two floorplans were tried in a scratch folder, with the same netlist and
the stage scripts unchanged. The last one is the floorplan of the flow. Widening the latent channel to 22 um (MAC gap
from 20 to 10 um) moved the block to the CDF channel (1,326 nets against
1,008 tracks). Taking the MAC and lookup gaps down to 2 um gives 22 um to
the latent channel and 33.9 um to the CDF channel, and left 4 gcell edges
over capacity. The results of each trial are listed below.

=========================  ===========  ===========  ===========  ============
Floorplan                  Placed WNS   CTS WNS      Hold at FF   Overflowed
                           (ps)         (ps)         (ps)         edges
=========================  ===========  ===========  ===========  ============
Latent 12, CDF 21.9 um     +67.0        +2.6         +6.5         7,711
21.9 um)
Latent 22, MAC gap 10      +50.0        +27.1        +5.1         6,381
Latent 22, CDF 33.9, MAC   +60.0        +37.2        +6.8         4
and lookup gaps 2
=========================  ===========  ===========  ===========  ============

The last trial also gave a shorter tree (474 buffers, register arrivals
262 to 280 ps at SS). The cause was not examined.


3. Detailed route
=================

3.1 Overflowed edges
--------------------

On the widened floorplan the global route still stopped with 4 gcell
edges over capacity, each short of one track. All 4 lie at x = 141.36 um,
in the last gcell column inside the west CDF macros, whose pins face east
at x = 142.18 um. Their nets (``reg_wdata[5]``, ``reg_wdata[8]``,
``_15334_`` and a repair buffer's net) run from the south pins to
registers at (143 to 151, 96 to 113) um in the CDF channel. The channel's
vertical tracks are full there, so the router climbs on M5 over the macro
and then needs one M4 step east through the macro's M4 obstruction, an
edge of zero capacity. Such a step can be taken by the detailed router one
M5 track further east, outside the macro. The route stage therefore accepts
a global route with up to 8 overflowed edges and stops above that, since
more edges would mean a full channel rather than a pin edge.

3.2 Pin edges of the SRAMs
--------------------------

With the overflow accepted, the detailed route on the old placement did
not finish. After 7 rounds 1,232 markers were left and the count no longer
fell. About 930 of them lay at the south mouth of the latent channel, from
(70, 40) to (90, 45) um, at the corners where both latent macros' pin
edges end, and about 230 in the CDF channel. The router reported more nets
than tracks at each place. The SRAMs carry a pin on nearly every second M4
track of their pin edge, and the placer had filled the 1 um keep-out's
border and the channels to about 60%, so the pin stubs, their vias and the
cells' own pins competed for the same tracks.

Placement now keeps a strip of 4 um free in front of each weight and latent
pin edge, and 4 um below each macro's south corner, during global
placement only. The strips are removed before legalization, because the
placement check takes the taps under a blockage as an error, and a kept
density blockage made the legalizer move cells by up to 128 um. Other
forms were judged on the router's estimate of a first detailed route, in
a scratch folder. The CDF edges get no strip,
because it drove cells into the CDF channel's trunk. Holding both channels
to 30% density pushed the cells to the CDF mouth (403 edges over), and
holding the latent channel alone moved the crowding into the CDF channel.
The estimates of each form are listed below.

=========================  ==========  =========  ========  ======  =======
Placement                  Markers     Latent     CDF       Weight  Edges
                           (estimate)  channel    channel           over
=========================  ==========  =========  ========  ======  =======
Free (as before)           33,870      8,582      20,699    3,096   4
Strips on all pin edges    34,139      2,265      28,136    1,977   6
Latent channel at 30%      73,219      5,102      56,307    6,256   8
Strips on weight and       21,320      1,719      16,243    1,278   4
latent edges
=========================  ==========  =========  ========  ======  =======

The strips on all pin edges were also routed in detail and still held
9,070 markers after 6 rounds, where the free placement held 2,636, so that
run was stopped.

3.3 Route results
-----------------

With the strips on the weight and latent edges, the detailed router
stopped after 12 rounds with 41 markers in the CDF channel, from (147, 59)
to (176, 64) um, beside the pin edge of the east CDF column (x = 176.1 um).
A further call on the same wires ended at 37 in an earlier run and was
taken out of the stage. Two more markers sit on ``rd_out[0]`` of the north
CDF macros, whose pin lies 0.05 um above the abutment with the south
macro, so the router can reach it only through that macro's obstruction.
The nets of the overflowed edges were routed on M5 tracks just east of the
west CDF column (net193 at x = 142.5 to 143.2 um), as expected.

Hold at FF read -6.1 ps on the second global route, after the repair had
left +6.8 ps. The repair on extracted wires that should follow stopped the
earlier run, because extraction refuses nets that touch each other, so the
stage now runs it only on a route without markers. The fill then stopped
the last run, since it was given RVT fillers only and the rows also hold
SLVT cells. Fillers of all three flavours are now listed, and a fill of
the saved route database with them placed 211,282 fillers and passed the
placement check, in a scratch session. The results before and after the
change are listed below.

=======================================  ================  ===============
Figure                                   Free placement    Pin-edge strips
=======================================  ================  ===============
Setup at SS after placement              +60.0 ps          +58.1 ps
Setup at SS after the tree               +37.2 ps          +3.4 ps
Hold at FF after the tree                +6.8 ps           +5.0 ps
Edges over capacity, first global route  4                 4
Setup at SS, first global route          -50.6 ps          -69.6 ps
Setup at SS, repaired global route       +25.3 ps          +2.6 ps
Hold at FF, repaired global route        +0.4 ps           -6.1 ps
Router markers left                      1,232 (7 rounds)  41 (12 rounds)
Edges over capacity before the router    2                 4
Signal and clock wire                    491,158 um        478,583 um
=======================================  ================  ===============

The setup slack after the tree fell from +37.2 to +3.4 ps with the new
placement. The worst path was not examined.

4. Second floorplan
===================

The markers of section 3.3 lay beside the CDF pin edges, and two of them on
``rd_out[0]`` of the north CDF macros, which can be reached only through the
south macro's obstruction while the two abut. Four changes were tried, each
from the floorplan on in a scratch folder with the netlist of section 3 and
the stage scripts of this record, except the last, which worked on the
routed database of section 3.3. Their results are listed below.

============================  =========  =========  ===========  ================================
Change                        CTS WNS    Repaired   Markers      Where the markers lay
                              (ps)       WNS (ps)   left
============================  =========  =========  ===========  ================================
A: CDF macros 2.16 um         +27.7      +27.7      2,653 after  north CDF pin edges, (142 to
apart                                               6 rounds     146, 88 to 91) um and (172.8,
                                                                 89.5) um
B: A and a 4 um pin strip     +33.9      +18.4      151 after    mouth of the 16 um weight
on the east CDF column                              10 rounds    channel, (15 to 35, 35 to 45) um
C: wires of the 447 short     not run    not run    1,194        spread over the CDF channel
nets near the 41 markers
destroyed and routed again
D: B and the weight channel   +30.4      +6.5       0 after      none
widened by 4.752 um to                              12 rounds
20.752 um (outline 214.152
x 125.280 um)
============================  =========  =========  ===========  ================================

In B, a second call of the router on the 151 markers went from 104 to 815
and then 773 markers before it was stopped, so such a call stays out of the
stage. The router's own analysis in A named more nets than tracks at each
marker, and each change moved the crowding to the next tightest mouth. The
16 um weight channel carried as many pin nets as the 22 um latent channel,
so D gives it the width of the latent channel less a little. The width is
raised in steps of the top's 0.432 um placement grid, so that the copies stay
on track, and the top grows with it (Coppermine-EPN Specification, section
8). Change D became the flow.

5. Route results
================

The flow rebuilt from the floorplan with change D (``make part-route``)
repeats the results of D exactly. The repair on extracted wires first ran
one round and left 13 pins over the slew limit, on the scan enable tree
(worst ``u_compute.host_addr[3]``, 18% over), so the stage stopped at its
limits check. It now runs up to three rounds, and the second round ended
with no pin over a limit. The figures of that run are listed below.

======================================  ====================
Figure                                  Value
======================================  ====================
Edges over capacity, global route       0
Setup at SS, first global route         -71.0 ps
Setup / hold, repaired global route     +6.5 / +4.2 ps
Router markers left                     0
Setup at SS, extracted                  +5.0 ps
Hold at FF, extracted                   +7.0 ps
Pins over a limit after repair          0
Signal and clock wire                   504,123 um
Design area (SRAMs included)            19,122 um2 (72%)
======================================  ====================

6. Test ports left free
=======================

The partition's third sign-off run failed electrical on 32 scan enable pins
over the slew limit at SS (0.50 ns against 0.32 ns). Both modes hold
``scan_en`` and ``test_mode`` by case analysis, so every repair after
placement took the scan enable tree as constant and left its loads as the
clock tree and the router moved them. The layout now lifts the case analysis
on both ports after each reading of the SDC, so repair buffers their trees
and the shift paths get hold repair. The sign-off modes still hold them.

Timed at the port budget of 566 ps, the scan enable paths then missed setup
at the clock-tree stage by 8.8 ps (``u_lookup.u_queue.g_entry[12].u_gate.u_icg/SE``).
Both ports change only between shift and capture, so the layout gives their
trees the whole period (input delay 0 from the registers' mean clock
arrival). The clock-tree stage then met setup by 23.7 ps and hold by 6.9 ps.

7. North CDF pin edges
======================

With the test ports free, the placement moved a little, and the detailed
router ended with 18 markers (corner and cut spacing on M2 to M4) in two
places, beside the pin edge of ``u_cdf1`` at (147.0, 87.6) um and beside
that of ``u_cdf3`` at (176.9 to 180.3, 87.7 to 90.7) um. Global routing had
no overflow there. Four steps were tried from that layout.

=========================================  ================================
Step                                       Result
=========================================  ================================
A further call of the detailed router      17 markers
Global routing capacity 20% lower on M2    372 edges over capacity: the
to M5 in 5 um strips at both pin edges     strips were already full
Wires of the 16 nets at the markers        221 markers after the router's
removed and routed again                   own rounds
Cells held to 50% density over 8 x 25 um   0 markers
beside both north pin edges, in global
placement only
=========================================  ================================

The last step stays in the flow. The route results of the rebuilt partition
are listed below.

======================================  ====================
Figure                                  Value
======================================  ====================
Edges over capacity, global route       0
Setup at SS, first global route         -105.2 ps
Setup / hold, repaired global route     +25.9 / +7.1 ps
Router markers left                     0
Setup at SS, extracted                  +39.5 ps
Hold at FF, extracted                   +6.6 ps
Pins over a limit after repair          0 (113 before the first round)
Signal and clock wire                   499,548 um
Design area (SRAMs included)            19,019 um2 (72%)
======================================  ====================

8. Not checked
==============

The window density rules of M5 are held by no step of the router and stay
unchecked here, and the kit has no antenna rules. The sign-off runs of this
database are recorded in the run record Partition Sign-off.
