.. ============================================================================
.. r22_release_1_5.rst : release run of release 1.5
.. ============================================================================

=================
R22 Release 1.5
=================

1 Change
========

R22 builds no new design. It is the release run of release 1.5, which adds
the portrait build of run R21 to releases 1.0 to 1.4. Before it, the
portrait's figures were written to runs/signoff.csv by the sign-off
command's ``--record`` run on the R21 layout (commit 65bbd41).

2 Release run
=============

The release run was ``make release SIGNOFF_JOBS=8`` on a clean clone of
commit 65bbd41 beside the project's locked limits, with an empty build
folder, the layouts built at four threads. It built all seven layouts, then
signed off the first six two at a time, side by side at four jobs each: 1.0
with release 1.1, the 1.2 GHz grade with the low-power build, and the spare
build with release 1.4, each pair followed by its equivalence checks and the
project's checks. The portrait followed alone at eight jobs, with its
equivalence and project checks. It took 223 minutes and ended with status zero.

Every layout came out byte for byte as before. The routed DEF, netlist and
parasitics were, by the first eight digits of their SHA-256:

===========  ========================================  ====================
Layout       DEF, netlist, parasitics                  As in
===========  ========================================  ====================
1.0          ccf8663c, 6e20362c, ab78bcca              R7 to R19
1.1 (ECO)    c0572bbc, 4ab82173, 957082cd              R9 to R19
Grade        557a2be1, 005c9911, d0fd4f06              R10 to R19
Low-power    c933a233, 7684df18, 33e29f53              R14 to R19
Spare build  0aa09860, 94c04082, 2faa31c9              R17 and R19
1.4          3c8098a4, 8a15e3e8, 047d8011              R18 and R19
Portrait     3e6740b4, 96cf47e2, d3f4e089              R21
===========  ========================================  ====================

3 Timing of the parts
=====================

The table below gives when each part of the run ended (UTC). Building the
seven layouts took 19 minutes.

==========================================  ===========
Part                                        Ended
==========================================  ===========
Start                                       09:29
Seven layouts built                         09:48
1.0 with 1.1, sign-offs                     10:37
Their equivalence and project checks        10:45
Grade with low-power build, sign-offs       11:38
Their equivalence and project checks        11:47
Spare build with 1.4, sign-offs             12:39
Their equivalence and project checks        12:50
Portrait, sign-off                          13:10
Its equivalence and project checks          13:12
==========================================  ===========

Side by side at four jobs each, a pair took 49 to 53 minutes, as in R19,
and the portrait alone at eight jobs took 20 minutes. The run took 223
minutes against R19's 184 for six layouts, well inside a working session
of eight hours. Memory was not logged in this run; a single whole sign-off
at twelve jobs used 33 GB of the machine's 47 GB in R21, so the pairs keep
to four jobs each.

4 Verdicts
==========

All seven gave SIGNOFF PASS under the release bars: ``cps_interp`` 29
checks, ``cps_interp-rel11`` 30, ``cps_interp-fast`` 30,
``cps_interp-lowpower`` 30, ``cps_interp-spare`` 30, ``cps_interp-rel14``
30 and ``cps_interp-portrait`` 29, the record among them (every figure
within 2% of runs/signoff.csv, 19 of 19 for the portrait). The portrait
has no frozen check, since its outline and pins are new. The equivalence
checks of 1.1, the grade, the low-power build, 1.4 and the portrait gave
EQUIVALENT, and the project's checks passed on all seven layouts, so
``make release`` ended with status zero. Only the four macros' missing
layouts stay open in the hand-off packages (``gds_macros``), as in every
release.

5 Not run or not met
====================

The hand-off packages and the IR traces are not part of ``make release``
and were not run again here. Those of the portrait were run on the same
layout in the development checkout (run R21). The portrait's port register
skew, 17.9 ps against release 1.4's 16.1 ps, passes sign-off's bound and
stays listed as not met (run R21 and ``signoff/pending``).
