.. ============================================================================
.. r24_strap_grid.rst : 1.0 layout's drop brought within its side
.. ============================================================================

=============================================
R24 The 1.0 Layout's Drop Within Its Side
=============================================

1 Cause
=======

The top's share of the 2% limit over release 1.0 and 1.1 is 6.1 mV on VDD
and 5.2 mV on VSS, which leaves the block 7.9 and 8.8 mV (*cps_interp
Integration Notes*, section 3). The 1.0 layout of run R23, and release
1.1's ECO on it, read 8.25 mV on VDD at a clock leaf buffer by the staging
columns, 0.35 mV over that side. The worst row, taken from the sign-off's
voltage file of the ECO layout, shows where the drop arises.

=================================  ===========  ==========
Place on row y = 139.59 um         x, um        Drop, VDD
=================================  ===========  ==========
Last cell west of the channel      225.83       1.65 mV
Channel's west edge                236.36       8.22 mV
``clkbuf_leaf_17_clk``             237.01       8.25 mV
Nearest M5 strap                   239.87       2.90 mV
Middle of the channel              243.00       2.70 mV
=================================  ===========  ==========

The grid above M5 takes under 3 mV. The rest falls along the 0.018 um M1
and M2 rails over the 3.5 um from the strap to the channel's edge, where
the clock buffers draw their current. Every channel edge of the layout
lay 3.6 to 4.9 um from the nearest strap.

2 Check
=======

``checks/ir_share.py`` (``make ir-share``, in ``make checks`` and each
build's checks) reads the drop of each rail from a layout's sign-off
report and holds it to 14 mV less the top's share over the build in the
share table of *cps_interp Integration Notes*, section 3. On the R23
sign-off reports of 1.0 and release 1.1 it fails.

::

    FAIL ir_share/VDD       8.25 mV (at most 7.90: 2% of 700 mV less the top's 6.1 mV over Release 1.0)
    PASS ir_share/VSS       8.73 mV (at most 8.80: 2% of 700 mV less the top's 5.2 mV over Release 1.0)
    FAIL ir_share/VDD       8.25 mV (at most 7.90: 2% of 700 mV less the top's 6.1 mV over Release 1.1)
    PASS ir_share/VSS       8.73 mV (at most 8.80: 2% of 700 mV less the top's 5.2 mV over Release 1.1)

It passes on the R23 reports of the other five layouts. ``make
ir-share-bad`` also sees it fail on a report with a drop over the block's
side, on one without its VSS item and on a build that the table lacks.

3 Attempts
==========

Attempt A (uncommitted) moved the macro groups of the landscape floorplan
by whole sites, with the channels widened, until every channel edge lay
within 1.83 um of a strap centre, by the rule that the portrait uses. Its
first whole sign-off ended in error at ``drc`` and ``lvs``: a floorplan
check started beside it at two threads in place of four changed the
floorplan stage's stamp, so make redid the 1.0 stages and removed the
routed GDS. The layout was built again at four threads and signed off
anew. That run gave SIGNOFF PASS with 8.92 mV on VDD at
``clkbuf_leaf_3_clk`` (34.07, 92.61) um and 8.09 mV on VSS, worse than
R23. The strap counted at the tile queue channel's east edge was missing
along the whole east column. Over the layouts at hand, every strap whose
edge came within 0.07 um of a macro's halo was cut and every strap 0.112 um
or more from it was kept, so a strap counts only when its centre lies
0.132 um (half its width and the M5 spacing) inside the rows.

Attempt B counted only such straps. An 8.36 um column has rows on both
sides, 10.36 um apart, and with pairs of straps every 5.4 um no
placement brings both sides nearer than 3.02 um. The workload session of
the project's IR trace on B's routed layout read 7.62 mV on VDD and
5.39 mV on VSS. That session took its power per instance from attempt A's
sign-off; 127,582 of its 242,847 instances, mostly fill, were not there and
were given the mean of their cell. With 0.28 mV left on VDD, B was given up.

Attempt C halves the core M5 pitch to 2.7 um in the 1.0 layout
(``CORE_M5_PITCH``) and aligns the groups by the same count, which brings
every edge within 1.67 um of an uncut strap of each rail. The same trace
read 3.61 mV on VDD and 4.94 mV on VSS. The flow closed with +25.2 ps of
setup at SS and +13.1 ps of hold at FF, 6 overflowing edges at global
route against 9 for A and B, and no router marker. C was kept.

=========  =========  ==========  ==========  ========  ==========
Attempt    M5 pitch   Worst gap   Setup, SS   Overflow  VDD, VSS
=========  =========  ==========  ==========  ========  ==========
R23        5.4 um     4.86 um     +27.0 ps    13 edges  8.25, 8.73 mV
A          5.4 um     5.53 um     +19.4 ps    9 edges   8.92, 8.09 mV
B          5.4 um     3.02 um     +18.2 ps    9 edges   7.62, 5.39 mV
C          2.7 um     1.67 um     +25.2 ps    6 edges   3.61, 4.94 mV
=========  =========  ==========  ==========  ========  ==========

The table gives R23's and A's drops from their whole sign-off, B's and C's
from the trace. Setup is sign-off's for R23 and the flow's final figure
for the attempts. The worst gap is measured in each routed DEF from every
macro side with rows to the nearest strap of either rail that runs past
the macro (``make strap-gaps``; A's by the same measure before
``flow/strap_gaps.py`` was committed).

4 Layouts and Sign-Off
======================

The 1.0 layout was built from commit 5fe0547 at four threads, and release
1.1's ECO (``make eco-layout``) was made on it by the same script as in
R23: 11 cells wired in and 2 hold buffers, 41 nets rerouted, no cell
removed, resized or moved. Each was given a whole sign-off of its own with
``--record``, and both gave SIGNOFF PASS (28 and 29 checks), with the
figures below, setup and port register skew at SS and hold at FF.

================================  ===================  ===================  ===================
Figure                            1.0, R23             1.0, R24             1.1 ECO, R24
================================  ===================  ===================  ===================
Setup                             +27.0 ps             +33.1 ps             +33.1 ps
Hold                              +10.2 ps             +10.8 ps             +10.8 ps
Port register skew                17.7 ps              9.3 ps               9.2 ps
Power, workload                   178.9 mW             179.6 mW             179.6 mW
Drop, VDD                         8.25 mV (1.18%)      4.20 mV (0.60%)      4.20 mV (0.60%)
Drop, VSS                         8.73 mV (1.25%)      5.15 mV (0.74%)      5.15 mV (0.74%)
Cells as placed                   100,577              102,674              102,687
Utilization, routed               53.5%                54.0%                54.0%
Macro input setup, worst          124.0 ps             94.2 ps              94.2 ps
================================  ===================  ===================  ===================

The worst points are now ``clkbuf_4_0__f_clk`` at (236.5, 75.3) um on VDD
and the supply pins of ``u_tileq4`` on VSS. The ECO's goals and frozen
items passed. Both equivalence checks of the placed and the ECO netlist
passed, and so did the project's checks on both layouts (``make checks``,
``make eco-checks``, ``ir-share`` included), the floorplan check and the
hand-off checks (92 of 93 items, ``gds_macros`` open). The ECO now puts
one flop into each of chains 3, 6 and 10, which change their output
polarity against 1.0. The halved M5 pitch cost no timing: setup rose by
6.1 ps with the new placement, and the port registers' skew fell from
17.7 to 9.3 ps. The macro inputs lost 29.8 ps but keep 94.2 ps against
the 40 ps margin.

5 Other Layouts
===============

The grade and the low-power build set ``CORE_M5_PITCH`` to 5.4 um and turn
the alignment off, and the portrait keeps its own count of strap centres.
After the change, the floorplan stage of the grade, the low-power build
and the portrait, each run in a folder of its own from its own synthesis,
wrote a database byte for byte equal to that of its R23 layout, so their
layouts, and the spare build and release 1.4 made from the low-power
layout, stand as signed off in R23 and were not laid out again. The new
1.0 DEF has the die area and a PINS section byte for byte those of the
low-power layout, and the ``frozen`` check alone (``signoff run --only
frozen``) of the grade and of the low-power build against it passed its
four items for each.

Measured the same way, the portrait's channel edges lie up to 5.42 um from
an uncut strap, among them the staging columns' west edge that R23 aligned
by strap centres. Its drop of 6.29 and 6.12 mV stays within its side, and
its floorplan was not changed.

6 Further Figures and What Was Not Run
======================================

No release run was made. The IR traces of attempts B and C ran only the
workload session, on estimated power per instance. On the final 1.0
layout, ``make ir-trace`` read 4.2 mV on VDD and 4.9 mV on VSS with the
straps fed along their length (sign-off: 4.20 and 5.15 mV), 41.8 and
46.5 mV (5.98% and 6.65%) fed at their ends only, and 7.50% for the
stock report's power, where the flow's own final report read 7.95% and
8.13%, so the trace's stock session no longer matches that report on this
layout. Also on it, ``make bist-done-window`` read the flow's timer at 449.2 ps late
and 326.8 ps early for ``bist_done`` and OpenROAD's 5.6 ps narrower late
and 14.5 ps early, and ``make hold-top-clock`` moved the worst internal
hold at FF by 0.02 ps between a BUFx4 and a BUFx2 driver on ``clk``. Path
classes, the flow's power estimates and the seed-2 mutant draw were not
run on the new layouts, and neither layout's figures were compared with a
record (the sign-off runs wrote it).
