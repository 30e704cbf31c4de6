===================================
Partition Placement Net Weighting
===================================

1. Cause
========

After an RTL update of the compute side (10,754 flops), the placed partition
missed the -47 ps target with the default timing-driven settings. All ten
worst endpoints were ``product_sum`` bits of the MAC array:

.. code-block:: text

   u_compute.u_mac_array.g_row[2].product_sum[15]$_DFF_P_/D  875.12  971.01  -95.89 (VIOLATED)
   u_compute.u_mac_array.g_row[0].product_sum[15]$_DFF_P_/D  872.71  961.42  -88.71 (VIOLATED)
   u_compute.u_mac_array.g_row[5].product_sum[15]$_DFF_P_/D  883.08  970.40  -87.33 (VIOLATED)

The path starts at ``u_compute.u_mac_array.entry_act[8]``, which is
broadcast to the partial products of all eight rows, and runs through 22
cells, seven of them a ripple of full adders. Repair left it as it was, and a
second round of repair changed nothing. The same netlist placed with two
other seeds met the target by 25 to 42 ps, so the placement of the broadcast
operands decided the result.

2. Fix
======

Global placement now weights late nets more strongly
(``-timing_driven_net_weight_max 10``) and over a fifth of the endpoints
(``-timing_driven_nets_percentage 20``). The worst slack after repair for
each setting and seed is listed below, all on the same netlist.

=============================  ====  ===========  =========  ========
Setting                        Seed  WNS (ps)     TNS (ps)   Overflow
=============================  ====  ===========  =========  ========
Density 0.60                   1     -95.9        -3,074     0.0987
Density 0.60                   2     +42.2        0          0.0999
Density 0.60                   3     +25.1        0          0.0992
Density 0.70                   1     +48.1        0          0.0997
Density 0.70                   2     +44.2        0          0.0997
Density 0.70                   3     +29.5        0          0.0987
Density 0.50                   1     +40.4        0          0.0991
Density 0.60, stronger weight  1     +43.9        0          0.0999
Density 0.60, stronger weight  2     +65.1        0          0.0991
Density 0.60, stronger weight  3     +50.8        0          0.0996
=============================  ====  ===========  =========  ========

With the stronger weight the worst of three seeds is +43.9 ps, against -95.9
ps before. On the next two RTL updates the flow placed at +48.4 ps (10,777
flops) and +49.1 ps (10,807 flops, 39 chains, 50.6% utilization, 4.2% SLVT
cells).

3. Not checked
==============

The slacks are at placement with ideal clocks and estimated wires. The MAC
path keeps only some 45 ps of margin at the 943 ps clock, so the RTL authors
may want to copy the ``entry_act`` register per row or cut the product and
sum into two stages before the clock tree and routing take their share.
