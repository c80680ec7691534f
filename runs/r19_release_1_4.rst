.. ============================================================================
.. r19_release_1_4.rst : release run of release 1.4
.. ============================================================================

=================
R19 Release 1.4
=================

1 Change
========

R19 builds no new design. It is the release run of release 1.4, which adds
the spare build of run R17 and the rate cap of run R18 to releases 1.0 to
1.3. Before it, both layouts' figures were written to runs/signoff.csv by
the sign-off command's ``--record`` runs (commit 74bb812).

2 Release run
=============

The release run was ``make release SIGNOFF_JOBS=8`` on a clean clone of
commit 74bb812 beside the project's locked limits, with an empty build
folder, the layouts built at four threads. It built all six layouts, then
signed them off two at a time, side by side at four jobs each: 1.0 with
release 1.1, the 1.2 GHz grade with the low-power build, and the spare build
with release 1.4, each pair followed by its equivalence checks and the
project's checks. It took 184 minutes.

Every layout came out byte for byte as before. The routed DEF, netlist and
parasitics were, by the first eight digits of their SHA-256:

===========  ========================================  ====================
Layout       DEF, netlist, parasitics                  As in
===========  ========================================  ====================
1.0          ccf8663c, 6e20362c, ab78bcca              R7 to R15
1.1 (ECO)    c0572bbc, 4ab82173, 957082cd              R9 to R15
Grade        557a2be1, 005c9911, d0fd4f06              R10 to R15
Low-power    c933a233, 7684df18, 33e29f53              R14 and R15
Spare build  0aa09860, 94c04082, 2faa31c9              R17
1.4          3c8098a4, 8a15e3e8, 047d8011              R18
===========  ========================================  ====================

3 Timing of the pairs
=====================

The table below gives when each part of the run ended. Building the six
layouts took 15 minutes. A sign-off alone at six jobs took 36 to 40 minutes
in R15; side by side at four jobs each, a pair took 46 to 50 minutes, so the
six sign-offs took about the time of four run one at a time. Memory peaked
at 36 GB of the machine's 47 GB.

==========================================  ===========
Part                                        Ended
==========================================  ===========
Start                                       23:43
Six layouts built                           23:58
1.0 with 1.1, sign-offs                     00:44
Their equivalence and project checks        00:55
Grade with low-power build, sign-offs       01:43
Their equivalence and project checks        01:52
Spare build with 1.4, sign-offs             02:39
Their equivalence and project checks        02:47
==========================================  ===========

4 Verdicts
==========

All six gave SIGNOFF PASS under the release bars: ``cps_interp`` 29
checks, ``cps_interp-rel11`` 30, ``cps_interp-fast`` 30,
``cps_interp-lowpower`` 30, ``cps_interp-spare`` 30 and ``cps_interp-rel14``
30, the record among them (every figure within 2% of runs/signoff.csv).
The equivalence checks of 1.1, the grade, the low-power build and 1.4 gave
EQUIVALENT, and the project's checks passed on all six layouts, so ``make
release`` ended with status zero, where R11 and R15 had ended non-zero on the
macro input estimate alone.
Only the four macros' missing layouts stay open, in the hand-off package
(``gds_macros``), as in every release.

5 Figures from the report
=========================

The records of R17 and R18 leave out some figures of the specification's
targets. Those of release 1.4 were read afterwards from the report of its
whole sign-off in this run (``report.json`` of ``cps_interp-rel14``) and
are listed below.

==================================  ==============================================
Figure                              Release 1.4 in R19
==================================  ==============================================
Port register skew                  16.1 ps (``port_skew_ns`` 0.016128)
Link budgets                        every input and output timed with its budget,
                                    setup and hold passed in all three modes
Tile to first quad, from idle       within 9 cycles (the bench's assertion in
                                    ``test=ordering`` passed)
Utilization, routed                 54.3% (``utilisation_pct`` 54.34)
Coverage of lines and branches      99.4% and 99.4% (``lines_percent`` 99.39,
                                    ``branches_percent`` 99.44)
==================================  ==============================================
