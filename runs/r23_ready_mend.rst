.. ============================================================================
.. r23_ready_mend.rst : seven layouts with the port readies mended
.. ============================================================================

=======================================
R23 Port Readies in Reset, All Layouts
=======================================

1 Change
========

A tile and a setup beat could be taken at the fourth rising edge after
``rst_n`` fell, the first edge at which the units sample their reset and
clear the registers behind those ports, because ``tile_ready`` and
``setup_ready`` were cleared by the same distribution flops. The readies
now also clear on the synchronizer's second stage (``reset_pending``),
one edge ahead, and stay cleared by the distribution flops up to the same
edge after the rise as before (*cps_interp Interface Specification*,
section 9, and *cps_interp Block Specification*, section 8.2). The mend is
in the 1.0 tree. The patches of releases 1.1, 1.3 and 1.4 were rebased on
it with their hunks' line numbers alone changed, so every layout carries
it.

The extra top-level bench has a run ``reset_ports`` (seeds 1 and 2). Both
sources present without gaps while ``rst_n`` falls 90 times at random
phases, and no transfer may be taken from the fourth edge after a fall to
the third after the rise. On the tree without the mend it fails at the
first reset with both seeds, as below, and it passes on the 1.0 tree and
on release 1.4's.

.. code-block:: text

    cycle 45: transfer at edge 4 after reset fall: tile and setup
    BENCH FAIL

Two flow settings were mended with it. Release 1.0's macro input check
took the newest of every sign-off folder's timing, which after ``make
signoff`` is release 1.1's. It now reads ``build/signoff_full`` alone and
stops when given more than one file (``macro-setup-files-bad``). The
routed ECO stage's extra macro hold margin matched the ``clk`` pins of the
rate-map and coefficient macros only, 9 of the 31 macro clock pins. It now
takes ``rclk`` and ``wclk`` too and stops on any other count. On the
routed portrait the old pattern finds 9 pins and the new one 31, and the
guard stops with the old one:

.. code-block:: text

    Error: pins_guard.tcl, 6 eco: 9 macro clock pins found, 31 expected

2 Layouts
=========

All seven layouts were built again at four threads in the development
checkout: 1.0, the grade, the low-power build and the spare build from the
scripts of commit 87beb98, release 1.4 from those of ee4f33e, the portrait
from those of 336d7fc and release 1.1's ECO from those of daea332. The
flow's own final figures are listed below, with the global
route's overflow at its end and the router's violations after detailed
routing. Release 1.1's and release 1.4's changes route only the nets they
touch, so they have no overflow figure.

===========  =========  ===========  ========  =============  ================
Layout       Cells      Setup, SS    Hold, FF  Overflow, grt  Router, DRC
===========  =========  ===========  ========  =============  ================
1.0          100,577    +21.8 ps     +13.0 ps  13 edges       0
1.1 (ECO)    100,592    +21.8 ps     +13.0 ps  --             0
Grade        103,711    +22.1 ps     +13.0 ps  16 edges       0 (1 cleared by
                                                              the ECO stage)
Low-power    101,375    +18.1 ps     +13.0 ps  7 edges        0
Spare build  102,865    +18.1 ps     +13.0 ps  --             0
1.4          102,865    +18.1 ps     +13.0 ps  --             0
Portrait     103,453    +26.6 ps     +13.0 ps  17 edges       0
===========  =========  ===========  ========  =============  ================

Release 1.4's metal-only change first stopped on a structural check of the
spare build's new netlist: the override's next-state AO32 had its load
term's inverter on the other input (B2 = NOT A2, where R18 found A2 = NOT
B2). The terms are the same, so the check now takes either order, and the
cap was wired from 21 spares with 39 nets rerouted. That layout's whole
sign-off failed on one slew alone:

.. code-block:: text

    FAIL  electrical   16 of 19 items passed, 382 s
            fail slew/func/SS: 1 pins over; worst spare_g68_oai0/Y 0.3278 ns (at most 0.32)

The group beside the collar's driver, whose OAI22x1 selects coefficient bit
304, now lies 68 um from ``u_coeff4``'s data pin, since the driver moved
with the new placement. A spare buffer at the middle of that wire now
repeats it (``spare_g66_buf0``), 22 spares in all, and sign-off's
electrical check alone then read a worst slew of 300.9 ps at a clock gate's
scan enable. A buffer beside the pin instead left 306.7 ps at its own
input. The cap's new ends keep at least 127.6 ps of setup at SS and 31.5
ps of hold at FF in every mode, against R18's cap path at +20.2 ps.

3 Release 1.1's ECO
===================

The first ECO on the new 1.0 layout updated the routed database to the
whole patched netlist, as R8 did. The update removed three 1.0 cells of
the ``out_rate`` logic (``_137604_``, ``_137606_``, ``rebuffer5045``), tied
two inputs of another to new tie cells and added 13 cells. The routed
repair added 9 hold buffers and a slew buffer and resized one inverter.
Its whole sign-off failed on these alone:

.. code-block:: text

    FAIL  frozen       10 of 11 items passed, 325 s
            fail placement: 3 changes: _137604_ (removed), _137606_ (removed), rebuffer5045 (removed)
    FAIL  goals        4 of 7 items passed, 0 s
            fail cells_added: 23 (at most 20)
            fail cells_removed: 3 (at most 0)
            fail cells_resized: 1 (at most 0)

The ECO is now a script of its own (``flow/override_eco.tcl``). It finds
the nets it joins by the registers around them and adds 11 cells: the
three override registers, the next-state AO32 of ``draw_override`` with
an inverter, an OAI21 and an inverter in the collar of coefficient bit 303
at ``u_coeff4``, and an AND2 on each ``out_rate`` input. With the new flops
placed by the layout script at the middle of their loads,
``plane_override`` sat 41 um from its clock leaf's buffer, and the repair
added 10 hold buffers, 6 of them on scan links of registers already on
that leaf. Each new flop now stays beside the register it was placed by,
on that register's leaf, and the repair added 4, so the ECO adds 15 cells
and removes, moves and resizes none. Equivalence with release 1.1's
patched RTL gave EQUIVALENT, and the 1.0 netlist is still found unequal.

The second ECO's whole sign-off ended in error on every netlist check,
because the AO32 cell and its output net were both named
``override_draw_next``, and the AND2 cells and their nets
``override_rate0`` to ``3``:

.. code-block:: text

    ERROR rtl          0 of 1 items passed, 25 s
            error run: yosys exited with 1: .../final.v:397078: ERROR: Cannot add cell `\override_draw_next' because a signal with the same name was already created ...

The nets were renamed, and the script now stops on such a clash, as it did
on a copy with the old name. The third ECO has the same cells.

4 The Portrait's Drop
=====================

The portrait laid out with the floorplan of R21 (attempt A of this run)
signed off with 28 checks, but its static drop was 8.64 mV (1.23%) on VDD
and 9.02 mV (1.29%) on VSS, both at a BUFx16f clock leaf buffer
(``clkbuf_leaf_5_clk``, at (135.6, 101.3) um) by the west edge of
``u_staging0``. The nearest core strap stood 3.8 um west of it, and the
next one is cut 1 um short of the macro, so those rows are fed from one
side only. Both rails were over what the top's share of 6.1 and 5.2 mV
leaves the block, 7.9 and 8.8 mV. The floorplan script's strap alignment
took only the channels between macros into account. It now counts the
staging columns' west edge too, which moves them 1.890 um west instead of
2.214 um and puts every east edge within 1.02 um of a strap (attempt B).
Attempt A's port register skew was 21.2 ps at SS.

5 Sign-Off
==========

Each layout had a whole sign-off of its own, one at a time at ten to
fourteen jobs, with ``--record``, which wrote its figures to
runs/signoff.csv in place of release 1.5's. The record is therefore
written here and not compared. The equivalence checks, the project's
checks and the hand-off checks followed the sign-off of their layout.

The table below gives each layout's verdict with its number of passed
checks, setup at SS, hold at FF, port register skew at SS, power on the
workload, static drop per rail and the mutants caught.

===========  ========  ========  ========  =========  ========  =========  =========  =======  =========
Layout       Verdict   Setup     Hold      Port skew  Power     Drop, VDD  Drop, VSS  Cells    Mutants
===========  ========  ========  ========  =========  ========  =========  =========  =======  =========
1.0          PASS, 28  +27.0 ps  +10.2 ps  17.7 ps    178.9 mW  1.18%      1.25%      100,577  27 of 30,
                                                                                               19 of 20
1.1 (ECO)    PASS, 29  +27.0 ps  +10.2 ps  17.7 ps    178.9 mW  1.18%      1.25%      100,592  27 of 30,
                                                                                               19 of 20
Grade        PASS, 29  +26.7 ps  +11.3 ps  11.5 ps    203.6 mW  1.27%      1.24%      103,711  27 of 30,
                                                                                               19 of 20
Low-power    PASS, 29  +26.8 ps  +10.9 ps  11.5 ps    127.1 mW  0.70%      0.74%      101,375  26 of 30,
                                                                                               19 of 20
Spare build  PASS, 29  +26.8 ps  +10.9 ps  9.6 ps     127.4 mW  0.70%      0.74%      102,865  26 of 30,
                                                                                               19 of 20
1.4          PASS, 29  +26.8 ps  +10.9 ps  9.6 ps     127.4 mW  0.70%      0.74%      102,865  26 of 30,
                                                                                               19 of 20
Portrait     PASS, 28  +34.1 ps  +11.2 ps  13.0 ps    128.4 mW  0.90%      0.87%      103,453  26 of 30,
                                                                                               19 of 20
===========  ========  ========  ========  =========  ========  =========  =========  =======  =========

All seven gave SIGNOFF PASS. Release 1.1's ECO met its goals and its frozen
table: 15 cells added (at most 20), none removed, resized or moved, 39 nets
rerouted (at most 60), and no change to the ports, pins, outline, placement,
clock tree or M8 and M9. Every equivalence check gave EQUIVALENT (release
1.1, the grade, the low-power build, release 1.4 in its two steps and the
portrait), and the project's checks passed on all seven layouts. The
hand-off packages pass 92 of 93 items for 1.0, release 1.1 and the portrait
and 93 of 94 for the others, with ``gds_macros`` open in each. Release 1.1's
ECO put its flops into chains 3 and 5, so chain 3 changes its output
polarity against 1.0.

The floorplan script changed for the portrait after the other layouts were
built. The 1.0 layout, built again from commit 336d7fc in a folder of its
own, gave the same routed DEF and netlist (fb7c8919 and 631281ce by the
first eight digits of their SHA-256), so the change leaves the landscape
arrangement as it was.

6 Release 1.0's Macro Input Figure
==================================

On its own sign-off timing, release 1.0's worst macro input keeps 124.0 ps
of setup at ``u_coeff3.u_macro/ce_in``. The records of the release runs
R9, R11, R15, R19 and R22 say that the project's checks passed on 1.0,
whose macro input check then read the newest timing file, which could be
release 1.1's. Their reports are not kept, so which file each read can't
be told, and no figure of 1.0 in the documents came from those runs: the
102.8 ps of 1.0's release notes is R7's, made before release 1.1 had a
sign-off folder.

7 Not Run or Not Met
====================

No release run was made. The layouts were built and signed off in the
development checkout, one sign-off at a time, so a rebuild from a clean
clone was not shown to give them byte for byte, and the record was written
rather than compared.

Not met: the portrait's port registers spread 13.0 ps about their mean at
SS, against release 1.4's 9.6 ps, which the portrait was to keep, and
sign-off's bound of 47.2 ps passes. The drops of the 1.0 layout and of
release 1.1's ECO leave the top 5.7 mV on VDD, under the 6.1 mV share of
the earlier layouts, and the grade's 5.0 mV. No layout attempt was made
for these.

Not run again on these layouts: ``bist-done-window`` and
``fast-bist-done-window`` (the figures of runs R5 and R10 stay in the
integration notes), ``hold-top-clock``, the flow's power estimates, the IR
trace of 1.0 (``ir-trace``), ``path-classes`` and the seed-2 mutant draw of
run R20. The traces with every macro gate open (``lowpower-ir``,
``spare-ir``) took each macro's running clock power from the first ECO
attempt's sign-off, the only release 1.1 power at that time, and those of
release 1.4 and the portrait (``rel14-ir``, ``portrait-ir``) from the final
ECO's. Each read the same worst drop with every gate open as on the
workload: 4.9 mV on VDD and 5.2 mV on VSS at 179.0 mW for the low-power
build, the spare build and release 1.4, and 6.3 and 6.1 mV at 180.0 mW for
the portrait.

CI passed in a fresh clone with an empty HOME at commit daea332 (19.5
minutes, beside the sign-offs) and at commit bd395e1 (16.7 minutes,
beside the IR traces).
