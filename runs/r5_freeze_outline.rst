.. ============================================================================
.. r5_freeze_outline.rst : layout on the outline fixed at RTL freeze
.. ============================================================================

=====================================
R5 Layout on the Freeze Outline
=====================================

1 Change
========

RTL freeze was declared on the RTL of the first full pass (R4). The outline
was then set from R4's routed area: 16,077 um2 of cells and 7,771 um2 of
macros over 0.53 give a core of 259.794 x 173.07 um (die 261.954 x 175.23 um),
against 274.05 x 182.79 um before. The layout was rebuilt from synthesis to
GDS on commit ae2fbca.

2 Failures on the way
=====================

A first build on the new outline failed the floorplan check's keep-out item.
The die's width is no longer a whole number of database units at 60%, and
the blockages were rounded to the nearest unit, so they fell 0.4 nm short of
the keep-out's east and north edges. They are now rounded outward.

Sign-off timing of that first build read 14 hold misses in bist mode at FF,
the worst -12.4 ps from the west BIST controller's write data to the tile
queue macro u_tileq4. The collar's BIST inputs are held constant in func mode,
which is the only mode the flow repaired. The ECO stage now also repairs hold
against the bist constraints, which took 15 hold buffers on that build.

3 Result
========

The figures below are the flow's own, on extracted parasitics after the ECO
stage. The sign-off command's figures follow in section 4.

===================================  ===========================
Figure                               Value
===================================  ===========================
Cells                                97,937
Hold cells                           1,593
Clock tree cells                     739
Utilization, routed                  53.1%
Setup slack, SS                      +34.1 ps
Hold slack, FF                       +5.1 ps
Clock skew, SS                       59.0 ps
SLVT share                           8.6%
Router violations                    0
Floorplan check                      11 of 11 items pass
===================================  ===========================

4 Whole sign-off run
====================

The whole sign-off run with ``--record`` was then made on this layout, rebuilt
from commit f6e0fa2 at four threads (97,937 cells, the same layout), in
about 40 minutes at four jobs. Every one of its 28 checks passed. The verdict
was FAIL only because the record's pending row had nothing left to fail under
once the run had written runs/signoff.csv; the row is removed. A whole run to
confirm SIGNOFF PASS with the committed record has not been made.

===================================  ===========================
Figure                               Value
===================================  ===========================
Cells (placed_cells)                 97,937
Utilization, routed                  53.1%
Setup slack, every mode, SS          +40.5 ps
Hold slack, every mode, FF           +4.4 ps
Clock skew                           27.3 ps
Port register skew                   16.4 ps
Clock pin slew at TT                 32.8 ps (limit 60 ps)
Power, workload at TT                177.9 mW (126.2 mW macros)
Static IR drop                       1.25% (8.8 mV), limit 2%
DRC                                  75,460 markers, all in rules
                                     that stock blocks also break
Mutants                              28 of 30, 19 of 20
Worst macro input setup slack        102.9 ps (own check, limit 40 ps)
===================================  ===========================
