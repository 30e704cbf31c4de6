==========================
Partition Rounding ECO
==========================

1. Change
=========

The requantization unit of ``epn_part`` rounds half away from zero after
this ECO. The rounding increment that feeds register ``rounded`` in
``u_requant`` becomes half of the last kept bit less one for a negative
product (patch ``eco/rtl_requant_rounding.patch``). Every other register
keeps its function. The change is laid into the routed, signed-off
partition (``build/part/final.odb``) by ``make eco-part``, which runs the
steps below.

=================  ==========================================================
Step               Action
=================  ==========================================================
Synthesis          the patched RTL, by the frozen synthesis script, into
                   ``build/eco/syn/epn_part``
Cones              ``scripts/eco_cones.py`` takes the fan-in cones of the
                   listed registers from the new netlist, up to registers,
                   macros and ports
Old cones          the D pins of those registers are cut in the frozen
                   database, and every old cone cell left without a load is
                   removed
New cones          each new gate becomes a new cell at the mean of its
                   placed neighbours, or takes a spare of its own function
                   and footprint within 8 um
Repair             setup of the new cells only, every frozen cell and net
                   dont_touch, twice with legalization between
Legalization       every other cell LOCKED around ``detailed_placement``
Reroute            wires of every touched net destroyed inside an
                   incremental global route, then ``detailed_route``
Fill and views     fill, ``global_connect``, database, DEF, netlist and GDS
                   under ``build/eco/part``
Count              ``scripts/eco_count.py`` against the frozen DEF; the stage
                   fails at 2% of the partition's cells or more
=================  ==========================================================

2. Cones
========

The registers reached by the change are the 49 bits of
``u_compute.u_layer_output.u_requant.rounded``, set in the Makefile as
``ECO_REGISTERS``. The cone script compares both netlists on 2,048 random
patterns as a guard, and fails if any register off that list changes its
next state. Random patterns reach only the low bits of the rounding adder
(13 of the 49 differ), so the list comes from the RTL and the equivalence
proof settles it.

.. code-block:: text

   eco_cones: 49 registers taken, 13 of them differ on 2048 random patterns, none off the list
   eco_cones: new cone 391 gates on 54 leaf signals, frozen synthesis cone 249 gates
   eco: old cone of 49 registers holds 249 cells
   eco: 243 old cone cells removed, 6 kept for other loads
   eco: 384 new cells, 7 spare cells used, 407 new nets

The leaves are the 48 ``product`` and 6 ``product_shift`` registers. The
counts of ``scripts/eco_count.py`` (cells without fill and taps) and of the
sign-off command's frozen check are listed below.

==============================  ===============  =================
Figure                          Stage count      Sign-off (frozen)
==============================  ===============  =================
Cells added                     419              419
Cells removed                   243              243
Cells changed (pins or master)  56               3 resized
Frozen cells moved              1 (a spare)      1
Share of 41,181 cells           1.74 %           1.62 %
Nets whose wires were redone    506              1,133 rerouted
==============================  ===============  =================

The stage's changed cells are the 49 ``rounded`` registers, whose D pins
now meet the new cones, and the seven spares. The router redid 627 nets
beyond the 506 that the stage opened, around the new cells.

3. Spare cells
==============

Seven of the 200 spare cells (160 gates and 40 flops) were used: ``spare_inv_4``, ``spare_inv_5``,
``spare_inv_18``, ``spare_inv_32``, ``spare_inv_39``, ``spare_nor2_31``
and ``spare_nor2_35``. The spare block sits at the middle of the
requantization unit's outline (x 34 to 75 um, y 40 to 70 um), while the
rounding adder lies at its west edge beside the ``product`` registers
(x 18 to 31 um, y 59 to 84 um). The nearest spare of a matching function
lies 5.7 um from a new cell's place, and the median 25.7 um. Within 4 um no
spare was taken. Repair upsized ``spare_inv_32`` to INVx2, and
legalization moved it one site.

4. Timing
=========

Slack before and after the ECO is listed below. The stage figures come from
its own exact extraction of the frozen and the ECO database, the sign-off
figures from ``build/signoff/epn_part`` and ``build/eco/signoff_part``.

=====================  ==============  ==============  ==============  ==============
Figure                 Stage, frozen   Stage, ECO      Sign-off,       Sign-off,
                                                       frozen          ECO
=====================  ==============  ==============  ==============  ==============
Setup at SS, func      +39.5 ps        +30.7 ps        +46.5 ps        +40.0 ps
Hold at FF, func       +6.6 ps         +6.6 ps         +5.3 ps         +5.3 ps
=====================  ==============  ==============  ==============  ==============

The worst setup path after the ECO runs from ``product_shift[1]`` to
``rounded[39]`` in both timers, where the frozen partition's ran from
``entry_mult[3]`` to ``partial_low[30]``. The worst hold path is unchanged
(``u_lookup.u_symbol.row[350]`` to ``u_reg_target``).

.. code-block:: text

   eco: placed         setup at SS WNS -90.0 ps, TNS -1277.3 ps, hold at FF WNS 3.1 ps
   eco: repaired       setup at SS WNS 10.4 ps, TNS 0.0 ps, hold at FF WNS 3.1 ps
   eco: repaired again setup at SS WNS 26.7 ps, TNS 0.0 ps, hold at FF WNS 3.1 ps
   eco: global route   setup at SS WNS 19.8 ps, TNS 0.0 ps, hold at FF WNS 4.5 ps
   eco: extracted      setup at SS WNS 30.7 ps, TNS 0.0 ps, hold at FF WNS 6.6 ps
   eco: 0 router violations, 0 antenna violations, 0 wiring faults

5. Equivalence
==============

``make eco-equivalence`` proves the routed ECO netlist
(``build/eco/part/final.v``) against the patched RTL, with the stages of
the ECO synthesis as hints and scan held off.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

6. Failed attempts
==================

Each trial ran in ``build/eco_part``. The stage took 25 seconds from the
frozen database to the fill.

=========================================  ==============================  ==================================
Trial                                      Result                          Change
=========================================  ==============================  ==================================
Spares at any distance, no repair          -1,733 ps setup at global       spares only within reach, setup
                                           route, and one router marker    repair of the new cells
                                           left pass after pass (stopped)
Setup and hold repair on estimates         223 hold buffers on scan paths  hold left to extraction, where
                                           outside the cone                it met
One setup repair, 10 ps margin             -24.5 ps setup after            two rounds at 40 ps, with
                                           extraction                      legalization between
Buffers on leaf nets allowed               942 cells, 2.29 %, over the     frozen nets dont_touch during
                                           limit                           repair
=========================================  ==============================  ==================================

The router left no marker on the first pass of the final stage, so the
access-point stop (DRT-1231) that other ECOs met on untouched nets did not
arise here.

7. Sign-off
===========

The whole run of ``make eco-signoff`` (``signoff run
signoff/epn_part_eco.toml -j 4 --out build/eco/signoff_part``) took 51
minutes. Every check passed but ``record``, which had no recorded figures
for the new configuration.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 460 s
           note: placement: frozen.except allows 244 changes
   PASS  rtl          7 of 7 items passed, 510 s
           note: not a full proof: 133 of 34310 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for epn_part_eco: run once with --record, and commit it
   SIGNOFF FAIL epn_part_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figures of the ECO configuration were then written to
``runs/signoff.csv`` by a run with ``--record`` over the checks that give
them (bench, size, placement, routing, power, slack, constrained,
exceptions, frozen and goals, in ``build/eco_part/signoff_record``), and
a run of the same checks without it compared them, in
``build/eco_part/signoff_recheck``.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PARTIAL epn_part_eco (not signed off): 11 passed; not run: lock, design, coverage, ...

The frozen check passes with ports, pins, pin order, outline, clock tree and placement kept,
and the goal ``eco_cells_changed`` (cells added, removed, resized and moved)
reads 666 against its bound of 823. The 133 compare points of ``rtl`` that
rest on random cycles are multiplier registers (``partial_high`` and
``partial_low`` of ``u_requant``, ``product_sum`` of the MAC array), which
the ECO did not touch; ``equiv`` against the ECO synthesis proved every
point.

The DRC deck ran on 58 of the die's 286 windows, as for the frozen
partition. Routing, LVS against the cells' pins, gate-level simulation and
mutants passed on the whole design.

A second whole run, with the figures recorded, passed every check:

.. code-block:: text

   SIGNOFF PASS epn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The floorplan check on the ECO's routed DEF reads 52.9% utilization (52.8%
frozen) and passes. The top with the ECO partition in its four copies is
section 8.

8. Top reassembly
=================

The top is put together again on views written from the ECO partition
(``make eco-top-views eco-top eco-top-gds``, stage script
``flow/top/eco.tcl``). The partition's wires are extracted as its route
stage extracts them (``flow/top/eco_parasitics.tcl``), and each corner's
view is written in a session of its own into ``build/eco/part_views``.
The stage reads the routed top, times it on the new views with the top's
own extraction, repairs only if setup or hold is missed, and writes
``build/eco/top``. The GDS takes the ECO partition's GDS in each copy.

The new views differ from the frozen ones as listed below.

===========================  ===================================================
View                         Difference from the frozen view
===========================  ===================================================
Abstract (LEF)               none: byte for byte the frozen abstract, 1,275 pins
Liberty SS, TT, FF           tables within 0.50, 0.27 and 0.17 ps, cell area
                             18,663.764 to 18,679.715 um2
===========================  ===================================================

The stage was run on four successive routings of the frozen top (runs 3,
5, 6 and 7 of the top's 3:2 outline, run record Top Routing, section 7),
and each time no repair was needed: no cell was changed and no net was
rerouted, and the written DEF and netlist equal the frozen top's byte for
byte. A run of the same script with the frozen views gave the frozen
figures, so the views move the top's own slack by less than 0.1 ps. Slack
before and after is listed below, from the top's own timing (partition
copies by their views).

======================  ==============================  ==============================
Frozen top              Frozen views (route stage)      ECO views (this stage)
======================  ==============================  ==============================
run 3                   setup +53.6 ps, hold +5.5 ps    setup +53.6 ps, hold +5.5 ps
run 5                   setup +40.2 ps, hold +12.1 ps   setup +40.2 ps, hold +12.1 ps
run 6                   setup +29.4 ps, hold +11.4 ps   setup +29.4 ps, hold +11.4 ps
run 7, released         setup +32.3 ps, hold +8.6 ps    setup +32.3 ps, hold +8.6 ps
======================  ==============================  ==============================

.. code-block:: text

   eco_top: ECO views      setup at SS WNS 32.3 ps, TNS 0.0 ps, hold at FF WNS 8.6 ps
   eco_top: the new views need no repair, every wire of the frozen top is kept
   eco_top: 0 cells changed, 0 nets rerouted, 0 router violations, 0 antenna violations, 0 wiring faults

The repair path was tried once with repair forced and a hold margin of
10 ps, in a scratch folder: 251 cells were added, resized or moved, the
wires of 486 nets were destroyed and routed again inside an incremental
global route, with no router violation, and hold at FF rose to +14.5 ps.
The stage itself never took that path.

8.1 Sign-off
------------

The sign-off command refuses a start DEF that equals the final layout, so
the frozen check of ``signoff/epn_top_eco.toml`` starts from the frozen
top's netlist and keeps ports, netlist, clock tree and logic. The equal
DEF, checked by ``make eco-top-same``, stands for pins, outline, placement
and wiring.

A first whole run, on run 3 of the top, ended in SIGNOFF FAIL with 26
checks passed. Its crossings, sdc and electrical failures belonged to the
frozen top and its constraints at that time (the ``rst_n`` crossing entry,
``hresetn`` without a port budget, a port without a buffer), which the
frozen top's runs 5 to 7 mend. ``levels`` failed because the partition's
run had failed on ``record``, and ``record`` had no row. On run 7 of the
top, after the partition's passing run, the whole run passed:

.. code-block:: text

   SIGNOFF PASS epn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +29.7 ps and hold +8.2 ps, 0 cells added, removed or resized
against the frozen top, and its figures recorded.

8.2 Project checks on the ECO'd design
--------------------------------------

``make eco-signoff-checks`` runs the project's checks on the ECO'd layouts
with the sign-off runs' netlists and parasitics. On run 7 of the top:

==============================  ===============================================
Check                           Result
==============================  ===============================================
Flat timing, func               setup +21.6 ps at SS, hold +5.2 ps at FF
Flat timing, shift              setup +2,274.4 ps, hold +5.2 ps
Clock insertion and skew        SS 525.0 ps and 40.1 ps nominal, 551.2 ps and
                                78.5 ps derated; TT and FF pass
Drop sum                        VDD 1.483%, VSS 1.762%
Vt mix                          SLVT 8.16% of the partition's cells, 9.02% of
                                the top's, 8.29% flat
All-gather latency              2 cycles
Scan shift (routed netlists)    39 and 172 chains, pass
Four-state reset simulation     pass, patched RTL
Slot to symbol                  6 cycles
Top floorplan check, DEF equal  pass, pass
==============================  ===============================================

On the earlier runs 3 and 6 of the top the clock check failed at SS
(derated skew 114.6 and 112.4 ps), with or without the ECO partition. The
cause lay in the top's own tree and is mended in run 7 (run record Top
Routing, section 7).

8.3 Clean-clone runs
--------------------

The ECO's steps of ``make signoff SIGNOFF_FLAGS=--release`` ran on two clean
clones (run record Top Sign-off, section 7). In the first, the ECO
partition's sign-off passed and the ECO top's stopped with ``eco: FAIL no
build/eco/design_top.json``: the step checked for its design description
but did not build it, and only the working build had it. Commit dca7b6f
makes it a prerequisite. In the release run, on the second clone, every
ECO step passed under the release bars:

.. code-block:: text

   eco_count: PASS 718 instances, 1.74 % of the partition, limit under 2 %
   SIGNOFF PASS epn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_same: build/eco/top/final.def equals .../build/top/final.def, 2212852 lines
   SIGNOFF PASS epn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

the equivalence tool proved the routed ECO netlist equal to the patched
RTL, and the project checks gave the figures of section 8.2. The ECO
partition's DEF and GDS and the ECO top's DEF and GDS equal the working
build's byte for byte. The top's run counts one check more than in section
8.1: ``record`` now applies, since ``runs/signoff.csv`` holds the row of
``epn_top_eco`` that it compares, and passes.
