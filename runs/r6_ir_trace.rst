.. ============================================================================
.. r6_ir_trace.rst : the stock IR figure of R5 traced against sign-off's
.. ============================================================================

=====================================
R6 IR Drop of the R5 Layout Traced
=====================================

1 Question
==========

On the R5 layout (commit f6e0fa2) the stock flow's final report reads a
worst static drop of 10.28% on VDD and 9.71% on VSS, at 352 mW and 0.63 V.
Sign-off reads 1.12% (7.9 mV) on VDD and 1.25% (8.8 mV) on VSS, at 177.9 mW
and 0.7 V. The two analyses differ in their power and, as the R5 record
supposed, in their source points. Each was changed on its own in the stock
analysis to find which one carries the gap.

2 Method
========

``make ir-trace`` runs ``flow/ir_trace.tcl`` in OpenROAD on the routed DEF,
SPEF and SDC, at four threads, and tabulates the worst drops with
``flow/ir_trace.py`` into ``build/ir_trace/figures.tsv``. The grid model is
the stock one throughout: the platform's layer values and
``flow/supply_rc.tcl`` for M8 and M9, with both corners defined as in the
flow. Two inputs are changed, one at a time.

* Power. The stock analysis takes the timer's power at SS under the flow's
  default activity. The workload's power takes each instance's power from
  the sign-off run's ``power/instances.tsv`` (142.9 mW at TT) and adds each
  macro's specified power from the limits file (2.5 mW for each
  fakeram_256x64, 1.5 mW for each other macro, 35 mW in all). Currents are
  power over supply, so the workload's power is analysed at its own 0.7 V.
* Sources. The stock analysis feeds each rail at its pins. The changed
  sources are a file of 2 um squares laid along every M9 strap of the rail,
  end to end, after the pins have been turned into plain wires. A last
  analysis keeps only the squares at both ends of each strap.

The figures below were made with the script of commit cbe7ced on the R5
build, in about 14 minutes.

3 Sign-off's Feed
=================

Sign-off's IR script makes every one of the 24 M9 straps of a rail an ideal
source over its whole length, 2 um wide and 173.088 um long (y = 1.071 to
174.159 um), with no resistance between source and strap. Its source boxes
are exactly the shapes of the block's pins ``VDD`` and ``VSS`` in the DEF.
The straps lie at a 10.8 um pitch, VDD centred from x = 6.08 um and VSS from
x = 3.08 um. There are no bumps and no bump pitch in this feed.

The stock analysis feeds the rails at the same pins. With pins present the
solver takes them as the sources and ignores ``-source_type``: BUMPS, FULL
and STRAPS gave the same 59.5 mV in OpenROAD, and the router's own
analysis behaved the same. The R5 record's reading that the stock report
places its own source points is therefore wrong.

4 Result
========

The table below lists each analysis, its power and sources, and the worst
drop of each rail. Percentages are of the analysed supply (0.63 V for the
flow's power at SS, 0.7 V for the workload).

=============  ==============  ===================  ========  ==============  ==============
Analysis       Power           Sources              Total     VDD worst       VSS worst
=============  ==============  ===================  ========  ==============  ==============
Stock          flow, SS        pins                 353.0 mW  59.5 mV, 9.45%  54.3 mV, 8.63%
A              workload, TT    pins                 178.0 mW  7.9 mV, 1.12%   8.8 mV, 1.25%
B              flow, SS        M9 straps, full      353.0 mW  59.5 mV, 9.45%  54.3 mV, 8.63%
A and B        workload, TT    M9 straps, full      178.0 mW  7.9 mV, 1.12%   8.8 mV, 1.25%
Ends only      workload, TT    M9 strap ends        178.0 mW  44.2 mV, 6.31%  47.2 mV, 6.75%
=============  ==============  ===================  ========  ==============  ==============

The power accounts for the whole gap, and the sources for none of it. A,
and A with B, reproduce sign-off's figures (7.87 and 8.78 mV in its logs)
to the printed digit, and their worst VDD point is sign-off's, at
(237.2, 70.5) um.
The stock figure falls by 7.5 times for half the power because the flow's
default activity puts a hot spot at (192.6, 10.5) um, in the south datapath
rows, where the stock analysis reads 59.5 mV and the workload 1.7 mV. The
mean drop on VDD falls from 5.8 to 1.0 mV.

5 Differences from the Stock Report
===================================

OpenROAD's stock analysis reads 59.5 and 54.3 mV (9.45% and 8.63%) where the
flow's final report, run in the router, read 64.8 and 61.2 mV (10.28% and
9.71%). The router repeats 10.28% on VDD from the same inputs. Its solver
also takes block pin metal that no via joins as joined inside the block (its
warning on u_tileq2's pins), which may account for part of the difference
between the two tools (0.8 point on VDD, 1.1 on VSS). That difference was
not traced further.

With the slow corner alone, both tools read less on the same grid:
41.7 mV (6.61%) in OpenROAD and 45.8 mV (7.27%) in the router, at about
345 mW. Only the hot spot moves that much. Why the second corner changes the
slow corner's power there was not traced.

6 Failures on the way
=====================

The first runs took the workload's power in the same session as the
stock one and read 55.3 mV on VDD at 178 mW. Where a cell has Liberty, the
solver draws its current from the timer's power and not from
``set_pdnsim_inst_power``, while the reported total sums the set powers.
The workload session now reads no cell Liberty and takes its units from a
memory's Liberty that no instance uses. The solver also kept the first
supply voltage of a net across analyses, so it is cleared before each one.

The target was run once with a power file that does not exist and once with
the file cut to its first 20,000 instances. Both failed with make's exit
status 2: the first before any analysis (``ir-trace: ... instances.tsv is
missing``), the second in the workload session (``no power for instance
FILLER_172_2267``), after which the table script reported six analyses
without figures. The table script alone also fails on a log that lacks an
analysis.

7 Supply Feed at the Top
========================

Sign-off's 1.25% holds only if the top holds every M9 strap of both rails at
the supply over its whole length. A top can come close to that only with
its own grid above M9 over the whole block, joined to each strap by vias at
a fine pitch along its length, and that grid's own drop adds to the
block's. Where the top joins the straps only at the block's north and south
edges, the block alone reads 44.2 mV (6.31%) on VDD and 47.2 mV (6.75%) on
VSS, over three times the 2% limit. The limit of 14 mV per rail at 0.7 V
leaves 6.1 mV (0.88%) on VDD and 5.2 mV (0.75%) on VSS to the top's grid,
taken as simply adding at the block's worst points.

8 Not checked
=============

* No top-level grid was analysed, and no feed between full length and ends
  only (a Pad-layer mesh at a given pitch) was tried.
* The drops of block and top were added as worst to worst, and their worst
  points need not coincide.
* The cell at the stock hot spot and the cause of the corner effect were not
  traced.
