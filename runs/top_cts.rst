==============
Top Clock Tree
==============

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

3. Open after the first tree
============================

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


4. Second tree
==============

4.1 Gated branches
------------------

The clock path to the latest register of the first tree showed the cause.
``u_hyp.u_broadcast_gate.u_icg`` (ICGx1) drove the root buffer of its
subtree with a 211 ps slew and 125 ps of delay, and the tree builder stacked
five levels behind it, three of them with a fanout of one, so its 256
registers came 67 ps after the partition registers even with no pad in
front of the gate. The eleven spine gates drive 128 or 256 registers each.

Each gate is now split before the tree into clones of at most 32 registers,
by halving its registers along the longer side of their spread, and every
clone is an ICGx3 at the centre of its group. The tree builder then gives
each clone a short leaf, and every branch (the free spine tree and each of
the 56 gates) is padded on its own to the mean of the partition registers.
All 57 branch means then lay within 496.8 to 516.6 ps at SS, against a
target of 503.8 ps.

4.2 Repair and placement
------------------------

The trials below followed, each from the placed top of its row with the
stage scripts of that time. Each fixed the cause that the one before showed.

======================================  ============  ========  ========  ===========
Change                                  Spine at SS   Setup     Hold at   Global
                                        (ps)          at SS     FF (ps)   route edges
                                                      (ps)                over
======================================  ============  ========  ========  ===========
First tree (section 2)                  513 to 778    -306.3    +4.4      not run
Gate pads, no clones                    501 to 792    -305.4    -2.0      not run
Clones as ICGx3                         510 to 750    -161.9    -53.6     not run
Clones, tree held in place              485 to 582    -244.9    +5.1      not run
Scan ports of u_part1 and u_part3 on    490 to 581    -54.7     +6.4      not run
the east edge
The same on the 214.152 um partition    478 to 562    -124.9    +4.8      6,558
No repair_design after the tree         477 to 562    +6.4      +6.1      404
Centre guide 90 um wide                 487 to 622    -0.7      +5.8      486
Guides removed after global placement   490 to 515    +3.3      +5.0      0
======================================  ============  ========  ========  ===========

The clones alone did not hold: repair_design after the tree resized 10,843
cells and added 10,327 buffers, and legalization moved the tree's buffers,
so the spine spread to 510 to 750 ps. The tree's cells are now held in
place and kept from resizing once it is balanced. The worst setup paths then
ran from the west-edge scan ports to the chains of ``u_part1``, and from
``u_part3`` to its scan outputs on the west edge, with about 800 ps of
buffered wire. Those chains' ports now sit on the east edge beside their
partitions (Coppermine-EPN Interface Specification, section 1).

On the wider partition the first global route overflowed 6,558 gcell edges,
up to 415% at (232.6, 210.9) um, in the channel between ``u_part0`` and
``u_part1`` north of the spine band. That channel held 5,533 cells, nearly
all repair buffers (1,824 ``rebuffer`` and 869 ``load_slew``), and the
picture showed the middle of the spine band empty. repair_design after the
tree, which added 8,248 buffers for long wires on the placement estimate,
was dropped, since slew and length were repaired at placement and the tree
changes neither. A wider centre guide did not help. The cause was the
guides themselves: the legalizer takes every region as a fence, so no
repair buffer could enter the band, which the guides cover. They are now
removed once global placement has spread the cells. With that, the spine
registers lie within 24.7 ps of each other and within 1 ps of the partition
registers' mean, and global routing had no overflow.

On global routes the routing stage's repair_design then added 15,759
buffers, most to sharpen the edges of nets into or over the partitions
(8,876 such nets), which overflowed 88 edges of the same channel. Slew is
now left to the repair on routed wires, and the repaired global route has
no overflow.

The figures of the tree that the flow now builds (``make top-cts``) are
listed below.

==============================================  ==================
Figure                                          Value
==============================================  ==================
clk pin to root input at SS                     197.3 ps
Partition registers, pin plus view mid-point    503.6 to 504.0 ps
Spine registers at SS                           489.9 to 514.6 ps
Spine mean against the partition registers      -1.0 ps
hclk registers at SS                            232.0 to 235.4 ps
Setup at SS / hold at FF                        +3.3 / +5.0 ps
Clock gates after splitting                     56 (11 before)
Cells added by trunk and trees                  259
==============================================  ==================

The insertion and skew across both levels are judged by the flat clock
check on the routed layouts, recorded with the top's routing.
