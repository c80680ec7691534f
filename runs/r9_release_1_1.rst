.. ============================================================================
.. r9_release_1_1.rst : release run of release 1.1
.. ============================================================================

=================
R9 Release 1.1
=================

1 Change
========

R9 builds no new design. It is the release run that R8 left to be made:
R8's release run, on a clean clone of commit 8f35825, failed only the record
check of the ECO's configuration, since runs/signoff.csv then had no row for
``cps_interp-rel11``. Sixteen rows were recorded on that build (R8, section
5). A first run of ``make release`` in this session, on a clean clone of
commit 542a1c0, signed off 1.0 again and failed the ECO's record check once
more, on one figure only::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record
            writes them): timed_endpoints
    SIGNOFF FAIL cps_interp-rel11 (not signed off): 29 passed; failed:
            record; not applicable: antenna, rebuilt, levels, faults

Every other check of that run passed, as in R8. The missing figure comes
from the ``constrained`` check, which the recording run of R8 left out. The
ECO layout was rebuilt in the main checkout (``make eco-layout``, four
threads), its routed DEF equal to that run's (SHA-256 c0572bbc, first eight
digits), and the sign-off command's ``--record --only constrained`` run
wrote the row ``timed_endpoints = 132,953``, the figure of the failed run.
That row is commit 02a6ec6. Nothing else changed.

2 Release run
=============

The release run was ``make release`` on a clean clone of commit 02a6ec6
beside the project's locked limits, with an empty build folder, at four
threads. It rebuilt release 1.0 from the RTL and signed it off, ran the
project's checks on it, applied the ECO, signed off the ECO's configuration
under the release bars, proved the ECO netlist equal to the patched RTL and
ran the project's checks on the ECO layout. It took 121 minutes.

Release 1.0 came out byte for byte as in R7 (routed DEF, netlist and
parasitics, SHA-256 ccf8663c, 6e20362c and ab78bcca) and gave::

    SIGNOFF PASS cps_interp: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The ECO layout came out as in the first run above: routed DEF, netlist and
parasitics byte for byte (SHA-256 c0572bbc, 4ab82173 and 957082cd), and a
GDS of the same size that differs only inside the write dates of its
library and cell headers (every differing byte of the two files lies in one
of those 281 date records). R8 kept no digests to compare with. Excerpt of
the ECO's sign-off:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 354 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  equiv        6 of 6 items passed, 1156 s
    PASS  slack        54 of 54 items passed, 1428 s
    PASS  bench        15 of 15 items passed, 1975 s
    PASS  ir           2 of 2 items passed, 2277 s
    PASS  gatesim      24 of 24 items passed, 2733 s
    PASS  drc          3 of 3 items passed, 3197 s
    PASS  mutants      2 of 2 items passed, 3293 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cps_interp-rel11: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

After the sign-off, ``make eco-equivalence`` gave EQUIVALENT, and the
project's checks on the ECO layout found no miss: scan trace and shift
through 16 chains of 1,332 to 1,334 flops, control outputs known after reset
on the patched RTL and the ECO netlist, macro input setup slack, the design
figures and the floorplan check.

3 Figures
=========

Figures of the sign-off command in the release run.

=====================================  ===============  ===============
Figure                                 1.0              1.1 (ECO)
=====================================  ===============  ===============
Setup slack, SS, every mode            +40.5 ps         +40.5 ps
Hold slack, FF, every mode             +11.2 ps         +10.8 ps
Cells placed                           99,744           99,759
Utilization                            53.3%            53.3%
Power, workload                        177.92 mW        177.92 mW
Static IR drop                         1.25% (8.8 mV)   1.25% (8.8 mV)
Port register skew                     --               16.4 ps
Clock slew                             --               32.8 ps
Mutants caught, general and control    27/30, 19/20     27/30, 19/20
Cells added, removed, resized, moved   --               15, 0, 0, 0
Nets rerouted                          --               37
Timed endpoints                        --               132,953
=====================================  ===============  ===============

The dashes are figures that this record did not take from the 1.0 report.
The mutant draw differs between runs: R7 caught 28 of 30 on 1.0, this run
27 of 30 on each release. The survivors are the four of
``signoff/pending`` (three in the general draw, one in control), none on
the override logic.

4 Open
======

- The open items of R8, section 6, stand: plane_override is 40.6 um from
  the nearest leaf of its gated clock, and chains 4, 7 and 9 changed their
  output polarity against 1.0.
- The hand-off package of the ECO layout, written and checked by ``make
  eco-handoff`` on this run's build after the release run, passed 92 of its
  93 items; ``gds_macros`` stays open as for 1.0, since the four macro cells
  have no layout in the kit.
