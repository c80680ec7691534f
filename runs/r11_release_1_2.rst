.. ============================================================================
.. r11_release_1_2.rst : release run of release 1.2
.. ============================================================================

=================
R11 Release 1.2
=================

1 Change
========

R11 builds no new design. It is the release run of release 1.2, which adds
the 1.2 GHz grade of run R10 to releases 1.0 and 1.1. Before it, the
grade's figures were written to runs/signoff.csv by the sign-off command's
``--record`` run on the R10 layout (commit 715d9ee), and the written reasons
of the grade's case analysis were added (commit 510d4ed).

2 Release run
=============

The release run was ``make release`` on a clean clone of commit 715d9ee
beside the project's locked limits, with an empty build folder, at four
threads. It rebuilt release 1.0 from the RTL and signed it off, ran the
project's checks on it, applied the release 1.1 ECO and signed it off,
proved the ECO netlist equal to the patched RTL and ran the checks on it,
then built the grade from synthesis, signed it off, proved its placed
netlist equal to the patched RTL and ran the project's checks on it. It
took 156 minutes.

Every layout came out byte for byte as before. The routed DEF, netlist and
parasitics were, by the first eight digits of their SHA-256:

=========  ========================================  ====================
Layout     DEF, netlist, parasitics                  As in
=========  ========================================  ====================
1.0        ccf8663c, 6e20362c, ab78bcca              R7 and R9
1.1 (ECO)  c0572bbc, 4ab82173, 957082cd              R9
Grade      557a2be1, 005c9911, d0fd4f06              R10, attempt 1
=========  ========================================  ====================

The three verdicts, and an excerpt of the grade's run, were::

    SIGNOFF PASS cps_interp: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults
    SIGNOFF PASS cps_interp-rel11: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed
    PASS  slack        54 of 54 items passed, 1323 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  gatesim      24 of 24 items passed, 2530 s
    PASS  exceptions   3 of 3 items passed, 2979 s
    PASS  drc          3 of 3 items passed, 3094 s
    PASS  mutants      2 of 2 items passed, 3232 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cps_interp-fast: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

After the sign-offs, ``make eco-equivalence`` and ``make fast-equivalence``
gave EQUIVALENT. The project's checks found no miss on 1.0 and on the ECO
layout. On the grade they passed the scan trace and shift through 16
chains, control outputs known after reset on the RTL and the netlist, the
sign-off's macro input slack (72.0 ps at worst, ``u_ratemap1``), the design
figures and the floorplan check, and failed the flow's own macro input
estimate, which reads 36.7 ps with placement parasitics. That miss is
listed in ``signoff/pending`` with its cause (*R10 The 1.2 GHz Grade, First
Layouts*, section 5), and it is why ``make release`` ended with a non-zero
status after the three SIGNOFF PASS verdicts.

3 Figures
=========

The grade's figures of this run equal those recorded in R10.

=====================================  ===============  ===============
Figure                                 1.0              1.2 GHz grade
=====================================  ===============  ===============
Period, func and bist                  943 ps           833 ps
Setup slack, SS, every mode            +40.5 ps         +28.0 ps
Hold slack, FF, every mode             +11.2 ps         +10.4 ps
Cells as placed                        99,744           104,119
Power, workload at TT                  177.9 mW         203.5 mW
Static IR drop, worst rail             1.25%            1.36%
Mutants caught, general and control    27/30, 19/20     27/30, 19/20
=====================================  ===============  ===============

4 Open
======

- ``gds_macros`` stays open in every hand-off package, since the kit has no
  macro layouts.
- The flow's macro input estimate on the grade (36.7 ps against 40 ps) is
  listed, as above.
