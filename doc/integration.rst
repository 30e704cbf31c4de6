================================
Coppermine-EPN Integration Notes
================================

1 Hand-off views
================

Coppermine-EPN is delivered as one hard block, ``epn_top``, with the four
copies of the partition ``epn_part`` inside it. The die is 468.180 x 312.120 um
(Coppermine-EPN Specification, section 8).

The views below are written by ``make handoff`` from what the sign-off runs of
each level judged: their GDS, their export of the judged DEF and netlist, their
extraction and the partition views that the top was signed off with. Each set
of views has a folder of its own under ``build/handoff``: ``frozen`` holds the
signed-off layout, ``eco`` the layout with the ECO of section 9 (release 1.0)
and ``eco2`` the layout with the metal-only ECO of section 10 (release 1.1). The
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

The files of one set are listed below. MODE stands for ``func`` or ``shift``
and CORNER for ``SS``, ``TT`` or ``FF``.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
``gds/epn_part.gds``                partition layout, the SRAMs as empty cells (the kit has no SRAM layout)
``gds/epn_top.gds``                 top layout with the four partition copies merged
``lef/epn_part.lef``                partition abstract, pins on M5, M1 to M5 blocked over the outline
``lib/epn_part_CORNER.lib``         partition timing model, written from its routed database and extracted wires, one session a corner
``netlist/epn_part.v``              routed partition netlist, with scan
``netlist/epn_top.v``               routed top netlist, with scan, the partitions as instances
``spef/epn_part_CORNER.spef``       partition parasitics of the sign-off extraction
``spef/epn_top_CORNER.spef``        top parasitics of the sign-off extraction
``sdc/epn_part_MODE_CORNER.sdc``    partition constraints as plain SDC, port delays including the corner's mean clock arrival
``sdc/epn_top_MODE_CORNER.sdc``     top constraints as plain SDC, likewise for ``clk`` and ``hclk``
``budgets/epn_part_MODE.sdc``       partition port budgets, counted from the mean clock arrival (section 7)
``budgets/epn_top_MODE.sdc``        top port budgets, counted from the mean clock arrival (section 7)
``pins/epn_part_pins.csv``          partition signal pins with side, layer, coordinates and group (section 8)
``pins/epn_top_pins.csv``           top signal pins with side, layer, coordinates and group (section 8)
==================================  ==============================================================

ASAP7 has one set of RC rules, so the three SPEF files of a level are equal.
The top's own abstract and timing model are not written. ``MANIFEST.tsv`` in
each folder gives the size, SHA-256 and source of every view.
``build/handoff/differences.tsv`` lists the views that differ between the
frozen and the ``eco`` set, and ``differences_eco2.tsv`` those that differ
between the ``eco`` and the ``eco2`` set. ``make handoff-check``, which ``make signoff`` runs, fails unless every
file above is in each set, reads as its kind, matches the manifest and comes
from the files that the set's sign-off runs judged. The SRAM arcs of the
Liberty views and the SRAM figures of the reports rest on the kit's abstract
SRAM models and are estimates (section 6).

The constraints of ``constraints/`` call a helper of the sign-off command that
finds the mean clock arrival. The plain SDC needs no helper. It holds the
same constraints as the sign-off command reads them, and each port delay
counts from the clock edge: the mean clock arrival at the level's registers at
that corner is added to each input delay and taken from each output delay.
Each plain SDC was read in OpenSTA on the judged netlist
and parasitics without a message. The worst slack in function mode of the
frozen set is listed below against the sign-off runs of the partition and of
the top on its 3:2 outline (``make handoff``).

=========  ======  ===========  ===========  ===========  ===========
Level      Corner  Setup,       Setup,       Hold,        Hold,
                   plain SDC    sign-off     plain SDC    sign-off
=========  ======  ===========  ===========  ===========  ===========
epn_part   SS      46.5 ps      46.5 ps      27.8 ps      27.8 ps
epn_part   TT      142.2 ps     156.8 ps     15.5 ps      15.5 ps
epn_part   FF      176.5 ps     189.4 ps     5.3 ps       5.3 ps
epn_top    SS      63.7 ps      29.7 ps      40.4 ps      40.4 ps
epn_top    TT      199.0 ps     172.9 ps     20.8 ps      20.8 ps
epn_top    FF      265.5 ps     244.3 ps     8.2 ps       8.2 ps
=========  ======  ===========  ===========  ===========  ===========

Register-to-register paths time the same under both. The sign-off runs count
the budgets from a reference register near the mean, whose clock arrives later
in their timing than the mean by a fixed amount at each corner: 22.0, 14.6 and
13.0 ps in the partition at SS, TT and FF, and more in the top. Under the
plain SDC every input path therefore has that much more slack and every
output path that much less. In shift mode OpenSTA gives
up to 9.6 ps more hold slack than the sign-off runs with either form of the
constraints (31.1 ps against 27.8 ps in the partition at SS), so that
difference lies in the timer and not in the SDC.


2 Clocks and port timing
========================

``clk`` enters at the southwest corner of the die, where the imaging clock
controller sits, and ``hclk`` enters on the west edge. The two clocks are
asynchronous.

The external delays of the Coppermine-EPN Interface Specification, section 1,
count from the mean clock arrival at the port registers of the block. The SoC
must clock the registers that face each interface with the same insertion delay
as those port registers, listed below for each corner. Any difference is
taken from the external delay of the interface and must stay within the skew
limit of 100 ps.

===========  =================  =====  ==========  ==========  ==========
Interface    Neighbour          Clock  SS          TT          FF
===========  =================  =====  ==========  ==========  ==========
rANS lanes   rANS decoder       clk    495.0 ps    388.4 ps    332.3 ps
Hyperprior   hyperprior source  clk    495.0 ps    388.4 ps    332.3 ps
Latent       latent consumer    clk    495.0 ps    388.4 ps    332.3 ps
AHB-Lite     fabric             hclk   308.9 ps    243.7 ps    209.5 ps
===========  =================  =====  ==========  ==========  ==========

The figures are the mean clock arrival at the top's registers in the sign-off
run of the top on its 3:2 outline (run record Top Sign-off, section 6). In
that run every clk port register lies within 17.7 ps of the mean at SS. From
the ``clk`` pin to the registers of both levels the flat clock check of the
routed layouts gives 524.9 ps nominal and 551.1 ps derated at SS, against the
595 ps budget of the Coppermine-EPN Specification, section 9. The hclk tree
serves only the AHB slave and its half of the crossing. The ECO leaves these
figures as they are, since it changes no wire of the top.


3 Resets
========

``rst_n`` and ``hresetn`` are active low, and the block synchronizes them
itself. ``rst_n`` is asynchronous at its pin. ``hresetn`` may be asserted
asynchronously, but must be released synchronously to ``hclk``, as given below.
At power-up both are held low with both clocks running for at least the minimum
lengths of the Coppermine-EPN Interface Specification, section 5.8, and they
can be released in either order. Either reset can later be asserted alone, with
the outcome given in section 5.5 of that document. After ``rst_n`` the host
must write WIDTH and HEIGHT again before the first START.

The response registers of the AHB slave (its state, ``ahb_hreadyout`` and
``ahb_hresp``) take ``hresetn`` straight from the pin as a synchronous reset,
and the pin also gates the loads of ``ahb_hrdata``, so that an address phase in
the first hclk cycle after the release is served (Coppermine-EPN Interface
Specification, section 5.7). For these registers the pin is a data input. A
release close to an hclk edge, with that first address phase on the bus, can
violate their setup or hold time and leave the slave metastable, or with its
state out of reset while its ready and response are not. The release of
``hresetn`` must therefore meet the setup and hold times of an hclk input in
the block's constraints, as a release from a reset synchronizer on ``hclk`` in
the fabric normally does. The assertion may be asynchronous, because
``hresetn`` then stays low for at least 8 hclk cycles, which returns the state,
ready and response to their reset values, and the master, reset with the
fabric, reads no response in that time. ``rst_n`` goes only to reset
synchronizers and can be released at any time.

``test_mode`` must be held low in function mode, because it bypasses the reset
synchronizers.


4 Power
=======

The top carries its grid on M8 and M9, and the SoC feeds it from bumps at a 40
um pitch for each rail: 96 VSS bumps at x = 10 + 40i um, y = 10 + 40j um and
88 VDD bumps at x = 30 + 40i um, y = 30 + 40j um from the core origin
(Coppermine-EPN Specification, section 8.5). The top's supply pins are the M9
straps inside a 16 um square at each bump site, all on the bump's rail, and the
SoC's bump pad must join every one of them. The static IR-drop limit of 3% is
shared as 2.0% in the top and 1.0% in each partition, and the drop of the SoC
up to the bumps is outside it. In the sign-off run of the top on its 3:2
outline the block draws 224.7 mW at TT on the sign-off workload, about 320 mA
at 0.7 V. This is an estimate, because 175.7 mW of it is the SRAMs of the
four partitions (section 6), and the static drops of 1.22% on VDD and 1.51%
on VSS in the top and 0.26% in the partition rest on it.


5 Test
======

The scan ports are ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.
The 172 chains are numbered as given in the Coppermine-EPN Specification,
section 11. Chains shift at 200 MHz (5.0 ns on both clocks) with ``scan_en``
and ``test_mode`` high, and hold at most 300 flops each, all in one clock
domain. The chains use ``SDFH`` cells, which have only a QN output, so each
chain inverts. In shift mode both resets are driven straight from their pins.
The list of chains, with their ports, lengths and domains, is handed over with
the netlist.


6 Estimates
===========

The SRAMs are the kit's abstract macros. Every figure below rests on them and
is an estimate. The power figures are those of the sign-off runs of both
levels (run record Top Sign-off, section 6), on the workload at TT.

==================================  ==============================================================
Figure                              Basis
==================================  ==============================================================
SRAM power                          2.0 mW per ``fakeram_256x128`` and 3.0 mW per ``fakeram7_64x256``, assumed, 20.0 mW for the eight SRAMs of a partition
Partition power                     54.33 mW, of which the SRAMs 43.9 mW: the assumed 20.0 mW and 23.9 mW from the internal-power tables of the SRAM models
Block power                         224.7 mW, of which the four partitions 217.3 mW and their SRAMs 175.7 mW
Static IR drop                      1.22% on VDD and 1.51% on VSS in the top, 0.26% in the partition, computed with the SRAM powers above
SRAM timing                         the kit's single typical view (0.7 V, 25 C), used at SS, TT and FF with a 10% derate on the CDF read of the slot path and the weight and latent reads, in every slack figure, the partition Liberty views and the plain SDC
Function of ``fakeram7_64x256``     the project's behavioural model, because the kit ships only a stub
Antenna at SRAM pins                the macro abstracts carry no antenna data
==================================  ==============================================================

The sign-off power adds the assumed 2.0 and 3.0 mW to what the SRAM models'
own tables give, so the SRAM share may be counted twice. These figures must be
checked again once characterized memory views are available.


7 Port budgets
==============

Each port budget is the external delay of the port, counted from the mean
arrival of its clock at the registers of its own level. The minimum external
delay is 0 on every port. The budgets below are those of the constraints that
the frozen set was signed off with, and ``budgets/LEVEL_MODE.sdc`` of each set
gives them as SDC.

The partition has one set of budgets for all four placed orientations
(Coppermine-EPN Interface Specification, section 6.1), listed below.

=========================================  =====  ==============  ==============
Ports                                      Clock  func            shift
=========================================  =====  ==============  ==============
every input but ``clk``                    clk    565.8 ps        3000 ps
every output                               clk    565.8 ps        3000 ps
=========================================  =====  ==============  ==============

The mean clk arrival at the partition's registers, which the plain SDC adds,
is 270.0 ps at SS, 209.5 ps at TT and 177.7 ps at FF.

The budgets of the top are listed below, inputs and outputs alike.

=================================================  =====  ==============  ==============
Ports                                              Clock  func            shift
=================================================  =====  ==============  ==============
``hyp_valid``, ``hyp_data``, ``hyp_ready``         clk    423 ps          2000 ps
``lat_ready``, ``lat_valid``, ``lat_data``         clk    376 ps          2000 ps
``rans_*`` (slot and result, all four lanes)       clk    329 ps          2000 ps
``ahb_*``, ``hresetn``                             hclk   1000 ps         2000 ps
``rst_n``                                          clk    none            2000 ps
``scan_in[1:171]``, ``scan_out[1:171]``            clk    94.3 ps         2000 ps
``scan_in[0]``, ``scan_out[0]``                    hclk   200 ps          2000 ps
=================================================  =====  ==============  ==============

``hresetn`` is timed against hclk, because the AHB response registers use it
as a synchronous reset (section 3). ``rst_n`` is asynchronous in function
mode. The wires of both to the reset synchronizers' clears are bounded by a
``set_max_delay`` of one clk period after their external delay, with no
hold check. ``scan_en`` and ``test_mode`` are held by case analysis in both
modes.


8 Pin order
===========

``pins/LEVEL_pins.csv`` lists every signal pin of a level in its own frame (R0),
written by ``scripts/pin_order.py`` from the judged DEF. Each row gives the
order along the side, the pin, its direction, its side, its layer, the
coordinates of its centre and the size of its shape in um, and its group. The
supply pins are given in section 4. The files of the frozen set hold the pins
below, and are too long to keep in this document.

=========  ===========  ==========================  =====================================================
Level      Signal pins  Sides and layers            Groups
=========  ===========  ==========================  =====================================================
epn_part   1273         south (the spine edge), M5  clock, reset, hyperprior, gather, latent, lane, register bus, test
epn_top    1211         west 564 and east 414 on    clock, reset, hyperprior, latent, rANS lanes, AHB-Lite, test
                        M4 and M6, south 233 on M5
=========  ===========  ==========================  =====================================================

The partition copies are placed R0, MY, MX and R180 (Coppermine-EPN
Specification, section 8), so a copy's pins follow from the R0 list by its
orientation.


9 ECO
=====

The ECO changes the rounding of the requantization to half away from zero
(Coppermine-EPN Specification, section 3.2). It is kept as a patch in ``eco/``,
applied to a copy of the sources, and laid into the routed, signed-off
partition by a scripted stage. The top is then put together again on views of
the changed partition, with the frozen top's die, pins, grid and clock tree.
The run record Partition Rounding ECO gives the change, the stage and the
checks that were run. To take the ECO, the SoC replaces every frozen view by
the view of the same name in the ``eco`` set, never mixing the sets, and reads
``differences.tsv`` for the views that changed. ``make handoff`` writes the
``eco`` set only once the ECO's layouts, partition views and sign-off runs
exist, and until then lists the missing inputs and fails.


10 Release 1.1
==============

Release 1.1 is release 1.0 with a second change laid into the partition in
metal alone: a negative head mean rounds half away from zero
(Coppermine-EPN Specification, section 3.3.1). The partition's base layers,
the top's own layout and every pin are those of release 1.0. Its views are
the ``eco2`` set of ``make handoff``, written from the sign-off runs of
``signoff/epn_part_eco2.toml`` and ``signoff/epn_top_eco2.toml``, with the
files of section 1. To take release 1.1, the SoC replaces every view of
release 1.0 (the ``eco`` set) by the view of the same name in the ``eco2``
set, never mixing the sets. ``build/handoff/differences_eco2.tsv`` lists
each view as the same as in release 1.0 or differing. In the release run
12 of the 32 views equal those of release 1.0 byte for byte: the
partition's LEF, the top's netlist, the top's six plain SDC files and the
four budget files. Both pin order files and the three top SPEF files differ
only in their header line (the source DEF and the extraction date), so the
pin order and the top's parasitics are those of release 1.0. The
partition's GDS, netlist, Liberty, SPEF and plain SDC differ, the plain SDC
by at most 0.006 ps in its port delays, which follow the mean clock
arrival, and the top's GDS differs inside the partition copies.

The partition's masks that change are M2, M3, M4 and M5 and the vias V1 to
V4. Every base layer, M1 and the pin shapes equal those of release 1.0
(``make eco2-masks``, run record Partition Metal-only ECO, section 4). In
the top's GDS the same layers change inside the four partition copies, and
the top's own shapes do not change.

The ID register (Coppermine-EPN Interface Specification, section 3) reads
0x4550_4E01 in release 1.0 and in release 1.1. It has no metal-programmable
bits, so software cannot tell the two releases apart by reading it. Where
software must know, the SoC's own revision register has to say so, or a
test can decode a position whose head mean is a negative tie.

The spare cells of the partition are the only means of a metal-only change.
After release 1.1, 189 of the 200 remain: 39 NAND2x1, 36 NOR2x1, 35 INVx1,
39 AO22x1 and 40 DFFHQNx1, all in the two channels beside the SRAMs under
the requantization unit (145 cells at x = 34.5 to 36.4 um and 73 at
x = 74.1 to 75.7 um in the partition's frame, with two on their own). The
spine has none. A metal-only fix far from these channels, any fix in the
spine, or a new revision in the ID register therefore needs new base
layers. The distances from the spares to the partition's units, measured
on the layout of release 1.0 (``make spare-distance``), are listed below.
Each unit is taken as its named registers, clock gates and SRAMs, since
the layout keeps no hierarchy for the other cells.

=============================================  =====  ================  ==================
Unit                                           Cells  Nearest spare     Unit centre to the
                                                      to the unit (um)  spare block (um)
=============================================  =====  ================  ==================
``u_compute.u_layer_output.u_requant``         315    0.3               0.0
``u_compute.u_layer_output``                   818    0.3               7.3
``u_compute.u_issue``                          217    1.4               15.4
``u_compute.u_latent_buffer``                  528    2.7               2.9
``u_compute.u_weight_memory``                  7      2.4               0.9
``u_lookup``                                   2968   1.2               45.8
``u_compute.u_offset_table``                   521    4.5               11.1
``u_compute.u_param_fetch``                    630    11.8              4.3
``u_compute.u_mac_array``                      975    22.6              27.4
``u_compute.u_sequencer``                      185    37.4              35.8
``u_reg_target``                               369    38.5              117.7
``u_compute.u_gather_buffer``                  1544   51.4              125.1
``u_compute.u_hyp_buffer``                     1033   53.1              64.2
CDF SRAMs ``u_lookup.u_symbol.u_cdf0`` to 3    4      38.0 to 115.4     54.7 to 153.5
=============================================  =====  ================  ==================


11 The 833 ps grade
===================

The 833 ps grade (1.2 GHz) has the ports, pin order, outline, register map
and cycle counts of release 1.1, so it takes release 1.1's place in the SoC
floorplan without change. Its views are the ``fast`` set of ``make
handoff``, written from the sign-off runs of ``signoff/epn_part_fast.toml``
and ``signoff/epn_top_fast.toml``, with the files of section 1. The SoC takes
every view of the ``fast`` set in place of the view of the same name of
release 1.1, never mixing the sets. The grade's base layers are new, so its GDS,
netlists, timing views and parasitics differ from release 1.1's.

The SoC must change three things for the grade. It clocks ``clk`` at 833 ps.
It meets the tighter external delays of the clk ports, listed below, which
keep the share of the period that the 943 ps grade gives them. And it
matches the grade's own clock insertion at the port registers, given below
for each corner, as section 2 describes.

=====================================  ============  ============
Ports                                  943 ps grade  833 ps grade
=====================================  ============  ============
``hyp_valid``, ``hyp_data``,           423 ps        374 ps
``hyp_ready``
``lat_ready``, ``lat_valid``,          376 ps        332 ps
``lat_data``
``rans_*``                             329 ps        291 ps
``scan_in[1:171]``, ``scan_out``       94.3 ps       83.3 ps
(function mode)
``ahb_*``, ``hresetn``                 1000 ps       1000 ps
=====================================  ============  ============

The mean clock arrival at the top's port registers in the grade's sign-off
run is listed below. Every clk port register lies within 10.6 ps of the
mean at SS. From the ``clk`` pin to the registers of both levels the flat
clock check gives 543.9 ps nominal and 571.1 ps derated at SS, with a skew of
48.5 ps nominal and 87.8 ps derated.

===========  =====  ==========  ==========  ==========
Interface    Clock  SS          TT          FF
===========  =====  ==========  ==========  ==========
clk ports    clk    501.5 ps    396.8 ps    342.4 ps
AHB-Lite     hclk   247.4 ps    200.0 ps    175.8 ps
===========  =====  ==========  ==========  ==========

The partition's budgets are 60% of the period outside and 40% inside, as in
release 1.1: 499.8 ps in function mode and 3.0 ns in shift mode, in all
four orientations.

The grade's ID register reads 0x4550_4E01, as release 1.1's does, because
the register map of release 1.1 is kept and the locked bench reads that
value. The ID is driven by tie cells, one tie-high and one tie-low cell a
bit, placed side by side, so that a later revision of the grade changes the
ID in metal alone (Coppermine-EPN Specification, section 14.4). A scratch
change to 0x4550_4E02 was laid in M2, M3, V1 and V2 and proved, but is not
released (run record 833 ps Grade ID Change in Metal). Until such a
revision, software cannot tell the 833 ps grade from release 1.1 by the ID;
the SoC tells them apart by its own identification of the part it was
built with, for example a revision register of its own or its product
code.

The grade's spares are spread for metal-only fixes: 200 in 12 clusters over
each partition and 276 in 46 clusters over the spine, each cluster a NAND2,
NOR2, INV, AO22, DFF and BUFx4 with its own tie-low cell. No standard cell
lies more than 31.3 um from a cluster in the partition, or 35.8 um in the
spine (``make fast-spare-reach`` on the routed layouts). The spare flops are
clocked and count as sinks of both clock trees.
