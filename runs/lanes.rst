=====================================
Coppermine-EPN Lane Count Selection
=====================================

1. Runs
=======

The partition was synthesized at each accepted lane count with the
project's synthesis script (SS corner, all three threshold flavours,
943 ps), to set ``LANES`` nearest the specification's planning estimate of
24,000 cells a partition. A first trial overrode the parameter on RTL whose
sequencer ran only at 16 lanes (commit a127d16), so its 8- and 24-lane
netlists were not working designs: with half of each weight word unused,
synthesis removed logic that a working 8-lane design keeps. Once the compute
side ran at 8 lanes (commit 144b17a), the count was taken again. The
results are listed below.

=================  ============  ============  ============  ============
Figure             8, trial      8, working    16            24, trial
=================  ============  ============  ============  ============
Cells              26,912        30,410        31,871        33,035
Flops on ``clk``   8,769         10,787        10,807        10,665
Cell area (um2)    4,240.6       5,241.9       5,409.2       5,263.7
SLVT share         4.3%          4.0%          5.8%          4.7%
Against 24,000     +12%          +27%          +33%          +38%
=================  ============  ============  ============  ============

The compute side supports 8 and 16 lanes. At 24 lanes a weight word no
longer holds a whole number of cycles, and elaboration stops. The spine does
not depend on ``LANES`` (11,230 cells against a planning figure of 15,000).

2. Decision
===========

Eight lanes give the count nearest the estimate, so ``LANES`` is set to 8.
The working design differs from 16 lanes by only 1,461 cells, because most
of the partition is storage that no lane count changes: the gathered-vector
buffers, the 1,024-bit CDF row register, the index queue and the
hyperprior buffer hold about 5,300 flops together. The planned size in the
specification is corrected to the synthesized one.

At 8 lanes a non-anchor position takes 800 cycles and an anchor 512, as the
specification's size section states for this lane count, and the workload
run measures exactly that. The locked throughput goals of 400 and 256
cycles are written for 16 lanes, so they stand as open items until they are
restated for 8 lanes.
