============================
Coppermine-EPN Specification
============================

1 Design
========

Coppermine-EPN is the entropy-parameter and symbol-lookup engine of the
learned-image decoder in a camera SoC. For each latent position it derives a
mean and a scale for each of the 64 latent channels from the hyperprior and
from neighbours decoded earlier. Each scale selects a CDF table, the rANS
decoder beside the block sends one 16-bit slot per channel, and the block
returns the symbol with its start and frequency and forms the decoded latent.

The block is one top level, ``epn_top``, in ASAP7. A horizontal spine runs
across the die, with two placed copies of the hardened partition ``epn_part``
above it and their mirror images below. Partition g (0 to 3) owns channels 16g
to 16g+15 and serves rANS lane g. It runs three layers on an INT8 MAC array,
shares its context and hidden features with the other partitions through the
spine, and holds the weights, CDF tables and latent rows of its channels. The
spine carries the hyperprior input, the all-gather, the four lane pipelines,
the latent output and the AHB-Lite register port.

The names below are fixed, because the limits and the project's scripts use
them.

=======================  =====================================================
Item                     Name
=======================  =====================================================
Top level, partition     ``epn_top``, ``epn_part``
Partition instances      ``u_part0`` NW (R0), ``u_part1`` NE (MY), ``u_part2`` SW (MX), ``u_part3`` SE (R180)
Clocks                   ``clk`` (main), ``hclk`` (AHB fabric)
Resets                   ``rst_n`` (clk domain), ``hresetn`` (hclk domain), both active low
Modes                    ``func`` (function), ``shift`` (scan shift)
Size parameter           ``LANES`` of ``epn_part``, 8
=======================  =====================================================


2 Clocks and modes
==================

The two clocks are asynchronous to each other and are listed below.

=======  ========  =========  ==================================================
Clock    Period    Frequency  Logic
=======  ========  =========  ==================================================
clk      943 ps    1.06 GHz   partitions, lanes, hyperprior and latent ports, register file, clk half of the crossing
hclk     2.0 ns    500 MHz    AHB-Lite slave, ID register, hclk half of the crossing
=======  ========  =========  ==================================================

Setup and hold are met in both modes at the SS corner (0.63 V, 100 C) and the
FF corner (0.77 V, 0 C), with 5% early and late derates on cells and nets, 28
ps of setup uncertainty and 8 ps of hold uncertainty. The mode is set by case
analysis on two pins, as the next table shows.

=======  =========  ===========  ================================
Mode     scan_en    test_mode    Clock periods
=======  =========  ===========  ================================
func     0          0            clk 943 ps, hclk 2.0 ns
shift    1          1            5.0 ns on both clocks (200 MHz)
=======  =========  ===========  ================================


3 Function and numerics
=======================

All signed values are two's complement. Latents and hyperprior features are
int8, weights are int8 and products int16. Every accumulator is int32, starts
at the bias of its output channel and wraps modulo 2^32.

3.1 Layers
----------

Each partition computes the layers below for each position. Anchor positions,
where row plus column is even, have no context layer and a context vector of
zero.

===========  =============================  ============================  ======  ==========
Layer        Inputs                         Outputs                       MACs    Cycles at
                                                                                  8 lanes
===========  =============================  ============================  ======  ==========
Context 3x3  9 taps x 16 own channels       16 (channels 16g to 16g+15)   2,304   288
Hidden 1x1   64 hyperprior, 64 context      16 (channels 16g to 16g+15)   2,048   256
Head 1x1     64 gathered hidden             16 means, 16 scales           2,048   256
===========  =============================  ============================  ======  ==========

The sums are as follows, with o = 0 to 15 and j = 0 to 31::

    context  out[o] = bias[o] + sum(t = 0..8, i = 0..15) w[o][16t + i] * L(r + dy, c + dx)[16g + i]
                      where t = 3 * (dy + 1) + (dx + 1) and dy, dx = -1, 0, 1
    hidden   out[o] = bias[o] + sum(n = 0..127) w[o][n] * x[n]
                      x[0..63] = hyperprior, x[64..127] = gathered context of channels 0..63
    head     out[j] = bias[j] + sum(n = 0..63) w[j][n] * h[n]
                      h = gathered hidden of channels 0..63

L is the decoded latent. A tap that is not an anchor or lies outside the image
reads 0, and only the four edge neighbours contribute. The gathered context of
an anchor is zero. Head outputs 0 to 15 are the means of channels 16g to
16g+15, and outputs 16 to 31 are their scales.

3.2 Requantization
------------------

Every layer output is requantized from its accumulator a with an unsigned
16-bit multiplier m and a 6-bit shift s (0 to 63)::

    p = a * m                       signed, 48 bits, exact
    r = p                           when s = 0
    r = (p + 2^(s - 1)) >> s        when s > 0, arithmetic shift

The shift rounds half up, towards plus infinity (p = 5, s = 1 gives 3, and p =
-5, s = 1 gives -2). The result is then clamped as the table shows.

===============  =======================  ==================================
Output           Clamp                    Format
===============  =======================  ==================================
Context, hidden  ReLU, then 0 to 127      unsigned, 7 bits
Head means       -32768 to 32767          signed 16 bits, 4 fraction bits
Head scales      0 to 65535               unsigned 16 bits, 4 fraction bits
===============  =======================  ==================================

3.2.1 Rounding after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounding ECO of ``epn_part`` follows the reference decoder, which rounds
the shift half away from zero. The frozen design rounds half up, as given
above. After the ECO the result for s > 0 is::

    r = (p + 2^(s - 1)) >> s            when p >= 0
    r = (p + 2^(s - 1) - 1) >> s        when p < 0, arithmetic shift

Only a negative product that lies exactly half way between two results
changes, and it moves one step away from zero. A result at s = 0, every
result that is not a tie and the clamps stay as they are. The half-point
values are listed below as p / 2^s.

=========  ============  =================
p / 2^s    Frozen (r)    After the ECO (r)
=========  ============  =================
+2.5       +3            +3
+1.5       +2            +2
+0.5       +1            +1
-0.5       0             -1
-1.5       -1            -2
-2.5       -2            -3
=========  ============  =================

The mean rounding of section 3.3 is not part of this ECO (the later
metal-only ECO of section 3.3.1 changes it). A tie of a head mean
at -0.5 to -2.5 therefore changes the mean by one step of 1/16 and leaves
mean_int as it was, while a tie at -8.5, -24.5 or -40.5 moves mean_int from 0,
-1 and -2 to -1, -2 and -3. Negative results of the context, hidden and scale
outputs are clamped to 0 in both designs, so only the means show the change
at the pins.

3.3 Mean rounding
-----------------

A head mean rounds half up to an integer, mean_int = (mean + 8) >> 4 with an
arithmetic shift. The range is -2048 to 2048, and mean_int is carried in 13
bits because 32767 rounds to +2048, which must not wrap. The end points are
listed below.

==========  ===========  ========
Mean        Value        mean_int
==========  ===========  ========
32759       2047.4375    2047
32760       2047.5       2048
32767       2047.9375    2048
-32768      -2048.0      -2048
==========  ===========  ========

3.3.1 Mean rounding after the metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean-rounding ECO is a metal-only change of ``epn_part`` made after
release 1.0. It rounds a head mean half away from zero, where release 1.0
rounds half up as given above. After the ECO the rounded mean is::

    mean_int = (mean + 8) >> 4          when mean >= 0
    mean_int = (mean + 7) >> 4          when mean < 0, arithmetic shift

Only a negative mean that lies exactly half way between two integers (mean =
16k + 8) changes, and it moves one step away from zero. Every other mean, the
range of -2048 to 2048 and the 13 bits of mean_int stay as they are. The
half-point and end values of both signs are listed below as the reference
model computes them.

==========  ===========  =======================  =======================
Mean        Value        mean_int, release 1.0    mean_int after the ECO
==========  ===========  =======================  =======================
32767       +2047.9375   2048                     2048
32760       +2047.5      2048                     2048
32759       +2047.4375   2047                     2047
40          +2.5         3                        3
24          +1.5         2                        2
8           +0.5         1                        1
-7          -0.4375      0                        0
-8          -0.5         0                        -1
-9          -0.5625      -1                       -1
-24         -1.5         -1                       -2
-40         -2.5         -2                       -3
-32759      -2047.4375   -2047                    -2047
-32760      -2047.5      -2047                    -2048
-32768      -2048.0      -2048                    -2048
==========  ===========  =======================  =======================

The ECO acts after the rounding ECO of section 3.2.1, which sets the head
mean that is rounded here. A tie of the shift at -8.5, -24.5 or -40.5 becomes
the mean -9, -25 or -41, which is not a tie of the mean rounding, so its
mean_int of -1, -2 or -3 stays. A head mean that lies on a tie of the shift
and then on a tie of the mean rounding is moved by both ECOs. The example
below is p / 2^s = -7.5 (p = -15, s = 1).

=================================  ============  ========
Design                             Head mean     mean_int
=================================  ============  ========
Frozen design                      -7            0
Release 1.0, rounding ECO          -8            0
After both ECOs                    -8            -1
=================================  ============  ========

The mean-rounding ECO alone would leave this mean_int at 0, because -7 is not
a tie. Note that mean_int is not visible at the pins. A changed mean_int
changes the latent sum by one, which shows in the latent unless it
saturates, as it always does near the ends of the range. A changed latent
of an anchor also changes the context of the non-anchors next to it
(section 3.1), so any output of those positions can differ from release
1.0.

3.4 Scale to index
------------------

A scale s below 2 gives index 0. Otherwise e is the position of its leading one
(1 to 15), m is the two bits below it (bits e-1 and e-2, where a bit below bit
0 reads 0) and the index is 4e + m. The map is listed below, where each index
of a row covers one step of s.

======  ===============  =======  ==========
e       Scale s          Step     Indices
======  ===============  =======  ==========
none    0 to 1                    0
1       2, 3                      4, 6
2       4 to 7           1        8 to 11
3       8 to 15          2        12 to 15
4       16 to 31         4        16 to 19
5       32 to 63         8        20 to 23
6       64 to 127        16       24 to 27
7       128 to 255       32       28 to 31
8       256 to 511       64       32 to 35
9       512 to 1023      128      36 to 39
10      1024 to 2047     256      40 to 43
11      2048 to 4095     512      44 to 47
12      4096 to 8191     1024     48 to 51
13      8192 to 16383    2048     52 to 55
14      16384 to 32767   4096     56 to 59
15      32768 to 65535   8192     60 to 63
======  ===============  =======  ==========

The reachable indices are 0, 4, 6 and 8 to 63. Rows 1, 2, 3, 5 and 7 are never
selected. A power of two 2^e gives index 4e and 65535 gives 63.

3.5 CDF lookup and latent
-------------------------

The CDF row of index i holds cdf[0] to cdf[63], 16 bits each, with cdf[0] = 0,
strictly increasing values and cdf[64] = 65536 implied. For a slot x the symbol
is the largest s with cdf[s] <= x, the start is cdf[s] and the frequency is
cdf[s+1] - cdf[s]. Rows that break these rules give unspecified results. Each
index also has an int8 offset, offset[i].

The latent is sum = symbol - offset[index] + mean_int, computed at 14 bits
signed, where it cannot overflow, and only then saturated to -128..127. A mean
of 2400 (150.0) with offset 31 and symbol 8 gives a sum of 127 and a latent of
127. Saturating the mean first would give 104.

3.6 Decode order
----------------

An image is W positions wide (1 to 128) and H high (1 to 4095). It is decoded
in the passes A0, A1, N0, A2, N1 and so on to A(H-1), N(H-2), N(H-1). Pass A_r
holds the anchors (r, c) of row r, with r + c even, in ascending c, and N_r
holds the non-anchors of row r. An empty pass (W = 1 and the wrong parity) is
skipped. The hyperprior input, the slots of each lane and the latent output all
follow this order. Only a 1 x 1 image ends on an anchor, and any larger image
ends in a non-anchor pass.

The context layer sweeps all nine taps of a non-anchor, and the four edge
neighbours inside the image are its only anchors. The next table gives the
order and the context taps of a 3 x 3 image, with tap numbers t as in section
3.1.

=====  ====  ========  ==========================================
Order  Pass  Position  Anchor taps read by the context (t: position)
=====  ====  ========  ==========================================
0      A0    (0, 0)
1      A0    (0, 2)
2      A1    (1, 1)
3      N0    (0, 1)    3: (0, 0), 5: (0, 2), 7: (1, 1)
4      A2    (2, 0)
5      A2    (2, 2)
6      N1    (1, 0)    1: (0, 0), 5: (1, 1), 7: (2, 0)
7      N1    (1, 2)    1: (0, 2), 3: (1, 1), 7: (2, 2)
8      N2    (2, 1)    1: (1, 1), 3: (2, 0), 5: (2, 2)
=====  ====  ========  ==========================================

Position 3 reads (1, 1), the last anchor of the pass just before it. The
schedule of section 5.3 must therefore finish that anchor before the context of
position 3 starts.


4 Memories
==========

4.1 Macros and traffic
----------------------

Each partition holds eight SRAMs, 32 in the block. Every macro sits behind a
wrapper (``epn_sram_256x128`` or ``epn_sram_64x256``). The kit ships only a
stub of ``fakeram7_64x256``, and the project supplies its behavioural model for
simulation. The memories of one partition are listed below with their traffic
for each position at 8 lanes.

+--------------+----------------------+--------------------+----------------------------+------------------------------------+
| Memory       | Macros               | Organization       | Word                       | Traffic per position               |
+==============+======================+====================+============================+====================================+
| Weights and  | 2 x                  | 512 words of 128   | section 4.2                | one weight word every second MAC   |
| parameters   | ``fakeram_256x128``  | bits               |                            | cycle (400 or 256 words), 64       |
|              | (16.72 x 84.0 um)    |                    |                            | requantization words (48 for an    |
|              |                      |                    |                            | anchor), offsets of 16 indices     |
+--------------+----------------------+--------------------+----------------------------+------------------------------------+
| Latent rows  | 2 x                  | 512 words of 128   | the 16 latents of one      | 9 reads and 1 write for a          |
|              | ``fakeram_256x128``  | bits, address {row | position, byte i for       | non-anchor, 1 write for an anchor  |
|              |                      | mod 4, column}     | channel 16g+i              |                                    |
+--------------+----------------------+--------------------+----------------------------+------------------------------------+
| CDF tables   | 4 x                  | 64 rows of 1,024   | macro k, address i holds   | one row read from all four macros  |
|              | ``fakeram7_64x256``  | bits               | entries 16k to 16k+15 of   | per slot, 16 per position          |
|              | (33.25 x 46.8 um)    |                    | row i, entry 16k+j at bits |                                    |
|              |                      |                    | [16j+15:16j]               |                                    |
+--------------+----------------------+--------------------+----------------------------+------------------------------------+

Word w of the weight memory lies in macro w[0] at address w[8:1]. At 8 lanes
the array reads a word on every second cycle from alternate macros, which
leaves each macro free on three cycles of four for requantization and offset
reads. At 16 lanes it reads one word a cycle, and each macro is free on
alternate cycles.

Four latent rows are enough, because the non-anchor pass N(r) reads rows r-1 to
r+1 while the next pass that writes, A(r+2), takes the row that held r-2. A
written flag for each anchor word tells the sequencer which anchors have been
decoded. A latent write that meets a tap read waits in a one-word buffer, and
its flag is set only once the word is in the SRAM.

The remaining storage is in flip-flops: the hyperprior buffer (2 positions),
the gather buffers, the index queue (32 entries), and in the spine the latent
alignment buffers (2 positions per partition) and the lane return buffers.

4.2 Weight memory layout
------------------------

Byte b of a word is bits [8b+7:8b]. In word j of a pass, byte 2r+c holds the
weight of array row r for input 2j+c of the layer. At 16 lanes cycle j of a
pass uses both bytes of each row in word j. At 8 lanes cycle k uses byte
2r + (k mod 2) of word k/2, rounded down, with one activation byte a cycle.
The layout is therefore the same at both lane counts, which are the only two
that the compute side supports. Any other value of ``LANES`` stops
elaboration. The weight memory holds the words below.

=========  ======================================================================
Words      Content
=========  ======================================================================
0-143      context weights, pass P (0, 1) at word 72P+j, j = 0 to 71, byte 2r+c = w[8P+r][2j+c]
144-271    hidden weights at word 144+64P+j, P = 0, 1, j = 0 to 63, byte 2r+c = w[8P+r][2j+c]
272-399    head weights at word 272+32P+j, P = 0 to 3, j = 0 to 31, byte 2r+c = w[8P+r][2j+c]
400-415    requantization of context outputs 0 to 15
416-431    requantization of hidden outputs 0 to 15
432-463    requantization of head outputs 0 to 31 (means 0 to 15, scales 16 to 31)
464-467    offsets, word 464+q byte b = offset[16q+b]
468-511    unused, reads back what was written
=========  ======================================================================

A requantization word has the fields below. The other bits are written as zero
and ignored.

=======  ==========  ==============================
Bits     Field       Type
=======  ==========  ==============================
31:0     bias        int32
47:32    multiplier  unsigned 16 bits
53:48    shift       unsigned 6 bits
=======  ==========  ==============================

4.3 Host access
---------------

The host loads weights, parameters and CDF rows over AHB while the engine is
idle, and can read back any word, latents included. The macros have no write
mask. Their 32-bit parts are therefore gathered in a staging register and the
last part commits the whole word. The rule is given in the Coppermine-EPN
Interface Specification, section 4. The engine owns all macro ports while it
runs, and the spine answers host access to a partition with ERROR in that time.

The offsets of section 3.5 are read from a table in flip-flops, which each
partition loads from weight words 464 to 467 at every START, before its first
index is formed. The table is read only while the engine is busy, and no host
access reaches a partition in that time (Coppermine-EPN Interface
Specification, section 6.2). What the table holds between images therefore
reaches no output. A fault of the loader that shows only between images, such
as a table word taken from the address of a host access that met a load
request, cannot be observed by any legal input sequence at the pins of the
block or of the partition.


5 Pipelines and latencies
=========================

5.1 Slot path
-------------

The slot-to-symbol path has the same fixed latency on all lanes, counted from
the clock edge that accepts the slot at the pin. The row index of the next slot
of a lane is known ahead from the index queue of its partition, and the CDF
read starts on the same edge as the slot register. The edges are listed below.

====  ===================================================================  ==========================
Edge  Register                                                             Place
====  ===================================================================  ==========================
0     lane input register, the accept edge                                 south margin, at the pins
1     partition slot register, and the CDF macros capture the row index    partition, spine edge
2     64 comparison bits and the 1,024-bit row                             channel of the CDF macros
3     symbol, start and frequency (``res_data``)                           partition
4     lane return register                                                 spine centre
5     lane output register driving ``rans_res``                            south margin
====  ===================================================================  ==========================

With ``rans_res_ready`` high the result transfers on edge 6. The latency pin to
pin is 6 cycles, against a limit of 7 set by the stream interleave of the
decoder.

5.2 All-gather and barrier
--------------------------

The all-gather takes 2 cycles against a limit of 5. The ``gout`` register of
each partition (edge 0) feeds one spine register at the die centre (edge 1),
which feeds the ``gin`` register of all four partitions (edge 2).

The four partitions start each layer on the same edge. Each partition raises
``gout_hold`` when it cannot start its next layer, because a hyperprior is
missing, its index queue cannot take 16 more entries, or an anchor in the
context window is not yet written. The spine returns the registered OR of the
four holds as ``gin_stall``, and a partition starts a layer only on an edge
where its captured ``gin_stall`` is 0. A hold raised on edge e blocks starts
from edge e+3, and a partition must raise it at least three cycles before the
start it has to stop. Every condition behind a hold is reserved, not sampled,
to keep it true until the layer starts. In steady state the holds are raised
early enough for the barrier to cost no cycle.

5.3 Layer schedule
------------------

The sequencer interleaves the layers of neighbouring positions p and p+1 of a
pass, as listed below for 8 lanes. The gathered input of each layer then
arrives more than 100 cycles before it is used, and the array does not wait for
a gather.

===================  ======  ================================================
Pass                 Cycles  Layers in one period
===================  ======  ================================================
Non-anchor           800     context(p+1) 288, head(p) 256, hidden(p+1) 256
Anchor               512     hidden(p+1) 256, head(p) 256
===================  ======  ================================================

The cases below change the order.

* At the end of an anchor pass the head of its last position runs before the
  first context of the next pass. A context then never waits for a head queued
  behind it.
* When the hyperprior of p+1 has not arrived, head(p) runs first. A source that
  sends one position at a time is then served.
* The last position of an image has no successor, and its head runs as soon as
  its hidden layer is gathered.
* A context waits until all anchors in its window are written. At widths 1 to 3
  a non-anchor pass holds one or two positions, and its contexts read anchors
  of the pass just before. The array then waits on the decoder's turnaround,
  and the throughput falls below the steady-state figures.


6 Flow control and credits
==========================

The data interfaces are valid/ready. The spine and the partitions pass credits
to keep any data from being dropped and to keep the fixed-latency slot path
from stalling. The credits are listed below.

+--------------------+--------------------+------------------+------------------------------------+----------------------------+
| Credit             | Held by            | Initial count    | Used                               | Returned                   |
+====================+====================+==================+====================================+============================+
| Hyperprior         | spine, for each    | HYP_SLOTS = 2    | when the two beats of a position   | on ``hyp_free``            |
| position           | partition          |                  | are sent, only while all four      |                            |
|                    |                    |                  | partitions have one                |                            |
+--------------------+--------------------+------------------+------------------------------------+----------------------------+
| Latent reservation | partition          | LAT_SLOTS = 2,   | when the partition gives the first | on ``lat_free``            |
|                    |                    | the depth of the | slot credit of a position          |                            |
|                    |                    | alignment buffer |                                    |                            |
+--------------------+--------------------+------------------+------------------------------------+----------------------------+
| Slot               | spine lane         | 0                | when the lane accepts a slot       | one on each                |
|                    |                    |                  |                                    | ``slot_credit``            |
+--------------------+--------------------+------------------+------------------------------------+----------------------------+
| Index queue place  | compute side of a  | IDX_DEPTH = 32   | 16 reserved before a head layer    | one as each slot is        |
|                    | partition          |                  | starts                             | captured                   |
+--------------------+--------------------+------------------+------------------------------------+----------------------------+
| Return place       | spine lane         | at least 6 in    | when a slot is accepted            | when its result transfers  |
|                    |                    | the buffer, 1 in |                                    | on ``rans_res``            |
|                    |                    | the output       |                                    |                            |
|                    |                    | register         |                                    |                            |
+--------------------+--------------------+------------------+------------------------------------+----------------------------+

A partition gives a slot credit for each index in its queue whose position
holds a latent reservation. A lane raises ``rans_slot_ready`` only while it
holds a credit and has a free return place for each slot in flight. Seven
places are the least that let a lane take a slot on each edge with
``rans_res_ready`` high, because 6 slots are in flight and the ready output is
registered. The effect at each port is given in the Coppermine-EPN Interface
Specification, section 5.


7 Size
======

``LANES`` is the number of MACs per partition and the size parameter of the
design. The array is 8 output rows by LANES/8 input columns. Each row owns one
output channel and its int32 accumulator, and adds LANES/8 products a cycle. A
layer with O outputs and I inputs makes O/8 passes of I/(LANES/8) cycles, which
gives the cycles per position below.

=====  =======  ======  ====  ==========  ======  ===============
LANES  Context  Hidden  Head  Non-anchor  Anchor  Non-anchor time
=====  =======  ======  ====  ==========  ======  ===============
8      288      256     256   800         512     754 ns
16     144      128     128   400         256     377 ns
=====  =======  ======  ====  ==========  ======  ===============

``LANES`` is 8, the value whose synthesized partition lies nearest the planning
estimate of 24,000 cells (30,410 cells, against 31,871 at 16 lanes, both with
16 scan ports). The
throughput goals of 400 and 256 cycles are written for 16 lanes and stay open
until they are restated for 8 lanes. The synthesized sizes of both levels are
listed below with their 39 and 16 scan ports, with the standard-cell area
before scan and the clock tree.

=========================  ============  ============
Figure                     ``epn_part``  Spine
=========================  ============  ============
Cells                      30,467        11,230
Flops on ``clk``           10,787        4,043
Flops on ``hclk``          0             131
Standard-cell area (um2)   5,245.7       1,799.7
SLVT share                 4.0%          0.6%
=========================  ============  ============

The block holds about 133,000 cells beside its 32 SRAMs. The cell limits of
48,000 for a partition and 30,000 for the spine are ceilings on the synthesized
count, twice the planning estimates of 24,000 and 15,000, because synthesis
settings alone move the count by half. The size is held by the choice of
``LANES`` and by the outline.


8 Floorplan
===========

8.1 Top level
-------------

The top is a landscape die. The partitions fill the four quadrants, a spine
band runs across the middle, a plain channel separates the west and east
copies, and a margin ring holds the port registers and lane registers. The
sizes follow from the partition outline of section 8.2 and the placement grid
of section 8.3 (0.432 um in x, 0.54 um in y).

The height is set first. The south and north margins are 8 um rounded up to
the grid. The spine band is 45 um rounded up to the grid, because it carries
every wire between the partition pins and the spine logic below M6, while the
partitions own M1 to M5 over their whole outlines. A band of 30.24 um
overflowed global routing at the inner ends of the partitions once their
abstract blocked those layers. The height is therefore 2 x 8.100 + 2 x
125.280 + 45.360 = 312.120 um.

The width is 1.5 times the height, 468.180 um, which is a whole number of
0.054 um sites. The east copies lie at the first grid point at least 10 um
beyond the west copies, so the copies and the channel take 2 x 214.152 +
10.056 = 438.360 um. The west margin is half of the remaining 29.820 um
rounded down to the 0.432 um grid, 14.688 um, and the east margin takes the
rest, 15.132 um. The wider margins hold the hyperprior and AHB-Lite port
registers on the west edge and the latent output registers on the east edge.
The sizes are listed below.

=====================  ==========  ==========
Item                   x (um)      y (um)
=====================  ==========  ==========
West or south margin   14.688      8.100
Partition              214.152     125.280
Channel or spine band  10.056      45.360
Partition              214.152     125.280
East or north margin   15.132      8.100
Die                    468.180     312.120
=====================  ==========  ==========

The aspect ratio is 1.500. The instances are placed as follows, with the origin
at the lower left corner of each placed copy.

=========  ========  ===========  =========  =======
Instance   Quadrant  Orientation  x (um)     y (um)
=========  ========  ===========  =========  =======
u_part0    NW        R0           14.688     178.740
u_part1    NE        MY           238.896    178.740
u_part2    SW        MX           14.688     8.100
u_part3    SE        R180         238.896    8.100
=========  ========  ===========  =========  =======

The hyperprior port, the AHB-Lite port, the resets and the test ports are on
the west edge, the latent output is on the east edge, the rANS lanes are on the
south edge and ``clk`` enters at the southwest corner. Lane input and output
registers are placed in the south margin at their pins. The gather register and
the stall register are placed at the die centre. Spine logic that serves one
partition (its lane, its reset register and its alignment buffer) is placed
near that partition's pins. No port lies on the north edge, so the north
margin is kept free of logic by a soft placement blockage. Spine logic that
spilled into it made wires that crossed the north copies on M7.

8.2 Partition
-------------

The master is drawn as the NW copy (R0), with the spine edge south and the
inner edge east. The four CDF macros form a 2 x 2 block flush with the inner
and far edges of the core, with their pin edges facing a central channel that
holds the comparators. The two latent macros stand in the middle and the two
weight macros at the outer end, each pair facing a channel, with the MAC array
and the requantization unit beside the weights. The remaining logic lies in a
band along the spine edge. About 200 spare cells are placed beside the
requantization unit for later functional changes. Each macro has a keep-out
halo of 1 um on all four sides.

All macros are flush with the far (north) edge of the core, and the west macro
of each pair is mirrored so that its pins face the channel. The macros block
M1 to M4, so every pin net of a pair leaves through the south mouth of its
channel. The latent channel is 22 um wide for its 534 nets and the CDF
channel 33.9 um for its 1,326, the weight channel 20.752 um, and the gaps
between the groups are 2 um. With narrower latent and CDF channels (12 and
21.9 um) global routing overflowed at those mouths, and with a 16 um weight
channel the router left markers at its mouth. The two macros of each CDF
column stand 2.16 um apart, so that the lowest pin of the north macro
(``rd_out[0]``, 0.05 um above its edge) can be reached.
The origins are listed below.

=========================================  ===========  ========  =======
Macro                                      Orientation  x (um)    y (um)
=========================================  ===========  ========  =======
``u_compute.u_weight_memory.macro[0]``     MY           0.054     41.280
``u_compute.u_weight_memory.macro[1]``     R0           37.526    41.280
``u_compute.u_latent_buffer.macro[0]``     MY           56.246    41.280
``u_compute.u_latent_buffer.macro[1]``     R0           94.966    41.280
``u_lookup.u_symbol.u_cdf0``               MY           113.686   29.520
``u_lookup.u_symbol.u_cdf1``               MY           113.686   78.480
``u_lookup.u_symbol.u_cdf2``               R0           180.860   29.520
``u_lookup.u_symbol.u_cdf3``               R0           180.860   78.480
=========================================  ===========  ========  =======

The outline is 214.152 x 125.280 um. Its core runs from (0.054, 1.080) to
(214.110, 125.280) um. It is flush with the far edge and inset by 0.054 um on
the outer edge, 0.042 um on the inner edge and 1.080 um (four rows) on the
spine edge, where the pins are, which puts the core edges on the 0.054 um site
grid.

The outline planned at 186.024 x 108.000 um was sized for 3,700 um2 of cells.
The synthesized netlist placed in it at 92% density with a worst setup slack of
-608 ps. The core is therefore sized for the placed netlist at 16 lanes, 6,577
um2 of cells with taps, plus about 5% for the clock tree and hold buffers. The
top keeps its margins, channel and spine band, so a partition of width W and
height H gives a die of 2W + 26 by 2H + 46 um, and a 3:2 die needs W = 1.5H +
21.5 um. H = 125.280 um is the smallest multiple of 4.32 um (section 8.3) whose
outline holds the core below. W = 209.400 um is the nearest width that is 0.024
um modulo 0.048 (section 8.3). The keep-outs are counted inside the core and
merged where macros abut. That width routed with markers left at the mouth of
the 16 um weight channel, so W was raised by 4.752 um (eleven steps of the
0.432 um grid of section 8.3), all given to the weight channel, to 214.152 um.
The die then grew to 453.912 x 302.400 um at the same aspect ratio, and to
468.180 x 312.120 um with the wider spine band and the wider east and west
margins of section 8.1.

==========================================  ============
Item                                        Area (um2)
==========================================  ============
4 x fakeram_256x128 (16.72 x 84.0 um)       5,617.9
4 x fakeram7_64x256 (33.25 x 46.8 um)       6,224.4
Keep-outs inside the core                   1,012.2
Standard cells, 6,900 um2 at 53%            13,018.9
Required core                               25,873.4
Core 209.304 x 124.200 um (first outline)   25,995.6
==========================================  ============

At RTL freeze the outline was checked against the routed layout, which
reads 52.8% utilization, within the 53% of the definition below, so it stays.

Partition utilization is the area of the placed standard cells (taps included,
fill and decap excluded) over the core area less the macros and their
keep-outs. This is the usual placement density of a macro-dominated block. The
floorplan check fails a layout above 53%. The placement read 50.6% at 16 lanes
and 49.2% at 8 lanes. The utilisation_pct figure of the sign-off command counts
the macros with the cells and is reported beside it, about 70% at placement.

8.3 Pins and placement rules
----------------------------

Every partition signal pin lies on the spine edge on M5, at two tracks' pitch
(0.096 um). From the inner end the pins run in the order below, 1,273 of them
from x = 213.132 um down to 91.020 um.

==============================  ======
Group                           Pins
==============================  ======
``clk``                         1
``rst_n``                       1
``slot_``, ``res_``             57
``gout_``, ``gin_``             644
``reg_``                        102
``hyp_``                        258
``lat_``                        130
scan and test                   80
==============================  ======

The height is a whole number of row pairs (125.280 um = 232 x 0.54 um). A copy
whose origin lies on the 0.54 um grid then keeps the alternation of rows and
rails of the top on both sides, mirrored or not. The height is also a multiple
of the 0.048 um M4 pitch, which keeps the M4 pins of the SRAMs flush with the
far edge on track. Both rules together make it a multiple of 4.32 um, their
least common multiple (125.280 um = 29 x 4.32 um).

M5 tracks lie at 0.012 + 0.048k um. A pin at x in the master lands at X0 + x in
an R0 or MX copy, which is on track when X0 is a multiple of 0.048 um, and at
X0 + W - x in an MY or R180 copy, which is on track only when X0 + W is 0.024
um modulo 0.048. The width W = 214.152 um is 0.024 um modulo 0.048, and any
copy whose origin is a multiple of 0.048 um in x is therefore on track. The
origins of section 8.1 are 34 and 553 times 0.432 um in x, which also puts them
on the 0.054 um site grid, and 20 and 308 row pairs in y.

8.4 Routing layers
------------------

The layers are used as follows.

=========  ===============  ===================================================
Level      Signals          Supply
=========  ===============  ===================================================
Partition  M1 to M5         M5 straps, with an M5 grid over the SRAM supply pins
Top        M1 to M7         M8 and M9 mesh from the SoC's bumps at a 40 um pitch for each rail, M6 and M7 straps down to the partitions' M5 straps
=========  ===============  ===================================================

8.5 Power grid and bumps
------------------------

The SoC feeds the top from bumps 40 um apart for each rail. VSS bumps stand at
x = 10 + 40i um and y = 10 + 40j um from the core origin, VDD bumps at
x = 30 + 40i um and y = 30 + 40j um, over the whole die: 96 VSS and 88 VDD
bumps on the die of section 8.1. Each bump lands on a 16 um square of M9 in
which every strap belongs to its rail, and those straps are the top's supply
pins. The 16 um landing is a planning figure of this block: the SoC's bump pad
must join every M9 strap of its rail inside that square.

=========  ===================================================================
Layer      Supply shapes
=========  ===================================================================
M1, M2     Rails on every row, 0.018 um
M3         Straps 0.090 um wide, pairs 5.4 um apart (top outside the partitions)
M5         Partition straps 0.120 um wide, pairs 4.8 um apart, the partition's supply pins
M6         Straps 0.288 um wide, pairs 5.4 um apart, and over the partitions a second set halfway between, so 2.7 um there
M7         Straps 0.544 um wide, pairs 10.8 um apart
M8, M9     Mesh of 0.48 um straps 1.2 um apart, alternating VSS and VDD
=========  ===================================================================

Most of a partition's current is drawn by its SRAMs, whose M4 supply bars
meet only three or four M5 straps of each rail, so the top's M6 straps cross
the partitions' M5 straps every 2.7 um. The M8 and M9 mesh spreads each
bump's current sideways before it descends, rather than along the M7 straps
from a bump row up to 20 um away. Section 12 gives the static drop limits.


9 Clocking
==========

The ``clk`` pin sits at the southwest corner. A trunk on M6 and M7 with a
non-default rule runs about 370 um to a root buffer at the die centre. From the
root, four equal branches of about 20 um reach the partition clock pins at the
partitions' inner corners, and a fifth feeds the spine's tree, which is
balanced to the partitions' registers. Inside a partition the SRAM clock pins
are balanced with the registers.

The budget from the corner pin to any register or macro is 595 ps of insertion
and 100 ps of skew across both levels, shared as below. About 280 ps of each
path lies below the common trunk, and the 5% early and late derates on that
part add 1.05 x 280 - 0.95 x 280 = 28 ps of skew. The nominal spread is
therefore budgeted at 70 ps. The late derate on the whole 450 ps path adds 23
ps of insertion.

=========================================  ===========  ===========
Segment                                    Insertion    Skew
=========================================  ===========  ===========
Corner pin to centre root                  170 ps       common
Root to partition pins and spine           30 ps        5 ps
Inside a partition, registers and SRAMs    250 ps       40 ps
Spine against partition registers                       25 ps
Derates                                    23 ps        28 ps
Total against the limit                    473/595 ps   98/100 ps
=========================================  ===========  ===========

The tree is planned for a mean arrival of about 370 ps at SS, inside the 450 ps
nominal budget, and the port registers are balanced with the other registers.
The mean arrival at the port registers is the insertion delay that the
neighbouring registers of the SoC must match (Coppermine-EPN Integration Notes,
section 2). Port delays count from that mean arrival.

``hclk`` enters on the west edge and clocks only the AHB slave, its half of the
crossing and the hclk reset synchronizers. Clock gates are ICG cells behind
``epn_clock_gate``.


10 Resets
=========

``rst_n`` and ``hresetn`` are asynchronous at the pins. In each domain an
``epn_reset_sync`` (asynchronous assertion, synchronous release, two stages)
synchronizes its own reset, and a second one synchronizes the other domain's
reset. Plain registers after each synchronizer drive the synchronous resets,
so that assertion and release are both aligned to the clock. No register has
an asynchronous reset outside ``epn_reset_sync``, because no ASAP7 scan flop
has one. The registers between each synchronizer and the logic it resets are
listed below.

==========================  =====================================================
Reset                       Registers after the synchronizer
==========================  =====================================================
``rst_n``, partitions       a spine register placed at the pins of each
                            partition, then the partition's own reset register
``rst_n``, spine            an aligning register, then the spine reset register
``hresetn``, hclk domain    one register
Copy of the other reset     one register, in each domain
==========================  =====================================================

The aligning register gives the spine the same depth as the partitions. Every
clk register then enters reset on the third clk edge after ``rst_n`` falls,
and all of them leave reset on one edge.

Both halves of the AHB crossing are held in reset while either reset is
asserted. A reset of one domain alone can then neither replay nor invent a
transfer. The response logic of the AHB slave takes ``hresetn`` straight from
the pin as a synchronous reset, and its address-phase capture has no reset.
Neither waits for the delayed internal reset, and an access that starts in the
first hclk cycle after ``hresetn`` rises is not lost. For these registers
``hresetn`` is a data input, so the SoC must release it synchronously to hclk,
and it is timed as an hclk input with the AHB-Lite budget of 1.0 ns. Only the
reset synchronizers take it asynchronously. The outcome of each reset at the
ports, an access outstanding at a reset included (section 5.6), and the
minimum reset lengths are given in the Coppermine-EPN Interface Specification,
section 5.


11 Test
=======

Scan is full. After the floorplan each flop is replaced by an ``SDFH`` cell,
and after global placement the flops are stitched by location into chains of at
most 300 flops, each within one clock domain. ``SDFH`` has only a QN output,
and the chains invert. A bit shifted through a chain of n flops leaves it
inverted when n is odd. Each level has ceil(n_clk/280) + ceil(n_hclk/280)
chains, from its flop counts in each domain. Chains are sized at 280 flops to
leave room for the uneven lengths of stitching by location.

The counts follow the synthesized flops of section 7. A partition has 39
chains for 10,787 clk flops and none in hclk. The spine has 15 chains for
4,043 clk flops and one for 131 hclk flops, 16 in all. The ``scan_in`` and
``scan_out`` ports of the top carry all chains of the spine and the four
partitions, 16 + 4 x 39 = 172, numbered as below. The RTL ties the scan outputs
low, and scan is inserted in the layout.

=====================  ==========================  =======
Top chains             Level                       Clock
=====================  ==========================  =======
0                      spine                       hclk
1 to 15                spine                       clk
16 + 39g to 54 + 39g   partition g (``u_partg``)   clk
=====================  ==========================  =======

The clock gates have SE tied to ``scan_en`` and open while the chains shift.
``test_mode`` bypasses the reset synchronizers, which puts both resets under
direct control of their pins.


12 Power and IR drop
====================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The figures below are at TT. The SRAM powers are estimates,
2.0 mW for each ``fakeram_256x128`` and 3.0 mW for each ``fakeram7_64x256``,
because the macro models carry no power data.

===========  =============  ===========================================
Level        IR-drop share  Power (planning)
===========  =============  ===========================================
Partition    1.0%           about 40 mW, of which SRAMs 20 mW (estimate)
Top          2.0%           about 170 mW for the block
===========  =============  ===========================================

LVT and RVT cells are used freely. SLVT cells are at most 35% of the cells at
each level.


13 Verification and sign-off
============================

13.1 Reference model
--------------------

A bit-exact reference model in Python implements sections 3 and 4 in integers.
It generates the test cases with their expected lane results, latents, indices
and means, and its directed checks cover the mean and scale end points of
sections 3.3 and 3.4 and the latent example of section 3.5.

13.2 Testbench
--------------

The self-checking top-level testbench is written from this specification,
independently of the RTL. The partition is tested where it stands, inside the
top. The bench compares each lane result and each latent beat with the model.
It thereby checks the indices (through the start and frequency of the chosen
row) and the means (through the latents). It checks the valid/ready rules at
all ports. Its runs are listed below.

===================  ==========================================================
Run                  Covers
===================  ==========================================================
+test=workload       sustained throughput with all interfaces free-flowing, the figures ``nonanchor_cycles``, ``anchor_cycles`` and ``slot_latency_cycles`` (at most 7), and the activity for power
+test=widths         widths 1 to 4, the anchor-pass end, the written flags and the end of an image, each width again with one lane held at the end of every anchor row
+test=pause          a lane paused mid-row, then random pauses on one lane at a time, which tests the barrier
+test=onedeep        a hyperprior source that offers p+1 only after the latent of p was taken, then the 1 x 1 image, the only image that ends on an anchor
+test=extremes       crafted means and scales at the end points of sections 3.3 and 3.4, means beyond int8, slots at 0, 65535 and exact CDF values
+test=backpressure   random gaps and back-pressure on all interfaces at once (seed 1)
+test=latstall       ``lat_ready`` held low for thousands of cycles while the decoder keeps offering slots
+test=host           the register map, illegal sizes and alignments, unmapped addresses, access while the engine runs, memory read-back
+test=reset_clk      ``rst_n`` alone at its minimum length in mid-traffic, and an access in the first hclk cycle after it
+test=reset_hclk     ``hresetn`` alone in mid-traffic, and a write in the first hclk cycle after it
+test=reset_both     both resets together, then each reset alone in each cycle of one crossing (seed 2)
+test=narrow         widths 2 to 4 with random back-pressure and random lane pauses (seed 7)
===================  ==========================================================

All twelve runs pass at commit 5183e2c, in Verilator and under the bench check
of the sign-off command at both levels. The workload measures 800 cycles for a
non-anchor position, 512 for an anchor and a slot latency of 6 cycles, the
figures of sections 5.1 and 7 for 8 lanes. The sign-off command draws mutants
at the top over the RTL of both levels, and at sign-off it also runs the bench
on the netlists. Its last mutant run caught 29 of 30 mutants and 19 of 20
control mutants, and the survivors are recorded in runs/.

The simulator runs the twelve runs in four states, the three reset runs from
random start states and the four-state reset simulation of section 13.3. The
design's assertions describe states reached from reset, so they are dropped
from the random-start runs, while the bench still checks every output.

13.3 Project checks
-------------------

Short scripts of the project cover what the sign-off command does not measure,
as listed below.

==============================  ================================================
Check                           Measures
==============================  ================================================
Floorplan and scan check        utilization as section 8.2 defines it, keep-outs, pin sides and tracks of all four copies, macro orientation, chain lengths and domains, routing layers
Insertion and skew check        insertion and skew from the corner pin at each corner, nominal and derated, both held to section 9
Flat timing                     setup and hold at SS and at FF across both levels with extracted parasitics, in both modes
Scan shift simulation           a pattern shifted through each chain, inversions included
Four-state reset simulation     no control output unknown after reset
Vt mix                          SLVT share of the cells at each level
All-gather latency              register stages from each ``gout`` register to the ``gin`` registers
==============================  ================================================

Each run of continuous integration also feeds the floorplan check two bad
inputs, a missing layout and a turned SRAM, and requires it to fail on both.
The cell and flop counts of each level are recorded in runs/ at each synthesis.

13.4 Sign-off
-------------

Each level is signed off by a configuration of its own, the partition first and
then the top. Continuous integration runs the model tests, the lock check of
every configuration, and for the newest grade the design and bench checks at
both levels, the mutants at the top, the flow of the partition through global
placement with the floorplan check, the equivalence of the placed netlist to
the RTL, the placement of the top, and an early sign-off of each level. The
943 ps grade, whose RTL is frozen, runs its bench and coverage there. The full sign-off rebuilds all levels from a clean checkout to GDS
and runs the sign-off command and the checks of section 13.3. The design is
signed off when one such run passes at all levels.

13.5 RTL freeze
---------------

The RTL is frozen at commit e56cdb5, its last change. The full pass of both
levels through layout and sign-off called for no further change to it. A
later change to the RTL needs a reason from a sign-off report, a review
finding or a failing test, and its run record gives that reason.


14 The 833 ps grade
===================

14.1 Targets
------------

The 833 ps grade (1.2 GHz) carries the function, interfaces, lane count and
cycle counts of release 1.1, so it drops into the SoC in place of it. Its
targets are those of the 943 ps grade, with the period and the clk port
delays below. The port delays keep the share of the period that the 943 ps
grade gives them (45%, 40% and 35%).

=============================  ====================  ====================
Item                           943 ps grade          833 ps grade
=============================  ====================  ====================
``clk`` period at SS           943 ps                833 ps
Hyperprior ports               423 ps                374 ps
Latent ports                   376 ps                332 ps
rANS lane ports                329 ps                291 ps
AHB-Lite ports                 1.0 ns                1.0 ns
Partition port budget          566 ps outside        500 ps outside
Scan ports in ``func``         94 ps                 83 ps
SRAM power, 256x128 / 64x256   2.0 / 3.0 mW          2.26 / 3.40 mW
Partition outline (limit)      26,830 um2            28,170 um2
Top outline (limit)            146,200 um2           154,400 um2
=============================  ====================  ====================

The uncertainty (28 ps setup, 8 ps hold), the 5% OCV derates, the hclk and
shift periods, the insertion and skew limits, the IR-drop shares, the SLVT
limit, the utilization window and the channel width are those of the 943 ps
grade. Slot to symbol stays at 6 cycles and the all-gather at 2, within
their limits of 7 and 5. The grade keeps the outlines of release 1.1
(214.152 x 125.280 um and 468.180 x 312.120 um), which hold its cells at the
planned utilization, so it takes the same place in the SoC floorplan.

The partition budget stays at 60% of the period outside and 40% inside. The
timing of release 1.1 at 833 ps showed no failing path through a partition
pin (833 ps Grade run record, section 1), so no re-split is needed.

14.2 Sources
------------

Both grades are built from one source tree. The 833 ps grade takes each unit
from ``rtl/fast`` where that folder has a file of the same name, and every
other unit from the frozen sources, which it shares with the 943 ps grade
unchanged. ``constraints/fast.sdc`` sets the grade's period and port delays
and is read before each level's constraints. ``make GRADE=fast`` builds the
grade under ``build/fast``, and ``make fast-TARGET`` is a short form.

===========================  ===========================================================
Unit in ``rtl/fast``         Change against the frozen unit
===========================  ===========================================================
``epn_requant.v``            both ECO patch sets of release 1.1 folded in, and both
                             rounding increments registered beside the product
``epn_mean_round.v``         the mean-rounding ECO of release 1.1 folded in
``epn_mac_array.v``          a copy of the product stage's valid, first and last
                             signals in each row
``epn_ahb_slave.v``          ID read from ``epn_id_tie``
``epn_id_tie.v``             new: one tie-high and one tie-low cell for each ID bit
===========================  ===========================================================

No unit of the grade changes its latency, so the unit benches of release 1.1
judge the grade's units as they stand, and the top-level bench of release 1.1
judges the grade at the ports. The MAC array and the requantization are
proved equal to release 1.1's at their ports by the equivalence tool
(``make fast-unit-equivalence``): the MAC array at 8 lanes from a reset of 8
clk ticks, the requantization from any power-up state once 8 ticks have
passed.

14.3 Scan and flop budgets
--------------------------

The top keeps release 1.1's 172 scan chains. At 300 flops a chain, the
budgets below follow. The grade's partition has 117 flops more than release
1.1's, for the row copies of the MAC array and the registered rounding
increments. A gather stage that did not fit the spine would go into the
partitions' gather registers. The spare flops are outside the chains.

=====================  ======  ================  ===================
Level                  Chains  Flop budget       Synthesized flops
=====================  ======  ================  ===================
Partition              39      11,700 on clk     10,904
Spine, clk             15      4,500             4,043
Spine, hclk            1       300               131
=====================  ======  ================  ===================

14.4 Spares and identification
------------------------------

The grade's base layers are laid out for metal-only changes. The partition's
200 spares stand in 12 clusters on a grid over its standard-cell area, and the
spine has 46 clusters of one spare of each kind, so that no standard cell of
either level lies more than 40 um from a cluster. Each cluster holds NAND2,
NOR2, INV, AO22 (for a two-input multiplexer, which the kit lacks), DFF and
BUFx4 cells, with a tie-low cell of its own for their inputs. The spare flops
are clocked by ``clk``.

Each bit of the ID register is driven by a tie cell, and each bit has a
tie-high and a tie-low cell placed side by side, one of which drives the bit.
A metal-only change moves the bit's net to the other cell, so a later
revision of the grade can give itself a new ID. The grade's ID is that of
release 1.1, 0x4550_4E01, as the register map requires. Software tells the
grades apart by the ID of a later revision and by the SoC's own
identification (Coppermine-EPN Integration Notes, section 11).
