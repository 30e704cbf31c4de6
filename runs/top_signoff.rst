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
