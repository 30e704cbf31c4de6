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
