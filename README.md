# cps_interp

`cps_interp` is the coarse-pixel shading interpolator of one raster engine of
the GPU's pixel front end. It takes 8x8-pixel tiles from the rasterizer and
setup packets from the primitive setup stream, combines each tile's
screen-space shading rate with the draw's and the primitive's, folds the
coverage into coarse pixels and quads, and sends perspective-correct
barycentrics and their derivatives to the wave launcher, one coarse quad every
two cycles. It is one flat ASAP7 block at 943 ps (1.06 GHz) with twenty SRAM
macros, three memory BIST controllers and sixteen scan chains. On the same
outline and pins it has a 1.2 GHz grade at 833 ps, a low-power build at
943 ps, and a spare build on which release 1.4 adds a rate cap by a change of
metal and vias alone. Release 1.5 lays release 1.4's function out anew on a
portrait outline of 175.23 x 268.65 um with pins of its own, for a chip
whose engine slot is tall. The GPU places eight copies.

![Routed layout of cps_interp](doc/images/cps_interp_routed.png)

The picture shows the routed 1.0 layout of run R24 with the upper supply
layers hidden. The rate-map and coefficient macros lie along the
north edge, the tile queue in the west band and the staging macros in the east
band, and the monitor keep-out sits at 60% of the width and 40% of the height.

## Releases

Each release adds a layout (two in 1.4) and leaves the earlier ones
unchanged. Releases 1.0 to 1.4 share one outline and one set of pins, and
release 1.5 has its own. Its release run was `make release` on a
clean clone of its commit, which rebuilt the earlier layouts byte for byte and
signed off every layout of the release. The releases are listed below, and the
[*cps_interp Release Notes*](doc/release_notes.rst) give each one in detail.

| Release | Commit | Adds | Release run | Verdict |
|---|---|---|---|---|
| 1.0 | 379d014 | The block as specified, at 943 ps | R7 | SIGNOFF PASS |
| 1.1 | 02a6ec6 | Sample-rate override, as an ECO on the routed 1.0 layout | R9 | SIGNOFF PASS for 1.0 and 1.1 |
| 1.2 | 715d9ee | 1.2 GHz grade at 833 ps | R11 | SIGNOFF PASS for all three. `make release` ended non-zero on the flow's own macro input estimate of the grade, listed then and fixed since in R16 |
| 1.3 | 39374a9 | Low-power build, a clock gate on each macro clock pin | R15 | SIGNOFF PASS for all four. `make release` ended non-zero on that estimate of the grade and the low-power build, listed then and fixed since in R16 |
| 1.4 | 74bb812 | Spare build, and the rate cap made on it in metal only | R19 | SIGNOFF PASS for all six, `make release` status zero |
| 1.5 | 65bbd41 | Portrait build, release 1.4's function on a portrait outline | R22 | SIGNOFF PASS for all seven, `make release` status zero, 223 minutes |

Since release 1.5, `tile_ready` and `setup_ready` clear one edge ahead of
the units' reset, so that no tile or setup beat is taken at the edge that
first clears the registers behind them (*cps_interp Interface
Specification*, section 9). The mend is in the 1.0 tree, so all seven
layouts were laid out again (run R23, release notes section 8). Release
1.1's ECO is now a script of its own, release 1.4's metal-only change
repeats one long wire with a spare buffer, and the portrait's floorplan
aligns the staging columns' open edge with a strap. The 1.0 layout then
dropped 8.25 mV on VDD, over the block's side of the top's share, so run
R24 laid it out again with core M5 straps at half the pitch (2.7 um) and
its macros placed by whole sites close to the straps (*cps_interp Block
Specification*, section 9.4). Release 1.1's ECO was made again on it. The
other five layouts keep their floorplans and their R23 sign-off. Each
layout gave SIGNOFF PASS in a whole sign-off of its own, with every
equivalence, project and hand-off check passing. `make signoff` on a clean
clone of commit 3be30fb then rebuilt all seven layouts with the same
figures and gave SIGNOFF PASS for each, with every equivalence and project
check passing (run R25, without the release bars). No release run has been
made of these layouts, so they are not a release. The scripts
that made release 1.1's ECO from the whole patched netlist
(`flow/eco_target.tcl`, `tools/eco_netlist.tcl`) stay in the tree outside
the build, and run at commit 1964e74.

## Targets and results

The specification's targets are set below against the 1.0 layout, the
block as specified, release 1.4's layout, the production build on the
common outline, and the portrait layout, each as laid out again with the
mended readies. The 1.0 figures are from run R24 (commit 5fe0547), and
the others from run R23 (commit daea332, whose layout inputs the later
commits keep for those layouts), each from the layout's whole sign-off or
the project's checks on it. Run R25's sign-off gave the same setup, hold,
port skew, power, drop, cell, mutant and coverage figures for these three
layouts.

| Target | Specification | 1.0 | 1.4 | Portrait |
|---|---|---|---|---|
| Core clock, func and bist, SS | 943 ps | +33.1 ps | +26.8 ps | +34.1 ps |
| Scan shift clock, SS | 4.0 ns | +1,576.4 ps | +1,579.7 ps | +1,587.8 ps |
| Hold, every mode, FF | 10 ps kept for the top | +10.8 ps | +10.9 ps | +11.2 ps |
| Link budgets, tile, setup, quad | 380, 470, 425 ps | met | met | met |
| Port register skew, SS | 5% of the period; the portrait to keep 1.4's | 9.3 ps | 9.6 ps | 13.0 ps, over 1.4's |
| Macro input setup slack, collars in | 40 ps | 94.2 ps | 107.6 ps | 80.7 ps |
| Macro clock gate enables | 40 ps | no gates | 83.2 ps | 83.8 ps |
| Power, workload at TT | at most 150 mW from release 1.3 | 179.6 mW | 127.4 mW | 128.4 mW |
| Throughput | 950 beats per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| One-quad primitives | 667 beats per 1,000 cycles | 667 | 667 | 667 |
| Tile to first quad in lane 0, from idle | 9 cycles | within 9 | within 9 | within 9 |
| BIST length | 12,000 cycles | 5,126 | 5,126 | 5,126 |
| Cells as placed | at most 106,000 | 102,674 | 102,865 | 103,453 |
| Utilization, routed | 53% | 54.0% | 54.2% | 52.8% |
| Outline | 45,903 um2 at about 1.5:1; the portrait at most 47,076 um2, 1:1.53 | 45,902 um2, 1.501:1 core | as 1.0, frozen check passed | 47,076 um2, 1:1.533 |
| SLVT share | at most 28% | 7.1% | 5.8% | 6.1% |
| Scan | 16 chains within 2% | 1,332 to 1,333 flops | 1,341 to 1,342 flops | 1,341 to 1,342 flops |
| Control outputs after reset | known in four-state simulation | known | known | known |
| Static IR drop, VDD and VSS | 2%, of which the top takes 6.1 and 5.2 mV | 0.60%, 0.74% (4.20, 5.15 mV) | 0.70%, 0.74% (4.92, 5.2 mV) | 0.90%, 0.87% (6.29, 6.12 mV) |
| Router violations, DRC, LVS | none beyond a stock block's | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Coverage of lines and branches | 90% | 99.4%, 99.4% | 99.4%, 99.4% | 99.4%, 99.4% |
| Record of figures | runs/signoff.csv | written, then equal in R25 | written, then equal in R25 | written, then equal in R25 |

Each layout's sign-off wrote its figures to runs/signoff.csv in R23 or R24,
and run R25 compared them and found every one equal. The figures of the releases are those
of their release runs, given in the release notes. Figures that rest on the
macros' abstract models are estimates.

## Open

Each item is detailed in the release notes section named or in `signoff/pending`.

- The layouts with the mended readies were signed off by `make signoff` on a clean clone (run R25), without the release bars. No release run has been made of them (8).
- The four macro cells have no layout in the hand-off GDS (`gds_macros`), so the top merges its own (9.1).
- Another timer may read the `bist_done` window narrower than the views (9.1, and *cps_interp Integration Notes*, sections 7 and 8).
- The IR figure assumes the top feeds every M9 strap along its length (9.1, and *cps_interp Integration Notes*, section 3).
- The flow's own drop analysis warns that part of some macro supply pins' metal is joined to no wire or via; sign-off's grid check finds nothing cut off (9.1).
- The monitor in the keep-out has no route for signals, a gap for the top to settle (9.1).
- The plan's estimate of 53,000 cells is about half the placed count (9.1).
- The tile credit loop has no margin at 4x4 (9.1).
- Four mutant survivors of the judged draws cannot be seen at any port (`signoff/pending`, 9.1).
- The flow's macro input estimate still reads 7 to 10 ps under sign-off when routed and 42 ps over it when placed (9.1).
- Release 1.1's ECO changes the output polarity of chains 3, 6 and 10, and its package passes 92 of 93 items (9.2).
- The 1.2 GHz grade leaves the top 5.0 mV of the 2% on VDD (9.3, and *cps_interp Integration Notes*, section 8).
- The low-power build's mutant check caught 26 of 30 in its general draw in R23, the least it allows, and 27 in R25, where one survivor was proved equivalent (9.4, `signoff/pending`).
- The tree builder puts a buffer after each macro clock gate (9.4).
- The low-power attempts were judged by sign-off power alone (9.4).
- The low-power saving rests on the kit's macro models (9.4, and *cps_interp Integration Notes*, section 9).
- The spare build changes the polarity of twelve chains (9.5, and *cps_interp Integration Notes*, section 10).
- A spare group follows its driver, which may lie far from the pin that the spare drives; release 1.4's change repeats one such wire (9.5).
- Release 1.4's equivalence proof takes two steps (9.5).
- Release 1.4's bench runs both stalls seeds in one run to make room for the cap (9.5).
- Release 1.4's second mutant draw (seed 2) catches 13 of 20 in control at a release, where the locked bench alone counts, and 15 of 20 with the extra bench. Each of its eleven survivors has a test that fails on it (run R20, 9.5, `signoff/pending`).
- The portrait's port registers reach the clock up to 13.0 ps from the mean, over release 1.4's 9.6 ps that it was to keep; sign-off's bound passes (9.6, `signoff/pending`).
- The portrait's global route overflowed 17 edges by one track, against the low-power build's 7, before detailed routing; the routed layout has no violation (9.6).
- The portrait's floorplan counted strap centres, so several of its channel edges lie up to 5.42 um from a strap that is not cut; its drop stays within its side (9.6).
- The portrait has pins of its own: the neighbours must be laid out to its pin file (*cps_interp Integration Notes*, section 11).

## Building and testing

Needed tools, all installed on the development machines: the `signoff`
command (the project's sign-off), the synthesis, place-and-route, simulation
and equivalence tools, OpenROAD-flow-scripts and the ASAP7 platform under
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, and Python 3.11 with NumPy and
pytest. `tools/README.rst` lists the tool versions and which tool runs each
step of the flow.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and its accuracy check, release 1.4's model
tests on its patched copy, every unit bench on the 1.0 tree and on release
1.4's copy, the extra top-level bench (queue order, cancellation and the
port readies across random resets) on both trees and the unit tests of the
survivors of release 1.4's second mutant draw, each also on a copy spoiled
by the fault it catches, which must fail, the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow
through placement with the floorplan check, the flow guards, equivalence and
early sign-off, and the portrait's placement with its floorplan check and
spoiled copies. It takes about 17 minutes on 15 cores (18.4 minutes in a
fresh clone with an empty HOME at commit 7c319e7, beside a layout and an
IR trace).

The main targets are listed below, and their results go to `build/`. The
stages of the 1.0 layout have targets of their own (`synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds`). The targets of the
other layouts (`eco-*`, `fast-*`, `lowpower-*`, `spare-*`, `rel14-*`,
`portrait-*`) are listed in section 10 of the release notes.

| Target | Action |
|---|---|
| `make` | The tests, then the layouts and hand-off packages of 1.0, the grade, the low-power build, release 1.4 and the portrait build, and the spare build's layout |
| `make test` | The test command above |
| `make signoff` | Brings the seven layouts and release 1.1's synthesized netlist up to date, then the whole sign-off of the seven layouts: the first six two at a time side by side with half of `SIGNOFF_JOBS` each (1.0 with 1.1, the grade with the low-power build, the spare build with 1.4), then the portrait alone with all of them, each followed by its equivalence and project checks |
| `make release` | `make signoff` under the sign-off's release bars |
| `make checks` | The project's own checks on 1.0 (scan shift, reset in four-state simulation, macro input setup, design figures, each rail's drop against the block's side of the top's share) |
| `make handoff` | The hand-off views of 1.0 in `build/handoff` (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order, scan chain map and memory BIST map) |

## Contents

| Folder | Content |
|---|---|
| `doc/` | Block and interface specifications, design review, integration notes, release notes |
| `rtl/` | RTL, one module per file, and `rtl/macros/` with the macros' simulation models |
| `tb/` | Top-level testbench and its open items |
| `model/` | Reference model in Python, its tests, the accuracy check and the case generator |
| `tests/cases/` | Bench vectors generated by `model/gen_cases.py` |
| `tests/unit/` | Unit testbenches |
| `constraints/` | Constraints by mode |
| `flow/` | Floorplan, supply grid, scan, placement and check scripts |
| `checks/` | The project's own checks |
| `eco/` | Patches of releases 1.1, 1.3 and 1.4 and the make include that applies them |
| `tools/` | Tool-specific make include, synthesis script, equivalence job and tool notes |
| `signoff/` | Sign-off configuration, the specification's limits and open items |
| `runs/` | Table and records of the flow runs |
