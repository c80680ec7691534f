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

The picture shows the routed block of run R4 (commit b0b860a), with the
upper supply layers hidden: the rate-map and coefficient macros along the
north edge, the tile queue in the west band, the staging macros in the east
band and the monitor keep-out at 60% of the width and 40% of the height.

## Status

The block is **not signed off**. The RTL, its testbench, the flow to GDS and
the hand-off views are complete. The whole sign-off run on the routed design
of R4 (commit 6f57a70, build of its 5 ps ECO margin) passed 27 checks,
gate-level simulation, equivalence, DRC and LVS among them, failed
`structure` on 16 setup beat bits that no packet uses (now listed as unread
by design, and the check passes), and left `record` open. RTL freeze is
declared on the RTL of R4 (`runs/runs.rst`), and the outline is fixed from
R4's routed area at 261.954 x 175.23 um (die). The layout on that outline
(R5, commit ae2fbca) routes clean with the flow's timing met, but the sign-off
command has not yet run on it, so the figures below that matter for sign-off
are R4's. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, func and bist, SS | 943 ps | +35.1 ps setup slack | sign-off timing, R4, b0b860a |
| Scan shift clock, SS | 4.0 ns | +1,554.8 ps setup slack | sign-off timing, R4, b0b860a |
| Hold, every mode, FF | 0 ps or more | +4.0 ps | whole sign-off, R4, 6f57a70 |
| Port register skew | 5% of the period | 13.3 ps | sign-off clocks, R4, b0b860a |
| Throughput | 950 beats per 1,000 cycles | 1,000 | bench `test=workload`, fbc05f7 |
| One-quad primitives | 667 beats per 1,000 cycles | 667 | bench `test=small`, fbc05f7 |
| Tile to first quad in lane 0, from idle | 9 cycles | within 9 (RTL assertion at four idle points) | bench `test=ordering`, fbc05f7 |
| BIST length | 12,000 cycles | 5,126 | bench `test=bist`, fbc05f7 |
| Cells as placed | at most 106,000 | 100,424 | whole sign-off, R4, 6f57a70 |
| Utilization, routed | 53% | 53.1% on the freeze outline (flow figure); 48.1% on the outline before freeze | flow report, R5, ae2fbca; sign-off placement, R4, b0b860a |
| Timing on the freeze outline | met | +34.1 ps setup at SS, +5.1 ps hold at FF (flow figures) | flow report, R5, ae2fbca |
| SLVT share | at most 28% | 6.9% | flow report, R4, b0b860a |
| Scan | 16 chains within 2% | 16 chains, 1,332 to 1,333 flops | floorplan check, R2, 1cc2374 |
| Static IR drop per rail | 2% | 1.51% (10.6 mV) at 179.2 mW | sign-off ir, R4, b0b860a |
| Router violations | none | 0 | sign-off routing, R4, b0b860a |
| Equivalence of the placed netlist | proved | proved | R2, 1cc2374 |
| Mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | sign-off `mutants`, fbc05f7 |
| Coverage of lines and branches | 90% | passed | sign-off `coverage`, fbc05f7 |
| Gate-level simulation, equivalence, RTL match, crossings, DRC, LVS, power, goals | pass | pass (DRC: 83,404 markers only in rules that stock blocks also break) | whole sign-off, R4, 6f57a70 |
| Structure | pass | 16 unused setup bits unread; passes with them listed | whole sign-off, R4, 6f57a70; `--only structure` after the listing |
| Record of figures | runs/signoff.csv | not yet written | open |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and its accuracy check, the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow
through placement with the floorplan check, the flow guards, equivalence and
early sign-off. It takes about 17 minutes on 15 cores. `make` also places the
one-lane setting for comparison. The later stages are `cts`, `grt`, `route`,
`eco`, `finish` and `gds`; `make signoff` runs the whole sign-off on the
routed design, `make checks` the project's own checks (scan shift, reset in
four-state simulation, macro input setup, design figures) and `make handoff`
writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC,
pin order and scan map) to `build/handoff`. Results go to `build/`.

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
