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

The picture shows the routed block of release 1.0 (commit 379d014) with the
upper supply layers hidden. The rate-map and coefficient macros lie along the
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

## Targets and results

The specification's targets are set below against release 1.0, the block as
specified, release 1.4, the production build on the common outline, and
release 1.5, the portrait build. Each figure names the run that made it.

| Target | Specification | Release 1.0 | Release 1.4 | Release 1.5 |
|---|---|---|---|---|
| Core clock, func and bist, SS | 943 ps | +40.5 ps (R7) | +20.2 ps (R18) | +33.5 ps (R21) |
| Scan shift clock, SS | 4.0 ns | +1,522.9 ps (R7) | +1,565.9 ps (R18) | +1,603.0 ps (R21) |
| Hold, every mode, FF | 10 ps kept for the top | +11.2 ps (R7) | +11.8 ps (R18) | +11.1 ps (R21) |
| Link budgets, tile, setup, quad | 380, 470, 425 ps | met (R7) | met (R19) | met (R21) |
| Port register skew | 5% of the period; 1.5 to keep 1.4's | 16.4 ps (R7) | 16.1 ps (R19) | 17.9 ps, over 1.4's (R21) |
| Macro input setup slack, collars in | 40 ps | 102.8 ps (R7) | 80.0 ps (R18) | 73.0 ps (R21) |
| Macro clock gate enables | 40 ps | no gates | 73.9 ps (R18) | 88.0 ps (R21) |
| Power, workload at TT | at most 150 mW from release 1.3 | 177.9 mW (R7) | 127.9 mW (R18) | 127.8 mW (R21) |
| Throughput | 950 beats per 1,000 cycles | 1,000 (R7) | 1,000 (R18) | 1,000 (R21) |
| One-quad primitives | 667 beats per 1,000 cycles | 667 (R7) | 667 (R18) | 667 (R21) |
| Tile to first quad in lane 0, from idle | 9 cycles | within 9 (R7) | within 9 (R19) | within 9 (R21) |
| BIST length | 12,000 cycles | 5,126 (R7) | 5,126 (R18) | 5,126 (R21) |
| Cells as placed | at most 106,000 | 99,744 (R7) | 104,036 (R18) | 102,811 (R21) |
| Utilization, routed | 53% | 53.3% (R7) | 54.3% (R19) | 52.7% (R21) |
| Outline | 45,903 um2 at about 1.5:1; 1.5 at most 47,076 um2, 1:1.53 | 45,902 um2, 1.501:1 core (R7) | as 1.0, frozen check passed (R18) | 47,076 um2, 1:1.533 (R21) |
| SLVT share | at most 28% | 8.4% (R7) | 6.0% (R18) | 7.6% (R21) |
| Scan | 16 chains within 2% | 1,332 to 1,333 flops (R7) | 1,341 to 1,342 flops (R18) | 1,341 to 1,342 flops (R21) |
| Control outputs after reset | known in four-state simulation | known (R7) | known (R18) | known (R21) |
| Static IR drop, worst rail | 2% | 1.25% (R7) | 0.88% (R18) | 1.14% (R21) |
| Router violations, DRC, LVS | none beyond a stock block's | 0, pass, pass (R7) | 0, pass, pass (R18) | 0, pass, pass (R21) |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (R7) | 26 of 30, 19 of 20 (R18) | 26 of 30, 19 of 20 (R21) |
| Coverage | 90% of lines and branches | passed (R7) | 99.4% of lines, 99.4% of branches (R19) | 99.4%, 99.4% (R21) |
| Record of figures | within 2% of runs/signoff.csv | passed (R7) | passed (R19) | passed (R22) |

Release 1.0's figures are those of commit 379d014, release 1.4's those of
commit 74bb812, whose run R19 rebuilt the layouts of R17 and R18 byte for
byte, and release 1.5's those of the portrait's whole sign-off in run R21
on the layout of commit 646eff8, which release 1.5's commit 65bbd41 keeps
and whose run R22 rebuilt all seven layouts byte for byte.
Figures marked R19 are read from the report of release 1.4's whole
sign-off in that run. This README is at a later commit. Figures that rest
on the macros' abstract models are estimates.

## Open

Each item is detailed in the release notes section named or in `signoff/pending`.

- The four macro cells have no layout in the hand-off GDS (`gds_macros`), so the top merges its own (8.1).
- Another timer may read the `bist_done` window narrower than the views (8.1, and *cps_interp Integration Notes*, sections 7 and 8).
- The IR figure assumes the top feeds every M9 strap along its length (8.1, and *cps_interp Integration Notes*, section 3).
- The monitor in the keep-out has no route for signals, a gap for the top to settle (8.1).
- The plan's estimate of 53,000 cells is about half the placed count (8.1).
- The tile credit loop has no margin at 4x4 (8.1).
- Four mutant survivors of the judged draws cannot be seen at any port (`signoff/pending`, 8.1).
- The flow's macro input estimate still reads 9 to 10 ps under sign-off when routed and 42 ps over it when placed (8.1).
- Release 1.1 changed the output polarity of chains 4, 7 and 9, and its package passes 92 of 93 items (8.2).
- The 1.2 GHz grade leaves the top 4.4 mV of the 2% on VSS (8.3, and *cps_interp Integration Notes*, section 8).
- The low-power build's mutant check has no margin in its general draw (8.4, `signoff/pending`).
- The tree builder puts a buffer after each macro clock gate (8.4).
- The low-power attempts were judged by sign-off power alone (8.4).
- The low-power saving rests on the kit's macro models (8.4, and *cps_interp Integration Notes*, section 9).
- The spare build changes the polarity of twelve chains, and a spare flop has the worst slew (8.5, and *cps_interp Integration Notes*, section 10).
- The cap is the block's worst setup path in release 1.4 (8.5).
- Release 1.4's equivalence proof takes two steps (8.5).
- Release 1.4's bench runs both stalls seeds in one run to make room for the cap (8.5).
- Release 1.4's second mutant draw (seed 2) catches 13 of 20 in control at a release, where the locked bench alone counts, and 15 of 20 with the extra bench. Each of its eleven survivors has a test that fails on it (run R20, 8.5, `signoff/pending`).
- The portrait's port registers reach the clock up to 17.9 ps from the mean, over release 1.4's 16.1 ps that it was to keep; sign-off's bound passes (8.6, `signoff/pending`).
- The portrait's global route overflowed 9 edges by one track, against the low-power build's 2, before detailed routing; the routed layout has no violation (8.6).
- The portrait's VSS drop of 8.0 mV leaves 0.8 mV of the 8.8 mV that the top's 5.2 mV share allows (8.6, and *cps_interp Integration Notes*, section 11).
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
1.4's copy, the tests of the survivors of release 1.4's second mutant draw
(each also on a copy spoiled by its mutant, which must fail), the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow
through placement with the floorplan check, the flow guards, equivalence and
early sign-off, and the portrait's placement with its floorplan check and
spoiled copies. It takes about 16 minutes on 15 cores (15.8 minutes in a
fresh clone with an empty HOME at commit 7b25b47, beside a release run).

The main targets are listed below, and their results go to `build/`. The
stages of the 1.0 layout have targets of their own (`synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds`). The targets of the
other layouts (`eco-*`, `fast-*`, `lowpower-*`, `spare-*`, `rel14-*`,
`portrait-*`) are listed in section 9 of the release notes.

| Target | Action |
|---|---|
| `make` | The tests, then the layouts and hand-off packages of 1.0, the grade, the low-power build, release 1.4 and the portrait build, and the spare build's layout |
| `make test` | The test command above |
| `make signoff` | The whole sign-off of the seven layouts: the first six two at a time side by side with half of `SIGNOFF_JOBS` each (1.0 with 1.1, the grade with the low-power build, the spare build with 1.4), then the portrait alone with all of them, each followed by its equivalence and project checks |
| `make release` | `make signoff` under the sign-off's release bars |
| `make checks` | The project's own checks on 1.0 (scan shift, reset in four-state simulation, macro input setup, design figures) |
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
