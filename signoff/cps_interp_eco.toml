# ============================================================================
# cps_interp_eco.toml : sign-off configuration of release 1.1
# ============================================================================
include = "signoff/cps_interp.limits.toml"
name    = "cps_interp-rel11"
design  = "build/eco/src/design.json"

# The design is the copy that make eco-src patches, so that target must run
# before every sign-off of this file.

# ============================================================================
# Layout of the ECO
# ============================================================================
[files]
synth = "build/eco/synth/cps_interp.v"
def   = "build/eco/results/asap7/cps_interp/base/6_final.def"
gds   = "build/eco/results/asap7/cps_interp/base/6_final.gds"

# The ECO starts from the routed 1.0 layout.
[frozen]
start  = "build/flow/results/asap7/cps_interp/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_packet_decoder.draw_override*", "u_packet_decoder.plane_override*", "u_rate_combiner.sample_override*"]
reason = "the three override registers are new clock sinks, each on the nearest leaf of its own clock"

# The change itself is 10 cells, and the routed repair adds hold buffers on
# the new scan links. No 1.0 cell may move, go or change size.
[[goal]]
figure = "cells_added"
max    = 20

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cps_interp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cps_interp_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/cps_interp_bist.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/src/rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/src/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n is asynchronous and passes the two-flop reset synchronizer"

# ----------------------------------------------------------------------------
# Listed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["setup_data[96]", "setup_data[97]", "setup_data[98]", "setup_data[99]", "setup_data[100]", "setup_data[101]",
          "setup_data[102]", "setup_data[103]", "setup_data[104]", "setup_data[105]", "setup_data[106]", "setup_data[107]",
          "setup_data[120]", "setup_data[121]", "setup_data[122]", "setup_data[123]"]
reason = "no setup packet names these bits, so the decoder ignores them (Interface Specification, section 4.1)"
