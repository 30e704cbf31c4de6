============================
Coppermine-EPN Design Review
============================

1 Result
========

The plan of Coppermine-EPN was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported each fault with
a failing case. A second review of the revised plan found five more cases. The
fixes are part of the Coppermine-EPN Specification and the Coppermine-EPN
Interface Specification.

The table below lists the findings of the first review as rows 1.1 to 1.12,
the cases of the second review as rows 2.1 to 2.5 and the findings of a
review of the signed-off layouts as rows 3.1 to 3.7 and the findings of a
review of release 1.0 as rows 4.1 to 4.3, and the findings of a review of
release 1.1 and of the plan of the 833 ps grade as rows 5.1 to 5.6, with the
test or run that covers each. A status of passes names the commit at which every covering run
passed.

+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none                   | Covering test or run             | Status                   |
+======+==========================================+==========+==========================================+==================================+==========================+
| 1.1  | At width 2 or 3 the first non-anchor     | high     | A written flag for each anchor latent. A | +test=widths, +test=pause,       | passes (commit 5183e2c)  |
|      | period runs context(0,1) before          |          | context waits for all anchors in its     | +test=narrow                     |                          |
|      | head(1,1), and tap (1,1) reads a stale   |          | window, and the head of the last anchor  |                                  |                          |
|      | row. An interlock alone deadlocks,       |          | of a pass runs before the first context  |                                  |                          |
|      | because that head is queued behind the   |          | of the next pass.                        |                                  |                          |
|      | stalled context.                         |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.2  | Lane 2 pauses and partition 2 stops      | high     | The spine returns the registered OR of   | +test=pause, +test=backpressure, | passes (commit 5183e2c)  |
|      | before head(q-1). The others run on and  |          | the partition holds as one stall, and    | the figures of +test=workload    |                          |
|      | broadcast the gathered context of q+1    |          | every layer starts on the same edge in   |                                  |                          |
|      | over the context of q that partition 2   |          | all four. Holds are raised early, and    |                                  |                          |
|      | still needs.                             |          | the barrier costs no cycle in steady     |                                  |                          |
|      |                                          |          | state.                                   |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.3  | With handshake signals idling at 1,      | high     | A four-phase handshake idling at zero.   | +test=reset_clk,                 | passes (commit 5183e2c)  |
|      | ``hresetn`` alone clears the request     |          | Each domain synchronizes the other's     | +test=reset_hclk,                |                          |
|      | toggle and the clk side runs a phantom   |          | reset, both halves are held in reset     | +test=reset_both, with COMMANDS  |                          |
|      | request. ``rst_n`` alone clears the seen |          | while either reset is low. An access     | showing no replay                |                          |
|      | flop, and the last request runs again.   |          | outstanding at ``rst_n`` completes as    |                                  |                          |
|      |                                          |          | the Interface Specification, section     |                                  |                          |
|      |                                          |          | 5.6, gives.                              |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.4  | About 280 ps of each clock path lies     | high     | The nominal spread is budgeted at 70 ps  | insertion and skew check,        | passes on the routed     |
|      | below the common trunk. The 5% derates   |          | (40 in a partition, 5 at the branches,   | nominal and derated at each      | layouts: 39.4 ps nominal,|
|      | add 28 ps, and a nominal spread of 90 ps |          | 25 between spine and partitions), with   | corner                           | 77.4 ps derated at SS    |
|      | becomes 118 ps.                          |          | 28 ps for the derates.                   |                                  | (commit 959e6e7)         |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.5  | A scale clamped to signed 16 bits has    | medium   | Scales clamp to unsigned 16 bits. A      | model checks, +test=extremes     | passes (commit 5183e2c)  |
|      | its leading one at bit 14 at most, and   |          | scale below 2 maps to 0, missing bits    |                                  |                          |
|      | the top index is 59. Scales 1, 2 and 3   |          | read 0, and the reachable set is tabled. |                                  |                          |
|      | lack bits below the leading one.         |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.6  | With one output per lane, 24 lanes still | medium   | The array is 8 output rows by LANES/8    | synthesis records in runs/, the  | passes (commit 5183e2c)  |
|      | take 400 cycles, and 8 lanes miss the    |          | input columns, giving 800 and 400 cycles | figures of +test=workload        |                          |
|      | goals of 400 and 256.                    |          | at 8 and 16 lanes. LANES is 8, and the   |                                  |                          |
|      |                                          |          | goals of 400 and 256 stay open until     |                                  |                          |
|      |                                          |          | they are restated for 8 lanes.           |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.7  | A mean of 150.0 with offset 31 and       | medium   | The rounded mean is carried at full      | model checks, +test=extremes     | passes (commit 5183e2c)  |
|      | latent 127 is encoded as symbol 8.       |          | width into a 14-bit sum, and only the    |                                  |                          |
|      | Saturating the mean to 127 first decodes |          | latent saturates.                        |                                  |                          |
|      | 104.                                     |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.8  | In an anchor period hidden(p+1) runs     | medium   | When the hyperprior of p+1 is missing,   | +test=onedeep, which ends with   | passes (commit 5183e2c)  |
|      | before head(p). A source that sends one  |          | head(p) runs first.                      | the 1 x 1 image, the only one    |                          |
|      | position after taking the previous       |          |                                          | that ends on an anchor, and      |                          |
|      | latent waits forever, and so does the    |          |                                          | +test=widths                     |                          |
|      | last position of an image.               |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.9  | M5 tracks lie at 0.012 + 0.048k um. With | medium   | All partition signal pins on M5, with    | floorplan and scan check on      | pins pass; the top       |
|      | a partition width that is a multiple of  |          | the width and the origins chosen so that | every pin of each copy, top      | routing passes sign-off  |
|      | 0.144 um, every pin of the MY and R180   |          | X0 + W is 0.024 um modulo 0.048.         | routing with no off-grid access  | with 0 violations and 0  |
|      | copies lands 24 nm off track.            |          |                                          |                                  | shorts (commit 959e6e7)  |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.10 | 3,030 clk flops and 40 hclk flops give   | medium   | ceil(n_clk/280) + ceil(n_hclk/280)       | floorplan and scan check, scan   | passes on the placed     |
|      | 11 chains by the total. One chain is     |          | chains at each level, 39 in a partition  | shift simulation                 | netlists, all 172 chains |
|      | hclk only, so 10 chains carry 3,030      |          | and 15 + 1 in the spine.                 |                                  | (commit 07791d5)         |
|      | flops at 303 each.                       |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.11 | Cells over the core less macros gives    | medium   | The specification defines utilization as | floorplan and scan check, seen   | 52.8% routed, sign-off   |
|      | 53%, while the sign-off figure, which    |          | placement density and reports both       | to fail on bad inputs, in CI and | 71.5% (commit 7fd2cbc)   |
|      | counts the macros, is far higher for the |          | figures.                                 | the full sign-off                |                          |
|      | same outline.                            |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 1.12 | The size check allows 1.5 times the cell | high     | None. The limit is a ceiling on the      | synthesis records in runs/ at    | answered by the          |
|      | limit, and the limit is twice the        |          | synthesized count, because synthesis     | each synthesis                   | synthesis records        |
|      | estimate, so a 60,000-cell partition     |          | settings alone move it by half. The size |                                  |                          |
|      | netlist would pass.                      |          | is held by choosing ``LANES`` nearest    |                                  |                          |
|      |                                          |          | the estimates and by the outline.        |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 2.1  | ``lat_ready`` is held low while the      | high     | A partition takes a latent reservation   | +test=latstall,                  | passes (commit 5183e2c)  |
|      | decoder keeps sending slots. Once the    |          | when it gives the first slot credit of a | +test=backpressure               |                          |
|      | alignment buffer is full, the results of |          | position and gets it back on             |                                  |                          |
|      | a third position return on the           |          | ``lat_free``. Slots of a position are    |                                  |                          |
|      | fixed-latency path and their latents     |          | accepted only once room for its 16       |                                  |                          |
|      | have nowhere to go.                      |          | latents is reserved.                     |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 2.2  | A head mean of 32767 rounds to +2048,    | medium   | The rounded mean is carried in 13 bits   | model checks, +test=extremes     | passes (commit 5183e2c)  |
|      | which a 12-bit field wraps to -2048. The |          | signed, -2048 to 2048.                   |                                  |                          |
|      | latent is then off by 4096 before        |          |                                          |                                  |                          |
|      | saturation, and 127 becomes -128.        |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 2.3  | Port delays counted from the clock pin   | high     | Port delays count from the mean clk      | port budgets and port skew in    | partition port skew 10.9 |
|      | ignore the insertion delay of about 370  |          | arrival at the port registers of the     | the sign-off command, flat       | ps, top 22.2 ps, clocks  |
|      | ps to the port registers, and the block  |          | block, and the integration notes publish | timing, insertion and skew check | check passes; flat timing|
|      | and the SoC then time the same interface |          | that insertion delay for the             |                                  | passes (commit 959e6e7)  |
|      | from different edges.                    |          | neighbouring registers of the SoC.       |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 2.4  | The reset synchronizer asserts its       | high     | An aligning register after each          | +test=reset_clk, the reset runs  | runs pass (commit        |
|      | output at any phase of the clock.        |          | synchronizer drives the synchronous      | from a random start state,       | 5183e2c); crossings      |
|      | Registers with a synchronous reset       |          | resets of its domain. In clk the spine   | four-state reset simulation, the | pass at both levels      |
|      | sample that edge on different cycles, or |          | takes two registers to match the         | crossings check of the sign-off  | (commit 959e6e7)         |
|      | go metastable, and part of the logic     |          | register that each partition adds behind | command on the reset scheme      |                          |
|      | runs for a cycle beside logic already in |          | its pin, so every clk register enters    |                                  |                          |
|      | reset.                                   |          | reset on one edge.                       |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 2.5  | The slave logic is held by the delayed   | high     | The address-phase capture and the        | +test=reset_hclk,                | passes (commit 5183e2c)  |
|      | internal reset. An AHB write in the      |          | response logic are not held by the       | +test=reset_both                 |                          |
|      | first hclk cycle after ``hresetn``       |          | internal reset. The access is captured,  |                                  |                          |
|      | rises, which the protocol allows, has    |          | ``ahb_hreadyout`` stays low in its data  |                                  |                          |
|      | its address phase ignored and is lost.   |          | phase until the internal reset ends, and |                                  |                          |
|      |                                          |          | the access is then served.               |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.1  | The die is 453.912 x 312.120 um, an      | medium   | The width is derived as 1.5 times the    | top-check and top-check-bad in   | passes: ratio 1.5000;    |
|      | aspect ratio of 1.454, while the outline |          | height: 468.180 x 312.120 um, with west  | continuous integration,          | the earlier outline      |
|      | is a 3:2 landscape. It drifted when the  |          | and east margins of 14.688 and 15.132 um | top-check-routed in make signoff | fails 14.268 um off      |
|      | spine band grew from 30.24 to 45.36 um.  |          | and the channel at 10.056 um             |                                  |                          |
|      |                                          |          | (Coppermine-EPN Specification, section   |                                  |                          |
|      |                                          |          | 8.1). The top's floorplan check holds    |                                  |                          |
|      |                                          |          | the ratio within one site of 1.5.        |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.2  | The floorplan check fails a partition    | medium   | The check holds the routed utilization   | part-check-bad and               | passes: 52.8% routed,    |
|      | only above 53% utilization. An outline   |          | within 52.0% to 54.0%, ends included,    | part-check-routed-bad with the   | 48.5% placed; the padded |
|      | padded well beyond its cells, to 40% for |          | which is 53% plus or minus one point. At | outline padded by 23.328 um      | outline fails at 43.8%   |
|      | example, passes it, although the outline |          | placement, before the tree and repair    |                                  | and 40.2%                |
|      | is derived at 53%.                       |          | cells, the floor is 47.0%.               |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.3  | The Vt check measures the SLVT share by  | medium   | The check judges the share of cells at   | Vt mix check on the routed and   | passes on the routed     |
|      | cell area, while the limit of 35% is a   |          | each level and flat (four partition      | placed netlists; vt-share-bad,   | netlists (commit         |
|      | share of the cells. Small cells in SLVT  |          | copies and the top), and reports the     | whose small cells in SLVT give   | 017114f): partition      |
|      | can break the limit while the area share |          | area share beside it.                    | 50.5% of the cells and 26.2% of  | 8.00% of cells (5.81% of |
|      | stays well under it.                     |          |                                          | the area                         | area), top 17.68%        |
|      |                                          |          |                                          |                                  | (17.77%), flat 9.64%     |
|      |                                          |          |                                          |                                  | (7.45%)                  |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.4  | The routed picture of the top shows      | medium   | The centre guide holds the gather and    | make top-overfly on the earlier  | passes: 1,611 nets and   |
|      | dense M7 wiring over the inner halves of |          | broadcast registers with the inverters   | and the new routed top, make     | 73,271 um over the       |
|      | all four partition copies, up to the     |          | and buffers behind them, and the         | top-overfly-bad                  | copies against 3,289 and |
|      | north and south die edges. Spine logic   |          | register file and bridge with their own  |                                  | 238,353 um before; at    |
|      | placed outside the spine band draws its  |          | logic. The north margin takes a soft     |                                  | most 28% of the free M6  |
|      | wires out of the band and over the       |          | blockage. The nets left over the copies  |                                  | or M7 tracks over a copy |
|      | copies.                                  |          | follow from the lane, scan and latent    |                                  |                          |
|      |                                          |          | ports (Top Routing record, sections 6    |                                  |                          |
|      |                                          |          | and 7).                                  |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.5  | The response registers of the AHB slave  | high     | The SDC times ``hresetn`` to these       | timing and crossings checks of   | passes: +450.8 ps setup  |
|      | take ``hresetn`` from the pin as a       |          | registers as an hclk input with the      | the top's sign-off run on the    | and +49.1 ps hold from   |
|      | synchronous reset, while the pin was     |          | AHB-Lite budget of 1.0 ns, for setup and | new constraints, flat timing,    | hresetn on the routed    |
|      | constrained and described as             |          | hold, and the reset exceptions are       | +test=reset_hclk,                | top; crossings pass      |
|      | asynchronous. A release close to an hclk |          | narrowed to the clears of the            | +test=reset_both                 |                          |
|      | edge, with an address phase in the first |          | synchronizers. The integration notes     |                                  |                          |
|      | cycle after it, can violate their setup  |          | require the SoC to release ``hresetn``   |                                  |                          |
|      | or hold time and leave the slave         |          | synchronously to hclk, and allow an      |                                  |                          |
|      | metastable.                              |          | asynchronous assertion.                  |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.6  | Mutant 5 of the partition draw survives. | low      | None. Every START reloads the table      | +test=offsets, on the design and | passes on both; no word  |
|      | The offset table loader advances without |          | before its first read, and the table is  | on the mutant applied to a copy  | wrong at a START or an   |
|      | a grant, and a table word is wrong for   |          | read only while the engine is busy, when | of the RTL, with a probe of the  | index read, and the      |
|      | up to 8 cycles after a host access that  |          | no host access reaches a partition. No   | table in a copy of the bench     | mutant stays a survivor  |
|      | meets a load request.                    |          | legal sequence can observe the mutant    |                                  |                          |
|      |                                          |          | (Coppermine-EPN Specification, section   |                                  |                          |
|      |                                          |          | 4.3).                                    |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 3.7  | No make signoff has run on a clean clone | medium   | make signoff on a clean clone rebuilds   | make signoff                     | passes (commit dca7b6f): |
|      | since the fixes to the partition views'  |          | every level, the ECO included, and runs  | SIGNOFF_FLAGS=--release on a     | SIGNOFF PASS at all four |
|      | make rules and to the GDS time stamps.   |          | the sign-off command and the project's   | clean clone                      | configurations, every    |
|      |                                          |          | checks at each. A first clean run found  |                                  | check passes             |
|      |                                          |          | that the ECO top's sign-off step lacked  |                                  |                          |
|      |                                          |          | its design description as a              |                                  |                          |
|      |                                          |          | prerequisite; that is added.             |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 4.1  | The README no longer states the RTL      | low      | The README status states the freeze at   | make rtl-freeze, rtl-freeze-bad  | passes (commit 2e83047): |
|      | freeze. Its status names neither the     |          | commit e56cdb5 and its rule              |                                  | no commit after e56cdb5  |
|      | freeze commit nor the rule for later     |          | (Coppermine-EPN Specification, section   |                                  | changes rtl/             |
|      | changes, so a reader cannot tell that    |          | 13.5), and that every later change to    |                                  |                          |
|      | both ECOs came as patches and left the   |          | the function came as an ECO patch in     |                                  |                          |
|      | frozen RTL as it was.                    |          | eco/, applied to a copy of the sources.  |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 4.2  | All 200 spare cells sit beside the       | medium   | None in this release, whose base layers  | make spare-distance,             | open by design: no base  |
|      | requantization unit and the spine has    |          | are fixed. The integration notes         | spare-distance-bad, eco2-masks   | layer changes in 1.1;    |
|      | none, and the ID register has no         |          | (section 10) and the release notes say   |                                  | nearest spare 0.3 to     |
|      | metal-programmable bits. A metal-only    |          | that ID cannot tell 1.1 from 1.0, and    |                                  | 53.1 um from the units,  |
|      | fix elsewhere in the partition, any fix  |          | give the 189 spares left and their       |                                  | 115.4 um from the        |
|      | in the spine, or a new ID revision needs |          | distance to each unit, measured on the   |                                  | farthest CDF SRAM        |
|      | new base layers, and software cannot     |          | layout.                                  |                                  |                          |
|      | tell release 1.1 from 1.0 by reading ID. |          |                                          |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 4.3  | The Partition Clock Tree and Routing     | low      | That section gives the released build's  | make repair-census,              | passes (commit 2e83047): |
|      | record, section 1, reports 841 tree      |          | figures beside the old ones, from the    | repair-census-bad, clock tree    | 562 tree and 3,457       |
|      | buffers and 5,934 hold buffers, mostly   |          | clock tree stage and a repair census of  | stage log                        | repair cells at the tree |
|      | on scan paths from QN to SI, while a     |          | the routed partition: 9,072 repair cells |                                  | stage, 1,761 repair      |
|      | clean build of release 1.0 prints 562    |          | in the frozen partition and 9,126 in     |                                  | cells on scan-only paths |
|      | tree cells and 3,457 repair cells.       |          | release 1.0, 1,761 of them on paths used |                                  |                          |
|      |                                          |          | only in scan shift.                      |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 5.1  | Release 1.1's top draw leaves two        | low      | None needed in the design or the draw.   | make review-survivors,           | passes (commit 883ae63): |
|      | survivors, top 21 (bit 10 of rows_left's |          | Top 21 is proved equal to the register   | review-survivors-bad             | both proved              |
|      | reset value inverted) and top 23 (the    |          | file at its ports from reset by the      |                                  | unobservable, each proof |
|      | reset of partition 0's start_pin         |          | equivalence tool. Top 23 is proved in    |                                  | fails on its bad input   |
|      | register held inactive), called          |          | two parts: a compute-side reset lasts    |                                  |                          |
|      | unobservable only from reading the RTL.  |          | two edges with start at 0 from the       |                                  |                          |
|      |                                          |          | second, and start_pin reaches nothing    |                                  |                          |
|      |                                          |          | while in reset. This holds in the        |                                  |                          |
|      |                                          |          | functional mode.                         |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 5.2  | In the release 1.1 run the lock check    | medium   | Every whole run is made on a clone with  | the clean-clone runs of make     | passes (commits 10e4761  |
|      | read not applicable at five              |          | the lock beside it, so the lock check    | signoff-1.1 and make signoff,    | and 5eeb482): the lock   |
|      | configurations, because the locked files |          | judges each configuration.               | each with                        | check passed at all six  |
|      | were not beside the clone.               |          |                                          | SIGNOFF_FLAGS=--release and the  | configurations of the    |
|      |                                          |          |                                          | lock beside the clone (run       | 943 ps grade and at both |
|      |                                          |          |                                          | record 833 ps Grade, section 3)  | of the 833 ps grade      |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 5.3  | The schedule of make signoff-1.1, two    | medium   | One clean-clone run of make signoff-1.1  | make signoff-1.1                 | passes (commit 10e4761): |
|      | tops at a time, has never run end to     |          | with the lock beside it.                 | SIGNOFF_FLAGS=--release on a     | every step exit 0 in     |
|      | end, and the 2.0 run has one top, so it  |          |                                          | clean clone of commit 10e4761,   | 13,383 s, six SIGNOFF    |
|      | cannot show it.                          |          |                                          | with the lock beside it (run     | PASS, three hand-off     |
|      |                                          |          |                                          | record 833 ps Grade, section     | sets                     |
|      |                                          |          |                                          | 3.1)                             |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 5.4  | The locked unit benches fix release      | high     | The grade keeps every unit latency, so   | make fast-unit-benches, make     | passes (commits 9d04a6b  |
|      | 1.1's unit latencies and clock, so a     |          | the unit benches of release 1.1 judge    | fast-unit-equivalence, make      | and 0cc4eec): 9 unit     |
|      | stage added for 833 ps fails a locked    |          | its units unchanged and no unit needs a  | fast-unit-equivalence-bad, make  | benches and 13 bench     |
|      | bench.                                   |          | bench of its own. The two units that it  | fast-grade-bench, make           | runs pass, the MAC array |
|      |                                          |          | changes, the MAC array and the           | fast-function-top                | is proved equal from     |
|      |                                          |          | requantization, are proved equal to      |                                  | reset and the            |
|      |                                          |          | release 1.1's at their ports. The locked |                                  | requantization once      |
|      |                                          |          | top-level bench judges the grade at the  |                                  | settled; the compute     |
|      |                                          |          | ports.                                   |                                  | bench is a listed miss,  |
|      |                                          |          |                                          |                                  | as for release 1.1       |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 5.5  | The locked 172 chains leave the spine    | high     | Flop budgets at 300 a chain: 11,700 a    | make fast-part-check-routed,     | passes (commit 61d62a9): |
|      | 457 flops, so a 512-bit gather stage in  |          | partition, 4,500 clk and 300 hclk flops  | fast-top-scan-sim-routed         | 39 x 279-280 flops,      |
|      | the spine needs a 17th chain.            |          | in the spine (Coppermine-EPN             |                                  | 10,904 partition and     |
|      |                                          |          | Specification, section 14.3). The grade  |                                  | 4,043 plus 131 spine     |
|      |                                          |          | adds no gather stage.                    |                                  | flops, 172 chains        |
|      |                                          |          |                                          |                                  | shifted                  |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
| 5.6  | The partition and top outline goals      | medium   | The top goal is 154,400 um2, and the     | sign-off goals of both levels,   | passes (commit 61d62a9): |
|      | disagree on growth in height: two        |          | partition grows in width first. The      | the top floorplan check          | 26,829 and 146,128 um2,  |
|      | partition height steps give a 154,330    |          | grade keeps release 1.1's outlines,      |                                  | ratio 1.5000             |
|      | um2 top against a 153,400 goal.          |          | which fit both goals.                    |                                  |                          |
+------+------------------------------------------+----------+------------------------------------------+----------------------------------+--------------------------+
