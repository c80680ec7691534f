.. ============================================================================
.. design_review.rst : review findings on the block plan
.. ============================================================================

=========================
cps_interp Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was fixed in the plan before RTL work, and each
has a test or a run that covers it. Findings O are of ordinary operation, L of
limits, errors and mode changes, B of budgets, and S of the second review of
the plan.

===  ========  =====================================  ======================================  ==========================================
Id   Severity  Failing case                           Fix                                     Covering test or run
===  ========  =====================================  ======================================  ==========================================
O1   high      Derivatives between clamped centres    Analytic derivative carried through     Model accuracy check against double
               mix in the other axis: at 4x4 on an    the perspective divide at pixel 0       precision at every rate, with the O1
               edge with x - y >= 3, di/dx read       (Block Specification 4.7)               edge quad (bad method shown failing);
               0.0152 against 0.04                                                            bench runs ``corners`` and ``stalls``
O2   high      A 7-bit engine-local tile position     Screen tile position (9 + 9 bits),      Bench run ``corners``: tiles at all four
               misplaces screen-space planes by up    screen-space planes, rate-map index     screen corners and rate codes at the
               to 24 gradients                        from the 4 x 2 interleave               first and last index of both halves
O3   high      One output register after the          Prefetch buffer of two beats refilled   Bench run ``workload`` (950 beats per
               staging macros drops a beat on a       from registered occupancy; quad_ready   1,000 cycles) and ``stalls`` (random
               stall, or limits the link to one       drives only the output register         quad_ready, every beat checked)
               beat in three cycles
O4   moderate  One-tile primitives need a three-      Bound stated: one primitive every       Bench run ``small``
               beat plane packet each, so one quad    three cycles, two beats every three
               leaves every three cycles              cycles
L1   high      A primitive whose last tile is empty   End-only beat pair for every last       Bench run ``ordering``: empty last tiles,
               sends no beat with its end flag        tile that yields no quad                all-empty primitives, runs of them
L2   high      A closed clock gate keeps a phantom    Every clock gate forced open while its  Bench run ``reset`` from a random start
               lane entry through a synchronous       unit's reset is asserted and in bist    with quad_ready low
               reset                                  mode
L3   high      A reset in mid-packet makes the        Start-of-packet bit on every beat,      Bench run ``reset`` (mid-packet and
               decoder read beat 2 as a kind, and     beats dropped up to the next start;     mid-primitive) and ``malformed``
               tiles take another primitive's planes  a tile waits for a slot written since
                                                      reset
L4   moderate  Staging macros clocked behind a        Macro clock pins never behind a         Bench run ``bist``; BIST on the final
               functional gate get no edges in bist   functional gate; gates open in bist     netlist in sign-off's gate-level
               mode, and BIST fails a good die        mode                                    simulation (release run)
L5   moderate  Empty tiles dropped before the         Every last tile reaches the slot        Bench run ``ordering`` with a plane
               coefficient read never free their      release                                 write to the same slot after an empty
               slot, so writes wait for ever                                                  last tile
B1   high      Macro power from Liberty and the       Grid and macro straps sized for about   IR estimate at the floorplan; sign-off
               specification is about 126 mW, not     180 mW                                  ``ir``: 1.25% at 177.9 mW (release
               35 mW                                                                          run)
B2   high      An outline sized on synthesized area   Utilization counted on the routed       Floorplan check; 53.1% routed on the
               lands at 60 to 65% routed              design; outline fixed at RTL freeze     freeze outline (run R5)
B3   high      Lanes chosen on synthesized counts     Both settings synthesized and placed    Run record R2 (96,360 against 77,549)
               ignore 8,000 to 12,000 placed cells
B4   moderate  Lane 0 north of the keep-out sits at   Tile setup and merge under the          Global placement density and congestion
               92% density while the west half sits   coefficient row, lanes either side of   in the run record
               at 24%                                 the keep-out in the lower half
B5   high      No orientation faces the north row     Face-to-face macro pairs across         Floorplan check (orientation, pin sides);
               south, and five 28 um queue macros     shared channels; the queue in two       routes R4 and R5 with no violation
               do not fit one column                  columns
S1   high      The lane rule picks one lane, which    LANES fixed at 2 (Block Specification   Bench run ``workload``; run record of
               sends at most 500 beats per 1,000      10.3); two lanes fit under the cell     both placed counts
               cycles against the target of 950       ceiling of 106,000
S2   high      Readies rise while BIST owns the       Readies and quad_valid held low while   Bench run ``bist`` (links checked idle,
               memories, so planes and tiles taken    bist_en is 1; a reset and a rate-map    then reset and traffic)
               during BIST are lost or read march     reload required after BIST (Interface
               data as planes                         Specification 8)
===  ========  =====================================  ======================================  ==========================================

2 Release 1.1
=============

The release 1.1 change (the sample-rate override, made as an ECO on the
routed 1.0 layout) was reviewed in the same way, against the documents of
the change, its patches and the ECO database. Concrete cases were worked
through packets meeting in one or adjacent cycles, a plane packet waiting
for a live slot, reset in mid-packet, BIST coverage of the new coefficient
bit, the collar's input timing, the rate-code path, scan, end-only beats and
throughput. The two faults found are listed below, and no functional fault
was found.

===  ========  =====================================  ======================================  ==========================================
Id   Severity  Failing case                           Fix                                     Covering test or run
===  ========  =====================================  ======================================  ==========================================
R1   low       Interface Specification 7.1 said a     7.1 now says the write records the      Bench run ``override_slots`` (a draw-state
               plane write records the current draw   draw state copied at beat 2 (4.3)       packet while the plane word waits for its
               state. With the slot live and a                                                slot); the text itself has no test
               draw-state packet setting the
               override while the plane word waits,
               that reading gives 1 where the RTL
               and the model give 0
R2   low       The draft ECO record named 14 added    Record R8 rebuilt from the database     Sign-off ``frozen`` figures of the
               cells with hold buffers on scan links  that was signed off, naming the buffer  release run (cells added, at most 20)
               only; the database holds one more      on that net
               buffer on the collar's functional
               input of coefficient bit 303
===  ========  =====================================  ======================================  ==========================================

3 The 1.2 GHz Grade
===================

The plan of the 1.2 GHz grade (release 1.1's function at 833 ps on the 1.0
outline and pins) was reviewed in the same way, against the requirements and
the grade's limits. Its four findings are listed below.

===  ========  =====================================  ======================================  ==========================================
Id   Severity  Failing case                           Fix                                     Covering test or run
===  ========  =====================================  ======================================  ==========================================
G1   high      Link budgets scaled with the period    Budgets kept at 380, 470 and 425 ps     Sign-off timing of the grade with its
               (336, 416 and 376 ps) let the block    in the grade's limits (Block            port budgets (``sdc`` and ``slack``,
               take 387 ps of a setup-stream path     Specification 10.5)                     runs R10 and R11)
               whose 470 ps route across the engine
               does not shrink: 470 + 387 + 30 =
               887 ps against 833 ps
G2   medium    At about 197 mW the block's drop       Macro power scaled by 943/833 in the    Sign-off ``ir`` check of the grade;
               grows, and the top's share under the   limits; the integration notes give      Integration Notes, sections 3 and 8
               1.0 split would total 2.2%             the grade's drop and the top's
                                                      smaller share
G3   medium    An RTL change that lengthens a reset   The grade is a drop-in with no change   Locked bench on the grade's RTL and on
               or a handshake cannot be tested by     seen at the ports; internal changes     its synthesized and final netlists
               the locked bench                       get unit tests                          (``bench`` and ``gatesim``); the grade
                                                                                              changed no RTL, so no unit test was
                                                                                              added
G4   medium    The worst functional macro input       Macro input budget derived at 833 ps    ``make macro-setup`` on the grade (72.0
               (102.8 ps at 943 ps) is about -7 ps    (Block Specification 10.5). Synthesis   ps at worst, run R10); cells against the
               at 833 ps against 40 ps, and Vt        and repair at 833 ps shortened the      ceiling (104,119 of 106,000, run R10)
               swaps cannot reach the collar or the   rate-map path by 73 ps, so no
               hold padding                           register was moved; hold padding kept
                                                      at 13 ps for a skew within 2 ps of
                                                      1.0's
===  ========  =====================================  ======================================  ==========================================

4 The Low-Power Build
=====================

The plan of the low-power build (release 1.1's function at 943 ps with a
clock gate on every macro clock pin, Block Specification 10.6) was reviewed
in the same way, against the requirements, the plan and the build's limits,
with the power estimate recomputed from the macros' Liberty and the
workload. Its four findings are listed below.

===  ========  =====================================  ======================================  ==========================================
Id   Severity  Failing case                           Fix                                     Covering test or run
===  ========  =====================================  ======================================  ==========================================
P1   high      The wrapper's fixed ``ICGx1``, which   A drive-sized kit gate for each macro   Sign-off ``clocks``, ``electrical`` and
               repair does not size and the tree      clock pin, kept out of repair; the      ``slack`` on the low-power build;
               does not buffer, gives about 380 ps    tree is balanced through it, so its     ``make lowpower-checks`` (macro inputs
               of slew and 193 ps of delay at SS      clock pin comes early by its own        and the 31 gate enables at 40 ps); cells
               into a 25 fF macro clock pin;          delay; enable budgets derived from      against the ceiling (runs R13, R14)
               balanced as a register it leaves       Liberty and held to 40 ps. The DC
               about -71 ps of hold at every macro    gates of the plan's range take 30 to
               input and 5,400 more hold buffers,     45 ps more enable setup than
               and pulled early the rate-map enable   ``ICGx5_ASAP7_75t_SL``, which is
               is about -103 ps                       used (Block Specification 10.6)
P2   medium    An enable registered from a valid      Each enable is the macro pin that       Unit benches ``cps_macro_clock_gate``
               tile at the queue head opens the       names the access, after the collar,     and ``cps_interp_macro_clocks`` (an
               coefficient gates in about 95% of      in the same cycle                       edge only in access cycles); sign-off
               the workload's cycles, about 13 mW                                             power with its breakdown (run R14)
               lost, about 152 mW with the rate-map
               gates alike
P3   medium    A larger share of the 2% for the top,  The top's share stays at release        Sign-off ``ir``; ``make lowpower-ir``,
               taken from the workload's lower        1.1's 6.1 and 5.2 mV                    the drop with every macro gate open;
               drop, fails on a stream of one-quad                                            Integration Notes, section 9
               tiles, which opens the gated pins
               half the time: 2.14% on VDD and
               2.16% on VSS
P4   low       A mutant that holds a new enable high  Enables small and in one place, one     Sign-off ``mutants`` on the low-power
               adds only idle edges, which no port    AND in each wrapper; mutants run on     RTL before the layout (run R14); the
               shows; if the proof does not finish    the patched RTL before the layout; a    surviving reset term is caught by both
               for two of them, the general draw      survivor gets a unit test and a row     unit benches and listed in the open
               falls to 25 of 30 against 26           in the open items                       items
===  ========  =====================================  ======================================  ==========================================

5 Spare Cells and Release 1.4
=============================

The plan of the spare cells and of the rate cap as a metal-only change
(*cps_interp Block Specification*, sections 10.7 and 10.8) was read against
the requirements and the released project, and fixed before the spare
build was laid out. Its four findings are listed below.

===  ========  =====================================  ======================================  ==========================================
Id   Severity  Failing case                           Fix                                     Covering test or run
===  ========  =====================================  ======================================  ==========================================
M1   high      About 140 spare scan flops with scan   Every spare flop stitched in the        ``make scan-shift`` on both layouts
               input and scan enable tied make the    spare build, dealt to the chains by     (``spare-checks``, ``rel14-checks``);
               project's scan check read 16 chains    count, its scan enable on the tree's    sign-off hold at FF in shift mode on
               holding N of N+140 scan flops, on the  leaf, its links padded there; the       both layouts (runs R17, R18)
               spare build and again on the change;   change alters only data and
               stitching a new register by metal      functional loads
               alone fails as in R8, where four of
               six new scan links needed hold
               buffers
M2   high      Bit 304's collar input at              Hold cells in the groups beside the     Sign-off hold at FF on release 1.4; the
               ``u_coeff4`` is constant in 1.3; fed   coefficient collars, the decoder and    trial's timing of the new ends (run R18)
               from a spare flop it needs hold        the combiner; a trial mapping timed
               padding at the 13 ps margin, as bit    at FF before the spare build is final
               303 did in R8, which a metal change
               cannot add; R14 leaves 1.8 ps over
               the 10 ps kept at FF
M3   medium    The project's ECO step hands a newly   A separate stage that edits the         Sign-off ``frozen`` (base layers) and
               synthesized netlist to the router's    connections of named spares only,       ``goals`` on release 1.4; ``make
               netlist update, which removes cells    repair and fill off, proved equal to    rel14-equivalence`` (run R18)
               the target lacks (1,519 scan-path      the patched RTL; 1.1's script
               buffers in R8) and adds logic of its   unchanged
               own choosing; on the spare build it
               would remove every spare and add
               about ten cells
M4   medium    The cap needs about 16 gates and two   Groups with two AOI22, two OAI22 and    The trial mapping's proof; the change's
               flops, four of them mux-like (AOI22    four inverters, denser by the           equivalence (``make rel14-equivalence``,
               or OAI22), against one of each per     decoder, combiner and ``u_coeff4``;     run R18)
               group and "three flops and seven       the mapping stated and proved before
               gates"                                 the spare build is final
===  ========  =====================================  ======================================  ==========================================

The mapping that was then made needed three flops, not two: the combiner
must sample coefficient bit 304 in cycle 2 beside the override, because the
coefficient word changes in every cycle that admits a tile. Each group holds
two, and the decoder's and the combiner's groups lie apart, so the count
sufficed (Block Specification 10.7).

6 Portrait Outline
==================

The plan of the portrait build was read by one reviewer against the
requirements and the released project, and fixed before the layout. The
build lays release 1.4's function out anew on an outline taller than it is
wide (*cps_interp Block Specification*, section 10.9). Its five findings are
listed below.

===  ========  =====================================  ======================================  ==========================================
Id   Severity  Failing case                           Fix                                     Covering test or run
===  ========  =====================================  ======================================  ==========================================
T1   high      The floorplan check passes the aspect  The check takes the orientation from    Floorplan check on every layout in CI,
               only as width over height in 1.4 to    the build's settings and holds the      the portrait's among them; ``make
               1.6, so the portrait (0.65) fails      long side over the short in 1.4 to      check-floorplan-bad`` and ``make
               every CI run. Its spoiled copy must    1.6; a pin order item holds each edge   portrait-check-floorplan-bad`` (two
               fail on exactly two items, and with    to the pin script's order; the spoiled  items); ``make check-floorplan-pins-bad``
               no frozen table nothing holds the      copy still fails on its two items       and ``make
               pin order of each edge                                                         portrait-check-floorplan-pins-bad`` (two
                                                                                              tile pins swapped fail pin order alone)
T2   medium    Port budgets count from the mean       Release 1.4's port register skew and    Sign-off ``clocks`` port skew at SS, TT
               clock arrival, so insertion delay      port register hold at FF kept; the      and FF; sign-off port timing (``slack``
               does not come off the 488 ps of the    derate budgeted as 5% of the port       input and output setup and hold in
               quad link, and R3's 333 to 358 ps      registers' arrival at SS; insertion     every mode) on the portrait (run R21)
               came from a trial tree on other        delay not held (Block Specification
               buffers. Skew and the derate on a      10.9)
               longer unshared tree bind
T3   low       A quarter turn of 1.0 (175.23 x        Die on both grids, with a core of       Floorplan check's ``macro_grid`` item on
               261.954 um) is 962.2 rows high, and    3,205 sites by 987 rows                 the portrait; sign-off die goal
               175 x 262 um is 3,200.7 sites wide                                             (``die_area_um2``)
T4   medium    The ceiling leaves 1,964 cells over    Cell budget by stage; grid spare        Cell count by stage in run R21 (``make
               release 1.4, against 2,818 that a      groups dropped first, nearest an        portrait-cell-budget``); sign-off
               fresh layout added in R14 and 3,932    anchor, if hold repair would have       ``size`` and the project's
               for 2 ps of hold in R7; a north row    under 1,000 cells of headroom after     ``placed_cells`` item
               takes grid points from the spares      the tree
T5   medium    Release 1.4's 24,433 um2 fills 54.3%   Die of 175.23 x 268.65 um (47,076       Sign-off goal ``die_area_um2`` under the
               of the core of its 45,902 um2          um2), 53.0% on release 1.4's area;      locked limits; the project's utilization
               outline, so a portrait of that area    die goal locked at 47,076 um2           on the routed portrait (``make
               cannot be at 53%                                                               portrait-checks``)
===  ========  =====================================  ======================================  ==========================================

Each finding was fixed as listed before the layout. In run R21 the
floorplan check took the portrait's arrangement from its settings and
passed on the routed portrait, pin order included, and both spoiled copies
failed as designed (T1). The port register skew came to 17.9 ps, over the
16.1 ps of release 1.4 that the fix of T2 keeps, which run R21 lists as
not met, and hold from the input ports at FF to 13.0 ps against 12.7 ps.
The die lies on both grids, and every macro on the site and row grid (T3).
No spare group was dropped: after the tree the layout held 100,732 cells,
leaving 5,268 for hold repair, and it ends at 102,811 (T4). Sign-off reads
a die of 47,076 um2 against the locked goal, and the project's utilization
of the routed portrait is 52.7% (T5).
