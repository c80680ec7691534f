.. ============================================================================
.. r21_portrait_layout.rst : release 1.4's function on a portrait outline
.. ============================================================================

=======================
R21 Portrait Layout
=======================

1 Change
========

R21 lays out release 1.4's function anew on a portrait outline of 175.23 x
268.65 um, the portrait build of release 1.5 (*cps_interp Block
Specification*, section 10.9). The design is release 1.4's patched RTL,
synthesized again and laid out by the low-power build's flow with the
settings of ``flow/portrait/config.mk``: the die and core, the floorplan
script's portrait arrangement, and spare groups placed after global
placement by ``flow/portrait/spare_groups.tcl``. Every layout was built at
four threads.

The sign-off configuration ``cps_interp-portrait`` takes release 1.4's
design, bench, cases and extra bench, and the locked limits of the
low-power build with a die goal of at most 47,076 um2. It has no frozen
table, because the outline, the pins and their order are new. The
floorplan check holds each edge to the pin script's order instead.

2 Attempts
==========

Attempt A (commit a67bb31) placed the macros by the portrait arrangement
with no regard to the supply straps. Its first pass, without spares,
closed in the flow at +28.5 ps of setup at SS and +13.0 ps of hold at FF,
with 102,353 cells, no router marker and 3 overflowing edges at global
route. With 58 spare groups (43 on the grid) it held 103,151 cells, and
its whole sign-off gave SIGNOFF PASS, 28 checks, with +33.2 ps of setup,
+11.1 ps of hold and 128.21 mW. Its static drop, however, was 9.1 mV
(1.30%) on VDD and 8.6 mV (1.23%) on VSS, and VDD was over the 7.9 mV that
the top's share of 6.1 mV leaves the block. The worst point was a clock
buffer (``clkbuf_5_8__f_clk``, at (14.3, 118.5) um) at the west edge of
the tile queue's channel, 4.6 um from the nearest M5 strap. The core
straps stop 1 um short of each macro, so the rows of a channel are fed
only by the straps that stand in it. The staging channel's west edge read
8.65 mV at (150, 155) um, and a channel of the north row 7.57 mV at
(60, 230) um.

Attempt B moved the whole west band by one shift. No single shift brought
the channels of both the tile queue and the rate map near a strap, and
4.25 um were left, so B was given up before its sign-off.

Attempt C (commit 9343ead) moved each group of columns by whole sites of
its own until its channels' edges lay within 0.7 to 1.2 um of a strap,
which took the rate map 8.15 um east to align three channels. Sign-off's
power and IR checks alone read 5.65 mV (0.81%) on VDD and 5.24 mV (0.75%)
on VSS. But with the rate map that much further from the tile queue, the
flow's macro input estimate fell to 39.3 ps at the rate read, under 40 ps,
and the flow's setup to +12.7 ps, so C was rejected.

Attempt D (commit 7b09f6e) stood the rate map back to back with the tile
queue's east column, 1.63 um apart, and moved it only within that gap. The
flow's estimate at the rate read rose to 63.9 ps. Detailed routing left
one marker, a clock leaf wire (``clknet_leaf_5__022516_``) too close to
the keep-out's M5 blockage at (109.4, 100.4) um, which the router's own
passes did not clear. The routed ECO stage (``flow/eco.tcl``) now routes
the nets of any router marker again from scratch, which cleared it. With
no marker, as in every older build, the stage changes nothing: the
low-power layout rebuilt with the changed floorplan and ECO scripts gave
its DEF again byte for byte (c933a233). D's whole sign-off gave SIGNOFF
PASS, 28 checks, with +33.5 ps of setup at SS, 127.8 mW, and 5.65 mV
(0.81%) on VDD and 7.96 mV (1.14%) on VSS. Its hold at FF was 7.2 ps in
func and shift mode, at five write data inputs of ``u_coeff0``
(``wd_in[57]`` to ``wd_in[61]``, 7.2 to 9.6 ps) from the decoder's
``plane_inverse_w`` registers, where the routed repair had left 13 ps.
That is under the 10 ps that the block keeps at FF for a flat top.

Attempt E (commit 646eff8), the final layout, asks the routed ECO stage
for 5 ps more hold at the macro inputs. ``ECO_MACRO_HOLD_EXTRA`` in the build's settings lays
the extra on the macros' clock pins as hold uncertainty, in func and in
bist mode, and repair runs again. Every stage before the ECO is that of D.
The layout signed off is that of commit 646eff8, and its figures were
recorded at commit 65bbd41.
Its routed DEF, netlist and parasitics are, by the first eight digits of
their SHA-256, 3e6740b4, 96cf47e2 and d3f4e089.

3 Flow
======

The floorplan stage reports the moves of the columns::

    floorplan: columns moved 1.188 um (north row), 4.050 and 1.566 um (tile queue, rate map) and 2.214 um (staging), channel edges within 1.24, 0.74, 0.74 and 0.74 um of a strap

The routed layout is pictured below, upright, with the macros and the
keep-out. ``make portrait-picture`` generates the picture from the routed
DEF.

.. image:: ../doc/images/cps_interp_portrait_routed.png

The worst setup slack of each class of path at SS in func mode (``make
path-classes``, the flow's own timer) is set below in ps, at placement
with ideal clocks, at global route with placement parasitics, and on the
final layout with extracted parasitics, against release 1.4's final
layout. The placed and global route figures are D's, which E shares.

=================  ========  ======  ========  ===========
Class              Placed    Global  Final     Release 1.4
                             route             final
=================  ========  ======  ========  ===========
Rate read          162.3     42.4    63.9      69.0
Coefficient bus    638.9     628.6   630.7     616.1
Lanes              49.3      25.4    26.6      27.2
Tile inputs        234.9     200.4   256.5     268.4
Tile outputs       209.6     205.7   275.4     327.2
Setup inputs       179.4     155.1   154.6     107.4
Setup outputs      231.3     213.8   245.1     205.5
Quad inputs        115.5     85.5    125.2     80.2
Quad outputs       218.4     214.9   262.7     274.4
Macro inputs       159.7     42.4    63.9      69.0
Gate enables       153.5     58.6    78.7      63.5
All                49.3      25.4    26.6      18.5
=================  ========  ======  ========  ===========

The rate read falls from 162.3 ps at placement, with ideal clocks, to
42.4 ps at global route, once the tree's arrivals come in, and the
extracted layout gives back 21.5 ps. It ends 5.1 ps under release 1.4's,
where attempts A and C ended at 70.7 and 39.3 ps. Against release 1.4, the
setup stream's inputs and outputs and the quad link's inputs gain 40 to
47 ps, and the tile link's outputs lose 52 ps, the most of any class, with
275 ps left.

The cells by stage (``make portrait-cell-budget``) are set below, counted
as sign-off counts placed cells.

==================  ========  ======  =====  =====  ===========
Stage               Cells     Spares  Clock  Hold   Scan enable
==================  ========  ======  =====  =====  ===========
Synthesis           90,889    0       0      0      0
Global placement    98,803    1,292   0      0      912
Placement repair    98,323    1,292   0      20     132
Detailed placement  98,323    1,292   0      20     132
Clock tree          100,732   1,292   921    1,508  132
Global route        101,198   1,292   921    1,969  132
Detailed route      101,198   1,292   921    1,969  132
Routed repair       102,811   1,292   921    3,582  132
Final               102,811   1,292   921    3,582  132
==================  ========  ======  =====  =====  ===========

After the tree the layout held 100,732 cells and left 5,268 under the
ceiling for hold repair, more than the 1,000 below which grid spare groups
are dropped, so all 68 groups stayed (53 on the grid, 15 anchors, 136
spare flops). The chains hold 1,341 flops, and 1,342 for chains 1 and 3.
The routed repair added 1,613 hold buffers, against 1,550 in D.

Global route left 9 gcell edges over their adjusted capacity by one track
each, all horizontal and all with free tracks: 7 at the channel edge of the
staging macros' west column (x about 145 um) and 2 at that of the tile
queue's west column (x about 15 um). The low-power build left 2::

    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Detailed routing then left the one marker of section 2, and the ECO stage
cleared it::

    violation type: Metal Spacing
        srcs: net:clknet_leaf_5__022516_ obstruction:
        bbox = (109.3920, 100.3950) - (109.4160, 100.4600) on Layer M5
    eco: 1 nets of router markers routed again: clknet_leaf_5__022516_

4 Sign-off
==========

The whole sign-off of E (``signoff run signoff/cps_interp_portrait.toml
--record``) ran in 20 minutes at twelve jobs and gave:

::

    PASS  clocks       15 of 15 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_interp-portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop from the IR check's logs::

    VDD.log: Worstcase IR drop: 5.65e-03 V
    VDD.log: Percentage drop  : 0.81 %
    VSS.log: Worstcase IR drop: 7.96e-03 V
    VSS.log: Percentage drop  : 1.14 %

The table below sets the portrait against release 1.4, each figure from
the whole sign-off of the run named in the column head. Macro input and
gate enable slack are ``make macro-setup`` on each sign-off's timing, and
the SLVT share counts ``_ASAP7_75t_SL`` cells in the routed DEF among the
placed cells.

===================================  ==============  ==============
Figure                               Release 1.4,    Portrait,
                                     R19             R21
===================================  ==============  ==============
Setup slack, func and bist, SS       +20.2 ps        +33.5 ps
Setup slack, shift, SS               +1,565.9 ps     +1,602.0 ps
Hold slack, func and shift, FF       +11.8 ps        +11.4 ps
Hold slack, bist, FF                 +11.8 ps        +11.1 ps
Hold from the input ports, FF        12.7 ps         13.0 ps
Worst macro input, SS                80.0 ps         73.0 ps
Worst gate enable, SS                73.9 ps         88.0 ps
Port register skew, SS               16.1 ps         17.9 ps
Mean arrival at port registers, SS   208.7 ps        226.5 ps
Power, workload, TT                  127.9 mW        127.8 mW
Static drop, VDD                     0.83% (5.8 mV)  0.81% (5.65 mV)
Static drop, VSS                     0.88% (6.2 mV)  1.14% (7.96 mV)
Cells as placed                      104,036         102,811
SLVT share                           6.0%            7.6%
Utilization                          54.3%           52.7%
Wire length                          583,011 um      615,954 um
===================================  ==============  ==============

Setup at SS is +33.5 ps in func and bist mode, on lane 1's reciprocal
(``s3_y1[2]`` to ``s4_y2[25]``), as in D. Hold at FF is +11.4 ps in func
and shift mode, from the coverage merge into lane 0's side delay, and
+11.1 ps in bist mode, at the west controller's write data into
``u_tileq4``. The write data into ``u_coeff0``, which read 7.2 to 9.6 ps
in D, keep 34.3 to 36.3 ps, for 63 more hold buffers. The port paths keep
at least 120.0 ps of setup at SS (``quad_ready`` into the output stage),
against 83.9 ps for release 1.4, and the port registers' mean clock
arrival is 226.5 ps at SS.

The worst drop on VDD, 5.65 mV, is at a clock buffer just east of the rate
map's east column, at (73.6, 157.4) um, and the worst on VSS, 7.96 mV, at
a clock buffer in the north row's channel between ``u_coeff4`` and
``u_coeff3``, at (52.6, 239.2) um. That leaves 0.84 mV of the 8.8 mV that
the top's share of 5.2 mV allows the block on VSS. The bench's runs passed
on the RTL and on the routed netlist, the mutant check caught 26 of 30 and
19 of 20 as for release 1.4, and the goals held the die at 47,076 um2 and
the power at 127.8 mW. The run wrote its 17 record figures to
runs/signoff.csv.

5 Project Checks
================

``make portrait-checks`` ran on E's routed netlist and DEF, with release
1.4's patched RTL and E's sign-off timing, and each of its checks passed.
Scan shift ran through the 16 chains, which hold all 21,458 scan flops,
1,341 to 1,342 each, and the control outputs were known after reset on the
RTL and on the routed netlist. The macro inputs and the 31 gate enables
kept 73.0 and 88.0 ps at sign-off and 63.9 and 78.7 ps on the flow's
estimate. The layout holds 102,811 cells with 7.6% SLVT, BIST ends in
5,126 cycles, and the floorplan check on the routed DEF passed at 52.7%
utilization, with the pin order kept on all four edges.

``make portrait-equivalence`` proved E's placed netlist equal to release
1.4's patched RTL (EQUIVALENT), as it had A's. Sign-off's own checks proved
every register's next state, clock and reset of E's routed netlist equal
to its synthesized netlist.

``make portrait-handoff`` wrote E's package to ``build/handoff_portrait``.
Its check (``make portrait-handoff-check``) passed 92 of 93 items on
attempt A and again on E, with ``gds_macros`` open as for every package,
and has no pin order reference item, since the pins are the build's own.

``make portrait-ir`` traced the drop of E's routed layout with the straps
fed along their length: 5.6 mV (0.81%) on VDD and 8.0 mV (1.14%) on VSS
on the workload (128.0 mW), and the same with every macro gate open
(179.0 mW, each macro's power from release 1.1's sign-off). Fed only at
the straps' ends with every gate open, the block reads 82.0 mV (11.7%) on
VDD and 84.1 mV (12.0%) on VSS.

6 Not Run or Not Met
====================

- The port register skew is 17.9 ps at SS, over the 16.1 ps of
  release 1.4 that the fix of finding T2 keeps (*cps_interp Design
  Review*, section 6), though far under sign-off's limit of 47.15 ps. The
  latest port register is ``u_output_stage.prefetch_data0[338]``, behind
  the output stage's clock gate on the east edge, at 244.5 ps against the
  mean of 226.5 ps. The tree builder's settings were not changed for it.
  The port paths keep at least 120.0 ps of setup at SS and 13.0 ps of
  hold at FF inside the block.
- Global route left 9 gcell edges over their adjusted capacity, against 2
  for the low-power build. Detailed routing was started on it anyway. It
  left one marker, which the ECO stage then cleared.
- Attempt D's whole sign-off passed, but its hold at FF of 7.2 ps at
  ``u_coeff0`` was under the 10 ps kept for a flat top, and E replaced it.
  Attempt C was judged by sign-off's power and IR checks alone and rejected
  on the flow's estimate, and B had no sign-off.
- A timing-only sign-off of A's first pass was stopped when the layout was
  rebuilt under it. The first whole sign-off of A with spares was stopped
  after a script added to the build's settings folder, whose Tcl files are
  inputs of the floorplan stage, rebuilt the layout under it. The script
  moved to ``flow/cell_budget.tcl``. The record run on the layout before D
  was stopped when D replaced it.
- ``make path-classes`` on ``build/portrait/cps_interp_placed.def`` read
  attempt C's placement, since that file is written again only by the
  placement and floorplan check targets. The placed figures of section 3 are
  D's placement database written out as DEF and timed by the same script.
- The floorplan check and both spoiled copies in the build folder first
  ran on attempt C's placement. They were run again on E's placement
  afterwards: the check passed every item, the spoiled copy failed on
  exactly ``macro_facing`` and ``pin_edges``, and the copy with two tile
  pins swapped on ``pin_order`` alone.
- The kit's DRC deck ran on 98 of the die's 486 windows, as for every
  build. Its 76,990 markers lie in 15 rules that stock blocks break too,
  and are not judged. Two of those rules show here and not in release
  1.4's sign-off: GATE.S.1 (11 markers, beside the south-east corner of
  ``u_tileq0``) and GATE.ACTIVE.S.4 (2 markers). They were not looked into.
- The router's own count leaves out 15 violations among cells, supplies,
  fill and blockages (11 in the low-power build), which sign-off's routing
  and DRC checks judge.
- Sign-off's comparison with the RTL rests 1,523 of its 66,600 compare
  points on 20,000 random cycles rather than a proof, against 1,514 for
  release 1.4.
