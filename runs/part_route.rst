==================================
Partition Clock Tree and Routing
==================================

1. Clock tree
=============

The clock tree of ``epn_part`` is built on the placed database with the
SDC read at both corners (SS for setup, FF for hold). The default tree used
the RVT BUFx10 family and the platform's clock wire estimate of 51 ohm/um,
and reached 446 to 474 ps of insertion at SS. With clock wires estimated on
M5 (19 ohm/um) and a tree of SLVT buffers under a 40 ps skew limit, the
insertion fell to 313 to 339 ps.

The tree builder keeps the SRAMs among the ordinary sinks here, so no
macro tree was formed and the clock pins were not rehung. The stage checks
the SRAM arrivals against the registers and stops if one falls outside
their range. After the tree the SDC is read again with the tree built, so
the port budgets count from the registers' mean arrival, and setup and hold
are repaired.

The results of ``make part-cts`` on the current netlist are listed below.

==========================================  =================
Figure                                      Value
==========================================  =================
Insertion at SS, nominal                    313.0 to 339.4 ps
Skew at SS, nominal                         26.4 ps
Register arrival at SS (mean of early/late) 305.0 to 331.8 ps
SRAM clock pins against the register mean  -8.2 to +2.6 ps
Setup at SS, WNS / TNS                      +2.6 / 0.0 ps
Hold at FF, WNS / TNS                       +6.5 / 0.0 ps
Clock buffers added                         841
Cells added by repair                       5,915
Design area (SRAMs included)                18,945 um2 (73%)
==========================================  =================

Nearly all repair cells are hold buffers (5,934 inserted, 1,930 endpoints).
Most sit on scan paths from one flop's QN to the next flop's SI, which
have no logic between them.

The insertion misses the 250 ps partition budget (Coppermine-EPN
Specification, section 9) by about 80 ps. The tree runs 8 levels down to
the 70 ICGx1 clock gates, the gate itself takes about 38 ps, and 3 more
levels follow behind it, while free branches are padded to match. Larger
buffer spacing and sink clusters made the tree deeper, not shorter.

2. Global route
===============

The first global route on the current floorplan overflowed, and the stage
stopped before detailed routing. The router's own diagnosis is shown below.

.. code-block:: text

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill,
   up to 221% near (98.0, 45.6) um. With 36334 tracks over 115% and 9203 gcell
   edges short of free tracks ...
   [WARNING GRT-1285] 964 nets must cross the edge of the area from (85.5, 41.6)
   to (98.6, 125.3) um, but at these settings the router counts 563 tracks across it

The area named is the 12 um latent channel. Both latent SRAMs face it with
their pins (267 nets each), while the SRAMs block M1 to M4 and M5 runs
across them only vertically. Every net must therefore leave through the
channel's south mouth, which has room for 563 tracks on M3 and M5. The
layer adjustment cannot help, because the nets outnumber the tracks.

Two floorplans were tried in a scratch folder, with the same netlist and
the stage scripts unchanged. Widening the latent channel to 22 um (MAC gap
from 20 to 10 um) moved the block to the CDF channel (1,326 nets against
1,008 tracks). Taking the MAC and lookup gaps down to 2 um gives 22 um to
the latent channel and 33.9 um to the CDF channel, and left 4 gcell edges
over capacity. The results of each trial are listed below.

=========================  ===========  ===========  ===========  ============
Floorplan                  Placed WNS   CTS WNS      Hold at FF   Overflowed
                           (ps)         (ps)         (ps)         edges
=========================  ===========  ===========  ===========  ============
Current (latent 12, CDF    +67.0        +2.6         +6.5         7,711
21.9 um)
Latent 22, MAC gap 10      +50.0        +27.1        +5.1         6,381
Latent 22, CDF 33.9, MAC   +60.0        +37.2        +6.8         4
and lookup gaps 2
=========================  ===========  ===========  ===========  ============

The last trial also gave a shorter tree (474 buffers, register arrivals
262 to 280 ps at SS). The cause was not examined.

3. Not done
===========

The floorplan is not changed in the flow, because the channel widths are
a floorplan decision and every later stage must be redone from it. No
detailed route, fill, final DEF or GDS of the partition exists yet, so
the sign-off timing run (slack, electrical, clocks) was not made. The
route stage and the GDS merge are written but untested past global route.
The GDS merge ran only on the clock-tree DEF (190 kit cells placed, both
SRAMs left as LEF abstracts, because the kit ships no SRAM layout). The
remaining 4 overflowed edges of the last trial lie at the southwest corner
of the latent channel, near (68.4, 41.0) um.
