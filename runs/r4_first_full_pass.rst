.. ============================================================================
.. r4_first_full_pass.rst : first full pass to GDS and its sign-off timing
.. ============================================================================

==========================================
R4 First Full Pass to GDS
==========================================

1 Result
========

The placed design of R2 was taken through the clock tree, timing and hold
repair at SS and FF, global and detailed routing, an ECO stage for the last
hold misses, fill and the GDS merge, on commit b0b860a. The sign-off command
then ran its timing and layout groups on the routed DEF and GDS (``--only
timing,layout``), and every check of those groups passed.

===================================  ===========================
Figure                               Value
===================================  ===========================
Cells (sign-off placed_cells)        100,414
Hold cells added                     2,082
Clock tree cells                     876
Utilization, routed                  48.1%
Router violations                    0
Setup slack, func and bist, SS       +35.1 ps
Setup slack, shift, SS               +1,554.8 ps
Hold slack, every mode, FF           +0.6 ps
Clock skew                           27.5 ps
Port register skew                   13.3 ps (limit 47.2 ps)
Clock pin slew at TT                 26.3 ps (limit 60 ps)
Power, workload at TT                179.2 mW (126.2 mW macros)
Static IR drop                       1.51% (10.6 mV), limit 2%
===================================  ===========================

The worst setup path runs between the first two stages of lane 1's 1/w
plane sum. The worst hold path is setup_data[77] into the decoder's input
buffer at FF, with 0.6 ps to spare.

2 Failures on the way
=====================

The first trial of the tree added 14,718 hold buffers (R3). Hanging the
macros' clock pins on the register tree, estimating clock wires on M5, and
freeing the HB delay cells for hold repair brought that to about 2,000.

Detailed routing then stopped on a pin without access (DRT-0073) at a macro
edge. The macros' pins were put on M4 tracks, the north row's backs spaced,
and M5 kept off the macro pin edges, after which the router finished with no
violation.

The first sign-off run of the routed design failed ``parasitics``, ``power``
and ``ir``: the scan-enable buffers and their nets shared names, which broke
the netlist reader and left 63 nets without parasitics. The nets were named
apart from their buffers, and the rerun passed. The same run read -1.8 ps of
hold at FF on scan_in[12], which the ECO stage's hold margin closed.

3 Not run
=========

The timing and layout run did not include the function, logic and deck groups (gate-level
simulation, equivalence, structure, crossings, DRC, LVS), nor the record.

4 Whole sign-off run
====================

With the ECO's hold margin raised to 5 ps (commit 6f57a70), the layout was
rebuilt (100,424 cells, 2,092 hold cells) and the whole sign-off run was made
on it in 45 minutes at four jobs. It passed 27 checks, among them gate-level
simulation of every bench run on the synthesized and final netlists,
equivalence, the RTL match, crossings, DRC (83,404 markers, all in rules that
stock blocks also break), LVS, power, IR and the goals. Hold at FF read
+4.0 ps. Two items were left:

=============  ==========================================================
Check          Outcome
=============  ==========================================================
structure      Failed on 16 unread inputs, setup_data[107:96] and
               setup_data[123:120], which no setup packet names. They are
               now listed as unread by design, and ``--only structure``
               passes.
record         Open: runs/signoff.csv has no row yet.
=============  ==========================================================
