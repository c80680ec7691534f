# cps_interp, portrait build: the specification's limits for the flat block
# Release 1.4's function at 943 ps on a portrait outline, with the low-power
# build's power goal on the sustained workload.
kind = "block"
kit = "asap7"
cells = 106000                     # ceiling: twice the planned 53,000

[limits]
ir_drop_pct = 2                    # static drop per rail, all macros active

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
# Activity of the whole sustained workload run, with no window
workload = "test=workload"

# Macro power as the specification takes it, added to each instance
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5, fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5 }

# Core clock in the functional and BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Scan shift at 250 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Tile link from the rasterizer, west edge
[[timing.port]]
name = ["tile_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Setup stream, north edge
[[timing.port]]
name = ["setup_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Quad link to the wave launcher, east edge
[[timing.port]]
name = ["quad_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Every other port, and every port in scan shift: half the period
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Sustained workload: one quad every two cycles is 1,000 beats per 1,000 cycles
[[goal]]
figure = "bench_beats_per_kcycle"
min = 950

# Portrait outline at 53% utilization of release 1.4's routed cells and
# macros, width to height 1:1.53, die 175.23 x 268.65 um
[[goal]]
figure = "die_area_um2"
max = 47076

# Power on the sustained workload at the typical corner, the specification's
# macro access power included: at most 150 mW, as for the low-power build
[[goal]]
figure = "power_mw"
max = 150
