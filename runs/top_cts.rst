=====================
Top Clock Tree, First
=====================

1. Tree
=======

The clock of ``epn_top`` enters at the southwest corner pin. A trunk of
365 um runs east along the south margin and north up the channel between
``u_part2`` and ``u_part3`` to a BUFx24 root at the die centre, with five
BUFx24 repeaters 60.8 um apart. The trunk nets carry a rule of double width
and spacing on M6 and M7. Beside the root, four BUFx16f branch buffers
drive the partition clock pins at the inner corners (21.6 um each), a fifth
drives the spine tree and a sixth drives the eleven spine clock gates. The
spine, gate and hclk nets are then built by the tree builder with only
those nets listed, so the trunk is left as placed. Buffers in front of the
spine and gate trees delay them to the mean register arrival of the
partitions, taken from the partition views written behind its own tree.

2. Results
==========

The stage ran once on the placed top with the partition views of its clock
tree database. The figures below are from its own timing at SS and FF.

=============================================  ===========  ===============
Figure                                         Placed       Tree, repaired
=============================================  ===========  ===============
Setup at SS, WNS / TNS (ps)                    +51.0 / 0    -306.3 / -52,062
Hold at FF, WNS / TNS (ps)                     not timed    +4.4 / 0
clk pin to partition clk pins at SS (ps)       ideal        264.7 to 291.0
Spine registers at SS (ps)                     ideal        512.9 to 778.4
Spine skew at SS (ps)                          ideal        265.5
hclk registers at SS (ps)                      ideal        207.2 to 216.7
Cells added by trunk and trees / by repair                  219 / 11,624
=============================================  ===========  ===============

Before repair the spine mean was 461 ps against 494 ps for the partition
registers, and two pad buffers on each of the spine and gate branches
brought it to 499 ps. The spine tree alone had 61.6 ps of skew with a
141 ps slew at its worst register, and the trees behind the clock gates
ranged from 72 to 250 ps, which the builder does not balance against each
other.

The flat clock check on the partition's clock-tree netlist and this
database, with wires estimated from placement, reports the lines below.

.. code-block:: text

   Common trunk ends at clock_root16872/Y: nominal 250.168 ps
   spine    4043   542.7   612.4   791.6   248.9
   u_part0 10827   569.7   577.8   588.3    18.6
   u_part2 10827   606.2   614.2   624.8    18.6
   clock_skew: FAIL SS: derated insertion 831.2 ps over 595 ps, nominal skew 248.9 ps over 100 ps

The flat timing run on the same inputs, with negative slack allowed, stops
in all four sessions before it reports slack, as shown below. The eight
endpoints are AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans``),
which were not looked into.

.. code-block:: text

   flat_timing: FAIL 8 unconstrained endpoints in func mode
   flat_timing: FAIL 8 unconstrained endpoints in shift mode

3. Open
=======

This first tree fails. Setup misses by 306 ps at SS, the spine skew is
265 ps against a 25 ps share, and the flat check fails insertion and skew
at every corner. The worst setup paths start at registers behind the
latent clock gates and end at the latent output registers in the east
margin and at the scan inputs of ``u_part1``. The latest register is
``u_hyp.part_hyp_data[31]`` at 778 ps, whose clock reaches into the west
margin. The southern partitions' pins arrive about 25 ps after the northern
ones once repair and legalization have run, although the branches were
placed equal.

Three changes are expected to matter most: clocking the gated branches by
their own measured arrivals rather than one shared pad count, keeping the
margin registers on short leaves near their guides, and fixing the branch
and pad buffers before repair. The flat check prices clock wires at the
platform's 51 ohm/um, which gives the trunk 250 ps where this stage
estimates it on M5 (about 230 ps), so the insertion limit will need the
trunk's routed layers in that estimate.

The stage was run directly in the layout tool, not through ``make
top-cts``, and stopped at its own setup check, so the end-of-run checks did
not run and no database passes them yet.
