.. ============================================================================
.. r2_storage_cut.rst : storage cut and the lane comparison
.. ============================================================================

==================================
R2 Storage Cut and Lane Comparison
==================================

1 Changes
=========

Four changes to the RTL removed storage without changing a bit or a cycle at
the ports. Every bench run passed after each, with the workload at 1,000
beats per 1,000 cycles. The synthesized counts are given in the table below.

==============================================  =========  =========
Change                                          Before     After
==============================================  =========  =========
Lane 1 sideband cut to coverage and helper      101,882    101,882
Beat body written to staging before its         101,882    95,979
derivatives (macro 4 written later)
Clock gates on seldom-loaded wide registers     95,979     90,844
Constant sideband bits kept out of lane 0       90,844     90,548
==============================================  =========  =========

Synthesis had already removed lane 1's unread sideband flops, so the first
change only brings the RTL in line with the netlist.

2 Result
========

Placement of both lane settings on commit 1cc2374 gave the figures below.

====================  ==============  ==============
Figure                LANES = 2       LANES = 1
====================  ==============  ==============
Cells synthesized     90,548          72,201
Cells placed          96,360          77,549
Utilization           47.1%           41.6%
WNS at SS             +23.0 ps        +31.9 ps
SLVT share            7.1%            5.8%
====================  ==============  ==============

One lane comes nearer the planned 53,000 cells, but it halves the quad rate
and cannot meet the throughput target, so two lanes are kept. The slack loss
of 9 ps against R1 is in floating-point paths whose logic did not change, in
a sparser placement of the same outline.
