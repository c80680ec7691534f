.. ============================================================================
.. integration.rst : notes for the GPU top-level integration
.. ============================================================================

==================================
cps_interp Integration Notes
==================================

1 Block
=======

``cps_interp`` is one flat ASAP7 block with a single clock ``clk`` at 943 ps.
The GPU places eight copies, one per raster engine, and each copy is
identical. The ports, packets and rules are given in *cps_interp Interface
Specification*. This note gives what the top level must arrange around the
block.

2 Placement and Pins
====================

The block's outline is rectangular, about 1.5:1. Pins lie on the edges
listed below, on M4 for the west and east edges and on M5 for the north and
south edges.

======  ==================================================================
Edge    Pins
======  ==================================================================
West    ``tile_valid``, ``tile_ready``, ``tile_data[287:0]``
North   ``setup_valid``, ``setup_ready``, ``setup_data[127:0]``
East    ``quad_valid``, ``quad_ready``, ``quad_data[383:0]``
South   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
        ``scan_out[15:0]``, ``bist_en``, ``bist_done``, ``bist_fail[2:0]``
======  ==================================================================

The rasterizer should abut the west edge and the wave launcher the east edge.
The setup stream's source lies across the engine, so its budget is the
largest. The pin order along each edge follows the bus bit order and is
written by ``flow/pins.tcl``; the placed DEF gives every pin's position.

The die's thermal and process monitor sits in the block's keep-out, 10 x 10 um
plus a 2 um halo, centred at 60% of the width and 40% of the height from the
lower left corner. The keep-out is free of cells and of M1 to M7. Supply
straps on M8 and M9 cross it.

3 Supplies
==========

The block's supply pins ``VDD`` and ``VSS`` are straps on M9, 24 for each
rail, 2 um wide at a pitch of 10.8 um, running the height of the core. The
top level must feed them from its own grid above M9.

The block's static drop of 0.60% on VDD and 0.74% on VSS (4.20 and 5.15 mV
at 179.6 mW, 1.0 layout of run R24) assumes that every strap of each rail is
held at the supply over its whole length, with no resistance between the
top and the strap. The top must therefore lay its grid over the whole
block and join it to every strap along its length. A top that joins the
straps only at the block's north and south edges leaves the block alone at
5.98% on VDD and 6.65% on VSS, about three times the limit (``make
ir-trace`` on the 1.0 layout of run R24).

The drops of the two levels add. Of the 2% limit (14 mV at 0.7 V), the
top's grid from its bumps to the block's M9 straps may take the share
listed below over each build, and the block's static drop must stay within
the rest, 7.9 mV on VDD and 8.8 mV on VSS where the top takes 6.1 and
5.2 mV. The shares were set on the R5 layout. The grade's follow from its
larger current (section 8).

=========================  ==================  ==================
Build                      Top's share, VDD    Top's share, VSS
=========================  ==================  ==================
Release 1.0                6.1 mV (0.88%)      5.2 mV (0.75%)
Release 1.1                6.1 mV (0.88%)      5.2 mV (0.75%)
1.2 GHz grade              5.0 mV (0.72%)      5.2 mV (0.75%)
Low-power build            6.1 mV (0.88%)      5.2 mV (0.75%)
Spare build                6.1 mV (0.88%)      5.2 mV (0.75%)
Release 1.4                6.1 mV (0.88%)      5.2 mV (0.75%)
Portrait build             6.1 mV (0.88%)      5.2 mV (0.75%)
=========================  ==================  ==================

``make checks`` and the checks of each build hold the drop of each rail in
the build's sign-off to 14 mV less the top's share in this table. The
flow's own final report reads 7.95% on VDD and 8.13% on VSS on the 1.0
layout (run R24), because it takes the slow corner's power at the flow's
default activity, twice the workload's. Its figure is not the block's
drop (*R6 IR Drop of the R5 Layout Traced*).

4 Timing
========

Port budgets count from the mean clock arrival at the block's registers. The
top level must deliver the tile link within 380 ps, the setup stream within
470 ps and take the quad link with 425 ps, in func and bist modes, and every
other port within half the period. In scan shift every port has half of the
4.0 ns period. Inputs are timed against a ``BUFx4_ASAP7_75t_L`` driver and
outputs against 5 fF.

Inside the block, the 1.0 layout of run R24 meets setup with 33.1 ps to
spare at SS and hold with 10.8 ps at FF in every mode, on top of the 30 ps
and 8 ps of uncertainty. The closest hold path is a lane's plane sum into
its numerator delay line (``u_lane[1]``, 10.8 ps in func, shift and bist
mode). The release run of release 1.0 (R7) met setup with 40.5 ps and
hold with 11.2 ps.

The block keeps at least 10 ps of hold at FF for the top, derived as follows.
A top that times the block flat sees the block's clock root with its own
edge and its own derates. The part of the clock path above the block is
common to the launch and the capture register of every path inside it, so
the timer removes its derate as clock reconvergence pessimism, and the edge
rate does not reach the result: driving ``clk`` from a BUFx2 cell rather
than the BUFx4 of the constraints, with input edges of 0 to 80 ps, moved the
edge at the first tree buffer from 24 to 35 ps and the worst internal hold
at FF by 0.02 ps (``make hold-top-clock``, 1.0 layout of run R24). What a flat
top can still change is what is not common: a hold uncertainty above the
block's 8 ps, and parasitics or derates read otherwise in the flat netlist,
which the block cannot measure alone. The 10 ps cover a top hold uncertainty
of up to 18 ps, or that much of such differences.

The ECO stage repairs hold to 13 ps on the flow's own timing, because
sign-off read up to 2.5 ps less inside the block. The ports' hold is
repaired 2 ps further, because sign-off takes the register that the budgets
count from one corner at a time and read one input 3.3 ps lower than the
flow. That took 3,400 hold buffers, 1,807 more than the 5 ps margin of R5
(*R7 Release 1.0*). The most in one 26 x 17.5 um window is 125 of its 697
cells, below the setup-stream pins on the north edge, and the routed block
has no overflow and no router violation there. Setup lost nothing: the
worst setup slack is 40.5 ps as before, and the macro input setup slack is
unchanged. A margin of 15 ps for every end gave 2 ps more for 3,900 more
buffers, and was not kept.

5 Reset and Restart
===================

``rst_n`` is asynchronous and is synchronized inside the block. It must be
held low for at least 6 cycles of ``clk``. A reset of the block alone loses
everything in flight, so its neighbours must restart each link at a boundary:

* the setup source at a start of packet, with the draw state and any rate-map
  words that later tiles read;
* the rasterizer at the first tile of a primitive whose planes follow on the
  setup stream;
* the wave launcher with no beat pair of an earlier quad pending, and with
  every primitive that was open at the reset closed on its side.

The rate map keeps its contents through a reset, but not through BIST.

6 Test
======

Memory BIST runs with ``bist_en`` held at 1 from reset. The three
controllers and their memory groups are listed below. ``bist_done`` rises
within 12,000 cycles, and ``bist_fail`` is then valid. A reset and a rate-map
reload are needed before traffic.

==========  ============================================================
Controller  Memories (instances in the top)
==========  ============================================================
West (0)    Rate map ``u_ratemap0`` to ``u_ratemap3``, tile queue
            ``u_tileq0`` to ``u_tileq4``
North (1)   Plane coefficients ``u_coeff0`` to ``u_coeff4``
East (2)    Output staging ``u_staging0`` to ``u_staging5``
==========  ============================================================

Scan shift runs at 250 MHz with ``test_mode`` and ``scan_en`` at 1. There are
sixteen chains from ``scan_in[k]`` to ``scan_out[k]``, stitched by location
after placement and balanced within 2%. ASAP7's scan flop has only an
inverted output, so each chain inverts from one flop to the next; the chain
map written with the layout gives every flop's position and polarity.

7 Hand-off Views
================

``make handoff`` writes the views below to ``build/handoff`` from the routed
database, and ``make handoff-check`` reads each one back and compares it with
the routed DEF.

=================================  ==========================================
File                               Content
=================================  ==========================================
``cps_interp.gds``                 Routed layout with the standard cells'
                                   layouts merged. The four macro cells have
                                   no layout, since the kit ships none: the
                                   top merges its own.
``cps_interp.lef``                 Abstract: the die, every pin as in the
                                   DEF, ``VDD`` and ``VSS`` as the M9 straps,
                                   M1 to M8 blocked except around the pins,
                                   and M1 to M7 open over the monitor
                                   keep-out.
``cps_interp_slow.lib``,           Timing views of func mode at SS, TT and
``cps_interp_typical.lib``,        FF.
``cps_interp_fast.lib``
``cps_interp_shift_CORNER.lib``,   Timing views of scan shift and of BIST,
``cps_interp_bist_CORNER.lib``     with CORNER slow, typical or fast.
``cps_interp.v``                   Netlist without taps, fill and decaps.
``cps_interp.spef``                Parasitics of the routed block.
``cps_interp.sdc``                 Constraints of func mode.
``cps_interp_shift.sdc``,          Constraints of scan shift and of BIST.
``cps_interp_bist.sdc``
``cps_interp_pins.txt``            Pin order by edge, with layer and
                                   position.
``cps_interp_scan_map.txt``        Scan chains. A summary gives each chain's
                                   ports, length, output polarity and first
                                   and last flop, and a list gives every
                                   flop's position and polarity.
``cps_interp_memory_map.txt``      Memory groups. A summary gives each BIST
                                   controller's instance, fail bit, address
                                   width and march length, and a list gives
                                   the macros it tests, with instance, cell,
                                   size and position.
=================================  ==========================================

Each timing view is written in a session of its own, for one mode and one
corner, on extracted parasitics, with the mode's test inputs held as in its
constraints (``test_mode``, ``scan_en`` and ``bist_en`` at 0, 0 and 0 in
func, 1, 1 and 0 in shift, 0, 0 and 1 in bist). The ports' driving cell is
left out, so the top's drivers come in through the slew tables. The views
of one mode differ from those of another only where the held inputs change
the logic, at 18 ports between func and shift on the R5 layout.

The constraints of each mode are written in a session of their own, with SS,
FF and the extracted parasitics loaded as sign-off loads them. The budgets
of section 4 therefore count from the register nearest the mean clock
arrival of the final tree, which on the R5 layout is the clock pin of
``u_lane[0].u_eval.plane[0].u_sum.result[7]$_DFF_P_`` in every mode. The func
file holds the same commands as the flow's own constraints of the routed
block, whose budgets count from a register chosen on an earlier estimate of
the tree's parasitics.

A controller's march takes 2 x 10 x 2^n cycles for an address counter of n
bits, and its done bit is set 6 cycles later, after the start and the read
pipeline. ``bist_done`` therefore follows the west and north groups. It
rises within 5,126 cycles of the later of the fourth edge after ``rst_n``
rises and the first edge that samples ``bist_en`` at 1, which is the figure
of the bench's ``test=bist``.

The check's timing items compare each view with the flow's own timer on the
routed DEF at the same mode and corner, port by port, with a tolerance of
10 ps. Its package items are listed below.

========================  ===================================================
Item                      Passes when
========================  ===================================================
``package_files``         Every file of the package is present and not empty.
``spef``                  The SPEF names the block and lists every DEF port.
``pin_order``             Every DEF port is listed once, numbered in order
                          along its edge, with its layer and position.
``sdc[MODE]``             The mode's period, held test inputs and port
                          budgets are set, against a register of the layout.
``sdc_flow``              The func constraints hold the flow's commands, the
                          reference register aside.
``scan_map_summary``      Each of the 16 summary rows agrees with its chain's
                          list of flops.
``scan_map_flops``        Every scan flop of the DEF is listed in exactly one
                          chain.
``scan_map_balance``      The chains are balanced as section 6 requires.
``scan_map_ends``         In the DEF, ``scan_in[k]`` reaches the chain's
                          first flop and its last flop reaches
                          ``scan_out[k]``, through buffers and inverters only.
``memory_map_groups``     The groups of section 6 are listed, with every
                          macro of the DEF and its cell.
``memory_march[NAME]``    The address width and lengths agree with the
                          controller's address counter in the DEF.
``memory_bist_length``    The longest group's length equals the map's
                          ``bist_done`` and the bench's BIST figure.
``pin_order_reference``   Every pin has the edge, position, layer and centre
                          that it has in the routed DEF of release 1.0.
                          Only the 1.2 GHz grade's check has this item.
========================  ===================================================

On the R5 layout (``make handoff-check`` at commit a0582a6) and on the
layout of release 1.0 (commit 379d014) 92 of the 93 items pass. ``gds_macros`` stays open,
since the four macro cells have no layout in the GDS.

The 1.2 GHz grade, release 1.1's function laid out anew at a period of
833 ps, has a package of its own. ``make fast-handoff`` writes the same files
to ``build/handoff_fast`` from the grade's routed results and constraints,
and ``make fast-handoff-check`` checks them against the grade's DEF, with the
timing items at the grade's period in func and bist. The grade keeps the
pins of release 1.0, so its check adds ``pin_order_reference``, for 94 items
in all. On the grade's layout of run R10, 93 of the 94 items pass and
``gds_macros`` stays open. Read with the grade's constraints, the layouts of
release 1.0 and release 1.1 pass 92 of the 94 items. ``gds_macros`` stays
open there too, and ``sdc_flow`` fails because the flow's own constraints
of those layouts are at 943 ps.

Two limits of the views:

* Another timer may read ``bist_done`` differently. In func mode at SS on
  the 1.0 layout of run R24, OpenROAD's timer reads its window 5.6 ps
  narrower at the late end and 14.5 ps at the early end than the flow's
  timer (443.5 against 449.2 ps, 341.3 against 326.8 ps, ``make
  bist-done-window``), on the OR3 gate that joins the three controllers'
  done bits. Section 8 gives the 1.2 GHz
  grade's figures. The views carry the wider
  window. ``make bist-done-window`` gives both timers' figures for the
  routed layout in ``RESULTS``, and ``make fast-bist-done-window`` for the
  1.2 GHz grade at its period.
* OpenROAD's timer leaves the registers behind a clock gate whose enable or
  test enable is held at 1 without a clock, so it cannot serve as the
  reference in shift and bist modes; the check does not use it.

8 The 1.2 GHz Grade
===================

The 1.2 GHz grade runs release 1.1's function at a period of 833 ps. Its
outline, pins, pin order, keep-out, supply straps and link budgets are those
of release 1.0, so a top built for 1.0 takes it without a change to its
floorplan, and sections 2, 5 and 6 hold for it unchanged. The differences
for the top are listed below, with the figures of each layout's whole
sign-off in runs R24 and R23 (*R24 The 1.0 Layout's Drop Within Its Side*,
*R23 Port Readies in Reset, All Layouts*).

=================================  ===================  ===================
Item                               Release 1.0          1.2 GHz grade
=================================  ===================  ===================
Period, func and bist              943 ps               833 ps
Setup slack inside, SS             +33.1 ps             +26.7 ps
Hold slack inside, FF              +10.8 ps             +11.3 ps
Power, workload                    179.6 mW             203.6 mW
Static drop, VDD                   0.60% (4.20 mV)      1.27% (8.91 mV)
Static drop, VSS                   0.74% (5.15 mV)      1.24% (8.69 mV)
Cells as placed                    102,674              103,711
=================================  ===================  ===================

The port budgets stay at 380 ps on the tile link, 470 ps on the setup
stream and 425 ps on the quad link, so the block keeps 423, 333 and 378 ps
inside, 110 ps less on each than at 943 ps. The top must still meet them
at the shorter period. Other ports, and every port in scan shift, keep half
their mode's period.

The grade's drop is larger because its current is. The macro access power
of the specification scales with the clock (2.84 mW per 256x64 macro and
1.70 mW per other macro), and the logic switches 13% faster. The grid
keeps the core M5 straps at 5.4 um (*cps_interp Block Specification*,
section 9.4), so the top's share over the grade in section 3 is smaller on
VDD than over 1.0. The feed of section 3 holds:
every M9 strap must be held at the supply along its whole length.

Hold inside the grade is 11.3 ps at FF in every mode, between two flops of
lane 0's sideband delay line. The routed repair keeps the margin of 13 ps
of 1.0, so the derivation of section 4 holds with a top hold uncertainty of
up to 18 ps.

The grade's hand-off package is written by ``make fast-handoff`` to
``build/handoff_fast`` and checked by ``make fast-handoff-check`` (section
7). Its scan chains are stitched anew by location, 1,332 to 1,333 flops
each, so their contents differ from 1.0's, and so does the polarity of
the outputs of chains 2, 3, 4, 6, 7, 9 and 13. The top must take the chains from the grade's
own scan map. The memory groups and march lengths are those of 1.0. ``bist_done`` reads at SS in func mode 436.2 ps late and 325.8 ps early
in the flow's timer, and OpenROAD's timer reads a window 4.9 ps narrower at
the late end and 20.9 ps at the early end (431.2 and 346.7 ps, ``make
fast-bist-done-window`` on the grade's layout, run R10). The views carry the
flow's figures.

9 The Low-Power Build
=====================

The low-power build runs release 1.1's function at 943 ps with a clock gate
on every macro clock pin (*cps_interp Block Specification*, section 10.6).
Its outline, pins, pin order, keep-out, supply straps, link budgets and
modes are those of release 1.0, so a top built for 1.0 or 1.1 takes it
without a change to its floorplan, and sections 2 to 6 hold for it
unchanged. The differences for the top are listed below, with the figures
of each layout's whole sign-off in runs R24 and R23 (*R24 The 1.0 Layout's
Drop Within Its Side*, *R23 Port Readies in Reset, All Layouts*).

=================================  ===================  ===================
Item                               Release 1.1          Low-power build
=================================  ===================  ===================
Power, workload                    179.6 mW             127.1 mW
Setup slack inside, SS             +33.1 ps             +26.8 ps
Hold slack inside, FF              +10.8 ps             +10.9 ps
Static drop, VDD, workload         0.60% (4.20 mV)      0.70% (4.88 mV)
Static drop, VSS, workload         0.74% (5.15 mV)      0.74% (5.19 mV)
Static drop, every gate open       as above             0.70%, 0.74%
Cells as placed                    102,687              101,375
=================================  ===================  ===================

The saving comes from the macros' clock pins, which the kit's Liberty
models charge 1.345 pJ for every edge, whether or not the macro is enabled.
A gated pin draws only in the cycles that access it. A memory whose own
model charges little for a deselected edge would show a smaller saving on
the same gates, so the figure rests on the kit's abstract models and is an
estimate, like every figure that rests on the macros.

The block's current follows its traffic more closely than 1.1's. On the
workload a tile is admitted about every 11 cycles. A sustained stream of
one-quad tiles admits one every second cycle and opens the gated pins half
the time, about 22 mW more, and BIST opens every gate. The drop with every
macro gate open is therefore the one that the top must allow for. With
every macro's clock running, at 179.0 mW, the project's IR trace of the
build reads the same worst drop as on the workload, 4.9 mV on VDD and
5.2 mV on VSS, because the worst points lie in the logic and not at the
macros (``make lowpower-ir``, run R23). The top's share of section 3
leaves the block more than it uses. The feed of section 3 holds: fed only at the straps'
ends, the block alone reads 6.1% on VDD and 6.8% on VSS with every gate
open.

In scan shift and capture (``scan_en`` or ``test_mode`` at 1) every gate is
open, and in bist mode each gate follows its controller's accesses, so the
chains shift and the march runs as in 1.1, with the BIST length of section
7. While the block
is in reset its macros get no clock edge. The scan chains are stitched
anew by location, 1,332 to 1,333 flops each, and the outputs of chains 2, 3,
4, 6, 7, 9 and 13 change polarity against 1.0, as in the 1.2 GHz grade. The
top must take the chains from the build's own scan map. The memory map lists each macro clock gate
with its enable. The hand-off package is written by ``make
lowpower-handoff`` to ``build/handoff_lowpower`` and checked by ``make
lowpower-handoff-check`` against the pins and pin order of release 1.0's
routed layout.

10 The Spare Build and Release 1.4
==================================

The spare build is the routed low-power layout with 70 groups of spare
cells in its fill, and release 1.4 adds the rate cap to it by a change of
metal and vias alone (*cps_interp Block Specification*, sections 10.7 and
10.8). Both keep the outline, pins, pin order, keep-out, supply straps, link
budgets and modes of release 1.0, so a top built for 1.0 to 1.3 takes either
without a change to its floorplan, and sections 2 to 6 and 9 hold for them
unchanged. The differences for the top are listed below, with the figures
of each layout's whole sign-off in run R23.

=================================  ==============  ==============  ==============
Item                               Low-power 1.3   Spare build     Release 1.4
=================================  ==============  ==============  ==============
Power, workload                    127.1 mW        127.4 mW        127.4 mW
Setup slack inside, SS             +26.8 ps        +26.8 ps        +26.8 ps
Hold slack inside, FF              +10.9 ps        +10.9 ps        +10.9 ps
Static drop, VDD, workload         0.70% (4.9 mV)  0.70% (4.9 mV)  0.70% (4.92 mV)
Static drop, VSS, workload         0.74% (5.2 mV)  0.74% (5.2 mV)  0.74% (5.2 mV)
Static drop, every gate open       0.70%, 0.74%    0.70%, 0.74%    0.70%, 0.74%
Cells as placed                    101,375         102,865         102,865
Scan chains                        1,332 to 1,333  1,341 to 1,342  1,341 to 1,342
=================================  ==============  ==============  ==============

Release 1.4 changes no cell, fill cell or placement of the spare build. Its
41 changed nets are routed on M1 to M7 and the vias between them, and M8 and
M9 are untouched, so the top's view of the supply straps and of the
keep-out is that of 1.3. The top must take release 1.4's netlist, SPEF and
timing views, and needs no other change.

With every macro's clock running, at 179.0 mW, the project's IR trace of
the spare build reads the same worst drop as on the workload, 4.9 mV on VDD
and 5.2 mV on VSS (``make spare-ir``, run R23), and so does release 1.4's (``make rel14-ir``). The spares add
0.3 mW on the workload and leave the drop as it was, so the top's share of
section 3 holds for both, as for 1.3. The cap's paths keep at least 127.6 ps of setup at SS, so release
1.4's worst setup is the spare build's, inside the block; no port budget
moves.

The groups and their places are listed below, as the lower-left corner of
each group's cells in the spare build (from the spare stage's summary). The
first 55 lie on a 25 um grid over the core; the others lie beside the
register or collar driver named.

=========  ========  ========  ==============================================
Group      x, um     y, um     Place
=========  ========  ========  ==============================================
g00            16.0      24.0  Grid
g01            16.8      48.9  Grid
g02            17.1      74.0  Grid
g03            15.7      98.5  Grid
g04            17.0     124.5  Grid
g05            17.3     149.6  Grid
g06            41.6      24.3  Grid
g07            42.3      49.4  Grid
g08            41.3      74.2  Grid
g09            42.5      99.6  Grid
g10            42.2     124.2  Grid
g11            67.6      24.6  Grid
g12            67.2      48.9  Grid
g13            66.5      73.7  Grid
g14            66.8      98.8  Grid
g15            66.7     123.7  Grid
g16            92.0      24.0  Grid
g17            92.4      49.7  Grid
g18            92.3      74.0  Grid
g19            91.4      99.4  Grid
g20            92.5     124.5  Grid
g21            92.0     148.8  Grid
g22           117.6      24.6  Grid
g23           115.3      49.4  Grid
g24           117.0      74.5  Grid
g25           116.9      99.1  Grid
g26           117.5     124.2  Grid
g27           140.5      24.0  Grid
g28           142.0      49.4  Grid
g29           140.9      74.5  Grid
g30           140.1      99.4  Grid
g31           141.1     124.2  Grid
g32           166.9      23.5  Grid
g33           167.5      49.7  Grid
g34           167.5      74.2  Grid
g35           167.4      99.1  Grid
g36           167.3     124.2  Grid
g37           191.9      24.3  Grid
g38           191.2      48.6  Grid
g39           193.0      74.5  Grid
g40           192.6      99.4  Grid
g41           192.7     123.9  Grid
g42           190.7     148.8  Grid
g43           216.5      23.8  Grid
g44           217.2      49.7  Grid
g45           215.9      74.0  Grid
g46           217.3      99.6  Grid
g47           217.6     124.5  Grid
g48           216.9     148.8  Grid
g49           242.5      24.6  Grid
g50           242.7      49.4  Grid
g51           242.4      74.2  Grid
g52           242.7      99.4  Grid
g53           242.0     123.9  Grid
g54           242.5     149.6  Grid
g55           133.8     169.6  Beside ``u_packet_decoder.draw_override``
g56           134.6     166.3  Beside ``u_packet_decoder.plane_override``
g57            44.8     170.9  Beside ``u_packet_decoder.input_entry[0].stored[12]``
g58           132.3     165.5  Beside ``u_packet_decoder.plane_gate[2].u_gate.u_icg``
g59           111.2     124.7  Beside ``u_rate_combiner.sample_override``
g60            65.8     123.4  Beside ``u_rate_combiner.out_rate[0]``
g61            65.1     123.1  Beside ``u_rate_combiner.out_rate[3]``
g62            29.9     129.3  Beside ``u_rate_combiner.screen_rate[0]``
g63            90.1     154.4  Beside ``u_mbist_north.mem_wdata[48]``
g64            86.9     162.8  Beside ``u_coeff0.u_macro/wd_in[48]``
g65            90.8     164.4  Beside ``u_coeff1.u_macro/wd_in[48]``
g66           133.7     163.6  Beside ``u_coeff2.u_macro/wd_in[48]``
g67           139.3     161.5  Beside ``u_coeff3.u_macro/wd_in[48]``
g68            91.8     155.5  Beside ``u_coeff4.u_macro/wd_in[48]``
g69           179.1     163.6  Beside ``u_coeff4.u_macro/wd_in[47]``
=========  ========  ========  ==============================================

The 140 spare flops are stitched into the chains, which now hold 1,341
flops each, and 1,342 for chains 2, 4 and 6. Each spare flop inverts the
scan data, so the outputs of the twelve chains that gained nine (0 to 8,
10, 12 and 14) change polarity against 1.3, and those that gained eight
keep it. The top must take the chains from the spare build's scan map,
which release 1.4 shares, since its change leaves the scan links as they
are. The memory map is that of 1.3. The spares' inputs
are tied low and their outputs open, and the spare flops are clocked from
the ungated tree, so the spares draw only their leakage and their flops'
clock power, and the workload's power rises by 0.3 mW.

The hand-off packages are written by ``make spare-handoff`` and ``make
rel14-handoff`` to ``build/handoff_spare`` and ``build/handoff_rel14`` and
checked by ``make spare-handoff-check`` and ``make rel14-handoff-check``
against the pins and pin order of release 1.0's routed layout. Each passes
93 of its 94 items, with ``gds_macros`` open as for every package.

11 The Portrait Build
=====================

The portrait build runs release 1.4's function at 943 ps on an outline of
175.23 x 268.65 um, taller than it is wide, laid out anew with pins, a
floorplan, a clock tree and spare groups of its own (*cps_interp Block
Specification*, section 10.9). Its ports, modes, link budgets, reset rules
and memory map are those of release 1.4, so sections 4 to 6 hold for it
unchanged. Its outline, pin positions, keep-out, supply straps and scan
chains differ, so a top built for releases 1.0 to 1.4 must change its
floorplan to take it.

Each interface keeps its edge of section 2, but the tile link and the quad
link now run along the long west and east edges, over 265 um at 0.92
and 0.69 um pitch, and the setup stream along the short north edge at
1.27 um. The pin file of the build's package, ``cps_interp_pins.txt``,
written by ``make portrait-handoff`` to ``build/handoff_portrait``, gives
every pin's edge, order, layer and position. The rasterizer, the wave
launcher and the setup stream's route must be laid out to that file, not
to release 1.4's pins. The differences for the top are listed below, with
the figures of each layout's whole sign-off in run R23.

=================================  ====================  ====================
Item                               Release 1.4           Portrait build
=================================  ====================  ====================
Outline, width x height            261.954 x 175.23 um   175.23 x 268.65 um
Pins west, north, east, south      290, 130, 386, 41     290, 130, 386, 41
Pitch west, north, east, south     0.59, 1.94, 0.45,     0.92, 1.27, 0.69,
                                   2.0 um                2.0 um
Keep-out centre                    (157.17, 70.09) um    (105.14, 107.46) um
Setup slack inside, SS             +26.8 ps              +34.1 ps
Hold slack inside, FF              +10.9 ps              +11.2 ps
Port register skew, SS             9.6 ps                13.0 ps
Power, workload                    127.4 mW              128.4 mW
Static drop, VDD, workload         0.70% (4.92 mV)       0.90% (6.29 mV)
Static drop, VSS, workload         0.74% (5.2 mV)        0.87% (6.12 mV)
Static drop, every gate open       0.70%, 0.74%          0.90%, 0.87%
M9 straps a rail, length           24, 173.1 um          16, 266.5 um
Cells as placed                    102,865               103,453
Scan chains                        1,341 to 1,342        1,341 to 1,342
Spare groups                       70, 55 on the grid    68, 53 on the grid
=================================  ====================  ====================

The port budgets count from the mean clock arrival at the port registers
(section 4), which the longer tree of the portrait puts at 232.1 ps at SS
against 212.0 ps for release 1.4, so the top's budgets do not change with
it. Inside the block, the port registers spread 13.0 ps about that mean,
against 9.6 ps for release 1.4.

The routed repair keeps the margin of 13 ps of 1.0, and lays 5 ps more on
the macro inputs. On the build's first layout without the extra, sign-off
read the decoder's write data into ``u_coeff0`` at 7.2 ps of hold at FF,
where the flow's repair had left 13 ps (run R21). Hold inside is +11.2 ps
at FF in func and shift mode and +11.4 ps in bist mode (run R23), so the
derivation of section 4 holds with a top hold uncertainty of up to 18 ps.

The feed of section 3 holds for the portrait's straps. Each rail has 16 M9
straps, 2 um wide at a pitch of 10.8 um, each 266.5 um long over the
height of the core, against 24 straps of 173.1 um in release 1.4. The
block's drop assumes that every strap is held at the supply along its
whole length, so the top must lay its grid over the whole block and join
it to every strap along its length. Fed only at the straps' north and
south ends, which now lie 54% further apart, the block alone reads
82.5 mV (11.8%) on VDD and 83.9 mV (12.0%) on VSS with every macro gate open (``make portrait-ir``). With the
straps fed along their length, the top's share of section 3 holds, and
the block's 6.29 mV on VDD and 6.12 mV on VSS leave 1.6 and 2.7 mV of its
side unused.

The scan chains are stitched anew by location after global placement,
with the 136 spare flops of the build's 68 groups dealt among them. Chains
1 and 3 hold 1,342 flops and the others 1,341. Their contents differ from
release 1.4's, and the outputs of chains 1 and 3 are true and the others
inverted, where release 1.4 has chains 2, 4 and 6 true, so chains 1 to 4
and 6 change polarity. The top must take the chains from the portrait's
own scan map. The memory map lists the groups, controllers, fail bits and
march lengths of release 1.4, and only the macros' positions differ, so
the BIST length is that of section 7.

The hand-off package is written by ``make portrait-handoff`` to
``build/handoff_portrait`` and checked by ``make portrait-handoff-check``.
Its pins and pin order are the build's own, so the check compares them
with the build's routed DEF and no earlier layout.
