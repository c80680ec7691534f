.. ============================================================================
.. r8_eco_rel11.rst : release 1.1 as an ECO on the routed 1.0 layout
.. ============================================================================

=========================================
R8 Sample-Rate Override as a Layout ECO
=========================================

1 Change
========

Release 1.1 adds the sample-rate override (draw-state bit 11) to the routed
layout of release 1.0. The patched RTL is synthesized with the script and
settings of 1.0, and the routed 1.0 database is brought to that netlist by
the ECO (``make eco-layout``, results in build/eco). The 1.0 sources,
scripts and database are not changed, and ``make`` still rebuilds the 1.0
database byte for byte. The figures below are those of the release run of
section 5, made on a clean clone of commit 8f35825, whose 1.0 database is
that of R7.

2 Netlist difference
====================

Registers keep their names between the two syntheses, but gates and nets do
not, and the patched synthesis has 90,904 cells against 90,548. The routed
database is therefore updated to the whole patched netlist, which keeps every
cell that still serves. Given the bare netlist, the update also rewired the
scan pins of all 21,316 flops and removed about 1,520 buffers and inverters
on the scan paths, since that netlist has no scan. The ECO therefore first
swaps the patched netlist's flops for scan flops and stitches them in the
1.0 chain order. The update then added the ten cells in the table below and
removed none.

=========================================  ===================  ==================================
Cell                                       Type                 Role
=========================================  ===================  ==================================
u_packet_decoder.draw_override             SDFHx1               current override, reset to 0
_148701__eco14225, eco14224                AO32x1, INVx1        its reset and load select
u_packet_decoder.plane_override            SDFHx1               override copied at beat 2
_136015__eco14227, eco14226                OAI21x1, INVx1       coefficient bit 303 select in the
                                                                u_coeff4 collar (BIST or override)
u_rate_combiner.sample_override            SDFHx1               override read back, cycle 2
eco14228, eco14229, eco14230               AND2x2               gate the combined rate, cycle 3
=========================================  ===================  ==================================

Three AND gates cover the four bits of out_rate: the update gated three nets
of the 1.0 clamp logic, and out_rate[3] is formed from two of them. The
override is inserted in cycle 3, after the rate-map read and the code
select, because the one-cycle path from the rate-map macros through the code
select into screen_rate is the block's tightest control path, while cycle 3
starts from registers and had 237.7 ps of setup slack.

3 Placement and routing
=======================

Fill was taken out, every 1.0 cell was locked, and the new cells were
legalized from the middle of their loads. The fill was then put back except
where a new cell went (17 fill cells), and the gaps were filled again. No
1.0 cell moved.

Each new flop was moved to the nearest leaf of its own clock (the free clock
or plane_gate[2]'s gated clock), and stitched into the chain that passes
nearest, just ahead of its nearest chained flop. The chains now hold 1,332
to 1,334 flops, 0.15% apart.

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

The 31 changed nets were routed again incrementally, with no router
violation. The routed repair then added five hold buffers: four on the new
scan links (hold14232 to hold14235) and one, hold14231 (HB2xp67), on the
collar's input of coefficient bit 303 at u_coeff4, which had been a
constant in 1.0. The GDS was merged as for 1.0. The whole ECO, from the 1.0
database to GDS, takes about two minutes.

4 Timing
========

The table below gives the setup slack of the rate paths at SS before and
after the ECO, from the flow's own timer on extracted wires
(eco_rate_paths_before.txt and eco_rate_paths_after.txt in the ECO's
reports).

========================================  ===========  ===========
Path                                      1.0          1.1
========================================  ===========  ===========
Rate code, rate-map macro to screen_rate  +423.3 ps    +423.3 ps
Any path to screen_rate                   +397.6 ps    +397.6 ps
Any path to out_rate                      +230.7 ps    +167.9 ps
========================================  ===========  ===========

The rate code path is unchanged. The out_rate paths lose 63 ps to the AND
gate, which the update put ahead of the clamp's last gate rather than at
the flop. In an earlier trial placement, with the new cells beside their
drivers, the draw_override load path had only +82.5 ps, since its select
gate stood 40 um away; the cells now start from the middle of their loads.

5 Release run
=============

The release run was ``make release`` on a clean clone of commit 8f35825
beside the project's locked limits, with an empty build folder. It rebuilt
release 1.0 (the R7 layout, byte for byte) and signed it off again with
SIGNOFF PASS, 29 checks passed, then ran the project's checks on it. It then
applied the ECO, ran the sign-off of the ECO's own configuration under the
release bars, the ECO's equivalence and the project's checks on the ECO
layout. The whole run took 106 minutes. Excerpt of the ECO's sign-off:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  frozen       11 of 11 items passed, 296 s
    PASS  bench        15 of 15 items passed, 1188 s
    PASS  slack        54 of 54 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 2254 s
    PASS  drc          3 of 3 items passed, 2836 s
    PASS  mutants      2 of 2 items passed, 2962 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cps_interp-rel11:
            run once with --record, and commit it
    SIGNOFF FAIL cps_interp-rel11 (not signed off): 29 passed; failed:
            record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed. The record check failed because
runs/signoff.csv held figures for release 1.0 only. The figures of the ECO
were then recorded by a run of the sign-off command with ``--record`` on the
same build (bench, size, placement, routing, power, slack and exceptions),
and its 16 rows for ``cps_interp-rel11`` were committed. They agree with the
release run's figures; ``timed_endpoints``, which the record of 1.0 also
holds, comes from a check that this run left out and had no row. It was
recorded later, and the release run of R9 (*R9 Release 1.1*) signed off
release 1.1.

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree of the 1.0 layout and its supply layers V7 to M9, with the three
new flops excepted as clock sinks. Its figures and the ECO's goals are given
below.

=====================================  ==========  ==========
Figure                                 Measured    Goal
=====================================  ==========  ==========
Cells added                            15          20 at most
Cells removed, resized, moved          0, 0, 0     0
Nets rerouted                          37          60 at most
=====================================  ==========  ==========

The other figures of the ECO's run were: setup +40.5 ps at SS and hold
+10.8 ps at FF in every mode, 99,759 cells placed, 53.3% utilization,
177.92 mW, 1.25% static IR drop, port register skew 16.4 ps, clock slew
32.8 ps, mutants 27 of 30 and 19 of 20 on the patched design (the four
survivors of ``signoff/pending``, none on the new logic), coverage passed,
bench 15 of 15 runs (the three override runs among them), DRC only markers
of stock rules, LVS passed. The ECO netlist was proved equal to the patched
RTL (``make eco-equivalence``), and the project's checks on the ECO layout
passed: scan trace and shift through 16 chains of 1,332 to 1,334 flops,
control outputs known after reset in the patched RTL and the ECO netlist,
macro input setup slack (worst 102.8 ps), and the design figures and
floorplan check. The hand-off package of the ECO layout (``make
eco-handoff``, main checkout) passed 92 of 93 items, ``gds_macros`` open as
for 1.0.


6 Open
======

- plane_override sits beside the coefficient macro, its load, and so 40.6 um
  from the nearest leaf of its gated clock. The clocks check passes.
- Chains 4, 7 and 9 each gained one flop, and with it their output polarity
  changed against 1.0 (the scan map of ``make eco-handoff`` gives it).
