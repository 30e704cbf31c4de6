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
