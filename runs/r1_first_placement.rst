.. ============================================================================
.. r1_first_placement.rst : first synthesis and placement at full size
.. ============================================================================

===============================================
R1 First Synthesis and Placement at Full Size
===============================================

1 Result
========

The complete RTL of commit 0568ab4 was synthesized at SS and placed with
scan flops swapped in and sixteen chains stitched. The synthesized count was
101,882 cells with 24,332 registers, against the plan's estimate of 63,000.
Placement gave the figures below.

====================  ==========
Figure                Value
====================  ==========
Cells placed          109,470
LVT / RVT / SLVT      43.8% / 50.7% / 5.5%
Utilization           51.0%
WNS at SS             +32.3 ps
TNS                   0
====================  ==========

2 Cause
=======

Timing was met with margin, but the count was above the specification's
ceiling of 106,000 before the clock tree and hold repair. About 24,000 of the
cells were flops, and each flop with an enable also needs a multiplexer,
because the library has no enable flop. The largest stores were the
derivative unit's delay line for the lane results (2,980 flops), the merge's
tile buffers and the sidebands through the lanes.

3 Decision
==========

The storage was cut (run R2). ``LANES`` stays at 2, since one lane sends at
most 500 beats per 1,000 cycles against the target of 950 (Block
Specification, section 10.3).
