===============================
Coppermine-EPN Mutant Record
===============================

1. Runs
=======

The sign-off command's mutant check draws 30 mutants over every module and
20 more in control logic, from the RTL of both levels, and runs the twelve
testbench runs on each. The runs that decided something are listed below.

=====  ==========  ==========================================  =============
Run    Commit      Result                                      Survivors
=====  ==========  ==========================================  =============
1      6590269     every run failed with no mutant on          not drawn
2      9b5bed1     29 of 30, 19 of 20 (16 lanes, patched copy) 2
3      5183e2c     29 of 30, 20 of 20 (8 lanes)                1
=====  ==========  ==========================================  =============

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

4. Not checked
==============

Coverage is measured from RTL freeze on and has not been recorded here.
The mutant check was not run at the partition level, whose RTL is part of
the top-level draw.
