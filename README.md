# cps_interp

`cps_interp` is the coarse-pixel shading interpolator of one raster engine of
the GPU's pixel front end. It takes 8x8-pixel tiles from the rasterizer and
setup packets from the primitive setup stream, looks up each tile's
screen-space shading rate, combines it with the draw's and the primitive's
rates, folds the tile's coverage into coarse pixels and quads, and sends
perspective-correct barycentrics and their derivatives to the wave launcher,
one coarse quad every two cycles. It is one flat ASAP7 block at 943 ps
(1.06 GHz) with twenty SRAM macros, three memory BIST controllers and sixteen
scan chains. The GPU places eight copies.

![Routed layout of cps_interp](doc/images/cps_interp_routed.png)

The picture shows the routed block of run R5 (commit f6e0fa2), with the
upper supply layers hidden: the rate-map and coefficient macros along the
north edge, the tile queue in the west band, the staging macros in the east
band and the monitor keep-out at 60% of the width and 40% of the height.

## Status

The block is **signed off**. The release run, `make signoff` on a clean
clone of commit ea6100b with an empty build folder, rebuilt the layout of
run R5 (the outline fixed at RTL freeze) from the RTL and gave SIGNOFF PASS:
all 28 checks passed, gate-level simulation, equivalence, the RTL match,
crossings, timing in all three modes, power, IR, DRC, LVS and the record
among them. The lock check is not applicable in a clone outside the
project's folder; it was run on its own in the development checkout and
passed. The project's own checks that `make signoff` runs after the command
all passed. RTL freeze is declared on the RTL of run R4 (`runs/runs.rst`).
Open items are listed under Open below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func and bist, SS | 943 ps | +40.5 ps setup slack | release run, R5 layout, ea6100b |
| Scan shift clock, SS | 4.0 ns | met (every mode passes) | release run, R5 layout, ea6100b |
| Hold, every mode, FF | 0 ps or more | +4.4 ps | release run, R5 layout, ea6100b |
| Port register skew | 5% of the period | 16.4 ps | release run, R5 layout, ea6100b |
| Macro input setup slack, collars in | 40 ps | 102.9 ps worst | `make macro-setup` on the release run's timing, ea6100b |
| Throughput | 950 beats per 1,000 cycles | 1,000 | bench `test=workload`, R5 |
| One-quad primitives | 667 beats per 1,000 cycles | 667 | bench `test=small`, R5 |
| Tile to first quad in lane 0, from idle | 9 cycles | within 9 (RTL assertion at four idle points) | bench `test=ordering`, R5 |
| BIST length | 12,000 cycles | 5,126, also on the final netlist | bench `test=bist` and gate-level simulation, R5 |
| Cells as placed | at most 106,000 | 97,937 | release run, R5 layout, ea6100b |
| Utilization, routed | 53% | 53.1% | release run, R5 layout, ea6100b |
| Outline | about 1.5:1 | 261.954 x 175.23 um die, 1.501:1 core | R5, f6e0fa2 |
| SLVT share | at most 28% | 8.6% | `make design-figures`, R5 |
| Scan | 16 chains within 2% | 1,332 to 1,333 flops, every chain shifted on the final netlist | `make scan-shift`, R5 |
| Control outputs after reset, four-state | known | known in every cycle | `make reset-known`, R5 |
| Static IR drop per rail | 2% | 1.25% (8.8 mV) at 177.9 mW | release run, R5 layout, ea6100b |
| Router violations, DRC, LVS | none beyond a stock block's | 0; DRC only stock rules; LVS passes | release run, R5 layout, ea6100b |
| Mutants caught | 85% of 30, 70% of 20 | 93% (28 of 30), 95% (19 of 20) | release run, R5 layout, ea6100b |
| Coverage of lines and branches | 90% | passed | release run, R5 layout, ea6100b |
| Record of figures | runs/signoff.csv | written by the R5 run, matched by the release run | release run, R5 layout, ea6100b |

The twenty macros have typical-corner timing views and abstract models only,
so every figure that rests on them is an estimate: setup and hold on macro
paths (timed with the views derated by 10% each way), the macro input setup
slack, power and IR drop.

## Open

- Hand-off GDS: the four macro cells have no layout, since the kit ships
  none; the top merges its own (`make handoff-check`, item `gds_macros`).
  The other 92 items of that check pass on the R5 layout, for the views and
  constraints of all three modes and the scan and memory maps
  (*cps_interp Integration Notes*, section 7).
- `bist_done`: another timer may read its window in func mode narrower than
  the flow's timer and the views do, by 10.3 ps late and 15.3 ps early at SS
  (*cps_interp Integration Notes*, section 7).
- The monitor in the keep-out has no route for its signals: M1 to M7 are
  closed around it and M8 and M9 carry only power. The requirements give it
  no signals, which is a gap for the top to settle.
- The plan's estimate of 53,000 cells is about half the placed count of
  97,937, which stays under the ceiling of 106,000.
- The tile credit loop (four credits, *cps_interp Block Specification*,
  sections 3.2 and 6.3) has no margin at 4x4, where a tile of one quad comes
  every two cycles: a longer loop would lower the rate of such tiles.
- Four mutant survivors cannot be seen at any port; each is explained in
  `signoff/pending`.
- The stock flow's final report reads an IR drop of 10.3%, against
  sign-off's 1.25%, with other power and source points (*R5 Layout on the
  Freeze Outline*, section 5).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and its accuracy check, the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow
through placement with the floorplan check, the flow guards, equivalence and
early sign-off. It takes about 17 minutes on 15 cores. `make` runs the tests
and builds the layout and the hand-off views. The later stages are `cts`, `grt`, `route`,
`eco`, `finish` and `gds`; `make signoff` runs the whole sign-off on the
routed design, `make checks` the project's own checks (scan shift, reset in
four-state simulation, macro input setup, design figures) and `make handoff`
writes the hand-off views (GDS, LEF, Liberty per mode and corner, netlist,
SPEF, SDC per mode, pin order, scan chain map and memory BIST map) to
`build/handoff`. Results go to `build/`.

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
