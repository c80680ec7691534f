.. ============================================================================
.. release_notes.rst : releases of cps_interp, their figures and open items
.. ============================================================================

========================
cps_interp Release Notes
========================

1 Releases
==========

``cps_interp`` is released as a set of layouts. Release 1.0 is the block as
specified, at 943 ps. Each later release adds a layout, or two in release
1.4, and leaves the earlier ones unchanged. Releases 1.0 to 1.4 share one
outline, one set of pins and one floorplan, and release 1.5 lays the
function of 1.4 out on a portrait outline with pins of its own. A release run is ``make release`` on a clean clone
of the release's commit beside the project's locked limits, with an empty
build folder. It builds every layout of the release, the earlier ones byte
for byte as before, and signs each one off. The releases are listed below.

=======  =======  =========================  ================  ==========================================
Release  Commit   Adds                       Release run       Verdict
=======  =======  =========================  ================  ==========================================
1.0      379d014  The block at 943 ps        R7, 50 minutes    SIGNOFF PASS, 29 checks. The project's
                                                               checks passed.
1.1      02a6ec6  The sample-rate override,  R9, 121 minutes   SIGNOFF PASS for 1.0 and 1.1. Equivalence
                  as an ECO on the routed                      and the project's checks passed.
                  1.0 layout
1.2      715d9ee  The 1.2 GHz grade at       R11, 156 minutes  SIGNOFF PASS for all three layouts. ``make
                  833 ps                                       release`` ended non-zero on the flow's own
                                                               macro input estimate of the grade (36.7 ps
                                                               against 40 ps), which was listed then and
                                                               was fixed in run R16.
1.3      39374a9  The low-power build at     R15, 192 minutes  SIGNOFF PASS for all four layouts. ``make
                  943 ps                                       release`` ended non-zero on the same
                                                               estimate of the grade and of the low-power
                                                               build (36.7 and 29.6 ps), listed then and
                                                               fixed in run R16.
1.4      74bb812  The spare build, and the   R19, 184 minutes  SIGNOFF PASS for all six layouts. Every
                  rate cap made on it in                       equivalence and project check passed, and
                  metal and vias alone                         ``make release`` ended with status zero.
1.5      65bbd41  The portrait build,        R22, 223 minutes  SIGNOFF PASS for all seven layouts. Every
                  release 1.4's function on                    equivalence and project check passed, and
                  a portrait outline                           ``make release`` ended with status zero.
=======  =======  =========================  ================  ==========================================

After release 1.5 the port readies were mended in the 1.0 tree and all
seven layouts were laid out again (section 8). Those layouts are not yet a
release.

The twenty macros have typical-corner timing views and abstract models only,
so every figure that rests on them is an estimate. This holds for setup and
hold on macro paths (timed with the views derated by 10% each way), the
macro input setup slack, power and IR drop, in every release.

2 Release 1.0
=============

2.1 Release Run
---------------

Release 1.0 is commit 379d014, and it is signed off. Its release run (run
R7, *R7 Release 1.0*) rebuilt the layout from the RTL, ran the whole
sign-off under its release bars and gave SIGNOFF PASS. All 29 checks passed,
the lock check, gate-level simulation, equivalence, the RTL match,
crossings, timing in all three modes, power, IR, DRC, LVS, the goals and the
record among them. The project's own checks that ``make release`` runs
after the sign-off all passed. RTL freeze is declared on the RTL of run R4
(*cps_interp Runs*, section 3).

The commits up to release 1.5 add documents, the IR trace (run R6) and
releases 1.1 to 1.5, and change no input of the 1.0 layout. The release
1.1 run rebuilt it byte for byte and signed it off again, and so did every
later release run. The mend of the port readies after release 1.5 changes
the 1.0 tree (section 8).

2.2 Targets
-----------

The targets of the specification and the figures of release 1.0 are listed
below, each with the run and commit that gave it.

===================================  ======================  ==========================  ========================
Target                               Specification           Measured                    Run, commit
===================================  ======================  ==========================  ========================
Core clock, func and bist, SS        943 ps                  +40.5 ps setup slack        R7 release run, 379d014
Scan shift clock, SS                 4.0 ns                  +1,522.9 ps setup slack     R7 release run, 379d014
Hold, every mode, FF                 0 ps or more, and       +11.2 ps                    R7 release run, 379d014
                                     10 ps kept for the top
Port register skew                   5% of the period        16.4 ps                     R7 release run, 379d014
Macro input setup slack, collars in  40 ps                   102.8 ps worst              ``make macro-setup`` in
                                                                                         the R7 release run,
                                                                                         379d014
Throughput                           950 beats per           1,000                       bench ``test=workload``,
                                     1,000 cycles                                        R7 release run
One-quad primitives                  667 beats per           667                         bench ``test=small``, R7
                                     1,000 cycles                                        release run
Tile to first quad in lane 0, idle   9 cycles                within 9 (RTL assertion at  bench ``test=ordering``,
                                                             four idle points)           R7 release run
BIST length                          12,000 cycles           5,126, also on the final    bench ``test=bist`` and
                                                             netlist                     gate-level simulation,
                                                                                         R7 release run
Cells as placed                      at most 106,000         99,744                      R7 release run, 379d014
Utilization, routed                  53%                     53.3%                       R7 release run, 379d014
Outline                              about 1.5:1, at most    261.954 x 175.23 um die     R7 release run (goals),
                                     45,903 um2              (45,902 um2), 1.501:1 core  379d014
SLVT share                           at most 28%             8.4%                        ``make design-figures``
                                                                                         in the R7 release run
Scan                                 16 chains within 2%     1,332 to 1,333 flops,       ``make scan-shift`` in
                                                             every chain shifted on the  the R7 release run
                                                             final netlist
Control outputs after reset          known in four-state     known in every cycle        ``make reset-known`` in
                                     simulation                                          the R7 release run
Static IR drop per rail              2%                      1.25% (8.8 mV) at           R7 release run, 379d014
                                                             177.9 mW, every M9 strap
                                                             fed along its length
Router violations, DRC, LVS          none beyond a stock     0, DRC only stock rules,    R7 release run, 379d014
                                     block's                 LVS passes
Mutants caught                       85% of 30, 70% of 20    93% (28 of 30), 95% (19 of  R7 release run, 379d014
                                                             20)
Coverage of lines and branches       90%                     passed                      R7 release run, 379d014
Record of figures                    runs/signoff.csv        every figure within 2% of   R7 release run, 379d014
                                                             the R5 record
===================================  ======================  ==========================  ========================

2.3 Runs Before the Release
---------------------------

The runs that led to release 1.0 are listed below, each with the title of
its record.

===  ================  =========================================  ========================================
Run  Commit            Record                                     Result
===  ================  =========================================  ========================================
R1   0568ab4           *R1 First Synthesis and Placement at Full  The complete RTL placed at full size,
                       Size*                                      109,470 cells.
R2   1cc2374           *R2 Storage Cut and Lane Comparison*       Storage cut to 96,360 cells, and one
                                                                  lane placed once (77,549 cells) for the
                                                                  size decision.
R3   1cc2374           *R3 Clock Tree and Global Route (Trial)*   First clock tree and global route, as a
                                                                  trial.
R4   6f57a70           *R4 First Full Pass to GDS*                First GDS and whole sign-off. RTL freeze
                                                                  is declared on its RTL.
R5   f6e0fa2, ea6100b  *R5 Layout on the Freeze Outline*          Layout on the outline fixed at RTL
                                                                  freeze. Its release run from a clean
                                                                  clone gave SIGNOFF PASS, and its figures
                                                                  are the record.
R6   cbe7ced           *R6 IR Drop of the R5 Layout Traced*       The stock IR figure traced against
                                                                  sign-off's, with no new layout.
R7   379d014           *R7 Release 1.0*                           Hold margin of the ECO stage raised, and
                                                                  the release run.
===  ================  =========================================  ========================================

2.4 Open Items
--------------

The open items of release 1.0 hold for every later layout as well and are
given in section 9.1.

3 Release 1.1
=============

3.1 The Change
--------------

Release 1.1 adds the sample-rate override (draw-state bit 11, *cps_interp
Interface Specification*, sections 4.3 and 10) as an ECO on the routed 1.0
layout. The RTL, model and bench change is the patch in ``eco/``, and
``make eco-layout`` brings the 1.0 database to the patched netlist with 15
cells added and no 1.0 cell moved, removed or resized (run R8, *R8
Sample-Rate Override as a Layout ECO*).

3.2 Release Run
---------------

Release 1.1 is commit 02a6ec6, and it is signed off. Its release run (run
R9, *R9 Release 1.1*) rebuilt 1.0 byte for byte and gave SIGNOFF PASS for
it, then applied the ECO and gave SIGNOFF PASS for the ECO's own
configuration under the release bars. The 30 checks that passed include the
frozen check (ports, pins, pin order, outline, placement and clock tree of
1.0), the goals (15 cells added, 0 moved, 37 nets rerouted) and the record.
The ECO netlist was proved equal to the patched RTL, and the project's
checks on the ECO layout passed.

The figures of the ECO layout in the release run are listed below. Its
other figures are set beside the low-power build's in section 5.4.

===========================  ================
Figure                       Release 1.1 (R9)
===========================  ================
Setup slack, SS, every mode  +40.5 ps
Hold slack, FF, every mode   +10.8 ps
===========================  ================

3.3 Earlier Release Runs
------------------------

Two earlier release runs of 1.1 (commits 8f35825 and 542a1c0) failed only on
rows missing from the record. The first had no row of the ECO's
configuration, and the second lacked one figure, ``timed_endpoints``, whose
row is commit 02a6ec6 (*R9 Release 1.1*, section 1).

3.4 Open Items
--------------

The open items of release 1.1 are given in section 9.2.

4 The 1.2 GHz Grade
===================

4.1 The Grade
-------------

The 1.2 GHz grade carries release 1.1's function at 833 ps. It is laid out
anew from synthesis in its own work folder (``build/fast``), on the outline,
pins, floorplan and flow of 1.0 (*cps_interp Block Specification*, section
10.5), so the top can take either grade without a change to its floorplan.

4.2 Attempts
------------

The grade took two layouts in run R10 (*R10 The 1.2 GHz Grade, First
Layouts*). Attempt 0 (commit 6947225) closed timing at sign-off and missed
one port buffer, on ``quad_ready``. Attempt 1 (commit e486563) kept the port
buffers and passed every check of a whole sign-off but the written reasons
of six case-analysis lines. The reasons were then added (commit 510d4ed)
without a change to the layout.

4.3 Release Run
---------------

Release 1.2 is commit 715d9ee, and it is signed off. It adds the 1.2 GHz
grade to releases 1.0 and 1.1. Its release run (run R11, *R11 Release 1.2*)
rebuilt all three layouts byte for byte and gave SIGNOFF PASS for 1.0 (29
checks), for 1.1 (30) and for the grade ``cps_interp-fast`` (30, the frozen
check of ports, pins, pin order and outline against 1.0 and the record among
them). Both netlists were proved equal to the patched RTL. The project's
checks passed on all three, except the flow's own macro input estimate on
the grade, so ``make release`` ended with a non-zero status after the three
verdicts. That estimate was listed then and was fixed in run R16 (section
9.1). The grade's hand-off package (``make fast-handoff-check``) passes 93
of its 94 items, with ``gds_macros`` open.

4.4 Targets
-----------

The grade's targets and figures are set beside those of 1.0 below. The
figures are those of run R10 (commit e486563), and the release run R11
rebuilt that layout byte for byte and gave the same.

======================================  ================  ==============  ================  ======================
Target                                  1.0               1.0 measured    Grade             Grade measured (R10)
                                        specification     (R7)            specification
======================================  ================  ==============  ================  ======================
Core clock, func and bist, SS           943 ps            +40.5 ps setup  833 ps            +28.0 ps setup slack
                                                          slack
Scan shift clock, SS                    4.0 ns            +1,522.9 ps     4.0 ns            +1,645.2 ps
Hold, every mode, FF                    10 ps kept for    +11.2 ps        10 ps kept for    +10.4 ps
                                        the top                           the top
Link budgets, tile, setup, quad         380, 470, 425 ps  met             380, 470, 425 ps  met
Port register skew                      5% of the period  16.4 ps         5% of the period  18.8 ps
                                                                          (41.7 ps)
Macro input setup slack, collars in     40 ps             102.8 ps        40 ps             72.0 ps (flow estimate
                                                                                            36.7 ps in R11,
                                                                                            62.8 ps since R16)
Throughput                              950 beats per     1,000           950               1,000
                                        1,000 cycles
BIST length, also on the final netlist  12,000 cycles     5,126           12,000 cycles     5,126
Cells as placed                         at most 106,000   99,744          at most 106,000   104,119
Outline                                 at most           45,902 um2      at most           45,902 um2, pins and
                                        45,903 um2                        45,903 um2, as    pin order as 1.0
                                                                          1.0
SLVT share                              at most 28%       8.4%            at most 28%       10.9%
Scan                                    16 chains within  1,332 to 1,333  16 chains within  1,332 to 1,333
                                        2%                                2%
Power, workload at TT                   --                177.9 mW        --                203.5 mW
Static IR drop per rail                 2%                1.25%           2%                1.36% (VSS), 1.32%
                                                                                            (VDD)
Router violations, DRC, LVS             none beyond a     0, pass, pass   as 1.0            0, pass, pass
                                        stock block's
Mutants caught                          85% of 30, 70%    28 of 30, 19    as 1.0            27 of 30, 19 of 20
                                        of 20             of 20
======================================  ================  ==============  ================  ======================

4.5 Open Items
--------------

The open items of the grade are given in section 9.3, and those of section
9.1 hold for it as well.

5 The Low-Power Build
=====================

5.1 The Build
-------------

The low-power build carries release 1.1's function at 943 ps with a clock
gate on each of the 31 macro clock pins, so that a macro is clocked only in
the cycles that access it (*cps_interp Block Specification*, section 10.6).
It is laid out anew from synthesis in its own work folder
(``build/lowpower``) on the outline, pins, floorplan and flow of 1.0, from
release 1.1's sources with the patch ``eco/lowpower.patch``.

5.2 Attempts
------------

Release 1.1's power split (run R12, *R12 Where Release 1.1's Power Goes*)
showed the macros' clock pins to be half of its 177.9 mW. The first attempt
(run R13, *R13 Low-Power Build, Attempt 1*) met the goal of 150 mW with one
change, the macro clock gates. The second attempt (run R14, *R14 Low-Power
Build, Attempt 2*, commit d230529) changed the gate cell for a shorter
enable setup and is the layout released.

5.3 Release Run
---------------

Release 1.3 is commit 39374a9, and it is signed off. It adds the low-power
build to releases 1.0, 1.1 and 1.2. Its release run (run R15, *R15 Release
1.3*) rebuilt all four layouts byte for byte and gave SIGNOFF PASS for 1.0
(29 checks), 1.1 (30), the grade (30) and ``cps_interp-lowpower`` (30). The
checks of the low-power build include power at 127.6 mW against the goal of
150 mW, IR, the frozen check of ports, pins, pin order and outline against
1.0, gate-level simulation, DRC, LVS, the mutant check on the patched RTL and
the record. All three patched netlists were proved equal to their RTL. The
project's checks passed on all four except the flow's own macro input
estimate on the grade and on the low-power build, so ``make release`` ended
with a non-zero status after the four verdicts. That estimate was listed
then and was fixed in run R16 (section 9.1). The low-power build's hand-off
package (``make lowpower-handoff-check``) passes 93 of its 94 items, with
``gds_macros`` open.

5.4 Targets
-----------

The build's targets and figures are set beside those of release 1.1 below.
The figures are those of run R14 (commit d230529), and the release run R15
rebuilt that layout byte for byte and gave the same.

======================================  ========================  ==================  ====================
Target                                  Specification             1.1 measured (R9,   Low-power measured
                                                                  R12)                (R14)
======================================  ========================  ==================  ====================
Power, workload at TT                   at most 150 mW            177.9 mW            127.6 mW
Core clock, func and bist, SS           943 ps                    +40.5 ps setup      +33.6 ps setup slack
                                                                  slack
Hold, every mode, FF                    10 ps kept for the top    +10.8 ps            +11.8 ps
Link budgets, tile, setup, quad         380, 470, 425 ps          met                 met
Macro input setup slack, collars in     40 ps                     102.8 ps            80.1 ps
Macro clock gate enables                40 ps                     --                  74.0 ps (31 gates)
Throughput                              950 beats per             1,000               1,000
                                        1,000 cycles
BIST length, also on the final netlist  12,000 cycles             5,126               5,126
Cells as placed                         at most 106,000           99,759              102,562
Outline                                 at most 45,903 um2, pins  45,902 um2          45,902 um2, frozen
                                        and pin order as 1.0                          check passed
SLVT share                              at most 28%               8.4%                6.1%
Scan                                    16 chains within 2%       1,332 to 1,333      1,332 to 1,333
Static IR drop per rail, workload       2%                        1.12% (VDD), 1.25%  0.83% (VDD), 0.88%
                                                                  (VSS)               (VSS)
Static IR drop, every macro gate open   2%                        --                  0.83% (VDD), 0.88%
                                                                                      (VSS), IR trace
Router violations, DRC, LVS             none beyond a stock       0, pass, pass       0, pass, pass
                                        block's
Mutants caught                          85% of 30, 70% of 20      27 of 30, 19 of 20  26 of 30, 19 of 20
======================================  ========================  ==================  ====================

5.5 Open Items
--------------

The open items of the low-power build are given in section 9.4, and those of
section 9.1 hold for it as well.

6 The Spare Build and Release 1.4
=================================

6.1 The Spare Build
-------------------

The spare build is the routed low-power layout of release 1.3 with 70
groups of spare cells laid into its fill by a scripted stage (``make
spare-layout``, run R17, *R17 Spare Build*), with no low-power cell moved,
removed or resized (*cps_interp Block Specification*, section 10.7). Its
first layout took for each spare flop the nearest leaf of the ungated clock
tree, some of which also drive clock gates, and the shift-mode repair then
needed 330 buffers. The stage now leaves out every leaf that drives a clock
gate, so the scan links took 144 buffers, and this second layout (commit
8ef0f62) is the one signed off. Its whole sign-off in the development
checkout failed only the record until its rows were written (commit
74bb812).

6.2 The Rate Cap
----------------

Release 1.4 adds the rate cap (draw-state bit 12, *cps_interp Interface
Specification*, sections 4.3, 6.1 and 7.2) to the spare build by changing
connections of 21 named spares and rerouting 40 nets, with no cell added,
removed, moved or resized and the fill in place (``make rel14-layout``, run
R18, *R18 Rate Cap as a Metal-Only Change*). Its RTL, model and bench are
the patches ``eco/rel14.patch`` and ``eco/rel14_bench.patch``, applied after
the low-power patch by ``make rel14-src``, and ``make rel14-equivalence``
proves the routed netlist equal to the patched RTL in two steps.

The mapping took two trials, each timed in every mode at SS and FF on the
flow's own extraction. The first left 12.5 ps of setup at the rate register
and 11.9 ps of hold at the coefficient collar in bist mode. The second took
the sample of coefficient bit 304 from the group beside the rate register
and put a hold cell on each data input of the collar's select, and it is the
layout signed off (commit fe07f72). Its whole sign-off gave SIGNOFF PASS
with 29 checks.

6.3 Release Run
---------------

Release 1.4 is commit 74bb812, and it is signed off. It adds the spare
build and the rate cap to releases 1.0 to 1.3. Its release run (run R19,
*R19 Release 1.4*) was ``make release SIGNOFF_JOBS=8``. It rebuilt all six
layouts byte for byte and gave SIGNOFF PASS for 1.0 (29 checks), 1.1 (30),
the grade (30), the low-power build (30), ``cps_interp-spare`` (30) and
``cps_interp-rel14`` (30, among them the frozen check of base layers and the
goals of no cell added, removed, moved or resized). It signed the layouts
off two at a time, side by side at four jobs each, in 184 minutes. Every
equivalence check and every project check passed, so ``make release`` ended
with status zero. Both new layouts had passed their whole sign-off first in
the development checkout (R17, R18). After run R20 added an extra bench to
release 1.4's configuration, its whole sign-off under the release bars was
run again on the same layout and gave SIGNOFF PASS with 30 checks.

6.4 Targets
-----------

The targets of both layouts are set beside those of release 1.3 below, each
figure from the whole sign-off of the run named (R14 at commit d230529, R17
at commit 8ef0f62 and R18 at commit fe07f72). The release run R19 rebuilt
both new layouts byte for byte.

=====================================  ======================  ===============  ===============  ===============
Target                                 Specification           1.3 low-power    Spare build      Release 1.4
                                                               (R14)            (R17)            (R18)
=====================================  ======================  ===============  ===============  ===============
Power, workload at TT                  at most 150 mW          127.6 mW         127.9 mW         127.9 mW
Core clock, func and bist, SS          943 ps                  +33.6 ps         +33.6 ps         +20.2 ps
Scan shift clock, SS                   4.0 ns                  +1,566.0 ps      +1,565.7 ps      +1,565.9 ps
Hold, every mode, FF                   10 ps kept for the top  +11.8 ps         +11.8 ps         +11.8 ps
Macro input setup slack, collars in    40 ps                   80.1 ps          80.0 ps          80.0 ps
Macro clock gate enables               40 ps                   74.0 ps          73.9 ps          73.9 ps
Cells as placed                        at most 106,000         102,562          104,036          104,036
Cells added, removed, moved, resized   none moved, removed or  --               1,474, 0, 0, 0   0, 0, 0, 0
                                       resized, none added in
                                       1.4
Utilization, routed                    53%                     54.0%            54.3%            54.3% (R19)
Outline, pins, pin order               as 1.0                  frozen check     frozen check     frozen check
                                                               passed           passed           passed, base
                                                                                                 layers too
SLVT share                             at most 28%             6.1%             6.0%             6.0%
Scan                                   16 chains within 2%,    1,332 to 1,333   1,341 to 1,342,  1,341 to 1,342,
                                       every scan flop                          21,459 flops     21,459 flops
BIST length                            12,000 cycles           5,126            5,126            5,126
Throughput, one-quad tiles             950 and 667 beats per   1,000, 667       1,000, 667       1,000, 667
                                       1,000 cycles
Static IR drop per rail, workload      2%                      0.83%, 0.88%     0.83%, 0.88%     0.83%, 0.88%
Static IR drop, every macro gate open  2%                      0.83%, 0.88%     0.83%, 0.88%     0.83%, 0.88%
                                                               (IR trace)       (IR trace)       (IR trace)
Router violations, DRC, LVS            none beyond a stock     0, pass, pass    0, pass, pass    0, pass, pass
                                       block's
Mutants caught                         85% of 30, 70% of 20    26 of 30, 19 of  26 of 30, 19 of  26 of 30, 19 of
                                                               20               20               20
Coverage of lines                      90%                     --               99.4%            99.4%
Hand-off package                       every item              93 of 94         93 of 94         93 of 94
=====================================  ======================  ===============  ===============  ===============

The records of runs R17 and R18 leave out five figures of release 1.4,
which are read from the report of its whole sign-off in the release run R19
and listed below. The spare build's coverage ran on the low-power RTL, which
the spares do not change, and no coverage figure of release 1.3 is given.

===============================  ====================  ==============================
Target                           Specification         Release 1.4 (R19)
===============================  ====================  ==============================
Link budgets, tile, setup, quad  380, 470, 425 ps      met in every mode and corner
Port register skew               5% of the period      16.1 ps
Tile to first quad in lane 0     9 cycles              within 9 (bench assertion in
                                                       ``test=ordering``)
Utilization, routed              53%                   54.3%
Coverage of lines and branches   90%                   99.4% and 99.4%
===============================  ====================  ==============================

.. image:: images/cps_interp_rel14_routed.png
   :alt: Release 1.4, spare groups and the cap's rerouted nets

The picture (``make rel14-picture``, from release 1.4's routed DEF at commit
fe07f72) shows the macros in grey, the 70 spare groups in blue, the 21
spares that the cap wires in green and its 40 rerouted nets in red.

6.5 Open Items
--------------

The open items of the spare build and release 1.4 are given in section 9.5,
and those of sections 9.1 and 9.4 hold for them as well.

7 Release 1.5: The Portrait Build
=================================

7.1 The Build
-------------

The portrait build lays release 1.4's function out anew at 943 ps on a
die of 175.23 x 268.65 um, for a chip whose engine slot is tall (``make
portrait-layout``, run R21, *R21 Portrait Layout*, and *cps_interp Block
Specification*, section 10.9). Its design is release 1.4's patched RTL,
synthesized again and laid out with the low-power build's settings, a
portrait arrangement of the floorplan script, pins of its own on the same
edges, and 68 spare groups placed with the design before the clock tree.
Its sign-off configuration ``cps_interp-portrait`` takes release 1.4's
bench, cases and extra bench, the low-power build's limits and a die goal
of at most 47,076 um2, and has no frozen table.

7.2 Attempts
------------

Five layouts led to the one signed off. The first (A) signed off, but a
clock buffer 4.6 um from the nearest core strap in the tile queue's channel
dropped 9.1 mV on VDD, more than the top's share leaves the block. Moving
each group of macro columns until its channels' edges lie near a strap
cured the drop, but the first such move (C) took the rate map 8 um east and
the flow's rate-read estimate under 40 ps. The rate map then stood back to
back with the tile queue (D). D's one router marker, a clock wire at the
keep-out's blockage, was cleared by the routed ECO stage, which now routes
again the nets of any marker. D's sign-off read 7.2 ps of hold at FF into
``u_coeff0``, so the final layout (E, commit 646eff8) asks the routed repair
for 5 ps more hold at the macro inputs. E's whole sign-off gave SIGNOFF
PASS with 28 checks, and its figures were recorded in runs/signoff.csv
(commit 65bbd41).

7.3 Release Run
---------------

Release 1.5 is commit 65bbd41, and it is signed off. Its release run (run R22, *R22 Release 1.5*)
was ``make release SIGNOFF_JOBS=8`` on a clean clone beside the locked
limits, with an empty build folder. It built all seven layouts in 19
minutes, the six earlier ones byte for byte as in R19 and the portrait as
in R21, and signed them off: the first six two at a time side by side at
four jobs each, then the portrait alone at eight, in 223 minutes in all
(the pairs 49 to 53 minutes each, the portrait 20). It gave SIGNOFF PASS
for 1.0 (29 checks), 1.1, the grade, the low-power build, the spare build
and 1.4 (30 each) and ``cps_interp-portrait`` (29, the record among them).
Every equivalence check and every project check passed, so ``make
release`` ended with status zero. The portrait's port register skew,
17.9 ps, stays listed (section 9.6).

7.4 Targets
-----------

The portrait's targets are set beside release 1.4's below, each figure
from the whole sign-off of the run named or from the project's checks on
the same layout.

=====================================  ======================  ===============  ===============
Target                                 Specification           Release 1.4      Portrait
                                                               (R18, R19)       (R21)
=====================================  ======================  ===============  ===============
Core clock, func and bist, SS          943 ps                  +20.2 ps         +33.5 ps
Scan shift clock, SS                   4.0 ns                  +1,565.9 ps      +1,603.0 ps
Hold, every mode, FF                   10 ps kept for the top  +11.8 ps         +11.1 ps
Port register skew                     1.4's 16.1 ps kept      16.1 ps          17.9 ps, not
                                                                                met
Macro input setup slack, collars in    40 ps                   80.0 ps          73.0 ps
Macro clock gate enables               40 ps                   73.9 ps          88.0 ps
Power, workload at TT                  at most 150 mW          127.9 mW         127.8 mW
Cells as placed                        at most 106,000         104,036          102,811
Utilization, routed                    53%                     54.3%            52.7%
Outline                                at most 47,076 um2,     45,902 um2       47,076 um2,
                                       1:1.53                                   1:1.533
SLVT share                             at most 28%             6.0%             7.6%
Scan                                   16 chains within 2%     1,341 to 1,342   1,341 to 1,342
BIST length                            12,000 cycles           5,126            5,126
Throughput, one-quad tiles             950 and 667 beats per   1,000, 667       1,000, 667
                                       1,000 cycles
Static IR drop per rail, workload      2%, top keeps 6.1 and   0.83%, 0.88%     0.81%, 1.14%
                                       5.2 mV
Static IR drop, every macro gate open  2%                      0.83%, 0.88%     0.81%, 1.14%
Router violations, DRC, LVS            none                    0, pass, pass    0, pass, pass
Mutants caught                         85% of 30, 70% of 20    26 of 30, 19 of  26 of 30, 19 of
                                                               20               20
Coverage of lines and branches         90%                     99.4%, 99.4%     99.4%, 99.4%
Wire length, signal                    --                      583,011 um       615,954 um
Hand-off package                       every item              93 of 94         92 of 93
=====================================  ======================  ===============  ===============

The portrait's package has no pin order reference, since its pins are its
own, so it holds one item fewer. ``gds_macros`` stays open in both.

.. image:: images/cps_interp_portrait_routed.png
   :alt: Routed portrait build, macros and keep-out

The picture (``make portrait-picture``, from the routed DEF of run R21)
shows the coefficient row along the north edge, the tile queue and rate map
at the west edge, the staging columns at the east edge and the keep-out,
with the upper supply layers and the pin names hidden.

7.5 Open Items
--------------

The open items of the portrait build are given in section 9.6, and those of
sections 9.1, 9.4 and 9.5 hold for it as well.

8 After Release 1.5
===================

8.1 Port Readies in Reset
-------------------------

``tile_ready`` and ``setup_ready`` now clear one edge ahead of the units'
reset, so that no tile and no setup beat is taken at the edge that first
clears the registers behind them (*cps_interp Interface Specification*,
section 9). The mend is in the 1.0 tree, so every layout carries it. Two
flow settings were mended with it: release 1.0's macro input check reads
release 1.0's sign-off timing alone, and the routed ECO stage's extra hold
margin reaches all 31 macro clock pins. Run R23 (*R23 Port Readies in
Reset, All Layouts*) gives the fault, the test that catches it and the
runs.

All seven layouts were laid out again. Release 1.1's ECO is now a script
that wires its 11 cells into the routed 1.0 layout, since the update to
the whole patched netlist removed three 1.0 cells of the new layout. Release
1.4's metal-only change repeats the wire to one macro pin with a second
spare, and the portrait's floorplan aligns the staging columns' open edge
with a strap.

8.2 The 1.0 Layout's Drop
-------------------------

The 1.0 layout of run R23 dropped 8.25 mV on VDD, over the 7.9 mV that
the top's share leaves the block (*cps_interp Integration Notes*, section
3). Its 0.018 um rails carried the current of clock buffers at the edges
of macro channels 3.6 to 4.9 um from the nearest M5 strap. The 1.0 layout
now has core M5 straps every 2.7 um, and its macro groups are placed by
whole sites so that every channel edge lies within 1.67 um of a strap of
each rail that is not cut at a macro (*cps_interp Block Specification*,
section 9.4). Its drop is 4.20 mV on VDD and 5.15 mV on VSS. Release 1.1's
ECO was made again on the new layout by the same script. The other five
layouts keep their floorplans, which were seen to come out unchanged from
the floorplan stage, and their R23 sign-off. Run R24 (*R24 The 1.0
Layout's Drop Within Its Side*) gives the attempts.

A project check now holds each rail's drop in every layout's sign-off to
14 mV less the top's share over the build (``make ir-share``, in ``make
checks`` and each build's checks). It fails on the R23 sign-off of the 1.0
layout and of release 1.1, and passes on every layout listed below.

The layouts are not yet a release: no release run has been made of them.
``make signoff`` on a clean clone signed them off without the release
bars (section 8.3).

8.3 Sign-Off
------------

Each layout gave SIGNOFF PASS in a whole sign-off of its own, which wrote
its figures to runs/signoff.csv: 1.0 and release 1.1 in run R24, the
others in run R23. The hand-off checks of all seven passed, with
``gds_macros`` open in each package. ``make signoff SIGNOFF_JOBS=8`` on a
clean clone of commit 3be30fb (run R25, *R25 Whole Sign-Off From a Clean
Checkout*) then rebuilt all seven layouts and gave SIGNOFF PASS for each,
its record check finding every figure equal to the one written. Every
equivalence check and project check passed, and it ended with status zero
after 195 minutes. The figures of R25 are listed below, setup and port
register skew at SS and hold at FF. They equal those of R23 and R24, but
each count of checks is one higher, since R23 and R24 wrote the record and
R25 compared it, and three mutant draws differ: one survivor of R23 that no
port shows was proved equivalent (low-power and spare builds) or set aside
and redrawn (the grade), and the mutant drawn in its place was caught.

===========  ========  ========  ========  =========  ========  =========  =========  =======  =========
Layout       Verdict   Setup     Hold      Port skew  Power     Drop, VDD  Drop, VSS  Cells    Mutants
===========  ========  ========  ========  =========  ========  =========  =========  =======  =========
1.0          PASS, 29  +33.1 ps  +10.8 ps  9.3 ps     179.6 mW  0.60%      0.74%      102,674  27 of 30,
                                                                                               19 of 20
1.1 (ECO)    PASS, 30  +33.1 ps  +10.8 ps  9.2 ps     179.6 mW  0.60%      0.74%      102,687  27 of 30,
                                                                                               19 of 20
Grade        PASS, 30  +26.7 ps  +11.3 ps  11.5 ps    203.6 mW  1.27%      1.24%      103,711  28 of 30,
                                                                                               19 of 20
Low-power    PASS, 30  +26.8 ps  +10.9 ps  11.5 ps    127.1 mW  0.70%      0.74%      101,375  27 of 30,
                                                                                               19 of 20
Spare build  PASS, 30  +26.8 ps  +10.9 ps  9.6 ps     127.4 mW  0.70%      0.74%      102,865  27 of 30,
                                                                                               19 of 20
1.4          PASS, 30  +26.8 ps  +10.9 ps  9.6 ps     127.4 mW  0.70%      0.74%      102,865  26 of 30,
                                                                                               19 of 20
Portrait     PASS, 29  +34.1 ps  +11.2 ps  13.0 ps    128.4 mW  0.90%      0.87%      103,453  26 of 30,
                                                                                               19 of 20
===========  ========  ========  ========  =========  ========  =========  =========  =======  =========

The specification's targets not in the table were met on every layout:
throughput 1,000 and 667 beats per 1,000 cycles, BIST length 5,126 cycles,
coverage 99.4% of lines and branches, no router violation, DRC with only
the stock rules' markers, and LVS. Every layout's drop is within the
block's side of the top's share.

8.4 Open Items
--------------

The open items of section 9 hold for these layouts, with the figures of
runs R23 and R24 where that section names them. The portrait misses one of
its targets: its port registers spread 13.0 ps about their mean at SS,
against release 1.4's 9.6 ps that it was to keep.

9 Open Items
============

9.1 Every Layout
----------------

The items below hold for release 1.0 and for every later layout.

Hand-off GDS
    The four macro cells have no layout, since the kit ships none, and the
    top merges its own (``make handoff-check``, item ``gds_macros``). The
    other 92 items of that check pass for release 1.0, for the views and
    constraints of all three modes and the scan and memory maps
    (*cps_interp Integration Notes*, section 7). Every later package leaves
    the same item open.

``bist_done`` window
    Another timer may read its window in func mode narrower than the flow's
    timer and the views do, by 5.6 ps late and 14.5 ps early at SS on the
    1.0 layout of run R24 (``make bist-done-window``), and by 4.9 ps late
    and 20.9 ps early on the 1.2 GHz grade (run R10, ``make
    fast-bist-done-window``, *cps_interp Integration Notes*, sections 7 and
    8).

Supply feed
    The block's IR figure assumes that the top feeds every M9 strap of each
    rail along its whole length. A top that joins the straps only at the
    block's edges leaves the block at 5.98% and 6.65%, over the limit
    (*cps_interp Integration Notes*, section 3, 1.0 layout of run R24). The
    flow's own final report reads about 8%, from the flow's default power
    (run R6).

Macro supply pins in the flow's analysis
    The flow's own drop analysis warns on every layout that part of the
    metal of some macro supply pins is joined to no wire or via (up to
    5.6% of ``u_tileq2``'s VDD pin and 10.5% of its VSS pin), and takes it
    as joined inside the macro. Sign-off's grid check finds no pin or shape
    cut off, and this was not traced further.

Monitor signals
    The monitor in the keep-out has no route for its signals, because M1 to
    M7 are closed around it and M8 and M9 carry only power. The requirements
    give it no signals, which is a gap for the top to settle.

Cell count estimate
    The plan's estimate of 53,000 cells is about half the placed count of
    102,674 (the 1.0 layout of run R24), which stays under the ceiling of
    106,000.

Tile credit loop
    The loop of four credits (*cps_interp Block Specification*, sections
    3.2 and 6.3) has no margin at 4x4, where a tile of one quad comes every
    two cycles. A longer loop would lower the rate of such tiles.

Mutant survivors
    Four survivors of the judged draws cannot be seen at any port. Each is
    explained in ``signoff/pending``, as are the survivors of release 1.4's
    second draw that no port shows (section 9.5).

Macro input estimate
    The flow's own macro input estimate now reads the extracted parasitics
    of a routed layout and passes on all of them (run R16, *R16 Macro Input
    Setup Estimate on Extracted Parasitics*). It still reads 7 to 10 ps
    under sign-off on the routed layouts of runs R23 and R24, and 42 ps over it on a
    placed one (run R16),
    which has no clock tree. Before R16 it missed the 40 ps on the grade and
    on the low-power build, which made the release runs R11 and R15 end with
    a non-zero status.

9.2 Release 1.1
---------------

Scan chain polarity
    The ECO on the layout of run R24 put one flop into each of chains 3, 6
    and 10, so those three change their output polarity against 1.0 (on
    the R7 layout chains 4, 7 and 9 did). The ECO's scan map gives it.

Hand-off package
    The hand-off package of the 1.1 layout (``make eco-handoff``, run R24)
    passes 92 of its 93 items, with ``gds_macros`` open as for 1.0.

9.3 The 1.2 GHz Grade
---------------------

Static drop
    The grade's static drop is 1.27% (8.91 mV) on VDD in run R23, so the
    top's share over the grade is smaller on VDD than over the other builds
    (*cps_interp Integration Notes*, sections 3 and 8).

9.4 The Low-Power Build
-----------------------

Mutant margin
    The mutant check caught 26 of 30 in the general draw in runs R14 and
    R23, the least it allows, and 27 of 30 in run R25, whose draw proved
    the coverage merge's ``pick_leaving`` survivor equivalent. Its new survivor, the reset term of a coefficient gate's enable,
    shows at no port and is caught by the unit benches of the gates
    (``signoff/pending``). A draw in which one more gate mutant stays
    undecided would fail, as attempt 1's did (run R13).

Buffer after each macro clock gate
    The tree builder puts a buffer after each macro clock gate, which the
    plan did not expect, because it starts every clock net's tree with a
    root buffer (*cps_interp Block Specification*, section 10.6). Timing,
    slews and power are signed off with it (run R14).

Power judged at sign-off
    The attempts were judged by the sign-off power check alone. The flow's
    own power estimate on the workload's activity (``make
    lowpower-power-estimate``) came after them. On the routed layouts it
    equals sign-off's figure, and at placement it reads 13.6 mW low for want
    of the clock tree (run R14). It was not run at global route.

Saving on the kit's models
    The saving rests on the kit's macro models, which charge every clock
    edge, and is an estimate (*cps_interp Integration Notes*, section 9).

9.5 The Spare Build and Release 1.4
-----------------------------------

Spare build scan chains
    Each spare flop inverts the scan data, so twelve chains change output
    polarity against 1.3, and the top must take the spare build's scan map
    (*cps_interp Integration Notes*, section 10).

Spare groups by their drivers
    A group placed beside a register or collar driver follows that driver,
    which the placer may put far from the pin that the spare must drive. In
    run R23 the collar select of coefficient bit 304 needed a second spare
    as a repeater to keep its slew under the limit.

Two-step equivalence
    The project's equivalence proof takes two steps, the patched RTL against
    its own synthesis and that synthesis against the routed netlist from an
    8-cycle reset. The direct proof from the RTL found no relation between
    the registers, and in mode reset did not finish in 20 minutes (run R18,
    and *cps_interp Flow Tools*, section 3).

Bench runs
    Sign-off takes at most 12 bench runs, so the two stalls runs became one
    run with both seeds (``+reseed=2``) to make room for the ``rate_cap``
    run. The locked bench and cases are unchanged.

Release 1.4's mutants
    The judged draw caught 26 of 30 and 19 of 20. A second draw (seed 2),
    run once as a probe before the release, caught 26 of 30 but only 13 of
    20 in control, with survivors in clock gate enables, test pins, BIST
    and the tile-queue bypass, none in the cap. Its slot-release survivor
    got the ``every_slot`` case then. Run R20 (*R20 Second Mutant Draw on
    Release 1.4 and Its Tests*) gave each of its eleven survivors a test
    that fails on it. Three show at the ports (the tile queue's bypass flop
    and two leading-zero counts of the three-term sum) and are caught by an
    extra top-level bench, with which the draw catches 27 of 30 and 15 of
    20. The command counts an extra bench while working but not at a
    release, where the locked bench alone counts and the draw stays at 13
    of 20 in control. The eight others show at no port and are caught by
    unit benches (``signoff/pending``). The judged draw is unchanged.

9.6 The Portrait Build
----------------------

Port register skew
    The portrait's port registers reach the clock up to 13.0 ps from the
    mean arrival at SS (run R23), against release 1.4's 9.6 ps, which the
    build was to keep. Sign-off's bound of 5% of the period passes, and so
    does every port's setup and hold. No tree setting was changed for it
    (``signoff/pending``, runs R21 and R23).

Global route overflow
    Global routing of the final layout overflowed 17 edges by one track,
    against the low-power build's 7, and detailed routing was started
    anyway. The routed layout has no violation (run R23).

Strap alignment
    The portrait's floorplan placed its columns by the straps' centres. A
    core M5 strap whose centre lies within 0.132 um of a macro's halo is
    cut along the macro, so in the routed layout of run R23 several channel
    edges, the staging columns' west edge among them, lie up to 5.42 um
    from a strap that is not cut (run R24). Its drop of 6.29 mV on VDD and
    6.12 mV on VSS stays within the block's side of the top's share, and
    the floorplan was not changed.

Pins of its own
    The neighbours of the engine's slot must be laid out to the portrait's
    pin file. Its scan chains change polarity against release 1.4 on
    chains 1 to 4 and 6, so the top takes the portrait's own scan map.

10 Make Targets
===============

The make targets of releases 1.1 to 1.5 and of the tests and checks added
after release 1.4 are listed below. The targets of
release 1.0 and those that serve every layout (``make``, ``make test``,
``make signoff``, ``make release``, ``make checks`` and ``make handoff``)
are described in the README. Every target writes below ``build/`` except
the pictures, which go to ``doc/images/``, and the model tests, which
report to the console.

===========================  ==============================================  =====================================
Target                       Action                                          Results
===========================  ==============================================  =====================================
``eco-src``                  Release 1.1's sources, patched from the 1.0     ``build/eco/src``
                             tree
``eco-model-check``          Model tests and accuracy check on release       Console
                             1.1's sources
``eco-synth``                Synthesis of release 1.1's RTL                  ``build/eco/synth``
``eco-layout``               The ECO on a copy of the routed 1.0 database,   ``build/eco``
                             then route, finish and GDS
``eco-equivalence``          ECO netlist against the patched RTL             ``build/eco``
``eco-equivalence-bad``      Must find the 1.0 netlist unequal to the        ``build/eco``
                             patched RTL
``eco-checks``               The project's checks on the ECO layout          ``build/checks_eco``
``eco-handoff``              Hand-off package of the ECO layout, written     ``build/handoff_eco``,
                             and checked                                     ``build/checks_eco_handoff``
``fast-gds``                 The grade's layout, with each stage as          ``build/fast``
                             ``fast-synth`` to ``fast-finish``
``fast-equivalence``         The grade's placed netlist against release      ``build/fast``
                             1.1's RTL
``fast-checks``              The project's checks on the grade at 833 ps     ``build/checks_fast``
``fast-handoff``             The grade's hand-off package                    ``build/handoff_fast``
``fast-handoff-check``       Checks the package, with pins and pin order     ``build/checks_fast_handoff``
                             against 1.0
``fast-handoff-check-bad``   Must fail the pin order item on one moved pin   ``build/handoff_fast/check_bad_pins``
``fast-bist-done-window``    Both timers' window of ``bist_done`` at 833 ps  ``build/bist_done_window_fast``
``fast-picture``             Picture of the routed grade                     ``doc/images/``
``lowpower-src``             The low-power build's patched sources           ``build/lowpower/src``
``lowpower-gds``             The low-power layout, with each stage as        ``build/lowpower``
                             ``lowpower-synth`` to ``lowpower-finish``
``lowpower-equivalence``     The build's placed netlist against its patched  ``build/lowpower``
                             RTL
``lowpower-unit``            Unit benches of the macro clock gates           ``build/lowpower/unit``
``lowpower-unit-bad``        Must see both gate benches fail on a gate       ``build/lowpower/unit_bad``
                             enable tied high
``lowpower-checks``          The project's checks, with the 31 gate enables  ``build/checks_lowpower``
                             held to 40 ps
``lowpower-gates-bad``       Must fail a wrong gate count and every gate     ``build/checks_lowpower/macro``
                             under tightened constraints
``lowpower-ir``              The drop on the workload and with every macro   ``build/ir_trace_lowpower``,
                             gate open                                       ``build/ir_trace_lowpower_open``
``lowpower-power-estimate``  The flow's power estimate on the workload's     ``build/power_estimate``
                             activity, placed and routed
                             (``lowpower_placed``, ``lowpower_routed``)
``lowpower-handoff``         The build's hand-off package                    ``build/handoff_lowpower``
``lowpower-handoff-check``   Checks the package, with pins and pin order     ``build/checks_lowpower_handoff``
                             against 1.0
``lowpower-picture``         Picture of the routed build                     ``doc/images/``
``spare-layout``             The spare stage on a copy of the routed         ``build/spare``
                             low-power database, then route, finish and GDS
``spare-checks``             The project's checks on the spare build         ``build/checks_spare``
``spare-handoff``            The spare build's hand-off package              ``build/handoff_spare``
``spare-handoff-check``      Checks the package, with pins and pin order     ``build/checks_spare_handoff``
                             against 1.0
``spare-ir``                 The drop on the workload and with every macro   ``build/ir_trace_spare``,
                             gate open                                       ``build/ir_trace_spare_open``
``rel14-src``                Release 1.4's patched sources                   ``build/rel14/src``
``rel14-model-check``        Model tests on release 1.4's sources, also run  Console
                             by ``make test``
``rel14-unit``               Decoder, combiner, low-power and output stage   ``build/rel14/unit``
                             unit benches on the release 1.4 copy
``rel14-unit-bad``           Must see the decoder and combiner benches fail  ``build/rel14/unit_bad``
                             on a spoiled cap
``rel14-synth``              Synthesis of the patched RTL                    ``build/rel14/synth``
``rel14-layout``             The rate cap stage on a copy of the spare       ``build/rel14``
                             build, then route, finish and GDS
``rel14-equivalence``        Patched RTL against its synthesis, then that    ``build/rel14``
                             synthesis against the routed netlist from a
                             reset
``rel14-equivalence-bad``    Must find the spare build unequal to the        ``build/rel14``
                             patched synthesis
``rel14-checks``             The project's checks on release 1.4             ``build/checks_rel14``
``rel14-handoff``            Release 1.4's hand-off package                  ``build/handoff_rel14``
``rel14-handoff-check``      Checks the package, with pins and pin order     ``build/checks_rel14_handoff``
                             against 1.0
``rel14-ir``                 The drop on the workload and with every macro   ``build/ir_trace_rel14``,
                             gate open                                       ``build/ir_trace_rel14_open``
``rel14-picture``            Picture of the change, with the spare groups    ``doc/images/``
                             and rerouted nets
``portrait-layout``          The portrait layout, with each stage as         ``build/portrait``
                             ``portrait-synth`` to ``portrait-gds``
``portrait-equivalence``     The portrait's placed netlist against release   ``build/portrait``
                             1.4's patched RTL
``portrait-check-*``         The floorplan check on the portrait             ``build/portrait``
                             (``portrait-check-floorplan``), and its two
                             spoiled copies (``-bad``, ``-pins-bad``)
``portrait-cell-budget``     The portrait's cells by kind in each stage      ``build/portrait/reports``
``path-classes``             Worst setup slack by class of path in           ``CHECK_DIR``
                             ``CHECK_DEF``
``strap-gaps``               Distance from each macro side to the nearest    Console
                             uncut M5 strap in ``CHECK_DEF``
``portrait-checks``          The project's checks on the portrait            ``build/checks_portrait``
``portrait-handoff``         The portrait's hand-off package                 ``build/handoff_portrait``
``portrait-handoff-check``   Checks the package, with its own pins           ``build/checks_portrait_handoff``
``portrait-ir``              The drop on the workload and with every macro   ``build/ir_trace_portrait``,
                             gate open                                       ``build/ir_trace_portrait_open``
``portrait-picture``         Picture of the routed portrait                  ``doc/images/``
``unit``                     Every unit bench of the 1.0 tree, also run by   ``build/unit``
                             ``make test``, as is ``rel14-unit``
``extra-bench``              The extra bench's runs on the 1.0 tree and on   ``build/extra_bench``
                             release 1.4's copy
``extra-bench-bad``          Must see each of three seed-2 survivors and     ``build/extra_bench``
                             the readies without the mend, on a copy of
                             release 1.4, fail its run
``macro-setup-files-bad``    Must see the macro input check stop on two      ``build/checks/macro``
                             timing files and fail on a 30 ps input, also
                             run by ``make checks-bad``
``ir-share``                 Each rail's drop in a layout's sign-off         Console
                             against 14 mV less the top's share over the
                             build, also run by ``make checks`` and each
                             build's checks
``ir-share-bad``             Must fail a drop over the block's side, a       ``build/checks/ir_share``
                             report without VSS and a build that the share
                             table lacks, also run by ``make checks-bad``
``survivor-units``           Unit benches of the seed-2 survivors on both    ``build/rel14/survivor_units``
                             trees
``survivor-units-bad``       Must see each of eight seed-2 survivors, on a   ``build/rel14/survivor_bad``
                             copy of release 1.4, fail its benches
``survivor-tests``           The four targets above, also run by ``make      Console
                             test``
===========================  ==============================================  =====================================
