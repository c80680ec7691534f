.. ============================================================================
.. r15_release_1_3.rst : release run of release 1.3
.. ============================================================================

=================
R15 Release 1.3
=================

1 Change
========

R15 builds no new design. It is the release run of release 1.3, which adds
the low-power build of run R14 to releases 1.0, 1.1 and 1.2. Before it, the
build's figures were written to runs/signoff.csv by the sign-off command's
``--record`` run on the R14 layout (commit 39374a9).

2 Release run
=============

The release run was ``make release SIGNOFF_JOBS=6`` on a clean clone of
commit 39374a9 beside the project's locked limits, with an empty build
folder, with the layouts built at four threads and six sign-off checks at a
time. It rebuilt release 1.0 from the RTL and signed it off, ran the
project's checks on it, applied the release 1.1 ECO and signed it off,
proved the ECO netlist equal to the patched RTL and ran the checks on it,
built the 1.2 GHz grade from synthesis, signed it off, proved it equal and
ran its checks, and last did the same for the low-power build. It took
192 minutes.

Every layout came out byte for byte as before. The routed DEF, netlist and
parasitics were, by the first eight digits of their SHA-256:

=========  ========================================  ====================
Layout     DEF, netlist, parasitics                  As in
=========  ========================================  ====================
1.0        ccf8663c, 6e20362c, ab78bcca              R7, R9 and R11
1.1 (ECO)  c0572bbc, 4ab82173, 957082cd              R9 and R11
Grade      557a2be1, 005c9911, d0fd4f06              R10 and R11
Low-power  c933a233, 7684df18, 33e29f53              R14
=========  ========================================  ====================

The four verdicts, and an excerpt of the low-power build's run, were::

    SIGNOFF PASS cps_interp: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults
    SIGNOFF PASS cps_interp-rel11: 30 passed; not applicable: antenna,
            rebuilt, levels, faults
    SIGNOFF PASS cps_interp-fast: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 257 s
    PASS  slack        54 of 54 items passed, 600 s
    PASS  ir           2 of 2 items passed, 1746 s
    PASS  gatesim      24 of 24 items passed, 1826 s
    PASS  exceptions   3 of 3 items passed, 2097 s
    PASS  drc          3 of 3 items passed, 2182 s
    PASS  mutants      2 of 2 items passed, 2264 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cps_interp-lowpower: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

After the sign-offs, ``make eco-equivalence``, ``make fast-equivalence``
and ``make lowpower-equivalence`` gave EQUIVALENT. The project's checks
found no miss on 1.0 and on the ECO layout. On the grade and on the
low-power build they passed every check but the flow's own macro input
estimate, which reads 36.7 ps on the grade and 29.6 ps at the enables of
the gates of ``u_coeff0`` and ``u_coeff1`` on the low-power build, while
sign-off's timing gives 72.0 and 74.0 ps. Both misses are listed in
``signoff/pending`` with their cause, and they are why ``make release``
ended with a non-zero status after the four SIGNOFF PASS verdicts. The
mutant check caught 27 of 30 on 1.0, 1.1 and the grade and 26 of 30 on the
low-power build, and 19 of 20 in control on all four.

3 Figures
=========

The low-power build's figures of this run equal those recorded in R14.

=====================================  ===============  ===============
Figure                                 1.1              Low-power
=====================================  ===============  ===============
Period, func and bist                  943 ps           943 ps
Setup slack, SS, every mode            +40.5 ps         +33.6 ps
Hold slack, FF, every mode             +10.8 ps         +11.8 ps
Cells as placed                        99,759           102,562
Power, workload at TT                  177.9 mW         127.6 mW
Static IR drop, worst rail             1.25%            0.88%
Mutants caught, general and control    27/30, 19/20     26/30, 19/20
=====================================  ===============  ===============

4 Open
======

The open items are listed in *cps_interp Release Notes*, section 7. The
low-power build's mutant check has no margin in its general draw, and the
flow's own estimate of its gate enables misses the 40 ps that sign-off's
timing meets.
