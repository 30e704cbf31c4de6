=========================
833 ps Grade
=========================

1. Release 1.1 at 833 ps
========================

Release 1.1 meets 943 ps with a flat setup slack of +21.0 ps at SS. This
section times the same layouts at the 833 ps period of the fast grade and
sorts every failing endpoint into a path family, so that each family can be
fixed at its cause.

1.1 Measurement
---------------

Every run times setup at SS in function mode, with 5% OCV, the 10% SRAM
derate and 28 ps of setup uncertainty. ``constraints/fast.sdc`` is read
before the level's own SDC, which sets the period to 833 ps and the clk
port budgets to 374, 332 and 291 ps (hyp, lat and rans). The timer runs on
4 threads, one run at a time, and ``scripts/path_families.tcl`` takes the
worst path of every timed endpoint and gives it to the first family whose
rule matches (section 1.3).

The runs and their inputs are listed below. All databases come from a clean
build of release 1.1, and the results are under ``build/measure/``.

==============  ==========================================  =============================  =============
Run             Netlist                                     Parasitics                     Clocks
==============  ==========================================  =============================  =============
Partition,      ``part/2_place.v``                          estimated from                 ideal
placed                                                      ``part/2_place.odb``
Partition,      ``eco2/signoff_part/layout/final.v``        ``eco2/signoff_part/``         propagated
routed                                                      ``parasitics/SS.spef``
Flat, placed    ``part/2_place.v``, ``top/2_place.v``       estimated from both            ideal
                                                            placed databases
Flat, routed    both ``eco2/signoff_*/layout/final.v``      both sign-off SPEF files       propagated
==============  ==========================================  =============================  =============

The placed measurement is on the frozen design's placed netlist. Release
1.1 differs from it only in the requantization and mean-rounding cones,
which the two ECOs changed on the routed database. The placed databases
have no clock tree, so their clocks are ideal and their figures carry no
skew.

1.2 Summary
-----------

The totals of each run are given below. Hold at FF on the routed flat
design was timed with ``scripts/flat_timing.tcl`` under the same
constraints.

==============  =========  =========  ========  =========  ===========
Run             Endpoints  Failing    WNS (ps)  TNS (ps)   Hold at FF
                timed      endpoints                       (ps)
==============  =========  =========  ========  =========  ===========
Partition,      23,624     131        -47.0     -2,653.0
placed
Partition,      23,624     276        -70.1     -7,374.4
routed
Flat, placed    101,987    611        -71.9     -14,121.9
Flat, routed    102,032    1,334      -71.5     -33,858.2  +5.2
==============  =========  =========  ========  =========  ===========

Hold is unchanged from 943 ps (+5.2 ps, TNS 0), because only the
uncertainty could move it and the grade keeps 8 ps.

1.3 Families
------------

A path belongs to the first family in the order below whose rule it meets.
The named cones come before the port families, so a latent-fill or gather
path that crosses a partition pin is counted in its own family.

============================  ====================================================================
Family                        Rule
============================  ====================================================================
Scan and test                 starts at ``scan_in``, ``scan_en`` or ``test_mode``, ends at
                              ``scan_out``, or ends at a flop's SI or SE pin
Reset                         starts at ``part_rst_n``, in ``u_reset`` or at ``rst_n`` or
                              ``hresetn``
Clock gating enable           ends at an ICG cell
SRAM read                     starts at an SRAM macro's clock pin
Spine latent fill             starts or ends at ``u_lat.fill``
All-gather                    starts or ends in ``u_gather``, ``u_compute.u_gather_buffer`` or
                              ``u_compute.u_layer_output.gout_*`` (or at the partition's
                              ``gin_*`` and ``gout_*`` ports)
Top ports                     starts or ends at a port of ``epn_top``
Partition ports               crosses a partition pin (flat), or starts or ends at a port of
                              ``epn_part`` (partition alone)
MAC product to accumulator    inside ``u_compute.u_mac_array``, ends at ``accumulator`` or
                              ``result``
MAC row product               inside ``u_compute.u_mac_array``, ends at ``product_sum``
Lookup search                 starts or ends in ``u_lookup.u_symbol``
Mean rounding                 ends at ``u_compute.u_layer_output.means`` or in ``u_mean_round``
Requantization                starts or ends in ``u_compute.u_layer_output.u_requant``
Other                         every other path, listed by endpoint register group
============================  ====================================================================

1.4 Placed design
-----------------

The placed figures are listed below, for the partition alone and for the
flat design. Each entry gives the worst slack in ps, the failing endpoints
and the endpoints in the family. Cells counts the cells of the family's
worst flat path after its start register, with the buffers and inverters
among them after the slash.

============================  =====================  ======================  =====
Family                        Partition              Flat                    Cells
============================  =====================  ======================  =====
Scan and test                 0 of 10,826            0 of 47,486
Reset                         0 of 88                0 of 422
Clock gating enable           0 of 70                0 of 291
SRAM read                     -22.0, 2 of 1,207      -22.0, 8 of 4,828       10/0
Spine latent fill                                    0 of 8
All-gather                    0 of 2,316             0 of 9,257
Top ports                                            -71.9, 93 of 1,970      15/10
Partition ports               0 of 548               0 of 2,571
MAC product to accumulator    -47.0, 73 of 512       -69.3, 277 of 2,048     22/6
MAC row product               -46.4, 13 of 128       -46.4, 52 of 512        17/2
Lookup search                 -35.2, 3 of 1,612      -35.2, 12 of 6,448      20/3
Mean rounding                 0 of 208               0 of 832
Requantization                -38.7, 36 of 334       -38.7, 144 of 1,336     21/5
Other                         -39.1, 4 of 5,775      -39.1, 25 of 23,978     13/1
============================  =====================  ======================  =====

The flat "other" endpoints of the placed design are these register groups:
``u_compute.u_sequencer.job_tap_inside`` in each partition (-39.1 ps, 4),
``u_regs.commands`` (-30.4 ps, 3), ``u_regs.positions`` (-23.2 ps, 3),
``u_compute.u_issue.mac_act`` (-14.2 ps, 12), ``u_regs.columns_left``
(-8.2 ps, 1) and ``u_regs.rows_left`` (-4.5 ps, 2).

1.5 Routed design
-----------------

The routed figures of release 1.1 are listed below in the same form.

============================  =====================  ======================  =====
Family                        Partition              Flat                    Cells
============================  =====================  ======================  =====
Scan and test                 0 of 10,826            0 of 47,486
Reset                         0 of 125               0 of 553
Clock gating enable           0 of 70                0 of 336
SRAM read                     -31.7, 6 of 1,154      -31.7, 24 of 4,616      10/0
Spine latent fill                                    -45.0, 8 of 8           11/7
All-gather                    0 of 2,316             0 of 9,257
Top ports                                            -44.4, 225 of 2,004     14/8
Partition ports               0 of 548               0 of 2,603
MAC product to accumulator    -53.2, 76 of 512       -71.5, 296 of 2,048     24/6
MAC row product               -56.2, 21 of 128       -56.2, 84 of 512        20/4
Lookup search                 -13.8, 5 of 1,594      -13.8, 20 of 6,376      14/3
Mean rounding                 -35.5, 78 of 208       -35.5, 312 of 832       15/1
Requantization                -70.1, 85 of 334       -70.1, 340 of 1,336     27/3
Other                         -29.0, 5 of 5,809      -45.2, 25 of 24,065     10/8
============================  =====================  ======================  =====

The flat "other" endpoints of the routed design are these register groups:
``u_lat.lat_data`` (-45.2 ps, 5), ``u_compute.u_sequencer.job_tap_inside``
(-29.0 ps, 4), ``u_compute.u_sequencer.check_pass`` (-6.5 ps, 4), the write
data pins of the weight SRAMs (-4.4 ps, 8) and ``u_compute.u_issue.mac_act``
(-1.5 ps, 4).

Every failing accumulator and result endpoint starts at
``product_first``. All 225 failing top-port endpoints start at
``rans_res_ready`` or ``rans_slot_valid`` and end in ``u_lane0`` to
``u_lane3``. The lookup endpoints that fail after routing are all
``compare_bits``, so the 64-way select behind them (``compare_bits`` and
``row`` to ``res_data``) meets 833 ps once the clock tree is in.

1.6 Worst paths
---------------

The worst paths of the routed flat design are excerpted below, one a family.
The requantization path is the same in all four copies.

MAC product to accumulator, -71.5 ps::

    526.35  526.35   clock network delay (propagated)
     51.25  577.61 v u_part0/u_compute.u_mac_array.product_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     31.71  673.18 ^ u_part0/rebuffer10867/Y (INVx3_ASAP7_75t_SL)      fanout 19
     57.33  730.51 ^ u_part0/_43848_/Y (AO32x1_ASAP7_75t_L)
     49.90  972.31 ^ u_part0/_43987_/CON (FAx1_ASAP7_75t_L)
     30.12 1358.26 ^ u_part0/_46352_/Y (AO32x1_ASAP7_75t_L)
    455.70 1288.70   clock network delay (propagated)
           -71.51   slack (VIOLATED)

Requantization, -70.1 ps::

    121.73  410.59 v u_compute.u_layer_output.u_requant.product_shift[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     40.86  451.45 v eco_requant_4/Y (AND2x2_ASAP7_75t_SL)
     29.21  729.56 ^ eco_requant_113/CON (FAx1_ASAP7_75t_SL)
     36.61 1116.52 ^ eco_requant_339/SN (FAx1_ASAP7_75t_SL)
           -70.10   slack (VIOLATED)

MAC row product, -56.2 ps::

     77.15  604.41 ^ u_part0/u_compute.u_mac_array.entry_wgt[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     67.17  879.23 v u_part0/_46929_/SN (FAx1_ASAP7_75t_L)
     56.53 1328.28 v u_part0/_47010_/SN (FAx1_ASAP7_75t_L)
           -56.23   slack (VIOLATED)

Latent output register (other), -45.2 ps::

    130.51  647.29 ^ u_lat.g_part[2].g_slot[0].entry[70]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     73.73  790.44 ^ load_slew26637/Y (BUFx2_ASAP7_75t_R)
     89.85 1051.80 ^ load_slew27147/Y (BUFx2_ASAP7_75t_R)
     66.72 1310.74 ^ _18061_/Y (OA331x1_ASAP7_75t_L)
           -45.16   slack (VIOLATED)

Spine latent fill, -45.0 ps::

    537.54  537.54   clock network delay (propagated)
    332.00  869.54 v input external delay
     41.69  983.65 v hold20659/Y (BUFx4_ASAP7_75t_R)
     61.18 1155.84 ^ _18735_/CON (FAx1_ASAP7_75t_R)
     32.43 1279.08 ^ hold24667/Y (BUFx4_ASAP7_75t_R)
    462.96 1295.96   clock network delay (propagated)
           -45.04   slack (VIOLATED)

1.7 Diagnosis
-------------

The cause of each failing family and the fix that fits it are given below.
Levels count the cells after the start register on the worst routed path.

============================  ======================================================  ==================
Family                        Cause                                                   Fix
============================  ======================================================  ==================
MAC product to accumulator    24 levels. ``product_first`` selects bias or            RTL pipelining,
                              accumulator for 256 bits through a 4-stage buffer       sizing
                              tree (96 ps), then a 32-bit carry chain of 8 full
                              adders and a majority gate. 18 of 24 cells are
                              already SLVT.
Requantization                27 levels, 25 SLVT. The rounding increment of the       RTL pipelining
                              rounding ECO (shift decode, then the 48-bit add)
                              grew the path from 21 levels and -38.7 ps placed.
MAC row product               20 levels of an 8x8 multiply and two-product sum,       Vt, sizing
                              13 LVT and 6 SLVT, short of 56 ps.
SRAM read                     Macro read 240 ps (derated), then a 16-bit compare      Vt
                              as a chain of 7 OA332 and OA331 cells. 8 of the 10
                              cells are RVT.
Mean rounding                 15 levels. The metal-only ECO's spare cells sit far     placement
                              from ``out_value`` (three cells take 286 ps). The
                              frozen placement of this cone fails nowhere.
Top ports                     ``rans_res_ready`` and ``rans_slot_valid`` steer the    port budget
                              load enables of the lane registers, 14 levels with      re-split,
                              8 buffers. The lane registers' clock                    placement
                              arrives 82 ps before the mean arrival that the
                              291 ps budget counts from.
Spine latent fill             11 levels, 4 of them hold buffers (145 ps), after the   port budget
                              332 ps lat budget, and ``u_lat``'s clock arrives        re-split,
                              75 ps before the mean arrival.                          placement
Other: ``u_lat.lat_data``     Partition 2's alignment entry reaches the output        placement and
                              register through 7 buffers (about 530 ps of wire).      floorplan
Other: ``job_tap_inside``     13 levels, 1 buffer, from ``height_pin``.               Vt, sizing
Lookup search                 14 levels, 9 RVT, the slot to ``compare_bits``          Vt
                              compare. The 64-way select meets when routed.
============================  ======================================================  ==================

Partition ports, all-gather, reset, clock gating and scan have no failing
endpoint at 833 ps, placed or routed. The smaller "other" groups
(``check_pass``, weight SRAM write data and ``mac_act``, all within
6.5 ps) need sizing only.

1.8 Vt share
------------

The SLVT share of the routed release 1.1 netlists is given below for
reference, as ``scripts/vt_share.py`` reports it.

=========================  =======  =====  ======  ======  ===========
Level                      Cells    SLVT   LVT     RVT     SLVT area
=========================  =======  =====  ======  ======  ===========
Partition                  41,349   8.16%  9.60%   82.23%  5.92%
Top (own cells)            28,845   9.02%  6.00%   84.97%  9.23%
Flat                       194,241  8.29%  9.07%   82.64%  6.31%
=========================  =======  =====  ======  ======  ===========

The limit is 35%, so a Vt swap has room on every level.

1.9 Checks
----------

The family script was run once on a missing partition netlist and stopped
with ``FAIL missing input: partition netlist``. Its stop on a run that
gives no timed path was not exercised. The shift mode and the TT corner
were not timed at 833 ps, and setup at FF was not measured.


2. Closure rounds
=================

2.1 Round 1: release 1.1's RTL at 833 ps
----------------------------------------

The first round synthesized release 1.1's RTL, with both ECO patch sets folded
in and the ID read from tie cells, against the grade's constraints, and
placed the partition with the 943 ps grade's flow and spare block. Synthesis
mixes all three Vt flavours by its own cost, and the placement's repair may
swap flavours as well.

=======================  ===================  ===================
Figure                   Round 1, placed      Round 2, placed
=======================  ===================  ===================
Worst setup at SS        +17.6 ps             +46.5 ps
Cells                    35,246               35,666
SLVT share of cells      4.1%                 6.0%
=======================  ===================  ===================

The placement's own repair closed the partition at the placement stage,
because it now sized and buffered against 833 ps rather than 943 ps. Its
estimate is that of the placed stage, in which the flat timing of release
1.1 had shown the MAC array and the requantization 47 ps and 39 ps short
(section 1.4). The two causes of section 1.7 that no sizing removes were
then fixed in the RTL.

2.2 Round 2: RTL fixes and spread spares
----------------------------------------

Two RTL changes follow from the routed timing of release 1.1 (section 1.6,
the MAC array's -71.5 ps and the requantization's -70.1 ps), and neither
changes a latency:

- MAC array: each of the 8 rows has its own copy of the product stage's
  valid, first and last registers, which removes the 4-stage buffer tree
  from ``product_first`` to the 256 accumulator selects.
- Requantization: the rounding increments for a positive and a negative
  product depend only on the shift, so both are registered beside the
  product, and the rounding stage selects one by the product's sign. The
  47-bit decrement no longer stands in series with the 49-bit add.

The unit benches of release 1.1 and its top-level bench (13 runs) pass on the
changed units. The same round spread the spares over both levels (Coppermine-EPN
Specification, section 14.4). The placed flat design then met 833 ps with
ideal clocks and estimated wires: no family had a failing endpoint, with a
worst slack of +46.5 ps over 102,923 endpoints (``make fast-path-families``).

The layout stages of round 2 are listed below, from the flow's own timer.

==============================  ==========================  ==========================
Stage                           Partition                   Top
==============================  ==========================  ==========================
Placed                          +46.5 ps                    +64.5 ps
Clock tree                      +21.3 ps, hold +5.0 ps      +12.4 ps, hold +5.3 ps
Global route, before repair     -66.2 ps, hold -9.4 ps      -35.6 ps, hold -25.7 ps
Routed, repaired                +4.3 ps, hold +6.0 ps       +41.4 ps, hold +4.8 ps
Routed, extracted               +10.9 ps, hold +6.3 ps      +31.1 ps, hold +9.6 ps
Signal and clock wire           477,340 um                  857,811 um
Router violations               0                           0
==============================  ==========================  ==========================

The partition's clock tree adds 517 cells and its repair 3,743. Its register
arrivals at SS span 295.5 to 313.5 ps, and the SRAM clock pins lie 5.5 to
11.8 ps after the register mean. The top's trunk is 384.7 um long with 5
repeaters.

2.3 Round 2 at sign-off
-----------------------

The sign-off command's whole runs of round 2 passed at both levels, each
with ``--record`` (``make GRADE=fast signoff-part signoff-top``). The
project's checks on the routed layouts, with the command's parasitics,
passed as well (``make fast-grade-signoff-checks``, 4 min 45 s).

.. code-block:: text

   SIGNOFF PASS epn_part_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS epn_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: func setup at SS: WNS 23.7 ps, TNS 0.0 ps
   flat_timing: func hold at FF: WNS 5.7 ps, TNS 0.0 ps
   clock_skew: epn_top SS, 47869 sinks: nominal insertion 543.9 ps, skew 48.5 ps; derated insertion 571.1 ps, skew 87.8 ps
   ir_drop_sum: VDD  partition 0.446% + top 1.381% = 1.826%  ok
   ir_drop_sum: VSS  partition 0.413% + top 1.714% = 2.127%  ok

The flat family table of the routed round 2 design, with the sign-off
parasitics of both levels at SS, is given below beside that of release 1.1
at 833 ps (section 1.5). Every family meets 833 ps. Each entry gives the
worst slack in ps and, for release 1.1, the failing endpoints.

============================  ======================  ======================
Family                        Release 1.1 at 833 ps   Round 2, routed
============================  ======================  ======================
Scan and test                 0 failing               +72.5
Reset                         0 failing               +137.0
Clock gating enable           0 failing               +115.4
SRAM read                     -31.7, 24               +82.6
Spine latent fill             -45.0, 8                +35.3
All-gather                    0 failing               +132.8
Top ports                     -44.4, 225              +23.7
Partition ports               0 failing               +80.8
MAC product to accumulator    -71.5, 296              +40.5
MAC row product               -56.2, 84               +28.2
Lookup search                 -13.8, 20               +52.8
Mean rounding                 -35.5, 312              +194.0
Requantization                -70.1, 340              +28.3
Other                         -45.2, 25               +56.8
============================  ======================  ======================

The worst flat path is a top port: ``rans_slot_valid[3]`` steers the load
enable of lane 3's slot register. The lane registers are clocked 92 ps
before the mean arrival that the 291 ps budget counts from, and the router's
hold repair put three buffers before the register::

    553.21  553.21   clock network delay (propagated)
    291.00  844.21 v input external delay
     33.74 1008.24 ^ rebuffer6917/Y (BUFx3_ASAP7_75t_SL)     fanout 16
     80.20 1088.44 ^ _14956_/Y (AO32x2_ASAP7_75t_R)
     33.36 1212.12 ^ hold21972/Y (BUFx4_ASAP7_75t_R)
    460.88 1293.88   clock network delay (propagated)
            23.69   slack (MET)

The partition alone, on its own sign-off parasitics, has its worst path at
an all-gather input pin (``gin_data[67]`` to its pin register, +13.4 ps by
the family script and +10.9 ps by the sign-off command, which times the
port budget from its own reference register).

The routed layouts of round 2 are shown below, the partition first. The
placed layouts are ``doc/images/epn_part_fast_placed.png`` and
``epn_top_fast_placed.png``.

.. image:: ../doc/images/epn_part_fast_routed.png
   :width: 480

.. image:: ../doc/images/epn_top_fast_routed.png
   :width: 480

2.4 Power at TT
---------------

The sign-off command's power check gives the figures below for each level
on the bench's workload at TT and the signed-off period. The top's total
holds the four partition copies as macros. Every figure rests on the
assumed SRAM powers, and is an estimate.

=============================  ===================  ===================
Figure                         943 ps, release 1.1  833 ps grade
=============================  ===================  ===================
Partition, total               54.34 mW             61.51 mW
Partition, SRAMs               43.94 mW             49.59 mW
Partition, leakage             1.113 mW             1.109 mW
Top, total (four copies)       224.76 mW            254.62 mW
Top's own cells, leakage       0.064 mW             0.102 mW
=============================  ===================  ===================

Power rises by 13%, close to the ratio of the periods (943/833 = 1.13). The
leakage of the partition is unchanged, because its SLVT share stayed near 8%
of the cells (8.16% and 7.65%); the top's own leakage rises with its SLVT
share (9.02% to 13.45%).

2.5 Attempts that failed
------------------------

No layout round failed. The first run of the unit benches of release 1.1 on
the grade's units was killed by the kernel for lack of memory, while three
partition sign-off runs of the 943 ps grade ran beside it, and in a second
run the compute side's bench could not be compiled by Verilator (the
assembler rejected a symbol defined twice in the generated code). The
benches now run in the simulator, where the compute side's bench fails 16 of
its 17 runs, on release 1.1's RTL as on the grade's, because it models the
frozen design's rounding; it passes on the frozen RTL and is listed in
``tb/pending``. The first partition sign-off run of round 2 was stopped
after 15 minutes and started again with ``--record``.

The proof that the grade's requantization equals release 1.1's, from a
reset of 8 ticks, was stopped after 40 minutes of its 50-minute budget
without an answer; the same units proved equal in under a minute once the proof asked
for equality after 8 ticks from any power-up state, which includes that
reset (``make fast-unit-equivalence``). The MAC array's proof from reset
passed at once.


3. Clean-clone runs
===================

3.1 Releases 1.0 and 1.1: make signoff-1.1
------------------------------------------

``make signoff-1.1 SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
10e4761, with the locked limits beside it, from 19:04 to 22:48 (13,383 s).
It rebuilt the frozen design, release 1.0 and release 1.1, ran the three
partitions' sign-off side by side and then the three tops two at a time,
then every project check and the three hand-off sets. Every step ended with
exit 0, and the lock check passed at each of the six configurations rather
than reading not applicable. The step times are listed below.

========================================  ===========  ====
Step                                      Time (s)     Exit
========================================  ===========  ====
Layouts of all three designs              1,053        0
Partition sign-off, three side by side    3,385-3,609  0
Tops of the frozen design and release     3,984-4,024  0
1.0, side by side
Top of release 1.1                        3,685        0
Project checks of the three designs       143-421      0
Hand-off, three sets, and its checks      304          0
Whole run                                 13,383       0
========================================  ===========  ====

.. code-block:: text

   SIGNOFF PASS epn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS epn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS epn_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS epn_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS epn_part_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS epn_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   handoff_check: build/handoff/frozen holds 32 of 32 views, 0 faults
   handoff_check: build/handoff/eco holds 32 of 32 views, 0 faults

The DEF and GDS files of both levels of the three designs, and both
synthesized netlists, equal those of release 1.1's release run (commit
2e83047) byte for byte. Release 1.1's flat figures came out as before:
setup +21.0 ps and hold +5.2 ps. The run shared the machine with the work
on the 833 ps grade, and the machine's memory peaked at 46.0 GB of 47 GB
at 21:50, so the run's own peak is not known; the kernel killed no process
of the run. The layouts of the 943 ps grade built again in the working
build from commit 8981917 also equal these.

Commits 5d681f5 and later change scripts that the 943 ps grade reads (the
spare placement moved into one script for both levels), so its layouts were
built again from commit f9290ed and, beside it, from a clone of commit
10e4761: ``make part-gds top-gds`` and then the ECO layouts of releases 1.0
and 1.1 with their tops and views, in about 11 and 8 minutes. Every DEF, GDS,
netlist, Liberty and LEF file of the three designs, 154 under the two ECO
folders and those of the frozen design, is equal between the two builds
byte for byte, so the run of this section stands for main as it is.

The memory of ``make signoff-1.1`` was measured afterwards in the working
build of commit 53486c6, on those layouts, by its two phases that run side
by side: the three partitions' sign-off runs (2,803 to 3,020 s, each
SIGNOFF PASS) and the tops of the frozen design and release 1.0 (3,933 and
3,927 s, each SIGNOFF PASS), each run under ``--release``. The resident
memory of all their processes, sampled every 20 s, peaked at 29.7 GiB in the
first phase and 31.8 GiB in the second, and the largest process held
11.6 GiB. The top of release 1.1 then runs alone, and was not measured; a
single top run of the 833 ps grade held at most 16.0 GiB (section 3.2).

3.2 Release 2.0: make signoff
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
5eeb482, with the locked limits beside it, from 23:29 to 01:31 (7,317 s).
It built both levels of the 833 ps grade from the sources to GDS, ran the
sign-off command on the partition and then on the top, then the project's
checks on the routed layouts with the command's parasitics, and wrote and
checked the ``fast`` hand-off set. Every step ended with exit 0, and the
lock check passed at both configurations. The step times are listed below.

========================================  ===========  ====
Step                                      Time (s)     Exit
========================================  ===========  ====
Layouts of both levels                    425          0
Partition sign-off                        2,506        0
Top sign-off                              3,861        0
Project checks                            381          0
Hand-off, its check and its bad inputs    140          0
Whole run                                 7,317        0
========================================  ===========  ====

.. code-block:: text

   SIGNOFF PASS epn_part_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS epn_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: func setup at SS: WNS 23.7 ps, TNS 0.0 ps
   flat_timing: func hold at FF: WNS 5.7 ps, TNS 0.0 ps
   flat_timing: shift setup at SS: WNS 2180.1 ps, TNS 0.0 ps
   flat_timing: shift hold at FF: WNS 5.7 ps, TNS 0.0 ps
   clock_skew: epn_top SS, 47869 sinks: nominal insertion 543.9 ps, skew 48.5 ps; derated insertion 571.1 ps, skew 87.8 ps
   ir_drop_sum: VDD  partition 0.446% + top 1.381% = 1.826%  ok
   ir_drop_sum: VSS  partition 0.413% + top 1.714% = 2.127%  ok
   vt_share: flat 4 x partition + top   cells  204,150  SLVT  17,541    8.59% of cells  ok
   gather_latency: PASS, all-gather at most 2 cycles against a limit of 5
   slot_latency: 6 cycles from slot to symbol, as in the frozen design
   spare_reach: farthest cell output1054 at 31.34 um from a cluster, limit 40.0 um
   spare_reach: farthest cell rebuffer2211 at 35.79 um from a cluster, limit 40.0 um
   SCAN PASS 172 chains shifted 704 cycles, 127 to 280 flops
   check_floorplan: utilization 53.7 % (cells 7294 um2 over 13592 um2 free of SRAMs and keep-outs), with SRAMs 72.0 %
   handoff_check: build/handoff/fast holds 32 of 32 views, 0 faults

The four-state reset simulation, the 13 runs of the locked top-level bench
and the unit benches passed as well; the compute side's unit bench is the
listed miss of ``tb/pending`` (1 of 17 runs passed). The partition's draw
caught 26 of 30 mutants and 17 of 20 in control logic, with the survivors
of release 1.1's draw (run record Mutants, section 4), and the top's 29 of
30 and 20 of 20, its survivor being top 23 (run record Mutants, section 8).

Every figure equals that of the working build of section 2.3, and the
sign-off command's record check found the figures of ``runs/signoff.csv``
unchanged. The layouts built again from main at commit 13db53f equal the
run's DEF, GDS and routed netlists byte for byte, and no later commit
changes an input of them.

The run's processes held at most 16.0 GiB of resident memory together,
sampled every 20 s, during the top's sign-off, and its largest process held
12.8 GiB. It shared the machine with a run of continuous integration, the
proofs of the grade's units and the rebuilds of section 3.1; the machine's
memory in use stayed under 21.2 GiB of its 47 GiB.
