.. ============================================================================
.. r14_lowpower_attempt2.rst : low-power build, attempt 2
.. ============================================================================

==========================================
R14 Low-Power Build, Attempt 2
==========================================

1 Change
========

Attempt 1 (run R13) met the power goal with 126.8 mW, and its gate enables
had 69.4 ps of setup slack at sign-off, but the flow's own estimate read
34.5 ps at three coefficient gates, and the chosen cell spends 85 to 92 ps
of the enable path on its own setup at SS. Attempt 2 changes the gate cell
of ``cps_macro_clock_gate`` to ``ICGx5_ASAP7_75t_SL`` and nothing else in
the RTL or the flow. The cell was chosen from Liberty for the sum of its
delay into 31 fF and its enable setup, 96 ps against 131 ps, and keeps its
TT slew at 47 ps, under the 60 ps clock slew limit (*cps_interp Block
Specification*, section 10.6). The patch also gained the unit benches of
the gates and the changes that let the existing benches of the wrappers
compile against them.

The layout is the committed build in ``build/lowpower`` at four threads
(commit d230529), which gave the same routed DEF, netlist and parasitics
as the trial of this attempt in a scratch folder (SHA-256 c933a233,
7684df18 and 33e29f53).

2 Flow
======

The locked bench passed on the patched RTL, 15 of 15 runs, and the mutant
check caught 26 of 30 in the general draw and 19 of 20 in control, before
the layout. The flow's figures by stage are set below.

==============  ========  ========  ========  =========
Stage           Setup SS  Hold FF   Cells     Overflow
==============  ========  ========  ========  =========
Placement       +19.3 ps  --        96,332    --
Clock tree      +24.4 ps  +4.1 ps   100,404   --
Global route    +24.1 ps  +5.5 ps   100,956   2 edges
Routed, ECO     +26.8 ps  +13.1 ps  102,562   --
==============  ========  ========  ========  =========

Detailed routing left no violation. The layout has 2,818 cells more than
release 1.0's 99,744, of which 148 are clock tree cells and 213 hold
buffers; the rest come from a synthesis that is 599 cells larger than
attempt 1's and from placement repair.

The routed layout is pictured below. ``make lowpower-picture`` generates
the picture from the routed DEF.

.. image:: ../doc/images/cps_interp_lowpower_routed.png

The tree was balanced through the gates, and it also put one buffer
(``BUFx12f_ASAP7_75t_SL``) on each gate's output net, so each macro clock
pin is driven by that buffer and not by the gate. The plan assumed that a
net with one sink gets no buffer. The gate's clock pin therefore comes
early by the delay of both, and every enable is timed to it.

3 Sign-off
==========

The whole sign-off with ``--record`` ran on this layout in 55 minutes at
four jobs and gave SIGNOFF PASS::

    PASS  power        3 of 3 items passed, 2071 s
    PASS  ir           2 of 2 items passed, 2566 s
    PASS  mutants      2 of 2 items passed, 3276 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_interp-lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed on ports, pins, pin order and outline against the
routed 1.0 layout, and the equivalence, gate-level simulation, DRC and LVS
checks passed. The record was committed as 39374a9. The mutant check caught
26 of 30 in the general draw, the least it allows, and 19 of 20 in control;
its new survivor, the reset term of ``u_coeff4``'s gate stuck inactive, is
caught by both unit benches and listed in the open items.

Setup at SS is +33.6 ps in func and bist mode, and hold at FF is +11.8 ps
in func and shift mode and +11.9 ps in bist mode. ``make macro-setup`` with
the 31 gates on the sign-off timing gives the margins below.

====================================  ==========  ==========
Item                                  Attempt 1   Attempt 2
====================================  ==========  ==========
Worst gate enable                     69.4 ps     74.0 ps
                                      (ratemap0)  (ratemap0)
Worst coefficient gate enable         78.2 ps     82.0 ps
Worst functional macro input          100.5 ps    80.1 ps
                                      (ratemap1)  (ratemap3)
Hold at FF, every mode                +8.8 ps     +11.8 ps
Setup at SS                           +27.3 ps    +33.6 ps
Cells                                 99,833      102,562
SLVT share                            6.8%        6.1%
====================================  ==========  ==========

The enables gained less than the cell's 35 ps because each layout places
and repairs the enable paths anew, and the buffer after each gate lengthens
the stage that the enables are timed against.

The power on the workload, from the check's table of instances, is set
below against release 1.1 and attempt 1.

=====================================  ==========  ==========  ==========
Part                                   1.1 (R12)   Attempt 1   Attempt 2
=====================================  ==========  ==========  ==========
Rate-map macros, 4                     11.93 mW    0.78 mW     0.78 mW
Coefficient macros, 5                  14.93 mW    2.23 mW     2.23 mW
Tile-queue macros, 5                   29.19 mW    3.18 mW     3.18 mW
Staging macros, 6                      35.12 mW    33.37 mW    33.37 mW
Macro access power                     35.00 mW    35.00 mW    35.00 mW
Flops                                  24.76 mW    24.56 mW    24.51 mW
Clock tree buffers                     11.12 mW    11.89 mW    11.98 mW
Macro clock gates, 31                  --          0.09 mW     0.08 mW
Other logic, repair and hold buffers   15.87 mW    15.68 mW    16.50 mW
Total                                  177.92 mW   126.76 mW   127.62 mW
=====================================  ==========  ==========  ==========

The 19 gated pins of the rate-map, coefficient and tile-queue macros now
draw 6.2 mW against 56.1 mW, and the staging macros 1.8 mW (5%) less than
before, since their ports idle in about 5% of the workload's cycles. The tree's
cells draw 0.9 mW more, one buffer after each gate among them.

Sign-off's IR check read 0.83% (5.78 mV) on VDD and 0.88% (6.13 mV) on
VSS on the workload, against 1.12% and 1.25% for release 1.1, both worst
points at cells near the north edge beside the first coefficient macro. ``make
lowpower-ir`` ran the project's IR trace on the routed layout twice, once
with the workload's power from the sign-off run, which gave sign-off's
figures again, and once with each macro's power taken from release 1.1's
sign-off, whose macro clocks run in every cycle (179.0 mW in all, 51.6 mW
more). The figures are set below.

========================================  ==============  ==============
Feed and power                            VDD             VSS
========================================  ==============  ==============
Every M9 strap, workload (127.6 mW)       5.8 mV, 0.83%   6.1 mV, 0.87%
Every M9 strap, gates open (179.0 mW)     5.8 mV, 0.83%   6.1 mV, 0.88%
Strap ends only, workload                 41.7 mV, 5.95%  45.1 mV, 6.45%
Strap ends only, gates open               43.7 mV, 6.24%  47.6 mV, 6.80%
========================================  ==============  ==============

With the straps fed along their length the worst points lie in the logic,
so the macros' current barely moves them. The top's share of the 2% stays
at release 1.1's 6.1 mV on VDD and 5.2 mV on VSS, which leaves the block
more than it uses in either case.

4 Flow Power Estimate
=====================

``make lowpower-power-estimate`` runs the bench's workload on a netlist of
the build with cell models, writes the activity of the whole block, and
prices it in OpenROAD at TT, with placement parasitics or with the routed
parasitics, adding the specification's macro access power. Every driven net
was annotated in each run. The figures follow.

=================================  ==========  ==========  ==========
Design                             Estimate    Sign-off    Clock part
=================================  ==========  ==========  ==========
Attempt 1, placed                  113.9 mW    --          2.0 mW
Attempt 2, placed                  114.0 mW    --          2.0 mW
Attempt 2, routed                  127.6 mW    127.6 mW    12.3 mW
Release 1.1, routed                177.9 mW    177.9 mW    11.4 mW
=================================  ==========  ==========  ==========

On the routed layouts the estimate equals sign-off's figure to 0.05 mW. At
placement it reads 13.6 mW low, almost all of it the clock tree, which does
not exist yet, so a placed layout is judged with about 14 mW of tree added.
Both attempts read the same at placement.

5 Not Run or Failed
===================

- ``make lowpower-checks`` passed every check but the flow's own estimate
  of the gate enables, which read 29.6 ps at the gates of ``u_coeff0`` and
  ``u_coeff1``, 34.3 ps at ``u_coeff2``'s and 37.8 ps at ``u_ratemap0``'s,
  under 40 ps, while sign-off's timing gives 82.9, 82.0 and 74.0 ps at the
  same gates. The estimate reads the neighbouring macro inputs 45 ps under
  sign-off as well. The miss is listed in the open items.
- ``make lowpower-unit`` passed all five benches, and ``make
  lowpower-unit-bad`` and ``make lowpower-gates-bad`` failed as they must.
- ``make lowpower-equivalence`` proved the placed netlist equal to the
  patched RTL, and ``make lowpower-handoff-check`` passed 93 of 94 items,
  with ``gds_macros`` open as for every package.
- The attempts were judged by the sign-off power check alone, because the
  flow's own power estimate on the workload's activity (``make
  lowpower-power-estimate``) was written only after them. Run afterwards on
  the same layouts, it gives the figures below, and it was not run at
  global route, whose database OpenROAD cannot read.
- Logic clock gating, operand isolation and Vt recovery were not made,
  since the goal was met without them.
