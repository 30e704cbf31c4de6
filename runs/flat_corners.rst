==================================
Flat Timing at Both Corners
==================================

1. Run
======

The flat check (``make flat-timing``) timed setup at SS and hold at FF
only, so hold at SS and setup at FF across both levels had never been
measured for any design. From commit 9b343b2 each of its sessions times
setup and hold at its corner, in both modes, and fails on a negative slack
of either (Coppermine-EPN Specification, section 13.3).

The check was run on the routed layouts of the four designs that ``make
signoff`` and ``make signoff-1.1`` sign off: the frozen design, releases
1.0 and 1.1 at 943 ps, and release 2.0 at 833 ps. The layouts were built
from the sources at commit 11d4c14 on a machine with an empty build folder,
with ``make part-gds top-gds top-tree-views`` and the ECO layout targets of
``make signoff-1.1`` (943 ps, 1,360 s) and the same under ``GRADE=fast``
(530 s). The sign-off command then extracted each level and timed it with
``--only parasitics,slack`` into the folders of the whole runs, about 300 s
a level. Its per-level figures equal those of the release runs in
``runs/signoff.csv``, setup and hold at every level of all four designs,
so the layouts are the released ones. ``make flat-timing`` then read the
sign-off command's routed netlists and SPEF files, with the same inputs as
the sign-off targets give it, about 15 s a session.

2. Results
==========

Every slack is positive, so no layout was changed. The table gives the
function-mode figures in ps, per level from the sign-off command and flat
from the project's check.

==========================  ===========  ===========  ===========  ===========
Design                      Setup SS     Hold SS      Setup FF     Hold FF
==========================  ===========  ===========  ===========  ===========
Frozen, partition           +46.5        +27.8        +195.1       +5.3
Frozen, top                 +29.7        +40.4        +244.3       +8.2
Frozen, flat                +20.3        +27.8        +235.6       +5.2
Release 1.0, partition      +40.0        +27.8        +195.1       +5.3
Release 1.0, top            +29.7        +40.4        +244.3       +8.2
Release 1.0, flat           +21.6        +27.8        +234.9       +5.2
Release 1.1, partition      +40.0        +27.8        +196.1       +5.3
Release 1.1, top            +29.7        +40.4        +244.3       +8.2
Release 1.1, flat           +21.0        +27.8        +235.2       +5.2
Release 2.0, partition      +10.9        +20.4        +143.8       +6.1
Release 2.0, top            +43.2        +38.7        +205.3       +5.8
Release 2.0, flat           +23.7        +20.5        +190.4       +5.7
==========================  ===========  ===========  ===========  ===========

In shift mode hold at SS is the same as in function mode at every level
and flat (+27.8 ps at 943 ps, +20.5 ps flat at 833 ps), and setup at FF is
over 2.5 ns flat. The flat lines of the 833 ps grade are below.

.. code-block:: text

   flat_timing: func setup at SS: WNS 23.7 ps, TNS 0.0 ps
   flat_timing: func hold at SS: WNS 20.5 ps, TNS 0.0 ps
   flat_timing: func hold at SS across the partition boundary: worst slack 136.0 ps
   flat_timing: func setup at FF: WNS 190.4 ps, TNS 0.0 ps
   flat_timing: func hold at FF: WNS 5.7 ps, TNS 0.0 ps
   flat_timing: shift setup at SS: WNS 2180.1 ps, TNS 0.0 ps
   flat_timing: shift hold at SS: WNS 20.5 ps, TNS 0.0 ps
   flat_timing: shift setup at FF: WNS 2528.8 ps, TNS 0.0 ps
   flat_timing: shift hold at FF: WNS 5.7 ps, TNS 0.0 ps

The worst flat hold path at SS lies inside a partition copy in every
design, a scan path, and is the path of the partition's own sign-off run
with the same slack within 0.1 ps: ``u_lookup.u_latent.g_byte[7].byte_data[5]``
to ``g_byte[4].byte_data[5]/SI`` at 943 ps, and ``u_reg_target.reg_rdata[29]``
to ``u_hyp_buffer.beat_bank[3].data[80]/SI`` at 833 ps. Across the partition
boundary hold at SS has at least 122.6 ps at 943 ps (``gout_data`` into the
gather registers) and 136.0 ps at 833 ps.

3. Bad input
============

``make flat-timing-bad`` gained a third input. On both levels' clock-tree
databases of the 833 ps grade, with estimated wires, the first top register
fed from a register through at most one inverter
(``u_ahb.u_ack_sync.stage2``) takes its clock through six HB4 delay cells.
The check fails on it, and on the two earlier bad inputs as before:

.. code-block:: text

   flat_timing: FAIL missing input: partition netlist build/fast/k/flat_bad/missing.v
   flat_timing: FAIL 3 unconstrained endpoints in func mode
   flat_timing: FAIL func hold at SS misses by 443.4 ps

4. Release run of the 833 ps grade
==================================

``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of
commit e4e77c2 with the locked limits beside it, from 12:30 to 14:43
(7,978 s), and ended with exit 0. It built both levels from the sources to
GDS (501 s), ran the sign-off command on the partition (3,062 s) and the top
(3,837 s), the project's checks on the routed layouts (439 s) and the
hand-off. Its flat lines are those of section 2, inside the release flow:

.. code-block:: text

   SIGNOFF PASS epn_part_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS epn_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: func hold at SS: WNS 20.5 ps, TNS 0.0 ps
   flat_timing: func setup at FF: WNS 190.4 ps, TNS 0.0 ps
   flat_timing: shift hold at SS: WNS 20.5 ps, TNS 0.0 ps
   handoff_check: build/handoff/fast holds 32 of 32 views, 0 faults

Every other figure equals that of release 2.0's release run. The run's
memory was not sampled.

5. Not run
==========

``make signoff-1.1`` was not repeated, because no layout changed; its three
designs were timed flat as section 1 describes. The bad input was run on
the 833 ps grade only.
