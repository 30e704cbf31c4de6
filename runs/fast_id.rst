====================================
833 ps Grade ID Change in Metal
====================================

1. Change
=========

The ID register of the 833 ps grade (address 0x0000_0000, Coppermine-EPN
Interface Specification, section 3.2) reads 32 pairs of tie cells in the AHB slave,
``u_ahb.u_id_tie``. Each bit has a tie-high cell ``u_high`` and a tie-low
cell ``u_low``, and only the one that the RTL's value selects drives the
bit. Both cells of a pair are placed side by side and held dont_touch, so
that a later revision can change the value in metal alone.

This trial changes the value from 0x4550_4E01 to 0x4550_4E02, the next
revision number, on the routed top of the grade. Bits 0 and 1 change. The
change is laid into ``build/fast/top/final.odb`` by ``flow/top/id_metal.tcl``
and written under ``build/fast/id_metal``. It is not released (section 7).

The stage runs the steps below.

=============  ==============================================================
Step           Action
=============  ==============================================================
Value          the new value from ``ID_VALUE``, the old one read from the
               wiring of the tie cells, and the bits that differ
Rewiring       each changed bit's net leaves its tie cell for the other cell
               of the pair, and the cell that drove it takes the idle net
Reroute        wires of the changed nets destroyed inside an incremental
               global route, then ``detailed_route`` up to M7
Base layers    every cell compared with the start by name, master, place
               and orientation, fill and taps included; the stage fails on
               any difference and on any router violation
Views          database, DEF, netlist, and the GDS with the partition's own
               GDS merged into its four copies
=============  ==============================================================

The stage was run on the routed top that the grade's routing stage wrote
with 0 router violations, setup at SS +31.1 ps and hold at FF +9.6 ps on
extracted wires. Its DEF has the SHA-256 ``31f794bf...``, and a rebuild of
the routed top needs the stage run again.

2. Bits and nets
================

The stage reads the old value from the wiring of the tie cells, so that it
does not rely on the RTL. Each pair lies on one row, the idle cell against
the driving one. The table lists the two bits that change.

===  =====  =====  ===========  ==============  ==============  ==========
Bit  Old    New    Bit net      Driven before   Driven after    Pair (um)
===  =====  =====  ===========  ==============  ==============  ==========
0    1      0      ``_06503_``  ``u_high``      ``u_low``       (83.268,
                                                                176.310)
1    0      1      ``_06508_``  ``u_low``       ``u_high``      (82.998,
                                                                171.450)
===  =====  =====  ===========  ==============  ==============  ==========

The cell that drove a bit takes the net of its partner, which has no other
pin (``_12170_`` for bit 0, ``_12195_`` for bit 1), so that every tie cell
keeps one net and a later revision can change the bit back the same way.
The stage checks the value that the rewired cells give before it routes:

.. code-block:: text

   id_metal: ID 0x45504E01 to 0x45504E02, 2 bits change: 0, 1
   id_metal: bit  0 net _06503_ from u_ahb.u_id_tie.g_bit\[0\].u_high to u_ahb.u_id_tie.g_bit\[0\].u_low
   id_metal: bit  1 net _06508_ from u_ahb.u_id_tie.g_bit\[1\].u_low to u_ahb.u_id_tie.g_bit\[1\].u_high

3. Routing
==========

The wires of the two bit nets were destroyed and routed again. The idle
nets have a single pin and no wire. The router ended with no violation,
and no cell was added, removed, moved or changed:

.. code-block:: text

   id_metal: wires of 2 nets destroyed, 4 nets touched
   id_metal: 0 cells added, removed, moved or changed
   id_metal: 0 other nets with changed wires
   id_metal: 2 nets rerouted, 0 router violations, 0 antenna violations, 0 wiring faults
   id_metal: ID register now 0x45504E02

The new DEF differs from that of the routed top only in the lines of the
four touched nets. The two bit nets now run on M1 to M3 from the
other cell of their pair. The timing of the top does not move, because a
tie net is constant and unclocked. The table gives the stage's own timer
before and after the change.

==========================  ===================  ===================
Figure (stage timer)        Routed top           After the change
==========================  ===================  ===================
Setup at SS, WNS / TNS      +31.1 / 0.0 ps       +31.1 / 0.0 ps
Hold at FF, WNS             +9.6 ps              +9.6 ps
==========================  ===================  ===================

The start is timed on the routing stage's own SPEF and the result on a new
extraction, which is made after the views are written because it drops the
router's patches. The stage and the GDS, with the partition's GDS merged
into its four copies, took 2 min together.

4. Masks
========

``scripts/gds_layer_diff.py`` XORs the new GDS against that of the routed
top, layer by layer, with ``--base-must-match`` (497 s on 4 threads). Four
of the 45 layers change: M2, M3 and the vias V1 and V2. M1, every layer
above M3 and every base layer are unchanged.

.. code-block:: text

   gds_layer_diff: M2 drawing            20/0  metal  differs          0.033       7       0
   gds_layer_diff: V1 drawing            21/0  metal  differs          0.002       6       0
   gds_layer_diff: V2 drawing            25/0  metal  differs          0.002       7       0
   gds_layer_diff: M3 drawing            30/0  metal  differs          0.010       3       0
   gds_layer_diff: 4 of 45 layers changed: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0)
   gds_layer_diff: PASS every base layer matches

5. Frozen check
===============

``signoff/epn_top_fast_id.toml`` takes the limits of the grade's top and
keeps base layers, ports, pins, pin order, outline and clock tree against
the routed top's DEF. The frozen check alone passed (162 s):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 162 s
   SIGNOFF PARTIAL epn_top_fast_id (not signed off): 1 passed; not run: lock, design, ...

Its figures are 0 cells added, removed, resized and moved, and 2 nets
rerouted. On the same layout with the tie-low cell of bit 0 moved to
(1.08, 1.08) um the check failed, as it must:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
           fail base_layers: 2 changes: u_ahb.u_id_tie.g_bit[0].u_low (TIELOx1_ASAP7_75t_R gone from 83.43 176.31 MX), ...

6. Equivalence
==============

The RTL of the new value is a copy of ``rtl/fast/epn_ahb_slave.v`` with
``VALUE`` set to 32'h4550_4E02, under ``build/fast/id_metal/rtl``. The
sources are not changed. The results are listed below.

==================================  ==========================  ===================================
Proof                               Reference                   Result
==================================  ==========================  ===================================
Equivalence tool, routed netlist    RTL, old value              differs, at ``ahb_hrdata[0]`` in
                                                                frame 170 (exit 1, 35 s)
Equivalence tool, routed netlist    RTL, new value              no answer (exit 2) in every job
                                                                tried, see below
Equivalence tool, placed netlist    RTL, new value              equivalent (exit 0, 7 s)
with the same rewiring
Equivalence tool, placed netlist    RTL, old value              differs, at ``ahb_hrdata[0]``
with the same rewiring                                          (exit 1)
Sign-off equiv check, routed        synthesis of the RTL of     PASS, 6 of 6 items (40 s)
netlist                             the new value
Sign-off equiv check, routed        the grade's synthesis, old  FAIL, the next states of
netlist                             value                       ``u_ahb.ahb_hrdata[0]`` and ``[1]``
                                                                alone differ
Equivalence tool, synthesis of the  RTL, new value              equivalent (exit 0, 3 s)
new value
Equivalence tool, synthesis of the  RTL, old value              differs, at ``ahb_hrdata[0]``
new value                                                       (exit 1)
==================================  ==========================  ===================================

The proof of the routed netlist against the RTL of the new value, as
``make fast-id-metal-equivalence`` runs it (free registers, both clocks,
scan held off, the partition copies as black boxes), ended without an
answer after 7 min: no relation between the registers was found. The
routed top has 45 clock gates that the clock tree builder copied, which
the tool lists as registers without a partner, and 46 spare flip-flops.
Eight further jobs were tried on the same netlist, and each ended without
an answer: clock gates read as enables, copies of clock gates allowed, a
reset of ``hresetn`` and ``rst_n`` held low for 8 ticks (in two modes),
registers paired by name, registers alike after a few ticks, and the
synthesis stages of the old or of the new value as hints. Two more were
stopped by hand before they ended, one of them the routed top as the
routing stage wrote it against the RTL of the old value.

That job was run again to its end from commit f9290ed: the grade's routed
top, unchanged, against the grade's RTL in the job of ``make
fast-id-metal-equivalence``. It also ended without an answer (exit 2,
412 s), with the same diagnosis: no relation between the registers, the
45 copied clock gates and 46 spare flip-flops without a partner, and a scan
flip-flop that may hold the complement of its register. The tool takes
complements only with registers paired by name and plain controls; two
such jobs, with copied clock gates allowed, ended without an answer as
well (exit 2): under that pairing 540 points differed, beside registers that no name pairs. The tool therefore gives no
answer for the grade's routed top whether or not the ID changes, and the
open item is one of the tool's reach on this netlist, not of the change.

The placed netlist with the same rewiring was written by the stage from
the placed top, with the routing steps left out. There the same proof
passes in seconds without hints. With the synthesis stages of the old
value as hints it ended without an answer, so the proof of the top is
given none.

The sign-off command's equiv check compares the routed netlist with a new
synthesis of the top by ``tools/synth.tcl`` from the RTL of the new value,
register by register. It passed, and against the grade's own synthesis it
found exactly the two registers that read the changed bits:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   FAIL  equiv        5 of 6 items passed, 53 s
           fail registers: 2 of 4174 registers' next states differ from the synthesised netlist: u_ahb.ahb_hrdata[0], u_ahb.ahb_hrdata[1]

The synthesis of the new value is proved equal to the RTL of the new value
by the equivalence tool (``make fast-id-metal-synth-equivalence``), and
against the unchanged RTL the same proof finds the difference at
``ahb_hrdata[0]`` (``make fast-id-metal-synth-equivalence-bad``). The two
proofs in a row, the routed netlist equal to that synthesis by the
sign-off command and the synthesis equal to the RTL by the equivalence
tool, carry the proof from the changed layout to the RTL that holds the
new value.

7. Status
=========

The change is a trial and is not released. The grade's RTL still holds
0x4550_4E01, the layout lies under ``build/fast/id_metal`` alone and
nothing else reads it. Only the frozen and equiv checks of the sign-off
command were run on it, not its whole run. The direct proof of the routed
netlist against the RTL by the equivalence tool did not end with an answer
and stays open, so the routed netlist is proved equal to the RTL of the new
value in two steps, through the synthesis of that RTL (section 6). The stage's own check of the cells was seen to fail on a
placed database with one spare cell moved, with the router steps left out;
it was not tried on a routed one.
