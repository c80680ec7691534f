# ============================================================================
# eco.mk : release 1.1 sources, patched from the 1.0 tree
# ============================================================================

# The 1.0 sources stay as they are. Release 1.1 is a copy under build/eco/src
# with the patches of eco/ applied in order, so its RTL, model, benches and
# design.json live only there.
ECO_SRC      = build/eco/src
ECO_TREES    = rtl model tb tests design.json
ECO_PATCHES  = eco/rel11.patch $(wildcard eco/rel11_bench.patch)

# Fuzz is off and an offset counts as a failure, so a patch applies only to
# the exact tree it was made from.
.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +
	@for patch_file in $(ECO_PATCHES); do \
	    log=$(ECO_SRC)/$$(basename $$patch_file .patch).log; \
	    echo "applying $$patch_file"; \
	    patch -d $(ECO_SRC) -p1 -F0 -N --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch_file > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|Reversed|malformed' $$log; then \
	        cat $$log; echo "eco-src: $$patch_file does not apply cleanly"; exit 1; \
	    fi; \
	done
	@echo "eco-src: $(ECO_SRC) holds the release 1.1 sources"

# The model's tests on the copy.
.PHONY: eco-model-check
eco-model-check: eco-src
	cd $(ECO_SRC) && python3 -m pytest model -q -p no:cacheprovider
	cd $(ECO_SRC) && python3 model/check_accuracy.py
