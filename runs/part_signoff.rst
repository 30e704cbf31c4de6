==================
Partition Sign-off
==================

1. First run
============

The first whole run of ``signoff run signoff/epn_part.toml`` judged the
partition routed with the 214.152 um outline (change D of the routing
record), before its port buffers, the exact extraction in routed repair and
the setup margin. It took 31 minutes with four jobs and ended in FAIL. The
failing checks are listed below, with the lines of the report.

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   fail slew/func/SS: 138 pins over; worst u_lookup.u_symbol.row[13]$_DFF_P_/SE 0.4823 ns (at most 0.32)
                      fail port_buffers: 14 ports meet logic with no buffer or pad between: gin_valid, hyp_valid, reg_addr[4], ...
   FAIL  slack        fail setup/func/SS: -0.005305 ns (at least 0), hyp_data[35] to u_compute.hyp_data_pin[35]$_DFF_P_/D
   FAIL  gatesim      0 of 24 items passed: epn_lat_output.v:131 and epn_gather.v:44 assertions at 0.000 ns, from seed2, seed3
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for epn_part

The other 22 checks passed, among them equivalence, crossings, placement,
routing, DRC (58 of 286 windows drawn), LVS against the cells' pins, clocks,
constraints and static IR (0.32% with ideal supplies on the M5 pins). The
main figures were 53.9 mW, 72% utilization as the command counts it, 503,774
um of wire, +6.9 ps of hold at FF and -5.3 ps of setup at SS.

The causes and the changes made for the next run are listed below.

============  ===============================================  ==============================================
Check         Cause                                            Change
============  ===============================================  ==============================================
structure     test_mode has no user in the partition           listed under [[allow]] with its reason
electrical    the scan enable tree was priced roughly by the   routed repair extracts every net exactly, with
              selective extraction, and repair keeps the nets  20% slew margin, and repairs the nets of ports
              of ports under case analysis whole               under case analysis
electrical    14 input ports met logic directly                placement buffers every port
slack         sign-off read the input path 10 ps worse than    setup repaired 10 ps past zero on global and
              the stage's own extraction                       routed wires
gatesim       the spine's checks fired at the first edge,      the checks apply from the first reset on
              where the aligned reset starts high
mutants       five survivors in the partition's own draw       new bench runs, recorded with the mutants
record        no recorded figures yet                          a run with --record once the others pass
============  ===============================================  ==============================================

2. Second run
=============

The second run judged the partition with port buffers, exact extraction in
routed repair and the setup margin. Structure and slack passed (setup at SS
+39.5 ps), but electrical failed on 8 input ports without a buffer, which
repair had removed again, and on 161 scan enable pins over the slew limit
at SS (worst 0.63 ns on ``load_slew11869/A``). ``repair_design
-case_ports`` repairs only the net of the port itself, and the new port
buffer had moved the scan enable tree behind it, where repair leaves a
constant net with all its loads. The run was stopped before its last
checks, since its database was being rebuilt. Placement now keeps every
port buffer, buffers each ``scan_out`` port behind its chain, builds the
scan enable tree with the case analysis lifted and holds that tree's
buffers.

3. Third run
============

The third run judged the database that the flow now builds (setup +34.6
ps and hold +6.5 ps in the routing stage's own extraction). It took 33
minutes with four jobs. The result is listed below.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 32 pins over; worst u_compute.u_gather_buffer.u_hidden_gate_1.u_icg/SE 0.5 ns (at most 0.32)
           fail slew/func/TT: 12 pins over; worst u_compute.u_gather_buffer.u_hidden_gate_1.u_icg/SE 0.3445 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for epn_part
   SIGNOFF FAIL epn_part (not signed off): 26 passed; failed: electrical, record

The 26 checks that passed include slack, clocks, gatesim at every start
state, mutants (26 of 30 and 17 of 20), coverage, equivalence, crossings,
DRC on its drawn windows and LVS against the cells' pins. Its main figures
are listed below.

==================================  ==================
Figure                              Value
==================================  ==================
Setup at SS / TT / FF (func)        +39.5 / +141.3 / +183.8 ps
Hold at FF / TT / SS (func)         +6.2 / +10.8 / +13.2 ps
Clock latency and skew at SS        263.4 ps, 41.6 ps
Port register skew                  19.0 ps
Clock slew                          32.2 ps
Power (workload)                    54.0 mW, 43.9 mW of it SRAM estimates
Static IR drop, ideal supplies      2.2 mV (0.32%)
Placed cells, registers             40,501, 10,787
Cell area, utilization as counted   6,986 um2, 71.1%
Wire                                479,945 um, 530,090 vias
==================================  ==================

The 32 pins over the slew limit are scan enable pins. The worst net,
``net1441``, is driven by an INVx2 of the held tree over 216 um of wire
with 15 loads. The tree was built and held at placement, where its wires
were estimated, and the routing stage's own extraction found no pin over a
limit, because the case analysis makes the net constant and the stage's
checks skip it. The fix is to leave ``scan_en`` and ``test_mode`` free in
the flow's constraints, so that every repair sees those nets, and to let
sign-off's modes hold them by case analysis. That changes every stage of
both levels and was not run in this pass. The item stays open in the
pending list with its figure. The record check needs a run with
``--record``, which was made for the main figures after this run.

4. Fourth run
=============

The fourth run took the partition rebuilt from the floorplan with the test
ports free in the layout and the density cap at the north CDF pin edges
(run record Partition Routing, sections 6 and 7). No pin was over a limit
any more, so the electrical check failed only on its stale pending row, and
the record check on three figures that the earlier record lacked and a
wire length 4% above the recorded one.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 179 s
           fail pending/slew/*: nothing fails under the pending row epn_part:electrical:slew/*: remove the row
   FAIL  record       12 of 14 items passed, 0 s
           fail wire_length_um: 4.9922e+05, recorded as 4.7994e+05 (within 9.6e+03)

5. Fifth run
============

With the pending row removed, the whole run was repeated with ``--record``
on the same layout, and the partition is signed off.

.. code-block:: text

   SIGNOFF PASS epn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures are listed below, beside those of the third run.

==================================  ==================  ==================
Figure                              Third run           Fifth run
==================================  ==================  ==================
Setup at SS / TT / FF (func)        +39.5 / +141.3 /    +46.5 / +156.8 /
                                    +183.8 ps           +189.4 ps
Hold at FF / TT / SS (func)         +6.2 / +10.8 /      +5.3 / +15.5 /
                                    +13.2 ps            +27.8 ps
Pins over the slew limit at SS      32                  0
Clock latency and skew at SS        263.4 ps, 41.6 ps   270.1 ps, 25.8 ps
Port register skew                  19.0 ps             10.9 ps
Clock slew                          32.2 ps             31.1 ps
Power (workload)                    54.0 mW             54.3 mW
Static IR drop, ideal supplies      0.32%               0.26%
Placed cells, registers             40,501, 10,787      41,173, 10,787
Cell area, utilization as counted   6,986 um2, 71.1%    7,090 um2, 71.5%
Wire                                479,945 um          499,217 um
Mutants caught                      26 of 30, 17 of 20  26 of 30, 17 of 20
==================================  ==================  ==================
