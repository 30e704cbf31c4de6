==============================
Coppermine-EPN Release Notes
==============================

1 Release 2.0
=============

Release 2.0 is the 833 ps grade (1.2 GHz) of Coppermine-EPN. It carries the
function of release 1.1, both ECO changes included, with release 1.1's
ports, pin order, outlines, register map, lane count and cycle counts, on
new base layers. Its views are the ``fast`` set of ``make handoff``
(Coppermine-EPN Integration Notes, section 11). It is released from commit
5eeb482: one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, with
the locked limits beside it, built both levels from the sources to GDS and
gave SIGNOFF PASS at both under the sign-off command's release bars, with
the lock judged at each, every project check passing flat and the ``fast``
hand-off set of 32 views (run record 833 ps Grade, section 3.2).

The changes against release 1.1 are listed below.

======================================  ==================================================
Change                                  Effect
======================================  ==================================================
Clock period 833 ps                     the SoC clocks ``clk`` at 1.2 GHz; the clk port
                                        delays keep their share of the period (374, 332
                                        and 291 ps)
Both ECO patch sets folded into the     the function of release 1.1, with the
RTL                                     requantization and mean rounding as source
MAC array, requantization               row copies of the product stage's controls and
                                        rounding increments a stage early; no latency
                                        changes
ID from tie-cell pairs                  still 0x4550_4E01; a later revision can change
                                        it in metal alone
Spares spread over both levels          200 in each partition and 276 in the spine, no
                                        cell more than 36 um from a cluster
Vt mix                                  SLVT 8.59% of the cells flat, against 8.29%
======================================  ==================================================

For the SoC, release 2.0 takes release 1.1's place in the floorplan with
the same outline, pins and pin order, and three things change:

- ``clk`` runs at 833 ps, and the SoC meets the tighter external delays of
  the clk ports: 374 ps on the hyperprior ports, 332 ps on the latent ports
  and 291 ps on the rANS lane ports, against 423, 376 and 329 ps. The AHB-Lite
  ports keep 1.0 ns at hclk.
- The SoC's clock tree matches the grade's own insertion at the port
  registers: a mean arrival of 501.5 ps at SS, 396.8 ps at TT and 342.4 ps
  at FF on the clk ports (Coppermine-EPN Integration Notes, section 11).
- Every view is taken from the ``fast`` set, never mixed with release 1.1's,
  because the base layers are new. Software reads the same ID, 0x4550_4E01,
  so the SoC tells the grades apart by its own identification until a later
  revision changes the ID in metal.

Release 2.0 is signed off by ``make signoff``, and releases 1.0 and 1.1 by
``make signoff-1.1``, which holds what ``make signoff`` held before. The
scratch change of the ID in metal is not part of the release. Its routed
netlist is proved equal to its RTL through a synthesis of that RTL, because
the equivalence tool gave no answer for the direct proof, which stands open
in ``tb/pending``.


2 Release 1.1
=============

Release 1.1 holds release 1.0 with one more change, laid into the partition
in metal alone: a negative head mean now rounds half away from zero, as the
reference decoder does (Coppermine-EPN Specification, section 3.3.1). The
design to build into the SoC is that of release 1.1, whose views are the
``eco2`` set of ``make handoff`` (Coppermine-EPN Integration Notes, section
10). It is released from commit 2e83047: one ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone rebuilt every level of
the frozen design, release 1.0 and release 1.1 and gave SIGNOFF PASS at
all six configurations under the sign-off command's release bars, with
every project check passing. The run of release 1.0's top was killed by the
kernel for lack of memory and was run again in the same clone (run record
Partition Metal-only ECO, section 10).

The change and its effects are listed below.

======================================  ==================================================
Change                                  Effect
======================================  ==================================================
Head means round half away from zero    patch in ``eco/``, wired from four placed spare
(metal-only ECO)                        cells; no cell added, removed, moved or resized;
                                        proved equal to the RTL with both patch sets
Masks                                   M2, M3, M4, M5 and V1, V2, V3, V4 of the
                                        partition change; every base layer, M1 and the
                                        pins are those of release 1.0
Top                                     reassembled on the new partition views without a
                                        change of its own; its DEF equals release 1.0's
Sign-off runs                           the three partitions side by side, then the tops
                                        two at a time, in ``make signoff``, which also
                                        signs off release 1.1 (``epn_part_eco2``,
                                        ``epn_top_eco2``)
Review findings 4.1 to 4.3              RTL freeze stated in the README, spare reach and
                                        ID limits stated, clock tree and repair figures
                                        of the released build recorded
======================================  ==================================================

Software cannot tell release 1.1 from release 1.0 by reading the ID
register, which reads 0x4550_4E01 in both and has no metal-programmable
bits. The SoC's own revision register must carry the difference where
software needs it. 189 spare cells remain, all beside the requantization
unit, and the spine has none, so a later fix outside that area, or in the
spine, needs new base layers.

3 Release 1.0
=============

Release 1.0 is the first hand-off of Coppermine-EPN to chip integration. It
holds the frozen design and the rounding ECO laid into it, and the views of
both. The design to build into the SoC is the ECO'd one. It is released
from commit dca7b6f: one ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone rebuilt every level and gave SIGNOFF PASS at ``epn_part``,
``epn_top``, ``epn_part_eco`` and ``epn_top_eco`` under the sign-off
command's release bars, with every project check passing (run record Top
Sign-off, section 7).

The table below lists what changed since the layouts that were first
signed off.

======================================  ==================================================
Change                                  Effect
======================================  ==================================================
Requantization rounds half away from    patch in ``eco/``, scripted stage on the routed
zero (ECO)                              partition, 1.62% of its instances changed,
                                        proved equal to the patched RTL
Top outline 3:2                         468.180 x 312.120 um, margins of 14.688 and
                                        15.132 um, partition master unchanged
Centre logic guided                     gather, broadcast, register-file and bridge
                                        logic held in the spine band; top wire over the
                                        partitions down from 238,353 to 73,271 um
``hresetn`` timed on hclk               the SoC must release it synchronously to hclk
                                        (Coppermine-EPN Integration Notes, section 3)
Throughput goals for 8 lanes            800 cycles a non-anchor and 512 an anchor
                                        position, both met
ECO top sign-off step                   builds its design description first, which a
                                        clean build lacked
======================================  ==================================================

4 Known limits
==============

The SRAMs are the kit's abstract macros with a typical view only, so every
figure through them (SRAM timing with a 10% derate, power with the assumed
SRAM powers, and the static IR drop) is an estimate. The partition's GDS
holds the SRAMs as empty cells. Mutant 5 of the partition's draw survives,
and the Coppermine-EPN Specification, section 4.3, shows that no legal
sequence can observe it. The survivors of the top's draws of release 1.1 and
of release 2.0 are proved unobservable at the ports (run record Mutants,
sections 8 and 9). The locked unit bench of the compute side models the
frozen design's rounding and fails on the RTL of releases 1.1 and 2.0, whose
compute side the top-level bench judges instead. Software cannot tell
release 1.1 from 1.0, or release 2.0 from 1.1, by reading ID. Release 1.1's
metal-only fixes are possible only near the spare cells beside the
requantization unit; release 2.0 has spares over both levels.
