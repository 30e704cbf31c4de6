===============================
Coppermine-EPN Mutant Record
===============================

1. Runs
=======

The sign-off command's mutant check draws 30 mutants over every module and
20 more in control logic, from the RTL of both levels, and runs the twelve
testbench runs on each. The runs that decided something are listed below.

=====  ==========  ===========================================  =============
Run    Commit      Result                                       Survivors
=====  ==========  ===========================================  =============
1      6590269     every run failed with no mutant on           not drawn
2      9b5bed1     29 of 30, 19 of 20 (16 lanes, patched copy)  2
3      5183e2c     29 of 30, 20 of 20 (8 lanes)                 1
=====  ==========  ===========================================  =============

2. Run 1: the unmutated design failed
=====================================

With no mutant on, every run failed on the RTL as the check reads it,
although the same RTL passed in Verilator and in the simulator:

.. code-block:: text

   with no mutant on, run test=workload of epn_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL, after: ERROR 191969.811 ns lane 0 result 0
   ... got symbol 56 start 60557 freq 874, expected symbol 55 start 61268

Waveforms of the flattened netlist in both simulators first differed in the
gathered output register of the layer output unit, which stayed at its
first byte in Verilator. The byte write used a variable part-select
(``gout_data[8*out_number[3:0] +: 8]``). Flattened, it becomes a select with
a negative base, which IEEE 1800 reads as partly out of range and Verilator
5.046 reads as base 0. The write was rewritten with sixteen fixed selects
and decoded enables (commit 5183e2c), which a Yosys equivalence run proved
equal to the old form, and the check then ran.

3. Survivors
============

Run 2 left ``job_age + 1`` with bit 1 inverted in the sequencer. The 8-lane
sequencer of run 3 drew differently, and that mutant was not drawn again, so
it is not answered yet.

Both runs 2 and 3 left mutant 22: the synchronous reset of the compute
side's ``start`` pin register stuck inactive. The register's input is the
spine's ``reg_start`` register, which is reset on the same edge, so during
any reset of two cycles or more the register loads 0 and holds it. The
minimum reset length is eight cycles (Coppermine-EPN Interface
Specification, section 5), so no legal input sequence tells the mutant from
the design, and no test can catch it. The check's own proof did not settle
within its time, so it stays listed as a survivor.

4. Partition draw
=================

The first whole sign-off run of the partition drew its own 30 and 20
mutants over the partition's RTL and caught 25 of 30 (at least 26 needed)
and 16 of 20. The mutant that writes ``write_pending`` back as 1 after a
latent write (mutants 8 and 109) keeps the latent buffer rewriting its last
word, which no run looked at after an image. ``+test=host`` now ends by
writing the latent word of each partition's last position over the bus and
reading all four parts back. The caught counts of the partition's check then
rose to 26 of 30 and 17 of 20, and the top's stayed at 29 of 30 and 20 of 20.
The bench has twelve runs, the most the check allows, so the new check
extends an existing run.

Each other survivor was simulated with every run against the unmutated
design. The findings are listed below.

=======  ============================================  ============================================
Mutant   Change                                        Finding
=======  ============================================  ============================================
5        offset table loader advances without a grant  outputs equal cycle for cycle: a word is
                                                       wrong for at most 8 cycles after a host
                                                       access, and the table is used hundreds of
                                                       cycles after START
14       bit 3 of ``credits_open`` stuck at 1          the CDF macros read on extra cycles whose
                                                       data no register takes
15       bit 7 of hidden channel 15 stuck at 0         hidden outputs are clamped to 0 to 127
                                                       (Coppermine-EPN Specification, section
                                                       3.2), so the bit is always 0
96, 103  ``mem_pending`` or ``cdf_pending`` out of     each flag is read only with a ready that
         reset at 1                                    needs a new access, which sets the flag
105      START does not clear the index queue          at START the queue is already empty and
                                                       the credits are back, and there is no abort
28       the context window check waits 3 cycles per   data correct, handshakes of ``+test=widths``
         tap, not 2                                    and ``+test=narrow`` one cycle later; the
                                                       specification fixes no such cycle count, so
                                                       no run fails on it
=======  ============================================  ============================================

Mutant 28 changes outputs and is not caught. Catching it would need a
cycle-exact reference taken from the RTL rather than from the
specification, which no run has.

5. Mutant 5
===========

Mutant 5 holds the condition ``read_valid && read_grant`` of the offset
table's request counter at 1. The counter then runs on between images and
keeps requesting weight words 464 to 467 without grants, and a request that
meets a host access on the same macro loads its table word from the host's
address. The directed run ``+test=offsets`` was written to observe that word.
It loads the case small and runs eight images, each started as the next
command after host writes of the offset words with their own values, reads of
words 462 and 463 and broadcast writes of the unused words 500 and 501, with 0
to 7 idle hclk cycles before START.

The mutant was applied by hand to a copy of the RTL, with the design's
assertions removed as the mutant check removes them. A copy of the bench with a
probe compared each word of partition 0's table with its SRAM word on every
cycle after the first START. The results are listed below.

==================  ========  ======  ================================  =====================
Run                 RTL       Result  Wrong table words (longest)       Closest START after a
                                                                        host access
==================  ========  ======  ================================  =====================
+test=offsets       design    pass    none after the first load         23 cycles
+test=offsets       mutant 5  pass    17 (8 cycles)                     23 cycles
+test=host          mutant 5  pass    4 (8 cycles)                      138 cycles
eleven other runs   mutant 5  pass    none                              over 39,900 cycles
==================  ========  ======  ================================  =====================

Each wrong word began 2 cycles after a host access and was loaded again
within 8 cycles, long before the next command reached the partition. No word
was wrong at a START or when an index read it. Every START reloads the table
before its first read, and the table is read only while host access is
refused, so no legal sequence can observe the mutant (Coppermine-EPN
Specification, section 4.3). Mutant 5 stays a survivor.

The run was seen to fail once on a bad input. A copy of the bench that wrote
the offset words back with bit 0 of every byte inverted failed on the design at
the first latent of the first image and stopped at its limit of 20 errors (the
first was ``latent position 0 (row 0 col 0 anchor) channel 0: got 50, expected
51``), so the image reads the offsets written just before its START.

``+test=offsets`` stays in the bench as a check that host traffic just before
START leaves the image correct. It is not in the run lists, which already hold
the twelve runs the check allows, and it does not catch the mutant it was
written for. It
takes 1.9 s of CPU time on the design, and the twelve listed runs took 22.2 s
together after it was added.

6. Not checked
==============

The partition draw was run with the bench and mutant checks alone; the
whole partition run that follows repeats it.

The mutant check was not run again for mutant 5, because the run lists did
not change and it would repeat the draw of section 4. The probe watched
partition 0 alone.

7. Release 1.1 draw
===================

The sign-off configurations of release 1.1 draw their mutants over the RTL
with both patch sets, so the draw differs from that of the frozen design.
The partition's run drew the same changes as the partition draw of section
4, with the offset table's mutant as number 6, caught 26 of 30 and 17 of 20
and left the same survivors. The top's run caught 28 of 30 and 20 of 20,
each above its bar, and left the two survivors listed below.

=======  ============================================  ============================================
Mutant   Change                                        Finding
=======  ============================================  ============================================
top 21   bit 10 of the reset value of ``rows_left``    ``rows_left`` is read only while ``busy``,
         in the register file inverted                 and ``busy`` is set only by START, which
                                                       loads ``rows_left`` from HEIGHT on the same
                                                       edge, so the reset value is never read
top 23   the synchronous reset of the compute side's   the mutant of section 3: its input is 0
         ``start`` pin register stuck inactive         through every reset of legal length
=======  ============================================  ============================================

Both were found by reading the RTL, and neither was simulated with a probe
or proved. No port-level test can tell either from the design if the
reasoning holds, so no run was added for them, and they stay listed as
survivors.


8. Survivors of the release 1.1 top draw
=========================================

Both survivors of section 7 were applied by hand to copies of the RTL with
both patch sets, from the changes that the mutant check's report of the
release run gives for them:

.. code-block:: text

   21,all,survived,,"../clean5_build/eco2/src/rtl/top/epn_reg_file.v:115: bit 10 of a constant
   inverted in 'if (!rst_n) begin', in the logic of u_regs.rows_left (Yosys's $mux, pin A, bit 10 of 12)"
   23,all,survived,,"../clean5_build/eco2/src/rtl/part/epn_compute.v:76: u_part0.u_compute.
   u_layer_output.u_requant.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of
   u_part0.u_compute.start_pin"

In the copy of top 21, ``rows_left`` resets to 12'h400. The check mutates the
flattened design, so top 23 is in partition 0 alone. Its copy gives
``epn_compute`` and ``epn_part`` a parameter ``START_RESET``, which only
``u_part0`` sets to 0, and ``start_pin`` then loads ``start`` in reset as
well. The patches are ``tb/probe/top21.patch`` and ``tb/probe/top23.patch``.

8.1 Port tests
--------------

No run was added. For top 21 the proof of section 8.2 covers every input
sequence at the register file's ports. For top 23, reading the RTL found one
sequence in which the mutant's register differs from the design's: a START
executed on the clk edge at which the spine's reset register falls, two
edges after ``rst_n`` falls. The compute side then enters reset with
``start`` at 1, and the mutant's ``start_pin`` holds 1 for one cycle inside
the reset. The finding of section 7 is therefore not exact, because the
register's input is 0 only from the second edge of a reset on. Whether that
cycle reaches anything was settled by proof, not by a run.

8.2 Top 21
----------

The equivalence tool proved the register file with the mutant equal to the
unmutated one at every port, from a reset of 8 clk cycles on ``rst_n``, with
registers matched freely. After that reset ``rst_n`` and every other input
are free, so later resets of any length are covered. A two-register example
whose difference needs a second reset was found different in the same mode,
which confirms that reading. The run takes about 5 s. This is a
proof.

8.3 Top 23
----------

The equivalence tool was first run on the whole top, the mutant against the
design, from a reset of 8 cycles on ``rst_n`` and ``hresetn`` with
``test_mode`` and ``scan_en`` held at 0. It gave no answer within its budget
of 1,500 s at four threads (about 47,600 register bits and 624 output bits
on each side), which is not a pass. The proof was then split into the two parts
below.

=================  ==========================  =====================================  ===========
Part               Design read                 Claim                                  Result
=================  ==========================  =====================================  ===========
Reset order        ``epn_top`` with both       In every partition, a reset of the     proved by
                   patch sets, every unit off  compute side lasts at least two clk    PDR in SBY,
                   the reset path cut to free  edges, and from its second edge on     0.1 s
                   outputs                     ``start`` is 0. Assumed: ``rst_n``
                                               low for the first 8 cycles and
                                               ``test_mode`` at 0. Checked from the
                                               third edge after power-up.
Fan-out in reset   ``epn_compute`` of the      With ``rst_n`` tied low, the logic     proved by
                   mutant copy, with           folded and every register kept,        Yosys, 0
                   ``START_RESET`` at 0        ``start_pin`` reaches no register,     sinks, 0
                                               memory, clock gate, SRAM or output     outputs
=================  ==========================  =====================================  ===========

Together they make top 23 unobservable in functional mode. The mutant and the
design differ only in the value that ``start_pin`` loads on an edge at which
the compute side's ``rst_n`` is low and ``start`` is 1. By the first part
that is the first edge of a reset, and the next edge is in reset as well. The
value is therefore held only while ``rst_n`` is low, where the second part
shows that it reaches nothing, and on that next edge both load 0. From then on
the two states are equal, so no port can tell them apart. This is a proof.

Note that the reset synchronizers' asynchronous clear is modelled at clock
steps, and that ``hclk`` has no part in the compute side's reset. In shift
mode ``test_mode`` bypasses the synchronizers, a reset of one edge becomes
possible and the mutant could start partition 0 alone, so the claim holds for
functional mode only, as the interface's minimum reset lengths do
(Coppermine-EPN Interface Specification, section 5.8).

8.4 Bad inputs
--------------

Each check was seen to fail on a copy of the RTL with one change, as listed
below.

=================  ==============================================  ========================================
Check              Bad input                                       Result
=================  ==============================================  ========================================
Top 21             bit 10 of HEIGHT's reset value inverted, a      difference found at the ports
                   register that the host reads
Reset order        the partition's reset register bypassed, so     second claim fails in all four
                   the partition enters reset one edge before the  partitions, first at step 16
                   spine
Fan-out in reset   the sequencer's reset branch loads ``active``   ``u_sequencer.active`` reached
                   from ``start``
=================  ==============================================  ========================================

The reset order run on its bad input ended with:

.. code-block:: text

   SBY [start_pin] summary:   failed assertion epn_top.u_part0.u_start_pin_check.u_start_clear._witness_.check_1
   at formal_statements.sv:12.27-12.42 step 16
   SBY [start_pin] DONE (FAIL, rc=2)

The commands are listed below. They apply their patches to copies of
``build/eco2/src`` under ``build/survivors``, and take about 9 s and 5 s.

.. code-block:: text

   make eco2-src
   make review-survivors
   make review-survivors-bad

8.5 Not checked
---------------

No port-level run was written, and the START on the edge of a reset was found
by reading the RTL, not simulated. The equivalence run of the whole top gave
no answer, and it is not part of the commands. The proofs read the RTL, not a
netlist, and shift mode is outside them. The mutant check was not run again,
because the draw and its seed are unchanged, so both mutants still count as
survivors there, now proved equivalent.


9. The 833 ps grade's draw
==========================

The top configuration of the 833 ps grade draws its mutants over the grade's
own RTL (``make fast-function-top``, 1,006 s at four threads). It caught 29 of
30 and 20 of 20 in control logic, each above its bar, and set one mutant
aside by rule and drew another in its place. The one survivor is the same
change as top 23 of release 1.1's draw, the synchronous reset of partition
0's ``start_pin`` register held inactive in ``epn_compute``, a unit that the
grade shares unchanged with release 1.1. Section 8 proves it unobservable at
the ports.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1006 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   survivor 23 (all): rtl/part/epn_compute.v:76: u_part0.u_compute.u_layer_output.u_requant.rst_n
   stuck at 1 in 'if (!rst_n) begin', in the logic of u_part0.u_compute.start_pin
