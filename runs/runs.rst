.. ============================================================================
.. runs.rst : table of flow runs of cps_interp
.. ============================================================================

=================
cps_interp Runs
=================

1 Table
=======

Each run that decided something is listed below, with the stage it reached.
Timing is setup at SS in func mode with scan in, on the estimated parasitics
of the stage named. Cells leave out taps, fill and decap. Area is the
standard-cell area reported by the flow at that stage.

====  ==========  ===========  ========  =======  ========  ========  =====  ===========  =======
Run   Commit      Stage        WNS (ps)  TNS      Hold      Overflow  DRC    Area (um2)   Cells
====  ==========  ===========  ========  =======  ========  ========  =====  ===========  =======
R1    0568ab4     placement    +32.3     0        not run   not run   --     25,549       109,470
R2    1cc2374     placement    +23.0     0        not run   not run   --     see R2       96,360
R2b   1cc2374     placement,   +31.9     0        not run   not run   --     see R2       77,549
                  LANES = 1
R3    1cc2374     clock tree,  +15       see R3   see R3    1 edge    --     see R3       115,000
                  global
                  route
                  (trial,
                  estimate)
R4    6f57a70     GDS, whole   +35.1     0        +4.0 FF   0         0      16,077       100,424
                  sign-off
R5    f6e0fa2     GDS, freeze  +40.5     0        +4.4 FF   0         0      15,866       97,937
                  outline,
                  whole
                  sign-off
R5    ea6100b     release run  +40.5     0        +4.4 FF   0         0      15,866       97,937
                  from a
                  clean
                  clone,
                  SIGNOFF
                  PASS
R6    cbe7ced     IR trace of  see R6    --       --        --        --     --           --
                  R5, no new
                  layout
R7    379d014     release 1.0  +40.5     0        +11.2 FF  0         0      15,971       99,744
                  from a
                  clean
                  clone,
                  SIGNOFF
                  PASS
R8    8f35825     release 1.1  +40.5     0        +10.8 FF  0         0      15,973       99,759
                  ECO on R7,
                  SIGNOFF
                  FAIL on
                  record
                  only
R9    02a6ec6     release 1.1  +40.5     0        +10.8 FF  0         0      15,973       99,759
                  release
                  run from a
                  clean
                  clone,
                  SIGNOFF
                  PASS for
                  1.0 and
                  1.1
R10   6947225     1.2 GHz      +27.6     0        +10.1 FF  0         0      see R10      103,696
                  grade at
                  833 ps,
                  GDS,
                  sign-off
                  timing
R10   e486563     1.2 GHz      +28.0     0        +10.4 FF  0         0      16,424       104,119
                  grade, port
                  buffers
                  kept, whole
                  sign-off,
                  FAIL on
                  exceptions
                  only
R11   715d9ee     release 1.2  +28.0     0        +10.4 FF  0         0      16,424       104,119
                  from a
                  clean
                  clone,
                  SIGNOFF
                  PASS for
                  1.0, 1.1
                  and the
                  grade
R12   715d9ee     power split  --        --       --        --        --     --           --
                  of R11's
                  1.1, no new
                  layout
R13   d230529     low-power    +27.3     0        +8.8 FF   16 edges  0      see R13      99,833
      (first      build,                                    at grt,
      cell)       attempt 1,                                free
                  GDS, part                                 tracks
                  of a
                  sign-off
R14   d230529     low-power    +33.6     0        +11.8 FF  2 edges   0      16,265       102,562
                  build,                                    at grt,
                  attempt 2,                                free
                  GDS, whole                                tracks
                  sign-off
R15   39374a9     release 1.3  +33.6     0        +11.8 FF  2 edges   0      16,265       102,562
                  from a
                  clean
                  clone,
                  SIGNOFF
                  PASS for
                  all four
R16   c2b59b4     macro input  --        --       --        --        --     --           --
                  estimate
                  on
                  extracted
                  parasitics,
                  no layout
R17   8ef0f62     spare        +33.6     0        +11.8 FF  --        0      16,436       104,036
                  build,
                  GDS, whole
                  sign-off
R18   fe07f72     release 1.4  +20.2     0        +11.8 FF  --        0      16,436       104,036
                  rate cap,
                  metal only,
                  GDS, whole
                  sign-off,
                  SIGNOFF
                  PASS
R19   74bb812     release 1.4  +20.2     0        +11.8 FF  --        0      16,436       104,036
                  from a
                  clean
                  clone,
                  SIGNOFF
                  PASS for
                  all six
R20   9cb0074     mutant draw  --        --       --        --        --     --           --
                  of seed 2
                  on 1.4's
                  RTL and
                  tests of
                  its
                  survivors,
                  no layout
R21   646eff8     portrait     +33.5     0        +11.1 FF  9 edges   0      16,281       102,811
                  build,                                    at grt,
                  attempt E,                                free
                  GDS, whole                                tracks
                  sign-off
R22   65bbd41     release 1.5  +33.5     0        +11.1 FF  --        0      16,281       102,811
                  from a
                  clean
                  clone,
                  SIGNOFF
                  PASS for
                  all seven
R23   87beb98     1.0 with     +27.0     0        +10.2 FF  13 edges  0      16,055       100,577
                  the port                                  at grt
                  readies
                  mended,
                  GDS, whole
                  sign-off
R23   336d7fc     portrait     +34.1     0        +11.2 FF  17 edges  0      16,347       103,453
                  with the                                  at grt
                  mend, GDS,
                  whole
                  sign-off
R24   5fe0547     1.0 with M5  +33.1     0        +10.8 FF  6 edges   0      16,276       102,674
                  straps at                                 at grt
                  2.7 um and
                  macros near
                  them, GDS,
                  whole
                  sign-off
R25   3be30fb     make         +33.1     0        +10.8 FF  --        0      16,276       102,674
                  signoff on
                  a clean
                  clone,
                  SIGNOFF
                  PASS for
                  all seven
====  ==========  ===========  ========  =======  ========  ========  =====  ===========  =======

R6 builds no layout. It traces the stock final report's IR drop on the R5
layout against sign-off's, and finds that the flow's default power carries
the whole gap (*R6 IR Drop of the R5 Layout Traced*). R7 raised the ECO
stage's hold margin and is release 1.0 (*R7 Release 1.0*). R8 is release
1.1, the sample-rate override as an ECO on the R7 layout (*R8 Sample-Rate
Override as a Layout ECO*). R9 is the release run of release 1.1, which
signed off both releases after the record's last missing row was written
(*R9 Release 1.1*). R10 is the 1.2 GHz grade, release 1.1's function laid
out anew at 833 ps: its first layout closed timing at sign-off and missed
only a port buffer, and its second, with the port buffers kept, passed every
check of a whole sign-off but the reasons of six case-analysis lines, which
were then written (*R10 The 1.2 GHz Grade, First Layouts*). Its figures are
those of the sign-off command at 833 ps. R11 is the release run of release
1.2, which rebuilt all three layouts byte for byte and signed each one off
(*R11 Release 1.2*); its row gives the grade's figures. R12 builds no
layout: it sums release 1.1's sign-off power by cell kind and by unit
(*R12 Where Release 1.1's Power Goes*). R13 and R14 are the two attempts of
the low-power build: a clock gate on every macro clock pin met the power
goal at once, and R14 changed the gate cell for a shorter enable setup
(*R13 Low-Power Build, Attempt 1*, *R14 Low-Power Build, Attempt 2*). R13's
layout came from the first version of the patch, which d230529 replaced.
R15 is the release run of release 1.3, which rebuilt all four layouts byte
for byte and signed each one off (*R15 Release 1.3*); its row gives the
low-power build's figures. R16 builds no layout. The flow's macro input estimate now
reads the parasitics extracted beside a routed DEF and prices clock wires on
M7 where it still estimates, which takes all four routed layouts over 40 ps
(*R16 Macro Input Setup Estimate on Extracted Parasitics*). R17 is the spare build, the low-power layout with 70 groups of spare cells
in its fill, and its figures are those of its whole sign-off, which failed
only the record until its rows were written (*R17 Spare Build*). R18 is
release 1.4, the rate cap wired from those spares by a change of metal and
vias alone, which gave SIGNOFF PASS in a whole run (*R18 Rate Cap as a
Metal-Only Change*). Their overflow is not given, because both route only
the nets they change. R19 is the release run of release 1.4, which rebuilt all six
layouts byte for byte and signed them off two at a time (*R19 Release
1.4*); its row gives release 1.4's figures. R20 builds no layout. It runs
the second mutant draw on release 1.4's RTL again and gives each of its
eleven survivors a test that fails on it (*R20 Second Mutant Draw on Release
1.4 and Its Tests*).
R21 is the portrait build of release 1.5, release 1.4's function laid out
anew on an outline of 175.23 x 268.65 um. Its row gives attempt E, whose
routed repair took 5 ps more hold at the macro inputs after attempt D's
whole sign-off read 7.2 ps of hold at FF there (*R21 Portrait Layout*). R22
is the release run of release 1.5, which rebuilt all seven layouts byte for
byte and signed them off, the portrait alone after the three pairs (*R22
Release 1.5*); its row gives the portrait's figures. R23 mends the port
readies in reset in the 1.0 tree and lays out all seven layouts again, each
signed off in a whole run of its own. Release 1.1's ECO became a script of
its own and release 1.4's metal-only change gained a repeater, and the
portrait's floorplan aligns the staging columns' open edge with a strap
(*R23 Port Readies in Reset, All Layouts*). Its rows give 1.0's and the
portrait's figures. R24 lays out the 1.0 layout again, and release 1.1's
ECO on it, with core M5 straps at 2.7 um and the macro groups placed near
uncut straps, after R23's 1.0 layout dropped 8.25 mV on VDD, over the
block's side of the top's share (*R24 The 1.0 Layout's Drop Within Its
Side*). Its row gives 1.0's figures. R25 is ``make signoff`` on a clean clone, which
rebuilt all seven layouts with the same figures and signed each one off
after release 1.1's synthesized netlist was added to what it builds first
(*R25 Whole Sign-Off From a Clean Checkout*). Its row gives 1.0's figures.

Figures of R4 and R5 are the sign-off command's, on extracted parasitics.
The second R5 line is the release run, which rebuilt the same layout from a
clean clone and signed it off (*R5 Layout on the Freeze Outline*, section 5). The DRC column is the router's own check; the
kit's DRC deck on R4 and R5 found only markers of rules that stock blocks
also break.

2 Records
=========

The records are ``r1_first_placement.rst``, ``r2_storage_cut.rst``,
``r3_clock_tree_trial.rst``, ``r4_first_full_pass.rst``,
``r5_freeze_outline.rst``, ``r6_ir_trace.rst``, ``r7_release_1_0.rst``,
``r8_eco_rel11.rst``, ``r9_release_1_1.rst``, ``r10_grade_1_2ghz.rst``,
``r11_release_1_2.rst``, ``r12_power_breakdown.rst``,
``r13_lowpower_attempt1.rst``, ``r14_lowpower_attempt2.rst``,
``r15_release_1_3.rst``, ``r16_macro_estimate.rst``,
``r17_spare_build.rst``, ``r18_rate_cap_eco.rst``,
``r19_release_1_4.rst``, ``r20_seed2_survivors.rst``,
``r21_portrait_layout.rst``, ``r22_release_1_5.rst``,
``r23_ready_mend.rst``, ``r24_strap_grid.rst`` and
``r25_clean_signoff.rst`` in this folder.

3 RTL Freeze
============

RTL freeze is declared on the RTL of R4 (commit ae2fbca). Later RTL changes
need a reason from a report, a review or a failing test. The 1.0 tree's RTL
has changed once since, for the port readies in reset, on the failing run
``reset_ports`` of the extra top-level bench (run R23).
