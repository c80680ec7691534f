.. ============================================================================
.. r7_release_1_0.rst : hold margin for the top and the release 1.0 run
.. ============================================================================

=================
R7 Release 1.0
=================

1 Changes
=========

Three changes came before the release. Only the third moves the layout.

* The routed repair command of the ECO stage is the router's own, and moved
  to the tool settings, which the stage now sources. Rebuilt at the margin of
  R5, the routed DEF, netlist, parasitics and database were byte for byte
  those of R5 (SHA-256 c4426dc4, a5a0f1ed, e8f0fc06 and 0fc80071, first
  eight digits).
* ``make`` no longer places the one-lane setting. Run R2 keeps both counts.
* The ECO stage's hold margin rose so that sign-off reads at least 10 ps at
  FF in every mode (*cps_interp Integration Notes*, section 4).

2 Hold margin
=============

Each trial below rebuilt the ECO stage from the same routed database and
was timed by the sign-off command's timing and layout checks.

=======================================  =======  ==========  ===========  ==========
ECO setting                              Cells    Hold cells  Hold, FF     Setup, SS
=======================================  =======  ==========  ===========  ==========
5 ps (R5)                                97,937   1,593       +4.4 ps      +40.5 ps
13 ps                                    99,688   3,344       +9.7 ps      +40.5 ps
15 ps                                    103,620  7,276       +11.8 ps     +40.7 ps
13 ps, inputs 2 ps further               99,744   3,400       +11.2 ps     +40.5 ps
=======================================  =======  ==========  ===========  ==========

At 13 ps the only end under 10.5 ps was the input ``setup_data[88]`` at
9.7 ps, where the flow had read 13.0 ps. Inside the block sign-off read at
most 2.5 ps less than the flow, but on the inputs 3.3 ps less: their
budgets count from the register nearest the mean clock arrival, which
sign-off takes one corner at a time and the flow for both corners at once.
A margin of 15 ps cleared it at the price of 3,900 more buffers. The ECO
stage now ends with a pass on the inputs alone, against a minimum delay
2 ps below the budget's, which took 56 buffers for 51 inputs. The worst end
is then the input ``setup_data[80]`` at 11.2 ps, and the worst inside the
block a register of lane 1's plane adder at 11.4 ps.

The most hold buffers in one 26 x 17.5 um window are 125 of its 697 cells,
below the setup-stream pins on the north edge. The block routed with no
violation.

3 Release run
=============

The release run was made on a clean clone of commit 379d014 beside the
project's locked limits, so that the lock check ran, with an empty build
folder, by ``make release``: synthesis to GDS at four threads, the whole
sign-off run under its release bars (``--release``, nothing may be open),
then the project's own checks. It took 50 minutes. The routed DEF, netlist
and parasitics were byte for byte those of the last trial of section 2
(SHA-256 ccf8663c, 6e20362c and ab78bcca, first eight digits). Excerpt of the
sign-off command's output:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 569 s
    PASS  bench        12 of 12 items passed, 993 s
    PASS  slack        54 of 54 items passed, 1350 s
    PASS  ir           2 of 2 items passed, 1386 s
    PASS  gatesim      18 of 18 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 2490 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=45902 cell_area_um2=15971 power_mw=177.92
             setup_slack_ns=0.040525 hold_slack_ns=0.011203 ...
    SIGNOFF PASS cps_interp: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

The project's own checks that followed all passed: scan trace and shift
through the 16 chains of the final netlist (1,332 to 1,333 flops), control
outputs known after reset in the RTL and the netlist, macro input setup
slack (worst 102.8 ps at u_ratemap0 from sign-off's timing, limit 40 ps;
the flow's estimate 96.0 ps) and the design figures with the floorplan
check.

The table below compares the run with the committed ``runs/signoff.csv``,
which holds the figures of R5. The record check passed, since every figure
lies within its 2%, so the file stands unchanged.

==========================  ============  ============  ========
Figure                      R5 record     Release 1.0   Change
==========================  ============  ============  ========
Setup slack                 +40.5 ps      +40.5 ps      0.0 ps
Hold slack                  +4.4 ps       +11.2 ps      +6.8 ps
Cell area                   15,866 um2    15,971 um2    +0.7%
Wire length                 569,276 um    570,080 um    +0.1%
Power, workload at TT       177.86 mW     177.92 mW     +0.03%
Die area (goal 45,903 um2)  45,902 um2    45,902 um2    0
Bench, BIST cycles          5,126         5,126         0
==========================  ============  ============  ========

Other figures of the run: 99,744 cells placed, 53.3% utilization, 1.25%
static IR drop (8.8 mV) on VSS, port register skew 16.4 ps, clock slew at
the registers 32.8 ps, mutants 28 of 30 and 19 of 20, router violations 0
and the kit's DRC deck only markers of rules that stock blocks also break.


4 Not run
=========

The release run covers every check of the sign-off command and the
project's own checks. The hand-off views were rebuilt and checked outside
it (``make handoff-check``), as was the IR trace (*R6 IR-Drop Trace*).
