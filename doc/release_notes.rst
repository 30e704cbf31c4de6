==============================
Coppermine-EPN Release Notes
==============================

1 Release 1.0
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

2 Known limits
==============

The SRAMs are the kit's abstract macros with a typical view only, so every
figure through them (SRAM timing with a 10% derate, power with 2.0 and
3.0 mW assumed per SRAM, and the static IR drop) is an estimate. The
partition's GDS holds the SRAMs as empty cells. Mutant 5 of the partition's
draw survives, and the Coppermine-EPN Specification, section 4.3, shows that
no legal sequence can observe it.
