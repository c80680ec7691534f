.. ============================================================================
.. r17_spare_build.rst : spare cell groups in the low-power layout
.. ============================================================================

====================================
R17 Spare Build
====================================

1 Change
========

The spare build is the routed low-power layout of release 1.3 (run R15)
with 70 groups of spare cells laid into its fill by a scripted stage
(``flow/spare/spare_layout.tcl``, ``make spare-layout``), so that a later
change can be made in metal and vias alone (*cps_interp Block
Specification*, section 10.7). Every low-power cell keeps its place, size
and clock, and the outline, pins and pin order are those of 1.0.

The stage added 1,330 spare cells (70 groups of 19, the tie cells among
them) and 144 hold buffers on the new scan links, removed 1,350 fill cells
where spares went and laid 713 new ones into the gaps that were left.
Sign-off counts 1,474 cells added, none removed, resized or moved, and 744
nets with new wires: the groups' tie nets, the spare flops' clock, scan and
scan-enable leaves, and the padded links.

2 Attempts
==========

The first layout took for each spare flop the nearest leaf of the ungated
tree. Some of those leaves also drive clock gates, and the tree builder
makes them early by the gates' delay: the earliest spare flop's clock came
at 101.6 ps at SS against 166.5 ps for the earliest register of the
low-power layout, the flow's clock spread grew from 57.7 to 134.7 ps, and
the shift-mode repair needed 330 buffers (worst hold -98.9 ps before it).
The stage now leaves out every leaf that drives a clock gate. The spread
returned to 57.7 ps and the links took 144 buffers. This second layout is
the one signed off below (commit 8ef0f62, run at four threads).

The scan link repair runs with every cell dont_touch, so that it can only
add buffers. The first version left that mark on every low-power cell in
the database. The stage now gives the low-power cells back their own marks
and keeps the mark on the spares alone, which changes the database but not
the routed DEF or netlist: the rebuilt layout's DEF and netlist are
byte for byte those that were signed off (SHA-256 0aa09860 and 94c04082).

3 Results
=========

The whole sign-off of the spare build (``signoff run
signoff/cps_interp_spare.toml``, 55 minutes at four jobs) passed 29 checks
and failed only ``record``, for which runs/signoff.csv had no row of
``cps_interp-spare`` yet. The figures were then recorded by a run with
``--record`` on the same layout. The frozen check passed on ports, pins,
pin order, outline, placement and clock tree, with the spare flops as the
listed new sinks, and the goals allowed no cell removed, resized or moved.

The table below sets the spare build against the low-power build of
release 1.3, both from their whole sign-offs (R14 rebuilt in the main
checkout, and this run). Macro input and gate enable slack are ``make
macro-setup`` on each sign-off's timing.

===================================  ==============  ==============
Figure                               Low-power 1.3   Spare build
===================================  ==============  ==============
Setup slack, func and bist, SS       +33.6 ps        +33.6 ps
Setup slack, shift, SS               +1,566.0 ps     +1,565.7 ps
Hold slack, func and shift, FF       +11.8 ps        +11.8 ps
Hold slack, bist, FF                 +11.9 ps        +11.9 ps
Worst macro input, SS                80.1 ps         80.0 ps
Worst gate enable, SS                74.0 ps         73.9 ps
Power, workload, TT                  127.6 mW        127.9 mW
Static drop, VDD                     0.83% (5.8 mV)  0.83% (5.8 mV)
Static drop, VSS                     0.88% (6.1 mV)  0.88% (6.2 mV)
Cells as placed                      102,562         104,036
SLVT share                           6.1%            6.0%
Utilization                          54.0%           54.3%
Wire length                          577,033 um      582,776 um
Clock skew, SS                       27.5 ps         31.4 ps
===================================  ==============  ==============

The worst hold path at SS is now a spare's new scan link
(``spare_g44_ff0/QN`` to ``u_lane[0].u_eval.side_delay[12].held[21]``,
+19.8 ps); at FF the worst stays where it was. The worst slew is at a spare
flop's scan enable, ``spare_g54_ff0/SE``, 304.7 ps at SS against 320 ps,
the leaf of the scan-enable tree that it shares having gained a sink and
its wire. The bench, coverage (99.4% of lines) and mutants (26 of 30 and 19
of 20) ran on the low-power RTL, which the spares do not change.

4 Project Checks
================

The project's checks on the spare build (``make spare-checks``) passed:
scan shift through the 16 chains, which hold all 21,459 scan flops, 1,341
to 1,342 each, the control outputs known after reset on the RTL and on the
routed netlist, the macro inputs and the 31 gate enables (73.9 ps at
sign-off, 63.5 ps on the flow's estimate), 104,036 cells, 6.0% SLVT and
BIST in 5,126 cycles. Its hand-off package (``make spare-handoff-check``)
passed 93 of its 94 items, ``gds_macros`` open, and its scan map lists the
spare flops in their chains. The drop with every macro gate open (``make
spare-ir``) is reported in the integration notes.
