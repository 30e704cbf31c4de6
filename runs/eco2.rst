==============================
Partition Metal-only ECO
==============================

1. Change
=========

After this ECO a negative head mean rounds half away from zero,
mean_int = (mean + 7) >> 4, while a mean of 0 or more keeps (mean + 8) >> 4
(Coppermine-EPN Specification, section 3.3.1). The patch
``eco/rtl_mean_rounding.patch`` gives ``epn_mean_round`` a bias of 7 for a
negative mean. It applies after the patches of the rounding ECO, and the
RTL with both patch sets is the reference of this ECO.

The base layers of release 1.0 are fixed, so the change is laid into the
routed partition of release 1.0 (``build/eco/part/final.odb``) in metal and
via layers alone, with spare cells that were placed in the frozen layout.
``make eco2-part`` runs the steps below.

=================  ==========================================================
Step               Action
=================  ==========================================================
Synthesis          the RTL with both patch sets, by the frozen synthesis
                   script, into ``build/eco2/syn/epn_part``, for the proof
Patch              ``scripts/eco_metal.py`` finds the changed registers and
                   the cut pins of their cone, chooses the spares and the
                   nets they read, and checks the patched cone against the
                   new synthesis
Wiring             the spares leave their tie nets and are wired as the
                   patch says, and the cut pins move to the new nets
Reroute            wires of every touched net destroyed inside an
                   incremental global route, then ``detailed_route``
Base layers        every cell is compared with the start by name, master,
                   place and orientation, fill and taps included; the
                   stage fails on any difference
Views              database, DEF, netlist and GDS under ``build/eco2/part``
=================  ==========================================================

2. Cone and logic form
======================

``u_mean_round`` adds a bias to the 16-bit mean and drops four fraction
bits. In the netlist this is an incrementer on ``out_value[15:4]`` whose
carry into bit 4 is ``out_value[3]`` (the bits below bit 3 do not reach
the result). With a bias of 7 for a negative mean, the carry becomes::

    carry = v3 & (~v15 | v2 | v1 | v0)

where vN is bit N of the requantizer's output register ``out_value``. No
other part of the cone changes, so the ECO replaces the carry where the
rounding cone reads it and leaves the incrementer as it is.

The patch script compares the routed netlist of release 1.0 with the new
synthesis register by register. On 2,048 random patterns 19 of the 208
``means`` bits change their next state and no register off that list does.
The cone of the 208 bits holds 475 gates, 408 of which serve no other
register. The script follows ``out_value[3]`` through its buffers and
inverters and finds five pins of those 408 gates that read it: three read
v3 and two read ~v3. Every other reader of ``out_value[3]`` serves other
registers too (``gout_data``, the scale index), and none of those reaches
``means``, so no gate needs a copy.

==============  ======  ========  ==========================
Cut pin         Reads   New net   Cell and place (um)
==============  ======  ========  ==========================
``_40214_/A2``  v3      carry     AO32x1, (64.584, 30.240)
``_40214_/A3``  v3      carry     AO32x1, (64.584, 30.240)
``_40217_/A3``  v3      carry     AO32x1, (64.854, 29.700)
``_40214_/B2``  ~v3     carry_n   AO32x1, (64.584, 30.240)
``_40216_/C``   ~v3     carry_n   OR3x2, (64.152, 30.240)
==============  ======  ========  ==========================

The logic forms are written in ``flow/part/mean_rounding.forms``. The form
taken, ``ao22_nand``, forms the complement of the carry in two levels and
the carry from it in a third::

    sign_low = NOR2(~v15, v2)              v15 & ~v2
    low_none = NOR2(v1, v0)                ~v1 & ~v0
    carry_n  = AO22(~v3, ~v3, sign_low, low_none)
    carry    = NAND2(carry_n, carry_n)

The last gate is a NAND2 with joined inputs, used as an inverter, because
the only spare within 20 um of the cut cells is a NAND2. Before any layout
step, the script checks the patched cone against the new synthesis on
2,048 random patterns and on all 65,536 values of ``out_value[15:0]`` with
every other leaf random. The patched cone agrees on all of them, and the
cone of release 1.0 differs at 86 registers over the 65,536 values.

3. Spare cells
==============

The 200 spares of the frozen layout (40 each of NAND2x1, NOR2x1, INVx1,
AO22x1 as MUX2 and DFFHQNx1) were placed at the centre of the requantization
unit, which sits over two SRAMs. Legalization put them into the channels on
either side: 145 at x = 34.5 to 36.4 um, 73 at x = 74.1 to 75.7 um and two
on their own. Release 1.0 used 7 of them. This ECO takes 4 of the 193 left.
The script gives each gate the spare of its kind that makes the least wire
to the nets it reads, the cut cells it feeds and the other spares, and
counts each repeater between a register and the net it reads as 40 um of
wire, about what an x1 gate drives in the same time.

==================  ==========  ================  ============================================
Spare               Gate        Place (um)        Distance (Manhattan)
==================  ==========  ================  ============================================
``spare_nor2_37``   sign_low    (35.586, 61.560)  59.9 um to the nearest cut cell, 29.1 um to
                                                  ``out_value[15]``
``spare_nor2_38``   low_none    (35.910, 61.560)  59.6 um to the nearest cut cell, 17.0 and
                                                  18.4 um to the inverters of v1 and v0
``spare_mux2_0``    carry_n     (35.748, 62.100)  60.3 um to the nearest cut cell, 19.1 um to
                                                  ``out_value[3]``
``spare_nand2_9``   carry       (55.080, 39.960)  18.8 um to the nearest cut cell
==================  ==========  ================  ============================================

The register bits are read where the script found them nearest at the
fewest repeaters: ~v15 and ~v3 straight from the QN pins of
``out_value[15]`` and ``out_value[3]``, v2 from ``rebuffer1766`` beside
``out_value[2]``, and v1 and v0 from ``rebuffer1762`` and ``rebuffer1757``
beside their registers.

4. Routing and masks
====================

14 nets were rerouted: the four new nets (``eco_mean_carry``,
``eco_mean_carry_n``, ``eco_mean_sign_low``, ``eco_mean_low_none``), the
seven nets that gained a load or lost a cut pin (``_04402_``, ``_04414_``,
``net1757``, ``net1762``, ``net1766``, ``net1770``, ``net1772``) and the
three tie nets that the spares left (``spare_low_0``, ``spare_low_7``,
``spare_low_12``). The router ended with no violation, and the stage found
no cell added, removed, moved or changed.

.. image:: ../doc/images/epn_part_eco2_patch.png
   :width: 300

The picture (``make eco2-image``) shows the new nets from the spares in the
west channel at x = 35.6 um, down the channel and along the south edge of
the SRAMs to the NAND2 at (55.1, 40.0) um and the cut cells at (64.6,
30.2) um. The requantizer's output registers lie at the top.

``scripts/gds_layer_diff.py`` XORs the partition's GDS against that of
release 1.0 layer by layer (``make eco2-masks``, which fails if a base
layer differs). The masks that change are M2, M3, M4 and M5 and the vias
V1, V2, V3 and V4. M1, the pin layers and every base layer are unchanged.

.. code-block:: text

   gds_layer_diff: M2 drawing            20/0  metal  differs          4.380     685       0
   gds_layer_diff: V1 drawing            21/0  metal  differs          0.049     150       0
   gds_layer_diff: V2 drawing            25/0  metal  differs          0.378    1166       0
   gds_layer_diff: M3 drawing            30/0  metal  differs          9.258    1027       0
   gds_layer_diff: V3 drawing            35/0  metal  differs          0.368     853       0
   gds_layer_diff: M4 drawing            40/0  metal  differs          7.663     715       0
   gds_layer_diff: V4 drawing            45/0  metal  differs          0.309     536       0
   gds_layer_diff: M5 drawing            50/0  metal  differs          6.765     272       0
   gds_layer_diff: 8 of 31 layers changed: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0)
   gds_layer_diff: PASS every base layer matches

5. Timing
=========

The stage times the design at SS and FF with the flow's extraction before
and after the change. The patched paths are the slowest from
``out_value[2]`` through ``rebuffer1766``, ``spare_nor2_37`` and
``spare_mux2_0`` into ``_40216_`` and on up the incrementer to
``means[11][11]``, with 50.7 ps to spare. The worst path of the partition
lies elsewhere and is unchanged.

==========================  ==================  ==================
Figure (stage timer)        Release 1.0         After the ECO
==========================  ==================  ==================
Setup at SS, WNS / TNS      +30.7 / 0.0 ps      +30.7 / 0.0 ps
Hold at FF, WNS             +6.6 ps             +6.6 ps
Patched paths, setup at SS  (not patched)       +50.7 ps
Patched paths, hold at FF   (not patched)       +170.3 ps
==========================  ==================  ==================

6. Equivalence
==============

The equivalence tool proves the routed netlist equal to the RTL with both
patch sets, with scan held off (``make eco2-equivalence``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0 ...

7. Failed attempts
==================

Three rounds of forms and spare choices missed setup before the form above
met it. Each ran the whole stage in a scratch folder on the database of
release 1.0, and each routed with no violation and no cell changed.

=====  ==================  ==============================  =========================
Round  Forms               Spare and net choice            Setup at SS, extracted
=====  ==================  ==============================  =========================
1      ``nand_nor``        nearest to the spare block's    -230.5 ps, TNS -34,736 ps
                           centre, nets nearest to it
2      ``nand_nor``,       least wire to inputs, cut       -313.1, -210.3 and
       ``split``,          cells and other spares          -99.5 ps
       ``ao22``
3      ``ao22_nand``       as round 2, each repeater       +30.7 ps (design WNS,
                           counted as 40 um, last          patched paths +50.7 ps)
                           inverter a NAND2
=====  ==================  ==============================  =========================

In round 1 the five gates of ``nand_nor`` (NAND2, NAND2, NOR2, NOR2 and an
inverter) were spread over both spare channels, 18 to 58 um from the cut
cells, and the path from ``out_value[15]`` took 110 to 135 ps a gate on
its long wires. The carry enters the incrementer at its bottom, so all of
that delay adds to the incrementer's own.

Round 2 chose each spare by the wire it makes. The ``ao22`` form, with the
complement in two levels, came closest. Its worst path read ~v15 at the
output of two repeaters (``rebuffer1808``, ``rebuffer1809``), which the
script took because they lay nearest the spares, and which cost 263 ps on
the new long wire, and its last inverter sat 40 um from the cut cells
(123 ps).

Round 3 counted repeaters as wire, so that the gates read the register
outputs at first hand, and let a NAND2 with joined inputs stand for the
last inverter, so that it could take the one spare within 20 um of the cut
cells. The forms of rounds 1 and 2 stay in the forms file. A fourth form,
``old_carry``, rebuilds the carry of release 1.0 and serves
``make eco2-patch-bad``, in which the patch script must refuse it.

8. Sign-off
===========

The first whole run of ``signoff/epn_part_eco2.toml`` on the working build
(``signoff run ... -j 4 --out build/eco2/signoff_part``, 41 min 46 s, at
most 6.4 GB in one process) passed every check but ``record``, whose rows
were written by runs with ``--record`` over the checks that give figures
while it ran, and which lacked one:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  slack        36 of 36 items passed, 883 s
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL epn_part_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A run of the ``constrained`` check with ``--record`` wrote the missing
figure (47,248 timed endpoints, as in release 1.0). The frozen check kept
base layers, ports, pins, pin order, outline and clock tree with no
change, and the goal ``eco_metal_cells_changed`` reads 0. The sign-off
timer gives the same slack as for release 1.0:

==========================  ==================  ==================
Figure (sign-off timer)     Release 1.0         Release 1.1
==========================  ==================  ==================
Setup at SS                 +40.0 ps            +40.0 ps
Hold at FF                  +5.3 ps             +5.3 ps
Wire length                 500,374 um          500,506 um
Power (estimate)            54.339 mW           54.339 mW
==========================  ==================  ==================

The top's whole run on the working build (1 h 1 min, at most 13.8 GB in
one process) passed every check but ``levels``, since the partition report
that it read was that of the run above, and wrote its figures with
``--record``: setup +29.7 ps, hold +8.2 ps, no top cell added, removed or
resized. The release run of section 10 repeats both on a clean clone.

9. Top reassembly and project checks
====================================

``make eco2-top-views eco2-top-gds`` writes the partition's views from the
metal-only database, one session a corner, and reassembles the top of
release 1.0 on them with ``flow/top/eco.tcl``. The abstract equals that of
release 1.0 byte for byte (1,275 pins), and the Liberty views differ in
their tables only. The stage needed no repair:

.. code-block:: text

   eco_top: ECO views      setup at SS WNS 32.3 ps, TNS 0.0 ps, hold at FF WNS 8.6 ps
   eco_top: the new views need no repair, every wire of the frozen top is kept
   eco_top: 0 cells changed, 0 nets rerouted, 0 router violations, 0 antenna violations, 0 wiring faults
   eco_same: build/eco2/top/final.def equals .../build/eco/top/final.def, 2212852 lines

``make eco2-signoff-checks`` runs the project's checks on the layouts with
the sign-off runs' netlists and parasitics. On the working build every one
passed:

==============================  ===============================================
Check                           Result
==============================  ===============================================
Flat timing, func               setup +21.0 ps at SS (u_lat.fill[6], in the
                                spine), hold +5.2 ps at FF
Flat timing, shift              setup +2,274.4 ps, hold +5.2 ps
Clock insertion and skew        SS 525.0 ps and 40.1 ps nominal, 551.2 ps and
                                78.5 ps derated; TT and FF pass
Drop sum                        VDD 1.483%, VSS 1.762%
Vt mix                          SLVT 8.16% of the partition's cells, 9.02% of
                                the top's, 8.29% flat
All-gather latency              2 cycles
Scan shift (routed netlists)    39 and 172 chains, pass
Four-state reset simulation     pass, RTL with both patch sets
Slot to symbol                  6 cycles
Top floorplan check, DEF equal  pass, pass
Masks, patch script, bench on   pass, each with its bad inputs
release 1.0, spares, repairs
==============================  ===============================================

10. Release run
===============

The release run is one ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit 2e83047 with an empty build folder, started at
15:10. Commit 8d43de2, which adds only the recorded figures of
``epn_top_eco2`` to ``runs/signoff.csv``, was pulled into the clone while
the partitions' sign-off runs went on, before any top run started. The
steps and their results are listed below.

===============================  ==========  ============================================
Step                             Time        Result
===============================  ==========  ============================================
Layouts, all three designs       1,069 s     every DEF and GDS equal to the working
                                             build's byte for byte
Partitions, side by side         2,669 to    SIGNOFF PASS ``epn_part`` (28 passed),
                                 2,822 s     ``epn_part_eco`` (29), ``epn_part_eco2`` (29)
Tops, three side by side         3,460 and   SIGNOFF PASS ``epn_top`` (29),
                                 3,593 s     ``epn_top_eco2`` (30); ``epn_top_eco``
                                             killed by the kernel after 663 s
Frozen and release 1.1 checks    184 and     pass
                                 544 s
Release 1.0 checks, hand-off     125 to      failed on the missing release 1.0 top
                                 224 s       sign-off; frozen and ``eco2`` sets written
                                             and checked, 32 of 32 views each
``epn_top_eco`` again, by hand   3,289 s     SIGNOFF PASS ``epn_top_eco`` (31 passed)
Release 1.0 checks, hand-off,    107 to      pass; all three sets written and checked,
hand-off checks, again           121 s       32 of 32 views each
===============================  ==========  ============================================

The three top runs took the machine to 45.9 GB of its 47 GB. A watchdog
started by hand outside the project paused the frozen top's run for 21 s
at that moment, which did not prevent the kernel from killing the run of
``epn_top_eco``, whose main process held 13.5 GB. The frozen top's run
then passed. ``make signoff`` now runs two tops at a time. The killed step
was run again in the same clone (``make eco-signoff-top
SIGNOFF_FLAGS=--release``) while the other tops finished, and the steps
that read it followed.

The lock check had nothing to compare in the clone's folder and reads not
applicable in the first five runs. A run of that check alone on the clone,
with the locked limits placed beside it, passed for each of the six
configurations, and the run of ``epn_top_eco`` made again afterwards
counted it among its 31 passed checks.

The release 1.0 checks gave flat setup +21.6 ps and hold +5.2 ps, and
insertion 551.2 ps and skew 78.5 ps derated at SS, as in the release of
1.0. Between the ``eco`` and ``eco2`` hand-off sets 20 of the 32 views
differ. The partition's LEF, the top's netlist, the top's plain SDC and
every budget file are equal byte for byte. Both pin order files and the
top's SPEF files differ in their header line alone (the source DEF and
the extraction date). The partition's GDS, netlist, Liberty, SPEF and
plain SDC differ, its plain SDC by up to 0.006 ps in the port delays,
which follow the mean clock arrival, and the top's GDS in the partition
copies.

The metal-only ECO in the release run:

.. code-block:: text

   eco_metal: 0 cells added, removed, moved or changed
   eco_metal: extracted      setup at SS WNS 30.7 ps, TNS 0.0 ps, hold at FF WNS 6.6 ps
   eco_metal: 14 nets rerouted, 0 router violations, 0 antenna violations, 0 wiring faults
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   gds_layer_diff: PASS every base layer matches
   SIGNOFF PASS epn_part_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco_same: build/eco2/top/final.def equals .../build/eco/top/final.def, 2212852 lines
   SIGNOFF PASS epn_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project checks on release 1.1 gave the figures of section 9, to the
last digit.

