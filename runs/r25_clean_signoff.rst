.. ============================================================================
.. r25_clean_signoff.rst : make signoff on a clean clone of the seven layouts
.. ============================================================================

=========================================
R25 Whole Sign-Off From a Clean Checkout
=========================================

1 Change
========

R25 builds no new design. ``make signoff`` now builds release 1.1's
synthesized netlist, which sign-off's ``cps_interp-rel11`` reads as its
synthesis file, before any sign-off starts. Release 1.1's layout is wired
into the routed 1.0 layout by a script and does not take that netlist, so
no step of ``make signoff`` made it before release 1.1's sign-off. On a
clean checkout that sign-off failed its ``size``, ``equiv`` and
``gatesim`` checks for the missing file. The layouts and their inputs are
unchanged.

2 Run
=====

The run was ``make signoff SIGNOFF_JOBS=8`` on a clean clone of commit
3be30fb beside the project's locked limits, with an empty build folder and
the layouts built at four threads. It built all seven layouts and release
1.1's synthesized netlist, then signed off the first six two at a time,
side by side at four jobs each, each pair followed by its equivalence
checks and the project's checks, and the portrait alone at eight jobs with
its own. It ran without the release bars.

==========================================  ===========
Part                                        Ended (UTC)
==========================================  ===========
Start                                       05:13
Seven layouts and the netlist built         05:40
1.0 with 1.1, sign-offs                     06:40
Grade with low-power build, sign-offs       07:23
Spare build with 1.4, sign-offs             08:03
Portrait, sign-off                          08:26
End, with the portrait's checks             08:28
==========================================  ===========

3 Verdicts
==========

All seven gave SIGNOFF PASS: ``cps_interp`` with 29 checks,
``cps_interp-rel11``, ``cps_interp-fast``, ``cps_interp-lowpower``,
``cps_interp-spare`` and ``cps_interp-rel14`` with 30 each, and
``cps_interp-portrait`` with 29. Release 1.1's ``size``, ``equiv`` and
``gatesim`` checks passed on its synthesized netlist. Each run's record
check compared its 17 figures with runs/signoff.csv and found every one
equal to the written value to the digits shown. Every equivalence check
and every project check that ``make signoff`` runs passed, and it ended
with status zero after 195 minutes.

The table gives each layout's figures from this run, setup and port
register skew at SS and hold at FF.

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

Every figure but the mutants' equals that of the layout's own whole
sign-off in run R24 (1.0 and release 1.1) or R23 (the other five). Each
count of checks is one higher than there, since those runs wrote the
record (``--record``) and this one compared it, as the release run R22
did. The mutant draws differ in one mutant, ``'~group_valid' stuck at 0`` in the coverage
merge's ``pick_leaving``, one of the four survivors that no port shows
(``signoff/pending``). It survived on 1.0, release 1.1 and release 1.4 as
in R23. On the low-power and spare builds it was proved equivalent, and on
the grade it was set aside by the sign-off's rule for mutants that change
only a memory's idle pins, unused reads, word order or scan mode; each of
those draws took another mutant in its place, which the bench caught. So
the grade caught 28 of 30 (27 in R23), and the low-power and spare builds
27 of 30 (26 in R23). Why the same mutant was judged three ways was not
traced. Every draw is over its bar.
