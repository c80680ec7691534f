# ============================================================================
# lowpower.mk : build of the release 1.3 low-power layout
# ============================================================================

# The low-power build is release 1.1's function with a clock gate on every
# macro clock pin, laid out anew at 943 ps. Its sources are release 1.1's
# patched once more, and it runs the 1.0 stages in a work folder of its own.
LOWPOWER_DIR       = build/lowpower
LOWPOWER_SRC       = $(LOWPOWER_DIR)/src
LOWPOWER_RESULTS   = $(LOWPOWER_DIR)/results/asap7/cps_interp/base
LOWPOWER_PATCHES   = eco/rel11.patch eco/rel11_bench.patch eco/lowpower.patch
LOWPOWER_FILES     = $(LOWPOWER_DIR)/synth/files.f
LOWPOWER_SETTINGS  = FLOW_DIR=$(LOWPOWER_DIR) RTL_LIST=$(LOWPOWER_FILES) FLOW_CONFIG=flow/lowpower/config.mk
LOWPOWER_STAGES    = synth floorplan place cts grt route eco finish gds equivalence check-floorplan
LOWPOWER_RTL       = $(addprefix $(LOWPOWER_SRC)/,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(LOWPOWER_SRC)/rtl/files.f 2>/dev/null))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
.PHONY: lowpower-src
lowpower-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(LOWPOWER_SRC) ECO_PATCHES="$(LOWPOWER_PATCHES)"

# The copy's file list names rtl/, so it is re-rooted at the copy.
$(LOWPOWER_FILES): $(LOWPOWER_PATCHES) eco/eco.mk flow/lowpower/lowpower.mk $(RTL_LIST) $(RTL_FILES)
	$(MAKE) --no-print-directory lowpower-src
	@mkdir -p $(dir $@)
	sed -e 's|^rtl/|$(LOWPOWER_SRC)/rtl/|' $(LOWPOWER_SRC)/rtl/files.f > $@

.PHONY: lowpower-design
lowpower-design: $(LOWPOWER_FILES)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# The file list must exist before the stage's make reads it.
.PHONY: $(addprefix lowpower-,$(LOWPOWER_STAGES))
$(addprefix lowpower-,$(LOWPOWER_STAGES)): lowpower-%: $(LOWPOWER_FILES)
	$(MAKE) --no-print-directory $* $(LOWPOWER_SETTINGS)

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------
.PHONY: lowpower-picture
lowpower-picture:
	$(MAKE) --no-print-directory picture $(LOWPOWER_SETTINGS) PICTURE=doc/images/cps_interp_lowpower_routed.png

# ----------------------------------------------------------------------------
# Static drop on the workload and with every macro clock gate open
# ----------------------------------------------------------------------------
# The IR trace of the routed build, once with the workload's power from its
# sign-off and once with each macro's power taken from release 1.1's
# sign-off, whose macro clocks run in every cycle. BIST, or a stream of
# one-quad tiles, comes close to the second.
LOWPOWER_POWER      ?= build/signoff_lowpower_full/power/instances.tsv
LOWPOWER_OPEN_FROM  ?= build/signoff_eco_full/power/instances.tsv
LOWPOWER_OPEN_POWER  = $(LOWPOWER_DIR)/gates_open_power.tsv

.PHONY: lowpower-ir
lowpower-ir:
	python3 flow/gates_open_power.py $(LOWPOWER_POWER) $(LOWPOWER_OPEN_FROM) -o $(LOWPOWER_OPEN_POWER)
	status=0; \
	    $(MAKE) --no-print-directory ir-trace RESULTS=$(LOWPOWER_RESULTS) IR_POWER_FILE=$(LOWPOWER_POWER) \
	        IR_TRACE_DIR=build/ir_trace_lowpower || status=1; \
	    $(MAKE) --no-print-directory ir-trace RESULTS=$(LOWPOWER_RESULTS) IR_POWER_FILE=$(LOWPOWER_OPEN_POWER) \
	        IR_TRACE_DIR=build/ir_trace_lowpower_open || status=1; \
	    exit $$status
