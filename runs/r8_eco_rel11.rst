.. ============================================================================
.. r8_eco_rel11.rst : release 1.1 as an ECO on the routed 1.0 layout
.. ============================================================================

=========================================
R8 Sample-Rate Override as a Layout ECO
=========================================

1 Change
========

Release 1.1 adds the sample-rate override (draw-state bit 11) to the routed
1.0 layout. The patched RTL is synthesized with the script and settings of
1.0, and the routed 1.0 database is brought to that netlist by the ECO
(``make eco-layout``, results in build/eco). The 1.0 sources, scripts and
database are not changed. Figures in this record are from the ECO on the R5
layout (commit fa25992), which stood in for the final 1.0 database while
that was rebuilt.

2 Netlist difference
====================

Registers keep their names between the two syntheses, but gates and nets do
not, and the patched synthesis has 90,904 cells against 90,548. The routed
database is therefore updated to the whole patched netlist, which keeps every
cell that still serves. Given the bare netlist, the update also rewired the
scan pins of all 21,316 flops and removed about 1,520 buffers and inverters
on the scan paths, since that netlist has no scan. The ECO therefore first
swaps the patched netlist's flops for scan flops and stitches them in the
1.0 chain order. The update then changed 27 nets and added the cells in the
table below, and removed none.

=========================================  ===================  ==================================
Cell                                       Type                 Role
=========================================  ===================  ==================================
u_packet_decoder.draw_override             SDFHx1               current override, reset to 0
_148701__eco12418                          AO32x1               its reset and load select
u_packet_decoder.plane_override            SDFHx1               override copied at beat 2
eco12417                                   INVx1                its input
_136015__eco12420, eco12419                OAI21x1, INVx1       coefficient bit 303 select in the
                                                                u_coeff4 collar (BIST or override)
u_rate_combiner.sample_override            SDFHx1               override read back, cycle 2
eco12421, eco12422, eco12423               AND2x2               gate the combined rate, cycle 3
=========================================  ===================  ==================================

Three AND gates cover the four bits of out_rate: the update gated three
nets of the 1.0 clamp logic, and out_rate[3] is formed from two of them. The override is inserted in cycle 3, after the rate-map read
and the code select, because the one-cycle path from the rate-map macros
through the code select into screen_rate is the block's tightest control
path, while cycle 3 starts from registers.

3 Placement and routing
=======================

Fill was taken out, every 1.0 cell was locked, and the new cells were
legalized from the middle of their loads. The fill was then put back except
where a new cell went (16 fill cells), and the gaps were filled again. No
1.0 cell moved.

Each new flop was moved to the nearest leaf of its own clock (the free clock
or plane_gate[2]'s gated clock), and stitched into the chain that passes
nearest, just ahead of its nearest chained flop. The chains now hold 1,332
to 1,334 flops.

======================================  ============  =======================  ============
Flop                                    Place (um)    Clock leaf, distance     Chain
======================================  ============  =======================  ============
u_packet_decoder.draw_override          141.6, 162.3  clknet_leaf_139_clk,     9
                                                      19.0 um
u_packet_decoder.plane_override         179.1, 164.4  clknet_leaf_3__022530_,  4
                                                      40.6 um
u_rate_combiner.sample_override         62.7, 114.5   clknet_leaf_100_clk,     7
                                                      9.2 um
======================================  ============  =======================  ============

The changed nets were routed again incrementally, with no router violation.
The routed repair then added four hold buffers on the new scan links, whose
worst hold before repair was -2.6 ps at FF, and the GDS was merged as for
1.0. The whole ECO, from the 1.0 database to GDS, takes about two minutes.

4 Timing
========

The table below gives the setup slack of the rate paths at SS before and
after the ECO, from the flow's own timer on extracted wires and from the
sign-off command's timing of func mode (the 1.0 release run against
build/signoff_eco_b). The sign-off command lists the worst path of each
endpoint only, so its rate code figure is that of screen_rate as a whole.

========================================  ==================  ===================
Path                                      Flow, 1.0 / 1.1     Sign-off, 1.0 / 1.1
========================================  ==================  ===================
Rate code, rate-map macro to screen_rate  +423.3 / +423.3 ps  see next row
Any path to screen_rate                   +397.5 / +397.5 ps  +404.8 / +404.8 ps
Any path to out_rate                      +230.7 / +167.9 ps  +237.7 / +175.2 ps
Draw-state packet to draw_override        none / not read     none / +234.8 ps
Coefficient macro to sample_override      none / not read     none / +634.9 ps
========================================  ==================  ===================

The rate code path is unchanged. The out_rate paths lose 63 ps to the AND
gate, which the update put ahead of the clamp's last gate rather than at the
flop, and keep 175 ps at sign-off. In the first placement, with the new
cells beside their drivers, the draw_override load path had only +82.5 ps,
since its select gate stood 40 um away. The worst setup and hold of the
block, +40.5 ps at SS and +4.4 ps at FF, are on 1.0 paths and did not move.

5 Sign-off checks
=================

The sign-off command judged the first placement of the ECO (cells next to
their drivers, run build/signoff_eco_a) and the present one (runs
build/signoff_eco_b, _c and _d) with ``--only``. The frozen check keeps ports, pins, pin order, outline,
placement and the clock tree of the 1.0 layout, and the supply layers V7 to
M9. It reports the three new flops as clock sinks, which the configuration
lists, and does not count fill.

=====================================  ===================  ===================
Figure                                 First placement      Present
=====================================  ===================  ===================
Frozen items passed                    10 of 11 (an         11 of 11
                                       except entry for
                                       fill matched
                                       nothing)
Cells added                            12                   14
Cells removed, resized, moved          0, 0, 0              0, 0, 0
Nets rerouted                          35                   36
Setup slack, every mode, SS            +40.5 ps             +40.5 ps
Hold slack, every mode, FF             +4.4 ps              +4.4 ps
Clock skew                             27.3 ps              27.3 ps
Clock pin slew at TT                   32.8 ps              32.8 ps
Electrical, routing, placement         pass                 pass
Parasitics                             not run              pass
=====================================  ===================  ===================

The ECO netlist was proved equal to the patched RTL with scan_en held at 0
(``make eco-equivalence``). The same job on the 1.0 netlist ended
not equivalent, as expected (``make eco-equivalence-bad``).

The ECO was also run, unchanged, on a later build of the 1.0 layout. It
added the same 10 cells at the same places, with three hold buffers, and
the frozen check and the ECO's goals passed there too (11 of 11 items; out_rate
+230.8 ps before and +168.0 ps after on the flow's timer).

6 Open
======

- The figures are from the R5 layout. The ECO is to be run again unchanged on
  the final 1.0 database.
- plane_override sits beside the coefficient macro, its load, and so 40.6 um
  from the nearest leaf of its gated clock.
- No whole sign-off run of release 1.1 has been made. DRC, LVS, power, IR,
  gate-level simulation and the logic checks of the ECO layout are not yet
  judged.
