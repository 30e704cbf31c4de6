======================================
Coppermine-EPN Interface Specification
======================================

1 Top ports
===========

The ports of ``epn_top`` are listed below. Inputs are captured in registers at
the pins and outputs are driven straight from registers. The external delay of
a port counts from the mean arrival of its clock at the port registers of the
block, not from the clock pin, and the minimum external delay is 0. The SoC
clocks its neighbouring registers with the insertion delay given in the
Coppermine-EPN Integration Notes, section 2.

====================  =====  ===  ======  ======  ========
Port                  Width  Dir  Edge    Clock   External
                                                  delay
====================  =====  ===  ======  ======  ========
``clk``               1      in   SW      clk
``hclk``              1      in   west    hclk
``rst_n``             1      in   west    async
``hresetn``           1      in   west    hclk    1.0 ns
``hyp_valid``         1      in   west    clk     423 ps
``hyp_ready``         1      out  west    clk     423 ps
``hyp_data``          256    in   west    clk     423 ps
``ahb_hsel``          1      in   west    hclk    1.0 ns
``ahb_haddr``         32     in   west    hclk    1.0 ns
``ahb_htrans``        2      in   west    hclk    1.0 ns
``ahb_hwrite``        1      in   west    hclk    1.0 ns
``ahb_hsize``         3      in   west    hclk    1.0 ns
``ahb_hburst``        3      in   west    hclk    1.0 ns
``ahb_hprot``         4      in   west    hclk    1.0 ns
``ahb_hwdata``        32     in   west    hclk    1.0 ns
``ahb_hready``        1      in   west    hclk    1.0 ns
``ahb_hreadyout``     1      out  west    hclk    1.0 ns
``ahb_hresp``         1      out  west    hclk    1.0 ns
``ahb_hrdata``        32     out  west    hclk    1.0 ns
``lat_valid``         1      out  east    clk     376 ps
``lat_ready``         1      in   east    clk     376 ps
``lat_data``          256    out  east    clk     376 ps
``rans_slot_valid``   4      in   south   clk     329 ps
``rans_slot_ready``   4      out  south   clk     329 ps
``rans_slot``         64     in   south   clk     329 ps
``rans_res_valid``    4      out  south   clk     329 ps
``rans_res_ready``    4      in   south   clk     329 ps
``rans_res``          152    out  south   clk     329 ps
``scan_en``           1      in   west    both    2.0 ns
``test_mode``         1      in   west    static
``scan_in``           172    in   west    both    2.0 ns
                                  east
``scan_out``          172    out  west    both    2.0 ns
                                  east
====================  =====  ===  ======  ======  ========

The scan ports are timed in shift mode against the 5.0 ns clocks, and
``scan_en`` and ``test_mode`` are held low in function mode. The chains are
numbered as given in the Coppermine-EPN Specification, section 11. Chains 0 to
54 and 94 to 132 (the spine, ``u_part0`` and ``u_part2``) are on the west
edge, chains 55 to 93 (``u_part1``) on the north part of the east edge and
chains 133 to 171 (``u_part3``) on its south part, each beside its
partition's own scan pins. Lane k uses
bit k of the four lane control ports, ``rans_slot[16k+15:16k]`` and
``rans_res[38k+37:38k]``, and serves partition k.


2 Handshakes and data order
===========================

2.1 Valid/ready
---------------

The hyperprior, latent and lane ports use valid/ready on ``clk``. A transfer
happens on a clock edge where valid and ready are both high. Once valid is high
it holds, with its data, until the transfer. The block raises valid without
waiting for ready, and its ready outputs are registered and never depend on
valid within the cycle. The SoC must not wait for ready before it raises valid
either, to avoid a deadlock. Ready can fall without a transfer.

2.2 Beats and bytes
-------------------

A position takes two beats on the hyperprior port and two on the latent port,
beat 0 first, and positions follow the decode order of the Coppermine-EPN
Specification, section 3.6. Byte i of a beat is bits [8i+7:8i], as the table
shows.

==========  ====  ==============================================
Port        Beat  Byte i (i = 0 to 31)
==========  ====  ==============================================
hyp_data    0     hyperprior channel i
hyp_data    1     hyperprior channel 32+i
lat_data    0     latent of channel i (partitions 0 and 1)
lat_data    1     latent of channel 32+i (partitions 2 and 3)
==========  ====  ==============================================

An image takes 2 x W x H hyperprior beats. ``hyp_ready`` is high while the
partitions have room for another position, whether or not an image is running.
Positions taken before START, or beyond the last position of an image, are kept
and become the first positions of the next image. A reset of ``rst_n`` discards
them.

2.3 Lanes
---------

Lane k carries the slots of the 16 channels of partition k for each position,
in channel order, with positions in decode order. Its results leave in the
order of its slots, with the fixed latency of the Coppermine-EPN Specification,
section 5.1, while ``rans_res_ready`` is high. The lanes are independent of
each other, and their relative order is free. A lane result has the format
below.

=======  =========  ======================================================
Bits     Field      Content
=======  =========  ======================================================
37:32    symbol     largest s with cdf[s] <= slot
31:16    start      cdf[symbol]
15:0     frequency  cdf[symbol+1] - cdf[symbol], with cdf[64] = 65536
=======  =========  ======================================================


3 Register map
==============

3.1 Access rules
----------------

The register port is an AHB-Lite slave with 32-bit data on ``hclk``, little
endian, with full 32-bit address decoding. Only word accesses (HSIZE = 2,
HADDR[1:0] = 0) are legal, and any other size or alignment gets ERROR. An
unmapped address gets ERROR. IDLE and BUSY transfers get OKAY with no wait
state. SEQ transfers are served as single transfers, and HBURST and HPROT are
ignored. ERROR is the usual two-cycle response. An access answered with ERROR
has no effect, except one outstanding when ``rst_n`` asserts (section 5.6).

The ID register is served in the hclk domain with one wait state. All other
accesses cross to ``clk`` by a four-phase request and acknowledge handshake
that idles at zero with held data, and the response returns the same way, each
through two-flop synchronizers. These accesses insert wait states, and the
master must accept any number of them.

3.2 Registers
-------------

The registers and windows are listed below. A write to a read-only register and
a read of a write-only register get ERROR.

+--------------+------------+--------+--------+--------------+------------------------------------------+
| Address      | Name       | Access | Domain | Reset        | Content                                  |
+==============+============+========+========+==============+==========================================+
| 0x0000_0000  | ID         | RO     | hclk   | 0x4550_4E01  | identification                           |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_0004  | CTRL       | WO     | clk    |              | bit 0 START, a 1 starts an image, a 0    |
|              |            |        |        |              | has no effect                            |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_0008  | WIDTH      | RW     | clk    | 0            | [7:0] image width, legal 1 to 128        |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_000C  | HEIGHT     | RW     | clk    | 0            | [11:0] image height, legal 1 to 4095     |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_0010  | STATUS     | RO     | clk    | 0            | bit 0 BUSY, bit 1 DONE                   |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_0014  | POSITIONS  | RO     | clk    | 0            | positions sent on the latent port since  |
|              |            |        |        |              | START                                    |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_0018  | COMMANDS   | RO     | clk    | 0            | writes performed in the clk domain since |
|              |            |        |        |              | ``rst_n``, wrapping at 2^32              |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0000_001C  | SCRATCH    | RW     | clk    | 0            | 32 bits for the host                     |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0001_0000  | partition  | RW     | clk    |              | window of 64 KiB for partition g = 0 to  |
| + 0x1_0000 g | g          |        |        |              | 3, section 4                             |
+--------------+------------+--------+--------+--------------+------------------------------------------+
| 0x0005_0000  | broadcast  | WO     | clk    |              | window of 64 KiB whose writes go to all  |
|              |            |        |        |              | four partitions                          |
+--------------+------------+--------+--------+--------------+------------------------------------------+

Unused bits read 0 and are ignored on write. WIDTH and HEIGHT store any value
that fits their fields, and the size is checked when START is written. BUSY is
high from an accepted START until the last latent beat of the image has been
sent. On that edge BUSY falls and DONE rises, and POSITIONS then equals W x H.
START clears DONE and POSITIONS. COMMANDS counts each write to a register or a
window that the clk domain performs, a CTRL write with START = 0 included, and
a write answered with ERROR is not counted. A broadcast write counts once.


4 Partition windows
===================

4.1 Window layout
-----------------

Each partition window, and the broadcast window, holds the three memories of a
partition at the byte offsets below.

+--------------------+------------------+------------------------+------------------------------------------+
| Offset             | Memory           | Word                   | Part                                     |
+====================+==================+========================+==========================================+
| 0x0000 to 0x1FFF   | weights and      | w = off[12:4], 0 to    | p = off[3:2] holds bits [32p+31:32p]     |
|                    | parameters       | 511                    |                                          |
+--------------------+------------------+------------------------+------------------------------------------+
| 0x2000 to 0x3FFF   | CDF tables       | row i = off[12:7], 0   | q = off[6:2] holds entry 2q in bits      |
|                    |                  | to 63                  | [15:0] and entry 2q+1 in bits [31:16],   |
|                    |                  |                        | in macro k = q[4:3]                      |
+--------------------+------------------+------------------------+------------------------------------------+
| 0x4000 to 0x5FFF   | latent rows      | off[12:4] = {row mod   | p = off[3:2] holds bits [32p+31:32p]     |
|                    |                  | 4, column}             |                                          |
+--------------------+------------------+------------------------+------------------------------------------+
| 0x6000 to 0xFFFF   | none             |                        | ERROR                                    |
+--------------------+------------------+------------------------+------------------------------------------+

The word layouts are given in the Coppermine-EPN Specification, section 4.
Reads of the broadcast window get ERROR, and so does any access to a window
while the engine is busy.

4.2 Staging
-----------

The macros have no write mask. Each partition therefore has one staging
register of 256 bits, shared by its three memories, that gathers the parts of a
word. A part is numbered within its macro word, p = off[3:2] for a weight or
latent word and q[2:0] for a CDF macro word. Each write stores its data in the
staging register at bits [32p+31:32p]. The write of the last part (part 3 of a
128-bit word, or part 8k+7 of CDF macro k) then writes the whole macro word at
the address of that write, made of the staging register and the new part. A
commit leaves the staging register as it is. A read returns the addressed part
of the word in the memory and does not touch the staging register, so staged
parts cannot be read back before their commit.

A staged part is tied to no address until the commit. Parts written for one
word and then followed by the commit of another word or memory go into that
other word. The host must write the parts of a word in order with the last part
last, and must not interleave the words of one partition. A broadcast write
stages or commits in all four partitions at once, through the same staging
registers as the partition windows. A CDF row takes 32 writes and commits at q
= 7, 15, 23 and 31, one macro word each.


5 Concurrent requests and resets
================================

5.1 Host access while the engine runs
-------------------------------------

The host and the engine never meet at a memory, because the spine refuses all
window accesses while BUSY is high. The responses while BUSY is high are listed
below.

=========================================  =====================================
Access                                     Response while BUSY
=========================================  =====================================
Read of any readable register              OKAY with its value
Write of SCRATCH                           OKAY
Write of CTRL with START = 0               OKAY, no effect
Write of CTRL with START = 1               ERROR, the image goes on
Write of WIDTH or HEIGHT                   ERROR, no change
Any access to a partition window           ERROR
Write to the broadcast window              ERROR
=========================================  =====================================

5.2 START
---------

A START write is served as follows.

=========================================  =====================================
Condition                                  Outcome
=========================================  =====================================
Idle, WIDTH 1 to 128 and HEIGHT 1 to 4095  OKAY, BUSY rises, the image starts
Busy                                       ERROR, nothing changes
WIDTH 0 or above 128, or HEIGHT 0          ERROR, nothing changes, DONE keeps its value
=========================================  =====================================

5.3 Lanes
---------

A lane raises ``rans_slot_ready`` only for a slot whose index is already in its
partition's index queue and whose position holds a latent reservation. A lane
whose index queue is empty keeps ``rans_slot_ready`` low until the index
exists, and a slot offered in that time waits with its valid high. Each lane
stops and starts on its own, and no result is lost or reordered.

5.4 Back-pressure
-----------------

The effect of each kind of back-pressure is listed below. The partitions stop
together, because each layer starts on the same edge in all four.

+------------------------+--------------------------------------------+----------------------------------------+
| Condition              | What stops                                 | What keeps running                     |
+========================+============================================+========================================+
| ``hyp_valid`` low      | The layer that needs the missing           | The head of the position in hand,      |
|                        | hyperprior, in all four partitions on the  | which runs first. The lanes drain      |
|                        | same edge.                                 | their queues, and completed positions  |
|                        |                                            | leave on the latent port.              |
+------------------------+--------------------------------------------+----------------------------------------+
| ``rans_slot_valid``    | The index queue of partition k fills (two  | The other lanes until their queues are |
| low on lane k          | positions), and its next head layer cannot | empty, the latent port for completed   |
|                        | start. The array of all four partitions    | positions, and the hyperprior port     |
|                        | then stops.                                | until its credits are used.            |
+------------------------+--------------------------------------------+----------------------------------------+
| ``rans_res_ready`` low | Results of lane k collect in its return    | Results in flight, which are kept. The |
| on lane k              | buffer. ``rans_slot_ready`` of lane k      | other lanes.                           |
|                        | falls once there is no free place for each |                                        |
|                        | slot in flight, and then the partitions    |                                        |
|                        | stop as in the row above.                  |                                        |
+------------------------+--------------------------------------------+----------------------------------------+
| ``lat_ready`` low      | The latent output holds its beat and the   | Slots of positions that already hold a |
|                        | alignment buffers fill (two positions a    | reservation, which are accepted and    |
|                        | partition). ``lat_free`` stops and the     | answered. The hyperprior port until    |
|                        | latent reservations run out, so no new     | its credits are used.                  |
|                        | position gets slot credits.                |                                        |
|                        | ``rans_slot_ready`` falls once the credits |                                        |
|                        | already given are used. The index queues   |                                        |
|                        | fill, and the array stops when a head      |                                        |
|                        | layer cannot reserve queue places.         |                                        |
+------------------------+--------------------------------------------+----------------------------------------+
| ``ahb_hready`` low     | The slave samples no new address phase.    | The engine and all data ports.         |
+------------------------+--------------------------------------------+----------------------------------------+

5.5 Reset of one domain
-----------------------

A reset of one domain alone has the effects below. ``rst_n`` resets the clk
domain and ``hresetn`` the hclk domain, and both halves of the crossing are
held in reset while either is low. No port accepts a transfer while the logic
behind it is in reset.

+--------------+--------------------------------------+----------------------------------+----------------------------+
| Reset        | clk domain                           | hclk domain and AHB              | Data ports                 |
+==============+======================================+==================================+============================+
| ``rst_n``    | The engine, register file, lanes,    | The slave runs and answers ID    | ``hyp_ready``,             |
|              | latent output and partitions are     | reads. An access that needs the  | ``rans_slot_ready``,       |
|              | reset, and an image in progress is   | clk domain gets ERROR when its   | ``rans_res_valid`` and     |
|              | abandoned. Registers return to their | address phase is sampled after   | ``lat_valid`` are low from |
|              | reset values. Memory contents are    | ``rst_n`` falls, until the reset | the third clk edge after   |
|              | kept, and the parts held in a        | has ended (section 5.7). One     | ``rst_n`` falls.           |
|              | staging register are undefined until | outstanding at the fall          | ``hyp_ready`` rises again  |
|              | they are written again.              | completes as given in section    | once the reset has ended   |
|              |                                      | 5.6.                             | (section 2.2), and the     |
|              |                                      |                                  | other three stay low until |
|              |                                      |                                  | an image starts.           |
+--------------+--------------------------------------+----------------------------------+----------------------------+
| ``hresetn``  | The engine goes on, and an image in  | The slave and the hclk half of   | Unaffected.                |
|              | progress completes. The register     | the crossing are reset.          |                            |
|              | file keeps its contents. The clk     | ``ahb_hreadyout`` is high and    |                            |
|              | half of the crossing is held in      | ``ahb_hresp`` is OKAY from the   |                            |
|              | reset.                               | first hclk edge after            |                            |
|              |                                      | ``hresetn`` falls until it       |                            |
|              |                                      | rises, and transfers presented   |                            |
|              |                                      | then are ignored.                |                            |
+--------------+--------------------------------------+----------------------------------+----------------------------+
| both         | As for ``rst_n``.                    | As for ``hresetn``.              | As for ``rst_n``.          |
+--------------+--------------------------------------+----------------------------------+----------------------------+

5.6 Access outstanding at a reset
---------------------------------

An AHB access is outstanding from its address phase until its response. When
``rst_n`` asserts with an access outstanding, the access completes with ERROR,
unless its response ends on the first or second hclk edge after the fall. It
then completes with OKAY, because the clk domain performed it before the reset.
The ERROR does not tell whether the clk domain had performed the access. A
register write is cleared by the reset either way, while a memory word that it
committed stays in the memory. A broadcast commit cut this way can reach some
partitions and not others. The host must repeat an access that ended with
ERROR.

When ``hresetn`` asserts with an access outstanding, the master is reset with
the fabric and sees no response. An access that the clk domain has taken is
completed there and its response is dropped, and an access that it has not
taken is lost. No access is performed twice, and COMMANDS counts only the
writes that were performed.

5.7 First access after a reset
------------------------------

The first access after each reset is served as follows.

* After ``hresetn`` alone, an address phase in the first hclk cycle after
  ``hresetn`` rises is captured. ``ahb_hreadyout`` stays low in its data phase
  until the internal hclk reset has ended, about three hclk edges later, and
  the access is then served as usual. A write in that cycle is performed, not
  lost.
* After ``rst_n`` alone, an access that needs the clk domain gets ERROR when
  its address phase is sampled on the first or second hclk edge after
  ``rst_n`` rises, either response on the third, and is served from the
  fourth. ID reads get OKAY. The first START must follow new writes of WIDTH
  and HEIGHT, because their reset values are illegal.
* After both resets, the access is captured and held as after ``hresetn``, and
  it then gets ERROR if the crossing is still in reset.

5.8 Minimum reset lengths
-------------------------

Each reset must stay low for the times below, with both clocks running. The
two-flop synchronizers of the crossing have no reset and are cleared by these
lengths. In shift mode ``test_mode`` bypasses the reset synchronizers.

+--------------+--------------------------+------------------------------------------------------------------+
| Reset        | Minimum low time         | Reason                                                           |
+==============+==========================+==================================================================+
| ``rst_n``    | 8 clk cycles and 4 hclk  | Every clk register enters reset on the third clk edge after      |
|              | cycles (8.0 ns)          | ``rst_n`` falls, through the synchronizer and two registers      |
|              |                          | (Coppermine-EPN Specification, section 10). The hclk copy of     |
|              |                          | ``rst_n`` makes the hclk half drop its request by the second     |
|              |                          | hclk edge, and the clk synchronizer of the request must then be  |
|              |                          | flushed before the clk half leaves reset. The hclk copy must     |
|              |                          | hold the hclk half until the acknowledge has dropped and its     |
|              |                          | synchronizer is flushed.                                         |
+--------------+--------------------------+------------------------------------------------------------------+
| ``hresetn``  | 8 hclk cycles and 4 clk  | The response logic of the slave is reset from the pin on the     |
|              | cycles (16 ns)           | first hclk edge. The hclk half of the crossing drops its request |
|              |                          | by the second hclk edge, through the synchronizer and its        |
|              |                          | register, and the hclk synchronizer of the acknowledge must then |
|              |                          | be flushed before that half leaves reset. The clk copy of        |
|              |                          | ``hresetn`` must hold the clk half until its acknowledge has     |
|              |                          | dropped and the request synchronizer is flushed.                 |
+--------------+--------------------------+------------------------------------------------------------------+


6 Partition interface
=====================

6.1 Ports
---------

The hardened partition ``epn_part`` has the ports below, all on its spine edge
and all on ``clk``. Each output is driven by a register and each input is
captured by a register within 20 um of its pin.

+-----------------+-------+---------+----------------------------------------------------------------------+
| Port            | Dir   | Width   | Function                                                             |
+=================+=======+=========+======================================================================+
| ``clk``         | in    | 1       | main clock                                                           |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``rst_n``       | in    | 1       | synchronous reset, active low, from a spine register                 |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``hyp_valid``   | in    | 1       | one hyperprior beat, beat 0 then beat 1 of each position             |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``hyp_data``    | in    | 256     | the beat                                                             |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``hyp_free``    | out   | 1       | pulse, the storage of one position's hyperprior is free              |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``gout_valid``  | out   | 1       | pulse, the 16 outputs of a context or hidden layer                   |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``gout_data``   | out   | 128     | byte j is output channel 16g+j                                       |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``gout_hold``   | out   | 1       | level, this partition cannot start its next layer                    |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``gin_valid``   | in    | 1       | the gathered vector, 2 cycles after ``gout_valid``                   |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``gin_data``    | in    | 512     | bits [128g+127:128g] are the ``gout_data`` of partition g            |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``gin_stall``   | in    | 1       | registered OR of the four ``gout_hold``                              |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``lat_valid``   | out   | 1       | pulse, the 16 latents of one position                                |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``lat_data``    | out   | 128     | byte j is the latent of channel 16g+j                                |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``lat_free``    | in    | 1       | pulse, one latent reservation is returned (section 6.3)              |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``slot_valid``  | in    | 1       | a slot, sent only against a credit                                   |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``slot_data``   | in    | 16      | the slot                                                             |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``slot_credit`` | out   | 1       | pulse, the partition can take one more slot                          |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``res_valid``   | out   | 1       | the result, exactly 2 cycles after the slot was captured at the pin  |
|                 |       |         | register (edge 1 to edge 3)                                          |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``res_data``    | out   | 38      | symbol, start and frequency, as in section 2.3                       |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_valid``   | in    | 1       | pulse, one register-bus access                                       |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_write``   | in    | 1       | the access is a write                                                |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_addr``    | in    | 14      | word address in the 64 KiB window (byte address [15:2])              |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_wdata``   | in    | 32      | write data                                                           |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_ready``   | out   | 1       | pulse, the access is done, at least 2 cycles after ``reg_valid``     |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_rdata``   | out   | 32      | read data, valid with ``reg_ready``                                  |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_start``   | in    | 1       | pulse, start an image                                                |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_width``   | in    | 8       | image width 1 to 128, static while busy                              |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``reg_height``  | in    | 12      | image height 1 to 4095, static while busy                            |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``scan_en``     | in    | 1       | scan shift enable                                                    |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``test_mode``   | in    | 1       | test mode                                                            |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``scan_in``     | in    | 39      | scan chain inputs                                                    |
+-----------------+-------+---------+----------------------------------------------------------------------+
| ``scan_out``    | out   | 39      | scan chain outputs, tied low in the RTL                              |
+-----------------+-------+---------+----------------------------------------------------------------------+

One set of port budgets holds in all four placed orientations. Of the 943 ps
period, 60% (566 ps) is outside the partition and 40% (377 ps) inside. The
external delay of each signal port is 566 ps in function mode and 3.0 ns in
shift mode, counted from the mean clk arrival at the port registers of the
partition. The 833 ps grade keeps the same shares, 500 ps outside and 333 ps
inside.

6.2 Register bus
----------------

The spine issues one access at a time. ``reg_write``, ``reg_addr`` and
``reg_wdata`` are valid with the ``reg_valid`` pulse and stay stable until
``reg_ready``. The partition answers with one ``reg_ready`` pulse at least 2
cycles after ``reg_valid``, with ``reg_rdata`` for a read. The bus carries no
error. The spine forwards only offsets below 0x6000 and only while the engine
is idle, and answers other accesses with ERROR itself. For a broadcast write it
drives all four partitions and waits for all four ``reg_ready`` pulses.

``reg_start`` is one pulse for each accepted START, with ``reg_width`` and
``reg_height`` already valid and held until the image ends.

6.3 Credits and barrier
-----------------------

The credit counts are given in the Coppermine-EPN Specification, section 6. The
partition obeys the following rules at its ports.

* The spine sends the two beats of a position only while it holds a hyperprior
  credit for all four partitions, and takes one credit of each. The beats need
  not be on consecutive edges. The partition accepts each beat and pulses
  ``hyp_free`` once for each position whose storage it frees.
* The partition starts with LAT_SLOTS latent reservations. It takes one when it
  gives the first slot credit of a position and gets one back on each
  ``lat_free`` pulse. The spine accepts each ``lat_valid`` into its alignment
  buffer and pulses ``lat_free`` to all four once beat 0 of a position has
  been sent and its beat 1 has left the alignment buffers.
* The partition pulses ``slot_credit`` once for each index in its queue whose
  position holds a latent reservation. The lane sends ``slot_valid`` only
  against a credit, the partition accepts each slot and the spine accepts each
  result.
* The four partitions pulse ``gout_valid`` on the same edge.
* A partition starts a layer only on an edge where its captured ``gin_stall``
  is 0, and raises ``gout_hold`` early enough to stop the start it cannot make
  (Coppermine-EPN Specification, section 5.2).
