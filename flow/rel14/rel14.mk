# ============================================================================
# rel14.mk : release 1.4 rate cap, sources and metal-only change
# ============================================================================

# Release 1.4 is the low-power build's function with the rate cap. Its
# sources are the low-power ones patched once more.
REL14_DIR      = build/rel14
REL14_SRC      = $(REL14_DIR)/src
REL14_PATCHES  = $(LOWPOWER_PATCHES) eco/rel14.patch $(wildcard eco/rel14_bench.patch)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
.PHONY: rel14-src
rel14-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(REL14_SRC) ECO_PATCHES="$(REL14_PATCHES)"

.PHONY: rel14-model-check
rel14-model-check: rel14-src
	cd $(REL14_SRC) && python3 -m pytest model -q -p no:cacheprovider
