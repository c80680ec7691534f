# cps_interp

`cps_interp` is the coarse-pixel shading interpolator of one raster engine of
the GPU's pixel front end. It takes 8x8-pixel tiles from the rasterizer and
setup packets from the primitive setup stream, looks up each tile's
screen-space shading rate, combines it with the draw's and the primitive's
rates, folds the tile's coverage into coarse pixels and quads, and sends
perspective-correct barycentrics and their derivatives to the wave launcher,
one coarse quad every two cycles. It is one flat ASAP7 block at 943 ps
(1.06 GHz) with twenty SRAM macros, three memory BIST controllers and sixteen
scan chains, and has a 1.2 GHz grade at 833 ps and a low-power build at
943 ps on the same outline and pins. The low-power layout also comes with
70 groups of spare cells (the spare build), on which release 1.4 adds a
rate cap by a change of metal and vias alone. The GPU places eight copies.

![Routed layout of cps_interp](doc/images/cps_interp_routed.png)

The picture shows the routed block of release 1.0 (commit 379d014), with the
upper supply layers hidden: the rate-map and coefficient macros along the
north edge, the tile queue in the west band, the staging macros in the east
band and the monitor keep-out at 60% of the width and 40% of the height.

## Status

**Release 1.0 is commit 379d014, and it is signed off.** The release run
(run R7, *R7 Release 1.0*) was `make release` on a clean clone of
that commit beside the project's locked limits, with an empty build folder:
it rebuilt the layout from the RTL, ran the whole sign-off under its release
bars and gave SIGNOFF PASS, all 29 checks passed, the lock check, gate-level
simulation, equivalence, the RTL match, crossings, timing in all three
modes, power, IR, DRC, LVS, the goals and the record among them. The
project's own checks that `make release` runs after the command all passed.
The later commits add documents, the IR trace (run R6) and releases 1.1 to 1.4,
and change no input of the 1.0 layout: the release 1.1 run rebuilt it byte
for byte and signed it off again. RTL freeze is declared
on the RTL of run R4 (*cps_interp Runs*, section 3). Open items are listed under Open
below.

**Release 1.1 is commit 02a6ec6, and it is signed off.** It adds the
sample-rate override (draw-state bit 11, *cps_interp Interface
Specification*, sections 4.3 and 10) as an ECO on the routed 1.0 layout:
the RTL, model and bench change is the patch in `eco/`, and `make
eco-layout` brings the 1.0 database to the patched netlist with 15 cells
added and no 1.0 cell moved, removed or resized (run R8,
*R8 Sample-Rate Override as a Layout ECO*). Its release run (run R9,
*R9 Release 1.1*) was `make release` on a clean clone of that
commit beside the locked limits, with an empty build folder: it rebuilt 1.0
byte for byte and gave SIGNOFF PASS for it, applied the ECO and gave SIGNOFF
PASS for the ECO's own configuration under the release bars, 30 checks
passed, the frozen check (ports, pins, pin order, outline, placement and
clock tree of 1.0), the goals (15 cells added, 0 moved, 37 nets rerouted)
and the record among them. Setup +40.5 ps at SS and hold +10.8 ps at FF in
every mode; the ECO netlist was proved equal to the patched RTL and the
project's checks on the ECO layout passed. Two earlier release runs of 1.1
(commits 8f35825 and 542a1c0) failed only on rows missing from the record.
The figures in the table below are those of release 1.0; R9 gives 1.1's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func and bist, SS | 943 ps | +40.5 ps setup slack | R7 release run, 379d014 |
| Scan shift clock, SS | 4.0 ns | +1,522.9 ps setup slack | R7 release run, 379d014 |
| Hold, every mode, FF | 0 ps or more; 10 ps kept for the top | +11.2 ps | R7 release run, 379d014 |
| Port register skew | 5% of the period | 16.4 ps | R7 release run, 379d014 |
| Macro input setup slack, collars in | 40 ps | 102.8 ps worst | `make macro-setup` in the R7 release run, 379d014 |
| Throughput | 950 beats per 1,000 cycles | 1,000 | bench `test=workload`, R7 release run |
| One-quad primitives | 667 beats per 1,000 cycles | 667 | bench `test=small`, R7 release run |
| Tile to first quad in lane 0, from idle | 9 cycles | within 9 (RTL assertion at four idle points) | bench `test=ordering`, R7 release run |
| BIST length | 12,000 cycles | 5,126, also on the final netlist | bench `test=bist` and gate-level simulation, R7 release run |
| Cells as placed | at most 106,000 | 99,744 | R7 release run, 379d014 |
| Utilization, routed | 53% | 53.3% | R7 release run, 379d014 |
| Outline | about 1.5:1, at most 45,903 um2 | 261.954 x 175.23 um die (45,902 um2), 1.501:1 core | R7 release run (goals), 379d014 |
| SLVT share | at most 28% | 8.4% | `make design-figures` in the R7 release run |
| Scan | 16 chains within 2% | 1,332 to 1,333 flops, every chain shifted on the final netlist | `make scan-shift` in the R7 release run |
| Control outputs after reset, four-state | known | known in every cycle | `make reset-known` in the R7 release run |
| Static IR drop per rail | 2% | 1.25% (8.8 mV) at 177.9 mW, every M9 strap fed along its length | R7 release run, 379d014 |
| Router violations, DRC, LVS | none beyond a stock block's | 0; DRC only stock rules; LVS passes | R7 release run, 379d014 |
| Mutants caught | 85% of 30, 70% of 20 | 93% (28 of 30), 95% (19 of 20) | R7 release run, 379d014 |
| Coverage of lines and branches | 90% | passed | R7 release run, 379d014 |
| Record of figures | runs/signoff.csv | every figure within 2% of the R5 record | R7 release run, 379d014 |

The twenty macros have typical-corner timing views and abstract models only,
so every figure that rests on them is an estimate: setup and hold on macro
paths (timed with the views derated by 10% each way), the macro input setup
slack, power and IR drop.

### 1.2 GHz grade

The 1.2 GHz grade carries release 1.1's function at 833 ps. It is laid out
anew from synthesis in its own work folder, on the outline, pins, floorplan
and flow of 1.0 (*cps_interp Block Specification*, section 10.5), so the
top can take either grade without a change to its floorplan. Its first
layout closed timing at sign-off and missed one port buffer, and its second,
with the port buffers kept, passed every check of a whole sign-off but the
written reasons of six case-analysis lines, which were then added without a
change to the layout (run R10, *R10 The 1.2 GHz Grade, First Layouts*).

**Release 1.2 is commit 715d9ee, and it is signed off.** It adds the
1.2 GHz grade to releases 1.0 and 1.1. Its release run (run R11, *R11
Release 1.2*) was `make release` on a clean clone of that commit beside the
locked limits, with an empty build folder: it rebuilt all three layouts
byte for byte and gave SIGNOFF PASS for 1.0 (29 checks), for 1.1 (30) and
for the grade `cps_interp-fast` (30, the frozen check of ports, pins, pin
order and outline against 1.0 and the record among them). Both netlists
were proved equal to the patched RTL. The project's checks passed on all
three, except the flow's own macro input estimate on the grade, listed
under Open below, so `make release` ended with a non-zero status after the
three verdicts. The grade's hand-off package (`make fast-handoff-check`)
passes 93 of its 94 items, `gds_macros` open.

The grade's targets and figures are set beside those of 1.0 below. The
figures are those of run R10 (commit e486563), and the release run R11
rebuilt that layout byte for byte and gave the same.

| Target | 1.0 specification | 1.0 measured (R7) | Grade specification | Grade measured (R10) |
|---|---|---|---|---|
| Core clock, func and bist, SS | 943 ps | +40.5 ps setup slack | 833 ps | +28.0 ps setup slack |
| Scan shift clock, SS | 4.0 ns | +1,522.9 ps | 4.0 ns | +1,645.2 ps |
| Hold, every mode, FF | 10 ps kept for the top | +11.2 ps | 10 ps kept for the top | +10.4 ps |
| Link budgets, tile, setup, quad | 380, 470, 425 ps | met | 380, 470, 425 ps | met |
| Port register skew | 5% of the period | 16.4 ps | 5% of the period (41.7 ps) | 18.8 ps |
| Macro input setup slack, collars in | 40 ps | 102.8 ps | 40 ps | 72.0 ps (flow estimate 36.7 ps, listed) |
| Throughput | 950 beats per 1,000 cycles | 1,000 | 950 | 1,000 |
| BIST length, also on the final netlist | 12,000 cycles | 5,126 | 12,000 cycles | 5,126 |
| Cells as placed | at most 106,000 | 99,744 | at most 106,000 | 104,119 |
| Outline | at most 45,903 um2 | 45,902 um2 | at most 45,903 um2, as 1.0 | 45,902 um2, pins and pin order as 1.0 |
| SLVT share | at most 28% | 8.4% | at most 28% | 10.9% |
| Scan | 16 chains within 2% | 1,332 to 1,333 | 16 chains within 2% | 1,332 to 1,333 |
| Power, workload at TT | -- | 177.9 mW | -- | 203.5 mW |
| Static IR drop per rail | 2% | 1.25% | 2% | 1.36% (VSS), 1.32% (VDD) |
| Router violations, DRC, LVS | none beyond a stock block's | 0, pass, pass | as 1.0 | 0, pass, pass |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | as 1.0 | 27 of 30, 19 of 20 |

### Low-power build

The low-power build carries release 1.1's function at 943 ps with a clock
gate on each of the 31 macro clock pins, so that a macro is clocked only in
the cycles that access it (*cps_interp Block Specification*, section
10.6). It is laid out anew from synthesis in its own work folder
(`build/lowpower`) on the outline, pins, floorplan and flow of 1.0, from
release 1.1's sources with the patch `eco/lowpower.patch`. Release 1.1's
power split (run R12) showed the macros' clock pins to be half of its
177.9 mW, and the first attempt (run R13) met the goal of 150 mW with one
change, the macro clock gates. The second attempt (run R14) changed the
gate cell for a shorter enable setup.

**Release 1.3 is commit 39374a9, and it is signed off.** It adds the
low-power build to releases 1.0, 1.1 and 1.2. Its release run (run R15,
*R15 Release 1.3*) was `make release` on a clean clone of that commit
beside the locked limits, with an empty build folder: it rebuilt all four
layouts byte for byte and gave SIGNOFF PASS for 1.0 (29 checks), 1.1 (30),
the grade (30) and `cps_interp-lowpower` (30, among them power at
127.6 mW against the goal of 150 mW, IR, the frozen check of ports, pins,
pin order and outline against 1.0, gate-level simulation, DRC, LVS, the
mutant check on the patched RTL and the record). All three patched netlists
were proved equal to their RTL. The project's checks passed on all four
except the flow's own macro input estimate on the grade and on the
low-power build, listed under Open below, so `make release` ended with a
non-zero status after the four verdicts. The low-power build's hand-off
package (`make lowpower-handoff-check`) passes 93 of its 94 items,
`gds_macros` open.

The build's targets and figures are set beside those of release 1.1 below.
The figures are those of run R14 (commit d230529), and the release run R15
rebuilt that layout byte for byte and gave the same.

| Target | Specification | 1.1 measured (R9, R12) | Low-power measured (R14) |
|---|---|---|---|
| Power, workload at TT | at most 150 mW | 177.9 mW | 127.6 mW |
| Core clock, func and bist, SS | 943 ps | +40.5 ps setup slack | +33.6 ps setup slack |
| Hold, every mode, FF | 10 ps kept for the top | +10.8 ps | +11.8 ps |
| Link budgets, tile, setup, quad | 380, 470, 425 ps | met | met |
| Macro input setup slack, collars in | 40 ps | 102.8 ps | 80.1 ps |
| Macro clock gate enables | 40 ps | -- | 74.0 ps (31 gates) |
| Throughput | 950 beats per 1,000 cycles | 1,000 | 1,000 |
| BIST length, also on the final netlist | 12,000 cycles | 5,126 | 5,126 |
| Cells as placed | at most 106,000 | 99,759 | 102,562 |
| Outline | at most 45,903 um2, pins and pin order as 1.0 | 45,902 um2 | 45,902 um2, frozen check passed |
| SLVT share | at most 28% | 8.4% | 6.1% |
| Scan | 16 chains within 2% | 1,332 to 1,333 | 1,332 to 1,333 |
| Static IR drop per rail, workload | 2% | 1.12% (VDD), 1.25% (VSS) | 0.83% (VDD), 0.88% (VSS) |
| Static IR drop, every macro gate open | 2% | -- | 0.83% (VDD), 0.88% (VSS), IR trace |
| Router violations, DRC, LVS | none beyond a stock block's | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 |

### Spare build and release 1.4

The spare build is the routed low-power layout of release 1.3 with 70
groups of spare cells laid into its fill by a scripted stage (`make
spare-layout`, run R17, *R17 Spare Build*), with no low-power cell moved,
removed or resized (*cps_interp Block Specification*, section 10.7).
Release 1.4 adds the rate cap (draw-state bit 12, *cps_interp Interface
Specification*, sections 4.3, 6.1 and 7.2) to it by changing connections of
21 named spares and rerouting 40 nets, with no cell added, removed, moved or
resized and the fill in place (`make rel14-layout`, run R18, *R18 Rate Cap
as a Metal-Only Change*). Its RTL, model and bench are the patches
`eco/rel14.patch` and `eco/rel14_bench.patch`, applied after the low-power
patch by `make rel14-src`, and `make rel14-equivalence` proves the routed
netlist equal to the patched RTL in two steps.

**Release 1.4 is commit 74bb812, and it is signed off.** It adds the spare
build and the rate cap to releases 1.0 to 1.3. Its release run (run R19,
*R19 Release 1.4*) was `make release SIGNOFF_JOBS=8` on a clean clone of that
commit beside the locked limits, with an empty build folder: it rebuilt all
six layouts byte for byte and gave SIGNOFF PASS for 1.0 (29 checks), 1.1
(30), the grade (30), the low-power build (30), `cps_interp-spare` (30) and
`cps_interp-rel14` (30, among them the frozen check of base layers and the
goals of no cell added, removed, moved or resized), signing them off two at
a time, side by side at four jobs each, in 184 minutes. Every equivalence
check and every project check passed, so `make release` ended with status
zero. Both layouts passed their whole sign-off first in the development
checkout (R17, R18), where the spare build failed only the record until its
rows were written.

The targets of both layouts are set beside those of release 1.3 below,
each figure from the whole sign-off of the run named.

| Target | Specification | 1.3 low-power (R14) | Spare build (R17) | Release 1.4 (R18) |
|---|---|---|---|---|
| Power, workload at TT | at most 150 mW | 127.6 mW | 127.9 mW | 127.9 mW |
| Core clock, func and bist, SS | 943 ps | +33.6 ps | +33.6 ps | +20.2 ps |
| Hold, every mode, FF | 10 ps kept for the top | +11.8 ps | +11.8 ps | +11.8 ps |
| Macro input setup slack, collars in | 40 ps | 80.1 ps | 80.0 ps | 80.0 ps |
| Macro clock gate enables | 40 ps | 74.0 ps | 73.9 ps | 73.9 ps |
| Cells as placed | at most 106,000 | 102,562 | 104,036 | 104,036 |
| Cells added, removed, moved, resized | none moved, removed or resized; none added in 1.4 | -- | 1,474, 0, 0, 0 | 0, 0, 0, 0 |
| Outline, pins, pin order | as 1.0 | frozen check passed | frozen check passed | frozen check passed, base layers too |
| SLVT share | at most 28% | 6.1% | 6.0% | 6.0% |
| Scan | 16 chains within 2%, every scan flop | 1,332 to 1,333 | 1,341 to 1,342, 21,459 flops | 1,341 to 1,342, 21,459 flops |
| BIST length | 12,000 cycles | 5,126 | 5,126 | 5,126 |
| Throughput, one-quad tiles | 950 and 667 beats per 1,000 cycles | 1,000, 667 | 1,000, 667 | 1,000, 667 |
| Static IR drop per rail, workload | 2% | 0.83%, 0.88% | 0.83%, 0.88% | 0.83%, 0.88% |
| Static IR drop, every macro gate open | 2% | 0.83%, 0.88% (IR trace) | 0.83%, 0.88% (IR trace) | 0.83%, 0.88% (IR trace) |
| Router violations, DRC, LVS | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Hand-off package | every item | 93 of 94 | 93 of 94 | 93 of 94 |

![Release 1.4: spare groups and the cap's rerouted nets](doc/images/cps_interp_rel14_routed.png)

The picture (`make rel14-picture`, from release 1.4's routed DEF at commit
fe07f72) shows the macros in grey, the 70 spare groups in blue, the 21
spares that the cap wires in green and its 40 rerouted nets in red.

## Open

- Release 1.1: each of chains 4, 7 and 9 gained a flop in the ECO, which
  changed its output polarity against 1.0; the ECO's scan map gives it.
  The hand-off package of the 1.1 layout (`make eco-handoff` on the R9
  build) passes 92 of its 93 items, `gds_macros` open as for 1.0.
- Hand-off GDS: the four macro cells have no layout, since the kit ships
  none; the top merges its own (`make handoff-check`, item `gds_macros`).
  The other 92 items of that check pass, for the views and constraints of
  all three modes and the scan and memory maps (*cps_interp Integration
  Notes*, section 7).
- `bist_done`: another timer may read its window in func mode narrower than
  the flow's timer and the views do, by 10.3 ps late and 15.3 ps early at SS
  on the release 1.0 layout, and by 4.9 ps late and 20.9 ps early on the
  1.2 GHz grade (run R10, `make bist-done-window` and `make
  fast-bist-done-window`; *cps_interp Integration Notes*, sections 7 and 8).
- 1.2 GHz grade: its static drop is 1.36% on VSS, which leaves the top
  4.4 mV (0.64%) of the 2%, against 5.2 mV for 1.0 (*cps_interp
  Integration Notes*, section 8).
- The block's IR figure assumes that the top feeds every M9 strap of each
  rail along its whole length. A top that joins the straps only at the
  block's edges leaves the block at 6.3% and 6.7%, over the limit
  (*cps_interp Integration Notes*, section 3). The flow's own final report
  reads about 10%, from the flow's default power (run R6).
- The monitor in the keep-out has no route for its signals: M1 to M7 are
  closed around it and M8 and M9 carry only power. The requirements give it
  no signals, which is a gap for the top to settle.
- The plan's estimate of 53,000 cells is about half the placed count of
  99,744, which stays under the ceiling of 106,000.
- The tile credit loop (four credits, *cps_interp Block Specification*,
  sections 3.2 and 6.3) has no margin at 4x4, where a tile of one quad comes
  every two cycles: a longer loop would lower the rate of such tiles.
- Four mutant survivors cannot be seen at any port; each is explained in
  `signoff/pending`.
- Low-power build: the mutant check catches 26 of 30 in the general draw,
  the least it allows. Its new survivor, the reset term of a coefficient
  gate's enable, shows at no port and is caught by the unit benches of the
  gates; a draw in which one more gate mutant stays undecided would fail, as
  attempt 1's did (run R13).
- Low-power build: the tree builder puts a buffer after each macro clock
  gate, which the plan did not expect, because it starts every clock net's
  tree with a root buffer (*cps_interp Block Specification*, section 10.6).
  Timing, slews and power are signed off with it (run R14).
- The flow's own macro input estimate now reads the extracted parasitics of
  a routed layout and passes on all of them (run R16). It still reads 9 to
  10 ps under sign-off on routed layouts, and 42 ps over it on a placed one,
  which has no clock tree.
- Release 1.4: the cap's two gates at the end of the combiner's cycle 3 make
  it the block's worst setup path, +20.2 ps at SS against +33.6 ps before
  (run R18).
- Release 1.4: the project's equivalence proof takes two steps, the patched
  RTL against its own synthesis and that synthesis against the routed
  netlist from an 8-cycle reset; the direct proof from the RTL found no
  relation between the registers, and in mode reset did not finish in
  20 minutes (run R18, `tools/README.rst`).
- Release 1.4's bench: sign-off takes at most 12 bench runs, so the two
  stalls runs became one run with both seeds (`+reseed=2`) to make room for
  the `rate_cap` run. The locked bench and cases are unchanged.
- Release 1.4's mutants: the judged draw caught 26 of 30 and 19 of 20. A
  second draw (seed 2), run once as a probe, caught 26 of 30 but only 13 of
  20 in control, with survivors in clock gate enables, test pins, BIST and
  the tile-queue bypass, none in the cap; it is not the judged draw, and
  those survivors have no new tests yet. The slot-release survivor of that
  draw got the `every_slot` case.
- Spare build: each spare flop inverts the scan data, so twelve chains
  change output polarity against 1.3; the top must take the spare build's
  scan map (*cps_interp Integration Notes*, section 10). The worst slew of
  the block is now a spare flop's scan enable, 304.7 ps at SS against
  320 ps (run R17).
- Low-power build: the attempts were judged by the sign-off power check
  alone. The flow's own power estimate on the workload's activity (`make
  lowpower-power-estimate`) came after them; on the routed layouts it equals
  sign-off's figure, and at placement it reads 13.6 mW low for want of the
  clock tree (run R14). It was not run at global route.
- Low-power build: the saving rests on the kit's macro models, which charge
  every clock edge, and is an estimate (*cps_interp Integration Notes*,
  section 9).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and its accuracy check, the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow
through placement with the floorplan check, the flow guards, equivalence and
early sign-off. It takes about 17 minutes on 15 cores (17.3 minutes in a
fresh clone with an empty HOME at commit 8a06ebb). `make` runs the tests
and builds the layout and the hand-off views. The later stages are `cts`,
`grt`, `route`, `eco`, `finish` and `gds`; `make signoff` runs the whole
sign-off on the routed design and then the project's own checks, `make
release` does the same under the sign-off's release bars, `make checks` runs
the project's own checks (scan shift, reset in
four-state simulation, macro input setup, design figures) and `make handoff`
writes the hand-off views (GDS, LEF, Liberty per mode and corner, netlist,
SPEF, SDC per mode, pin order, scan chain map and memory BIST map) to
`build/handoff`. Release 1.1 has `eco-src` (the patched sources in
`build/eco/src`), `eco-layout`, `eco-equivalence`, `eco-checks` and
`eco-handoff`. The 1.2 GHz grade has `fast-gds` (and each stage as `fast-synth` to
`fast-finish`), `fast-equivalence`, `fast-checks`, `fast-handoff`,
`fast-handoff-check`, `fast-bist-done-window` and `fast-picture`, with its
results in `build/fast`. The low-power build has `lowpower-src` (its patched sources
in `build/lowpower/src`), `lowpower-gds` (and each stage as
`lowpower-synth` to `lowpower-finish`), `lowpower-equivalence`,
`lowpower-unit` and `lowpower-unit-bad` (the unit benches of the macro
clock gates), `lowpower-checks` and `lowpower-gates-bad`, `lowpower-ir` (the
drop on the workload and with every macro gate open),
`lowpower-power-estimate` (the flow's power estimate on the workload's
activity, placed and routed), `lowpower-handoff`,
`lowpower-handoff-check` and `lowpower-picture`, with its results in
`build/lowpower`. The spare build has `spare-layout`, `spare-checks`,
`spare-handoff`, `spare-handoff-check` and `spare-ir`, with its results in
`build/spare`. Release 1.4 has `rel14-src` (its patched sources in
`build/rel14/src`), `rel14-model-check`, `rel14-unit` and `rel14-unit-bad`,
`rel14-synth`, `rel14-layout`, `rel14-equivalence` and
`rel14-equivalence-bad`, `rel14-checks`, `rel14-handoff`,
`rel14-handoff-check`, `rel14-ir` and `rel14-picture`, with its results in
`build/rel14`. `make signoff` and `make release` sign off the six layouts two
at a time, side by side with half of `SIGNOFF_JOBS` each: 1.0 with 1.1, the
grade with the low-power build, and the spare build with release 1.4. `make
test` also runs release 1.4's model tests. Results go to `build/`.

Needed tools, all installed on the development machines: the `signoff`
command (the project's sign-off), the synthesis, place-and-route, simulation
and equivalence tools listed with their versions in `tools/README.rst`,
OpenROAD-flow-scripts and the ASAP7 platform under `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, and Python 3.11 with NumPy and pytest.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Block and interface specifications, design review, integration notes |
| `rtl/` | RTL, one module per file, and `rtl/macros/` with the macros' simulation models |
| `tb/` | Top-level testbench and its open items |
| `model/` | Reference model in Python, its tests, the accuracy check and the case generator |
| `tests/cases/` | Bench vectors generated by `model/gen_cases.py` |
| `tests/unit/` | Unit testbenches |
| `constraints/` | Constraints by mode |
| `flow/` | Floorplan, supply grid, scan, placement and check scripts |
| `tools/` | Tool-specific make include, synthesis script, equivalence job and tool notes |
| `signoff/` | Sign-off configuration, the specification's limits and open items |
| `runs/` | Table and records of the flow runs |
