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

