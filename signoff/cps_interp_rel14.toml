# ============================================================================
# cps_interp_rel14.toml : sign-off configuration of release 1.4
# ============================================================================
include = "signoff/cps_interp_lowpower.limits.toml"
name    = "cps_interp-rel14"
design  = "build/rel14/src/design.json"

# The design is the copy that make rel14-src patches, the low-power sources
# with the rate cap, so that target must run before every sign-off of this
# file.

# ============================================================================
# Layout of the metal-only change
# ============================================================================
[files]
synth = "build/rel14/synth/cps_interp.v"
def   = "build/rel14/results/asap7/cps_interp/base/6_final.def"
gds   = "build/rel14/results/asap7/cps_interp/base/6_final.gds"

# The cap is wired from spare cells of the routed spare build. Cells, fill
# and their places stay, so only metal and vias change.
[frozen]
start = "build/spare/results/asap7/cps_interp/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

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
model = ["build/rel14/src/rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/rel14/src/rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/rel14/src/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/rel14/src/rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------
# Cases for three survivors of the seed-2 mutant draw that the ports show: the
# tile queue's bypass flop and two leading-zero counts of the three-term sum.
# The command counts an extra bench while working but not at a release.
[[extra_bench]]
top      = "cps_interp_extra_tb"
files    = ["tests/extra/cps_interp_extra_tb.sv"]
plusargs = ["+test=queue_bypass", "+test=queue_random +seed=1", "+test=queue_random +seed=2",
            "+test=cancel_rebase", "+test=cancel_lane", "+test=reset_ports +seed=1", "+test=reset_ports +seed=2"]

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
