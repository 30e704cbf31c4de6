============
Top Sign-off
============

1. First run
============

The first whole run of ``signoff run signoff/epn_top.toml`` judged the top
routed before the spine was padded and before its crossings were listed.
It was stopped after 15 minutes, once the tree and abstract changes below
were under way. Its failures up to then are listed below.

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 169 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 232 pins over; worst u_part1/test_mode 0.9976 ns (at most 0.32)
   ERROR power, ir    macro.report: there is no file build/signoff/epn_part/report.json
   FAIL  lvs          fail shorts: 5 shorts: VDD to VSS to _00066_ to _00067_, ...
   FAIL  gatesim      0 of 24 items passed: epn_sequencer.v:315 reservations_in_range at 0.000 ns
   FAIL  routing      fail rules/Corner_Spacing/M3: 4 ... _04579_ and inst:u_part0 at 212.355 166.356 um

The crossings are now listed with their reasons, the partition's
assertions wait for the first reset, and power and IR need the partition's
own run first, which ``make signoff`` orders.

2. Second run
=============

The second run judged the flow's top (spine padded 23.5 ps, shape-drawn
partition abstract) with the partition's third run in place. It took 47
minutes with four jobs, 45 of them in DRC. The result is listed below.

.. code-block:: text

   FAIL  lvs          fail shorts: 4 shorts: VDD to VSS to _00066_ to _00067_, net1087 to net2598 to net2636, ...
   FAIL  electrical   fail slew/func/SS: 427 pins over; worst u_part1/test_mode 0.8541 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 2.8277 % (at most 2), 19.8 mV at u_part0 (114.81, 229.5)
                      fail drop/VSS: 4.3494 % (at most 2), 30.4 mV at u_part3 (339.294, 72.904)
   FAIL  routing      16,598 rule violations, 14,241 of them shorts on M2 to M5 against the partitions
   FAIL  drc          17 of 20 rules, 12,760 of 'M4 may not bend' at (235.31, 168.34) and near
   FAIL  levels       build/signoff/epn_part/report.json says FAIL
   OPEN  goals        bench_nonanchor_cycles 800, bench_anchor_cycles 512 (listed)
   ERROR record       runs/signoff.csv has no row for epn_top
   SIGNOFF FAIL epn_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, electrical, levels, record

The 22 checks that passed include slack (+53.5 ps setup at SS and +5.2 ps
hold at FF, timed by the partition's views), clocks (skew of its own
registers 32.2 ps, port registers 19.6 ps), crossings, equivalence,
gate-level simulation at every start state, mutants (29 of 30 and 20 of
20), coverage (100% of lines, 99.6% of branches), power (223 mW on the
workload) and the grid. The main figures are recorded in runs/signoff.csv
by a run with ``--record`` of the size, slack, power and bench checks.

The routing, DRC and LVS failures have one cause: the top's wires and the
grid's vias use gaps in the partition abstract's M1 to M5 obstructions, as
the routing record describes. The electrical failures are the constant
``test_mode`` net to the four partitions, which no repair sees, and signal
pins that routed repair left up to about 30% over. Static IR from the 173
planned bump points reaches 2.83% on VDD and 4.35% on VSS, worst inside
``u_part0`` and ``u_part3``, against the top's 2.0% share; the M6 and M7
straps that reach the partitions' M5 straps were not sized for this, and
this run is the first with the bumps as sources. Each item stands in the
open items with its figure.

3. Third run
============

The third whole run took the top rebuilt on the blocked partition abstract
and the 45.36 um spine band (run record Top Routing, section 4), with the
routing stage's setup margin at 30 ps, the signed-off partition and the
bump list extended to the taller die (a row of VDD bumps at y = 310.54 um).
The stale pending rows of routing, LVS, DRC, electrical and levels were
removed before it. Only the static IR drop and the two throughput goals
stay open.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 584 s
           fail drop/VDD: 4.1984 % (at most 2), 29.4 mV at u_part0 (114.81, 241.92)
           fail drop/VSS: 4.2903 % (at most 2), 30 mV at u_part3 (339.294, 70.204)
   PASS  drc          3 of 3 items passed, 870 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN epn_top (not signed off): 27 passed; open: ir, goals

The main figures of the second and third runs are listed below.

==================================  ====================  ====================
Figure                              Second run            Third run
==================================  ====================  ====================
Setup at SS / hold (worst corner)   +53.5 / +5.2 ps       +39.4 / +3.9 ps
Router violations, shorts           16,598, 14,241        0, 0
DRC rules failing                   17 of 20              0
LVS shorts                          4                     0
Pins over the slew limit at SS      427                   0
Clock latency, skew, port skew      not listed            484.6, 35.4, 16.8 ps
Power (workload, TT)                223 mW                224.8 mW
Static IR drop, VDD / VSS           2.83% / 4.35%         4.20% / 4.29%
Wire                                845,938 um            1,146,320 um
Mutants caught                      29 of 30, 20 of 20    29 of 30, 20 of 20
Coverage, lines and branches        100%, 99.6%           100%, 99.6%
==================================  ====================  ====================

Both worst drops lie at local x about 107 um in the partition master. This
was read then as the latent buffer's ``macro[1]``; the fourth run's study
(section 4) found that these points are where the sign-off solver joins each
partition copy's current to the grid, on the copy's centre line, and not an
SRAM. An SRAM draws its current through its M4 bars, which only three or
four M5 straps of each rail cross, and the bumps fed the grid at one point
each. A grid study on
the previous routed top with its own resistance solver put about 8 mV of a
15 mV drop in the partitions' M5 and most of the rest in M6 to M9 near the
feed points. On that layout a dense M8 and M9 mesh with M9 landings at the
bumps gave 2.12% on VSS and passed VDD in the sign-off command's ir check,
which still misses the limit, so neither change is in the flow. The item
stays open: the next step is denser M5 straps over the SRAMs in the
partition, together with the landings. Why the VDD drop rose from 2.83% was
not analysed. In the second run the top's M3 straps and their vias reached
into gaps of the partitions (8 shorts), which the blocked abstract no longer
allows.


4. Fourth run
=============

The fourth whole run took the top rebuilt with the M8 and M9 mesh, the 16 um
bump landings as supply pins and M6 straps at 2.7 um over the partitions
(run record Top Routing, section 5), on the unchanged signed-off partition.
The configuration no longer lists one source point a bump: the drop is fed
over the landing pins. The pending row of the drop was removed before the
run. A run on the first rebuild, whose M6 over the partitions had only moved,
read 2.03% on VSS and was stopped after that result.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 288 s
   PASS  ir           2 of 2 items passed, 676 s
           note: static, with ideal supplies: VDD over its 2288 pin shapes on M9;
                 VSS over its 2432 pin shapes on M9
   PASS  routing      6 of 6 items passed, 683 s
   PASS  drc          3 of 3 items passed, 920 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN epn_top (not signed off): 28 passed; open: goals

==================================  ====================  ====================
Figure                              Third run             Fourth run
==================================  ====================  ====================
Setup at SS / hold (worst corner)   +39.4 / +3.9 ps       +36.0 / +6.3 ps
Router violations, DRC rules        0, 0                  0, 0
Clock latency, skew, port skew      484.6, 35.4, 16.8 ps  497.1, 38.6, 22.2 ps
Power (workload, TT)                224.8 mW              224.8 mW
Static IR drop, VDD / VSS           4.20% / 4.29%         1.19% / 1.49%
Worst top cell drop, VDD / VSS      16.4 mV / not read    3.3 mV / 2.6 mV
Wire                                1,146,320 um          1,148,653 um
Mutants caught                      29 of 30, 20 of 20    29 of 30, 20 of 20
Coverage, lines and branches        100%, 99.6%           100%, 99.6%
==================================  ====================  ====================

The worst drops, 8.3 mV on VDD and 10.5 mV on VSS, are again the joints of
the south copies ``u_part2`` and ``u_part3`` at their centre lines, read from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. The worst cell of the
top's own is the clock trunk buffer ``clock_trunk_224248`` at the south
margin. The drop inside a partition (0.26% in its own run) comes on top of
these figures, within the 3% of both levels. Only the goals stay open.

5. Clean rebuild and fifth run
==============================

A clean clone of adaaf49 ran ``make signoff``. The partition rebuilt to the
same figures (its sign-off run passed, with all 17 recorded figures equal),
but the top stopped at its clock tree: ``No rule to make target
'build/part_views/epn_part_SS.lib'``. The stamp of a view led make through
the implicit stamp rule to the view's pattern rule, whose own stamps it
then refused to search again; in the working build those stamps already
existed. Static pattern rules for the views (21d7e07) end the chain, and
``make -n`` of the top's clock tree, with the views and the partition's
stamps removed, fails on the old Makefile and plans the three views on the
new one.

``make signoff-top signoff-checks`` in the same clone then rebuilt the top
to the same figures (+36.1 ps setup, +6.0 ps hold extracted, 1,149,327 um
of wire), but its sign-off run failed ``levels`` (no partition run had
judged that GDS) and ``record`` (power 7.46 mW against 224.79 mW, the
partition's own power no longer counted). The test of the Makefile fix had
removed two of the partition's stamp files, so make wrote the partition GDS
again from the same DEF, and the GDS writer put new time stamps in it. The
GDS is now written without time stamps (f4d70f5); two writes of the
partition and of the top from the same DEF gave byte-identical files.

The partition and top GDS of the working build were written again that
way, and both whole sign-off runs were repeated with ``--record`` on
f4d70f5:

.. code-block:: text

   SIGNOFF PASS epn_part: 27 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults, record
   SIGNOFF OPEN epn_top (not signed off): 28 passed; open: goals; not
                applicable: frozen, antenna, rebuilt, faults, record

Every recorded figure of both levels came out equal to the fourth run's,
and ``runs/signoff.csv`` did not change. The project's own checks
(``make signoff-checks``) gave the same figures again: flat setup +27.8 ps,
hold +5.2 ps in both modes, insertion 521.7 ps and skew 39.4 ps nominal
(77.4 ps derated) at SS, the scan shift through all 172 chains.

6. The 3:2 top and the release runs
===================================

The top was laid out again on its 3:2 outline (run record Top Routing,
section 7). The whole sign-off runs of its routed runs 4, 6 and 7 found
the faults below, each mended at its cause in the next run.

========  =====================================================  ============================================
Top run   Sign-off result                                        Fix
========  =====================================================  ============================================
4         crossings: the ``rst_n`` crossing into the aligning    ``rst_n`` asynchronous in the functional
          registers matched nothing; electrical: six             mode; port buffers restored after repair
          ``ahb_haddr`` ports met logic with no buffer
6         crossings and electrical pass; the flat clock check    strings of single clock buffers cut behind
          read 112.4 ps of derated skew at SS                    the gates before padding
7         every check passes                                     released
========  =====================================================  ============================================

Run 7's whole run with ``--record`` passed every check but ``goals``, which
failed only on the two pending rows of the throughput goals that the run
started with. The locked goals for 8 lanes are met (800 and 512 cycles),
and the rows are removed.

.. code-block:: text

   FAIL  goals        4 of 6 items passed, 0 s
           fail pending/bench_nonanchor_cycles: nothing fails under the pending row epn_top:goals:bench_nonanchor_cycles: remove the row
   figures: ... die_area_um2=1.4613e+05 ... wire_length_um=8.3715e+05 power_mw=224.74 ... setup_slack_ns=0.029708 hold_slack_ns=0.008249

The figures of the earlier top and of run 7 are listed below, with the
project's checks on the sign-off parasitics (``make signoff-checks``).

==============================  ========================  ========================
Figure                          Earlier top (453.912 um)  Run 7 (468.180 um)
==============================  ========================  ========================
Setup at SS, top                +36.0 ps                  +29.7 ps
Hold at FF, top                 +6.3 ps                   +8.2 ps
Setup and hold, flat            +27.8 ps, +5.2 ps         +20.3 ps, +5.2 ps
Insertion at SS, derated        547.8 ps                  551.1 ps
Skew at SS, nominal / derated   39.4 / 77.4 ps            40.0 / 78.4 ps
Static drop VDD / VSS           1.19% / 1.49%             1.22% / 1.51%
Power at TT                     224.8 mW                  224.7 mW
Signal and clock wire           1,148,653 um              837,145 um
SLVT share of cells, flat       not counted by cells      8.15%
==============================  ========================  ========================

The ECO's sign-off runs are in the run record Partition Rounding ECO,
sections 7 and 8.

7. Clean-clone runs under the release bars
==========================================

A first ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit 03ec6f4, whose ``runs/signoff.csv`` was brought up to commit 6cd5854
before the top's run; that commit changes no input of the flow. Its
frozen steps passed:

.. code-block:: text

   SIGNOFF PASS epn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-part took 2841 s
   SIGNOFF PASS epn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff-top took 3628 s
   signoff: signoff-checks took 159 s

The run was stopped during the ECO partition's sign-off. Its ECO steps,
taken up again in the same clone, gave SIGNOFF PASS ``epn_part_eco`` (30
passed) and then stopped at the ECO top's sign-off:

.. code-block:: text

   eco: FAIL no build/eco/design_top.json

Only the working build had written that design description. Commit
dca7b6f makes it a prerequisite of ``eco-signoff-top``; with it the same
clone's remaining steps passed (SIGNOFF PASS ``epn_top_eco``, 31 passed, and
every ECO check and the hand-off checks).

The release run is a second ``make signoff SIGNOFF_FLAGS=--release``, on a
new clean clone made at commit 0dbb0ef with an empty build folder. Commit
dca7b6f, which changes the Makefile's line above alone, was pulled into it
while the frozen top's sign-off ran, before any ECO step began. The run
ended with exit status 0 after 12,290 s:

.. code-block:: text

   SIGNOFF PASS epn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-part took 2572 s
   SIGNOFF PASS epn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: signoff-top took 3543 s
   signoff: signoff-checks took 148 s
   SIGNOFF PASS epn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: eco-signoff took 2290 s
   SIGNOFF PASS epn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: eco-signoff-top took 3360 s
   signoff: eco-signoff-checks took 142 s
   handoff_check: build/handoff/frozen holds 32 of 32 views, 0 faults
   handoff_check: build/handoff/eco holds 32 of 32 views, 0 faults
   signoff: handoff took 227 s

The release run's report of ``epn_top_eco``, check by check (times left
out):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed

Every project check passed, and each bad-input case of those checks
failed as it must. The figures:

==============================  ========================  ========================
Figure                          Frozen                    ECO'd
==============================  ========================  ========================
Setup and hold, flat, func      +20.3 ps, +5.2 ps         +21.6 ps, +5.2 ps
Setup and hold, flat, shift     +2,274.4 ps, +5.2 ps      +2,274.4 ps, +5.2 ps
Insertion and skew at SS,       551.1 ps, 78.4 ps         551.2 ps, 78.5 ps
derated
Drop sum VDD / VSS              1.483% / 1.762%           1.483% / 1.762%
SLVT share of cells, flat       8.15%                     8.29%
Scan shift                      39 and 172 chains         39 and 172 chains
All-gather                      2 cycles                  2 cycles
Slot to symbol                  6 cycles (bench figure)   6 cycles
ECO count, equivalence          --                        718 instances (1.74%),
                                                          equivalent
==============================  ========================  ========================

The partition and top DEFs and GDS of both sets equal the working build's
byte for byte, so the figures above and in the README are those of this
run.
