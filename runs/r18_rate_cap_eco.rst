.. ============================================================================
.. r18_rate_cap_eco.rst : release 1.4 rate cap as a metal-only change
.. ============================================================================

=============================================
R18 Rate Cap as a Metal-Only Change
=============================================

1 Change
========

Release 1.4 adds the rate cap, draw-state bit 12 (*cps_interp Interface
Specification*, sections 4.3, 6.1 and 7.2), to the spare build of run R17
by changing connections alone (*cps_interp Block Specification*, section
10.8). The RTL, model and benches changed first, as ``eco/rel14.patch`` and
``eco/rel14_bench.patch`` after the low-power patch. The locked bench passed
all 12 runs on the patched RTL, the new ``rate_cap`` run among them, with
99.4% line coverage and 26 of 30 and 19 of 20 mutants caught, before any
layout. The cap's unit benches (``make rel14-unit``) pass, and fail on a
spoiled cap (``make rel14-unit-bad``).

The change is the stage ``flow/rel14/rate_cap_eco.tcl`` (``make
rel14-layout``) on a copy of the routed spare build. It finds each
function point by query from the low-power registers (the override's
next-state gate, the beat 2 clock gate's enable, the plane register of beat
bit 12, the collar of coefficient bit 48 at ``u_coeff4``, the combiner's
rate register) and takes the nearest free spare of each kind. It wired 21
spares: 3 flops, 8 inverters, 3 NAND2, 3 OAI22, 2 AOI22 and 2 hold cells.
No cell was added, removed, moved or resized, the fill stayed, and only the
40 nets whose pins changed were routed again (18 of them new), with no
repair and no fill placement. The changed nets use M1 to M7 and the vias
between them; their wire grew from 512 to 747 um.

2 Trials
========

The mapping was first tried on the spare build's first layout and timed in
every mode at SS and FF on the flow's own extraction, against the routed
repair's 13 ps hold margin.

The first trial took the combiner's sample of bit 304 from the group beside
the override's sample, 52 um from the rate register, and fed the collar's
BIST data straight into the OAI22. It left 12.5 ps of setup at the rate
register's bit 3 and 11.9 ps of hold at ``u_coeff4`` ``wd_in[48]`` in bist
mode at FF, which no longer passed the AND2 that had fed it. The second
trial took the sample from the group beside the rate register, so that the
wire from the macro falls in the cycle of the read, and put one hold cell
on each data input of the collar's OAI22. The new ends then read as below,
in ps, on the flow's extraction.

==============================  ========  =======  ========  =======
End (func mode)                 Setup SS  Hold SS  Setup FF  Hold FF
==============================  ========  =======  ========  =======
``draw_cap`` D                  289.8     74.9     587.9     32.5
``plane_cap`` D                 314.0     72.8     606.6     30.7
``sample_cap`` D                616.1     175.6    630.9     185.3
``u_coeff4`` ``wd_in[48]``      429.3     248.3    644.8     93.4
``out_rate[3]`` D               16.9      108.0    475.2     45.6
``out_rate[2]`` D               18.7      119.1    475.2     48.8
==============================  ========  =======  ========  =======

In bist mode the collar input held 32.3 ps at FF. The rate register's
worst path comes from ``primitive_rate`` through both combiners and the
clamp, and the cap's two gates lie at its end. Sign-off's timing of the
spare build gives this register 76.1 ps before the change, and the flow's
timing reads the block's worst setup path 7 ps below sign-off's (26.7
against 33.6 ps), so the trial was kept and judged at sign-off.

The second trial was proved equal to the patched RTL (section 4) and is the
layout signed off below. The spare build was then laid out once more, with
the low-power cells' dont_touch marks given back (run R17), which left its
DEF and netlist unchanged, and the change rebuilt on it gave the same routed
DEF (SHA-256 3c8098a4).

3 Results
=========

The whole sign-off of release 1.4 (``signoff run
signoff/cps_interp_rel14.toml --record``, 55 minutes at four jobs) gave
SIGNOFF PASS, 29 checks passed, and wrote the layout's 17 record figures to
runs/signoff.csv. The frozen check passed on ports, pins, pin order,
outline, placement, clock tree and base layers (the same cells in the same
places, fill too), and the goals allowed no cell added, removed, resized or
moved; sign-off counts 40 nets rerouted. The locked bench's 12 runs passed
on the patched RTL and on the routed netlist, and the mutant check caught
26 of 30 and 19 of 20.

The table below sets release 1.4 against the spare build (run R17), both
from their whole sign-offs. Macro input and gate enable slack are ``make
macro-setup`` on each sign-off's timing.

===================================  ==============  ==============
Figure                               Spare build     Release 1.4
===================================  ==============  ==============
Setup slack, func and bist, SS       +33.6 ps        +20.2 ps
Setup slack, shift, SS               +1,565.7 ps     +1,565.9 ps
Hold slack, every mode, FF           +11.8 ps        +11.8 ps
Worst macro input, SS                80.0 ps         80.0 ps
``u_coeff4`` macro inputs, SS        119.3 ps        119.3 ps
Worst gate enable, SS                73.9 ps         73.9 ps
Power, workload, TT                  127.9 mW        127.9 mW
Static drop, VDD                     0.83% (5.8 mV)  0.83% (5.8 mV)
Static drop, VSS                     0.88% (6.2 mV)  0.88% (6.2 mV)
Cells as placed                      104,036         104,036
SLVT share                           6.0%            6.0%
Wire length                          582,776 um      583,011 um
===================================  ==============  ==============

The worst setup path of the block is now the cap's, as the trial foresaw:

::

    setup/func/SS  +20.2 ps  u_rate_combiner.primitive_rate[3]$_DFF_P_/QN
                             to u_rate_combiner.out_rate[3]$_DFF_P_/D
    hold/func/FF   +11.8 ps  u_coverage_merge.planes_entry[0].stored[149]$_DFF_P_/QN
                             to spare_g56_ff0/SI

The hold path is a scan link that the spare build padded, unchanged by the
cap. Every new end of the cap keeps at least 30 ps of hold at FF on the
flow's timing (section 2). The project's checks on the routed netlist
(``make rel14-checks``) passed: scan shift through the 16 chains of 1,341
to 1,342 flops with all 21,459 scan flops, the control outputs known after
reset in four-state simulation, the macro inputs and the 31 gate enables
(73.9 ps at sign-off, 63.5 ps on the flow's estimate), 104,036 cells, 6.0%
SLVT and BIST in 5,126 cycles. The hand-off package (``make
rel14-handoff-check``) passed 93 of its 94 items, ``gds_macros`` open.

4 Equivalence
=============

The routed netlist keeps the low-power synthesis's logic around the
spares, so the stages of the patched RTL's synthesis, which the checker
takes as hints, do not lead to it. With them, from the RTL to the routed
netlist, the checker found no relation between the registers in mode
replace, and in mode reset it had not decided after its 20 minutes. The
proof (``make rel14-equivalence``) therefore takes two steps: the patched
RTL against its own synthesis, with that synthesis's stages (EQUIVALENT,
mode replace, 29 s), and that synthesized netlist against the routed one
after an 8-cycle reset (EQUIVALENT, mode reset, under a minute), both with
``scan_en`` held at 0 and the unused spares in the netlist. The second step
finds the spare build's netlist unequal to the patched synthesis
(``make rel14-equivalence-bad``). Sign-off's own equivalence check proved
every register's next state of the routed netlist equal to the patched
synthesis.

5 Not Run
=========

The drop with every macro gate open on the spare build and on release 1.4
(``make spare-ir`` and ``make rel14-ir``) is reported in the integration
notes. No attempt beyond the second trial was needed, so the metal-only
push did not reach its third attempt, and no layout ECO with added cells
was made. The release run that signs off all six layouts together is not
part of this record.
