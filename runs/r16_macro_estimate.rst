.. ============================================================================
.. r16_macro_estimate.rst : macro input setup estimate on extracted parasitics
.. ============================================================================

======================================================
R16 Macro Input Setup Estimate on Extracted Parasitics
======================================================

1 Change
========

R16 builds no new layout. The flow's own estimate of setup slack at the
macro inputs and at the macro clock gate enables (``make
macro-setup-estimate``) read 36.7 ps on the 1.2 GHz grade and 29.6 ps on
the low-power build, under the 40 ps required, while sign-off's timing of
the same layouts gives 72.0 and 74.0 ps. ``make release`` ended with a
non-zero status on these two misses alone (R11, R15). The estimate now
reads the parasitics extracted beside a routed DEF, and prices clock wires
on M7 where it still estimates them.

2 Cause
=======

The estimate timed every layout, routed ones included, on placement
parasitics from the platform's wire values, which price clock nets at
51.4 ohm/um and 0.145 fF/um. The router lays the tree's trunks on M6 and
M7 (38% of the clock wire on the low-power layout, at 12 to 13 ohm/um), so
the estimate's clock arrivals came out late by 61 ps on average and by up
to 119 ps, against 0.2 ps for the routed parasitics. The lateness grows
with the depth of the tree, and the worst paths launch from flops behind
the tile queue's entry gates and end at a macro or gate clock pin near the
root, so the launch is delayed more than the capture. Signal wires at
32.3 ohm/um add about 20 ps to such a path, most of it on the long nets
into the macro pins.

Derates and corners are not part of the gap. The estimate reads the
committed constraints, whose 5% derates and 10% macro derates sign-off also
applies, at SS with clocks propagated. The same session with sign-off's
own SS parasitics read gives sign-off's 175.7 ps at ``u_coeff0.u_macro/ce_in``
and 82.9 ps at that macro's gate enable, to 0.1 ps.

One path of the low-power layout, from ``u_tile_queue.entry[0].stored[275]``
to ``u_coeff0.u_macro/ce_in``, is set out below under each source of
parasitics. Times are in ps.

===============================  ==========  ========  ===========  ===========
Item                             Platform    Clock on  Flow's       Sign-off's
                                 values      M7        extraction   extraction
===============================  ==========  ========  ===========  ===========
Launch clock at the flop         304.2       244.3     235.5        236.2
Capture clock at the macro       202.7       163.1     154.8        155.2
Data path, clock pin to ce_in    636.5       635.6     618.4        612.8
Wire into ce_in                  22.2        22.2      11.3         12.3
Slack                            133.0       152.8     170.3        175.7
===============================  ==========  ========  ===========  ===========

Over all 21,448 register, gate and macro clock pins of that layout, the
clock arrivals differ from sign-off's as the next table gives.

===============================  ===========  ==========  ===========
Clock wires                      Mean         Largest     Worst slack
===============================  ===========  ==========  ===========
Platform values (51.4 ohm/um)    +60.7 ps     +119.1 ps   29.6 ps
M5                               +27.4 ps     +41.7 ps    41.9 ps
M5 and M6                        +22.0 ps     +30.4 ps    46.7 ps
M7                               +8.2 ps      +15.2 ps    46.3 ps
Flow's extraction                -0.2 ps      -3.8 ps     63.6 ps
===============================  ===========  ==========  ===========

3 Fix
=====

``checks/macro_setup.tcl`` reads the SPEF named by ``SPEF_FILE`` when one
is given and fails when it cannot read it. Without one it estimates from
placement with the platform's values, but with ``set_wire_rc -clock
-layer M7``. The report's first line names the source of the parasitics.
The Makefile passes the ``6_final.spef`` beside any ``6_final.def``, so
``fast-checks``, ``lowpower-checks``, ``eco-checks`` and the bad runs
that set ``CHECK_DEF`` to a routed layout read it as well. A placed DEF
gets no SPEF and keeps ideal clocks, so the clock wire setting does not
change its figures.

4 Figures
=========

The new script ran through ``make macro-setup-estimate`` on each layout,
with ``CHECK_DIR`` in a scratch folder and two threads. The earlier figures
come from the committed script, and sign-off's from ``checks/macro_setup.py
signoff`` on each layout's timing facts. The worst slack of each run is set
below.

=====================  ===============  ===============  ===============
Layout                 Before           After            Sign-off
=====================  ===============  ===============  ===============
1.0, routed            96.0 ps          92.8 ps          102.8 ps (R7)
                       (ratemap2)       (ratemap0)       (ratemap0)
1.1, routed            96.0 ps          92.8 ps          102.8 ps
                       (ratemap2)       (ratemap0)       (ratemap0)
1.2 GHz grade, routed  36.7 ps          62.8 ps          72.0 ps
                       (coeff3)         (ratemap1)       (ratemap1)
Low-power, routed      29.6 ps          63.6 ps          74.0 ps
                       (coeff0 gate)    (ratemap0 gate)  (ratemap0 gate)
Low-power, placed      115.9 ps         115.9 ps         --
                       (ratemap0 gate)  (ratemap0 gate)
=====================  ===============  ===============  ===============

Every routed layout now passes the 40 ps. The low-power run reported::

    estimate: worst macro input slack 63.6 ps at u_ratemap0.u_clock_gate.u_icg/ENA
    PASS macro_gates        estimate: 31 macro clock gate enables with a setup path, 31 expected
    PASS macro_pins         2112 input pins on 20 macros, 1350 timed, 762 constant in func mode, 0 unconstrained
    macro_setup (flow estimate): 0 misses

``make macro-setup-bad`` on the routed 1.0 layout, now with its
parasitics read, failed every macro as it must::

    FAIL u_tileq4.u_macro   estimate: worst -679.4 ps at wdata_in[43] over 58 pins, limit 40 ps
    macro_setup (flow estimate): 20 misses
    macro-setup-bad: the tightened constraints failed as expected

The same run on the routed low-power layout with its 31 gates gave 51
misses, every macro and every gate enable.

A routed DEF whose SPEF was missing failed with ``macro_setup: cannot read
.../6_final.spef`` and ``FAIL macro_setup no flow estimate``.

5 Remaining Gap
===============

On a routed layout the estimate reads 9 to 10 ps under sign-off at the
worst pin, on every layout, and 5 ps under at the median pin of the
low-power build. The flow's extraction gives 11% more signal wire
capacitance than sign-off's (88.2 against 79.3 pF) and 10% more on the
clock nets, so the estimate stays on the safe side. The largest
difference of any pin is 37.5 ps, at ``u_coeff3.u_macro/wd_in[21]`` with
494 ps of slack.

Without extraction and with a tree built, which none of the project's
checks meets today, the clock arrivals now come within +15 ps of
extraction, but the data paths stay about 20 ps long. The routed layouts
timed that way read 46.3 ps on the low-power build, 38.6 ps on the grade
and 94.4 ps on 1.0, against 29.6, 36.7 and 96.0 ps with the platform's
clock wires. The signal wire values were left as the platform gives them,
because lower values would make the placed estimate still more optimistic.

A placed design is timed with ideal clocks, and its gap is not in the
parasitics. The low-power build as placed reads 115.9 ps, 42 ps above
sign-off's 74.0 ps on the routed layout, because the tree brings the
clock of the launching flops in the tile queue 65 to 110 ps later than
the clock pins of the gates they feed (``u_ratemap0`` and ``u_coeff0``).
The placed figure therefore cannot stand in for the routed one at the
gate enables.

6 Not Run or Failed
===================

- No layout was rebuilt, and no sign-off was run. Sign-off's figures are
  read from the timing facts on disk (``build/signoff_fast_rec``,
  ``build/signoff_lowpower_full`` and, for release 1.1,
  ``build/signoff_rec``), each of whose input DEF has the same SHA-256 as
  the layout timed here. No sign-off timing of release 1.0 is on disk, so
  its figure is R7's.
- ``make release``, ``fast-checks``, ``lowpower-checks``, ``eco-checks``
  and ``lowpower-gates-bad`` were not run. Their estimate steps were run
  through ``make macro-setup-estimate`` and ``make macro-setup-bad`` with
  the same settings and a scratch ``CHECK_DIR``.
- The script does not check that every net of the SPEF was annotated.
- No placed DEF of release 1.0 or of the grade was timed.
