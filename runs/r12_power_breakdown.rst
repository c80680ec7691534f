.. ============================================================================
.. r12_power_breakdown.rst : where release 1.1's power goes
.. ============================================================================

======================================
R12 Where Release 1.1's Power Goes
======================================

1 Source
========

No layout was built for this record. The figures come from the sign-off
power check of release 1.1 in run R11 (``make release`` on commit 715d9ee),
on the routed ECO layout with the activity of the whole ``test=workload``
run at the typical corner. ``flow/power_breakdown.py`` summed the check's
per-instance table (``power/instances.tsv``, 243,240 rows) by cell kind and
by unit, read the check's own figures beside the sums, and found them equal
within 0.0001 mW. The table leaves out the specification's macro access
power, which the check adds to ``power_mw`` and ``macro_power_mw``, so the
table's total is 35.0 mW below ``power_mw``.

The figures of the power check are given below.

============================  ==========
Figure                        mW
============================  ==========
``power_mw``                  177.9
``internal_power_mw``         122.5
``switching_power_mw``        17.7
``leakage_power_mw``          2.76
``clock_power_mw``            11.2
``sequential_power_mw``       24.8
``combinational_power_mw``    15.8
``macro_power_mw``            126.2
============================  ==========

2 By Kind
=========

The sums by cell kind follow. A macro row holds the macro's whole Liberty
power, which is almost all internal power charged on the clock pins; the
models also charge a little on the enables, address and data pins.

====================================  =======  =========
Kind                                  Cells    mW
====================================  =======  =========
Staging macros, 6 x 128x64 (12 pins)  6        35.12
Tile-queue macros, 5 x 64x64 (10)     5        29.19
Coefficient macros, 5 x 256x64 (5)    5        14.93
Rate-map macros, 4 x 256x32 (4)       4        11.93
Macro access power (specification)    --       35.00
Flops                                 21,319   24.76
Combinational logic                   68,362   13.76
Clock tree buffers                    739      11.12
Repair buffers                        4,191    1.63
Port buffers                          813      0.19
Hold buffers                          3,405    0.18
Clock gates of lanes and staging      67       0.11
Scan enable tree                      62       0.00
Fill, decap, taps, ties               144,262  0.00
Total                                          177.92
====================================  =======  =========

Each macro draws 2.86 mW per clock pin (5.71 mW for a register file with
two), the same for every instance of a type whether it was accessed or
not, and 0.13 mW of leakage. The macros' Liberty power, 91.2 mW in all
(88.6 mW internal, 2.6 mW leakage), is 51% of the block.

3 By Unit
=========

The flops and clock gates keep their units' names, and the flattened
synthesis names every logic gate anew, so logic is summed only for the
whole block. The flops by unit are given below.

================================  =======
Unit                              mW
================================  =======
Evaluation lane 0                 5.43
Evaluation lane 1                 4.61
Derivative unit                   4.17
Tile setup                        2.58
Output stage                      1.34
Rate combiner                     1.21
Packet decoder                    1.16
Coverage merge                    1.00
Three BIST controllers            2.61
Tile queue                        0.63
Reset synchronizer                0.02
================================  =======

4 Against the Estimate
======================

The specification's estimate and the measured parts are set side by side
below.

=======================================  ========  ========
Part                                     Estimate  Measured
=======================================  ========  ========
Macro clock pins in the Liberty models   88 mW     88.6 mW
Macro access power of the specification  35 mW     35.0 mW
Logic, tree, registers, gates, leakage   55 mW     54.3 mW
Total                                    178 mW    177.9 mW
=======================================  ========  ========

The logic row holds the macros' leakage (2.6 mW) with the rest of the
leakage. The estimate holds.

5 What It Means for the Fixes
=============================

The 19 clock pins of the rate-map, coefficient and tile-queue macros draw
54.6 mW in every cycle, while the workload accesses each of them in about
9% of its cycles. Gating each pin to its accesses saves about 49 mW, which
alone brings the block to about 129 mW against the goal of 150 mW. The 12
staging pins draw 34.2 mW and are accessed in nearly every cycle, so a gate
saves them little on the workload.

The logic is 54 mW, of which the flops are 24.8 mW and the clock tree
11.1 mW. The lanes, the derivative unit, the coverage merge, the packet
decoder, the tile queue and the output stage already have clock gates on
their wide register banks. Tile setup has none, and its flops draw 2.6 mW.
Further logic clock gating, operand isolation and Vt recovery each reach a
part of a few mW at most, so they are taken only if the macro gates fall
short of the goal.
