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
once the run had written runs/signoff.csv; the row is removed. The run that
confirmed SIGNOFF PASS with the committed record is in section 5.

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

5 Release sign-off run
======================

The release run was made on a clean clone of commit ea6100b, with an empty
build folder, by ``make signoff``: synthesis to GDS at four threads, the whole
sign-off run, then the project's own checks. The flow rebuilt the R5 layout
exactly (the routed DEF, netlist and parasitics are byte for byte those of
section 4). Excerpt of the sign-off command's output:

::

    PASS  lvs          7 of 7 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 622 s
    PASS  slack        54 of 54 items passed, 900 s
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  gatesim      18 of 18 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  mutants      2 of 2 items passed, 2366 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=177.86 period_ns=0.943 setup_slack_ns=0.040537
             hold_slack_ns=0.004379 timed_endpoints=1.3293e+05 ...
    SIGNOFF PASS cps_interp: 28 passed; not applicable: lock, frozen,
             antenna, rebuilt, levels, faults

The record check compared the committed ``runs/signoff.csv`` with the run
and passed, so the record stands unchanged. The lock check was not
applicable in the clone, which lies outside the project's own folder; it was
run on its own in the development checkout at the same commit's limits and
passed (2 of 2 items). The project's own checks that followed all passed:
scan trace and shift through all 16 chains of the final netlist (1,332 to
1,333 flops, 0.08% apart), control outputs known after reset in the RTL and
the netlist, macro input setup slack (worst 102.9 ps at u_ratemap0, limit
40 ps) and the design figures. The run took about 45 minutes.

The stock flow's final report in the same run also analyzes the grid, and
reads a worst drop of 10.3% on VDD and 9.7% on VSS. That analysis is not the
sign-off figure and differs from it in three ways: it takes the slow
corner's power at the flow's default activity (352 mW, twice the workload's
177.9 mW at TT), it places its own source points, and it gets no
per-macro power from the specification, which only the floorplan's estimate
sets among the flow's scripts. Sign-off's check feeds the grid
over the full length of the 24 M9 straps of each rail, the block's supply
pins, as the top joins them, and reads 1.12% on VDD and 1.25% on VSS; the
floorplan estimate read 1.29% and 1.32%. How far the stock report's source
points alone account for the gap was not traced. The top's own drop comes on
top of the block's (*cps_interp Integration Notes*, section 3).
