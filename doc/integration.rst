================================
Coppermine-EPN Integration Notes
================================

1 Hand-off views
================

Coppermine-EPN is delivered as one hard block, ``epn_top``, with the four
copies of the partition ``epn_part`` inside it. The die is 453.912 x 312.120 um
(Coppermine-EPN Specification, section 8). The views below are built from the
final layout of each level by the top-level Makefile. The corners are SS (0.63
V, 100 C) and FF (0.77 V, 0 C).

=========  ===============================================  ===========================================
View       ``epn_part``                                     ``epn_top``
=========  ===============================================  ===========================================
GDS        layout                                           layout with the four partition copies merged
LEF        abstract, pins on M5, obstructions on M1 to M5   abstract, signal pins on the die edges, power pins on M8 and M9
Liberty    timing model at SS, TT and FF                    timing model at SS and FF
Netlist    routed, with scan                                routed, with scan, partitions as instances
SPEF       parasitics at SS and FF                          parasitics at SS and FF
SDC        port budgets in func and shift                   constraints in func and shift
=========  ===============================================  ===========================================


2 Clocks and port timing
========================

``clk`` enters at the southwest corner of the die, where the imaging clock
controller sits, and ``hclk`` enters on the west edge. The two clocks are
asynchronous.

The external delays of the Coppermine-EPN Interface Specification, section 1,
count from the mean clock arrival at the port registers of the block. The SoC
must clock the registers that face each interface with the same insertion delay
as those port registers, listed below. Any difference is taken from the
external delay of the interface and must stay within the skew limit of 100 ps.

===========  ======================  =====  ============================================
Interface    Neighbour               Clock  Port-register insertion delay
===========  ======================  =====  ============================================
rANS lanes   rANS decoder            clk    489 ps at SS, 328 ps at FF
Hyperprior   hyperprior source       clk    489 ps at SS, 328 ps at FF
Latent       latent consumer         clk    489 ps at SS, 328 ps at FF
AHB-Lite     fabric                  hclk   not yet measured on the routed layout
===========  ======================  =====  ============================================

The clk port registers are balanced with the rest of the tree. The figures
above are the mean arrival of the spine's registers in the flat clock check of
the routed layouts, with the sign-off command's parasitics (the spine at SS
runs from 468 to 500 ps, the partitions' registers from 477 to 519 ps). The
plan was about 370 ps at SS against a budget of 595 ps. The layout is not yet
signed off, so these figures can still move. The hclk tree serves only the AHB slave and its half of the crossing.


3 Resets
========

``rst_n`` and ``hresetn`` are active low and asynchronous at the pins, and the
block synchronizes them itself. At power-up both are held low with both clocks
running for at least the minimum lengths of the Coppermine-EPN Interface
Specification, section 5.8, and they can be released in either order. Either
reset can later be asserted alone, with the outcome given in section 5.5 of
that document. After ``rst_n`` the host must write WIDTH and HEIGHT again
before the first START.

``test_mode`` must be held low in function mode, because it bypasses the reset
synchronizers.


4 Power
=======

The top carries its grid on M8 and M9, and the SoC feeds it from bumps at a 40
um pitch for each rail: 96 VSS bumps at x = 10 + 40i um, y = 10 + 40j um and
88 VDD bumps at x = 30 + 40i um, y = 30 + 40j um from the core origin
(Coppermine-EPN Specification, section 8.5). The top's supply pins are the M9
straps inside a 16 um square at each bump site, all on the bump's rail, and the
SoC's bump pad must join every one of them. The static IR-drop limit of 3% is
shared as 2.0% in the top and 1.0% in each partition, and the drop of the SoC
up to the bumps is outside it. The block draws about 225 mW at TT on the
sign-off workload, about 320 mA at 0.7 V.


5 Test
======

The scan ports are ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.
The 172 chains are numbered as given in the Coppermine-EPN Specification,
section 11. Chains shift at 200 MHz (5.0 ns on both clocks) with ``scan_en``
and ``test_mode`` high, and hold at most 300 flops each, all in one clock
domain. The chains use ``SDFH`` cells, which have only a QN output, so each
chain inverts. In shift mode both resets are driven straight from their pins.
The list of chains, with their ports, lengths and domains, is handed over with
the netlist.


6 Estimates
===========

The SRAMs are the kit's abstract macros, and the figures below rest on them.

==================================  ==============================================================
Figure                              Basis
==================================  ==============================================================
SRAM power                          2.0 mW per ``fakeram_256x128`` and 3.0 mW per ``fakeram7_64x256``, assumed, because the models carry no power data
Block and partition power           about 170 mW and 40 mW, of which 80 mW and 20 mW are SRAM estimates
Static IR drop                      computed with the assumed SRAM powers
SRAM timing                         the kit's single typical view (0.7 V, 25 C), used at SS and FF with a 10% derate, on the CDF read of the slot path and the weight and latent reads
Function of ``fakeram7_64x256``     the project's behavioural model, because the kit ships only a stub
Antenna at SRAM pins                the macro abstracts carry no antenna data
==================================  ==============================================================

These figures must be checked again once characterized memory views are
available.
