# ============================================================================
# extra_bench.mk : Poppy runs of the queue, cancellation and reset bench
# ============================================================================

EXTRA_DIR       = build/extra_bench
EXTRA_BENCH     = tests/extra/cps_interp_extra_tb.sv
EXTRA_TOP       = cps_interp_extra_tb
EXTRA_THREADS   = 4

# One run a word, its plusargs joined by commas.
EXTRA_RUNS      = test=queue_bypass test=queue_random,seed=1 test=queue_random,seed=2 \
                  test=cancel_rebase test=cancel_lane test=reset_ports,seed=1 test=reset_ports,seed=2

# Every run starts in the project's root, where the bench finds its cases,
# and takes the RTL and macro models of the tree under test. $(1) is that
# tree's root, $(2) the folder of the logs, $(3) the runs.
define extra_runs
	mkdir -p $(2); failed=""; \
	    rtl=$$(sed -e 's|//.*||' -e '/^ *$$/d' -e "s|^|$(1)/|" $(1)/rtl/files.f); \
	    for run in $(3); do \
	        FLOW_HOME=$(FLOW_HOME) timeout 600 poppy sim --threads $(EXTRA_THREADS) --build-threads $(EXTRA_THREADS) \
	            --timescale 1ns/1ps -nospecify --seed 1 --top $(EXTRA_TOP) \
	            $(KIT_SEQ_MODEL) $(1)/rtl/macros/*.v $$rtl $(EXTRA_BENCH) \
	            +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$run.log)" = "BENCH PASS" ]; then \
	            echo "PASS $(2) $$run"; else echo "FAIL $(2) $$run"; failed="$$failed $$run"; fi; \
	    done; test -z "$$failed"
endef

.PHONY: extra-bench
extra-bench: rel14-src
	@status=0; \
	    { $(call extra_runs,.,$(EXTRA_DIR)/rel10,$(EXTRA_RUNS)); } || status=1; \
	    { $(call extra_runs,$(REL14_SRC),$(EXTRA_DIR)/rel14,$(EXTRA_RUNS)); } || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# Spoiled copies of release 1.4
# ----------------------------------------------------------------------------
# Each copy carries one fault that the sign-off mutant draw left alive, and
# the run named with it must fail on a beat of the bench's own, since the
# copy's assertions alone could stop a run.
#
# bypass_read: the bypass flop is set although the last stored tile is being
# read, so a tile taken in that cycle overtakes it and is also written to the
# FIFO.
#
# lane_leading_zeros: bit 0 of the leading-zero count after the loop's first
# step is stuck at 1 in lane 1's j/w sum. That value is 40 or the initial 41,
# so the step for bit 0 gives 41. Lane 1 alone carries the 65-bit sideband.
#
# rebase_leading_zeros: bit 0 of the count after the loop's fourth step is
# stuck at 0 in the 1/w rebase. That value is the even initial 46 or one set
# in the steps for bits 0 to 3, so those steps lose bit 0.
#
# ready_reset: the decoder and the tile queue no longer clear their readies on
# the synchronizer's second stage, so the readies fall one edge after the
# registers behind them are cleared. This copy undoes a mend and is not a
# survivor of the draw.
EXTRA_MUTANTS   = bypass_read:test=queue_bypass lane_leading_zeros:test=cancel_lane \
                  rebase_leading_zeros:test=cancel_rebase ready_reset:test=reset_ports,seed=1
EXTRA_LZ_LINE   = ^\( *leading_zeros = \)\(ABS_WIDTH\[LZ_BITS-1:0\] - 1.b1 - b\[LZ_BITS-1:0\]\);$$
EXTRA_LZ_PARAM  = s/^\(    parameter  S       = 4,\)$$/\1\n    parameter  MUTANT  = 0,/

.PHONY: extra-bench-bad
extra-bench-bad: rel14-src
	@for mutant in $(EXTRA_MUTANTS); do \
	    name=$${mutant%%:*}; rm -rf $(EXTRA_DIR)/bad_$$name && mkdir -p $(EXTRA_DIR)/bad_$$name && \
	    cp -a $(REL14_SRC)/rtl $(EXTRA_DIR)/bad_$$name/ || exit 1; \
	done
	sed -i 's/^\( *bypass *<= ~(shift_valid\[0\] | push) & (stored_next == 7.d0)\) & ~tq_read_en;$$/\1 \& 1'"'"'b1;/' \
	    $(EXTRA_DIR)/bad_bypass_read/rtl/cps_tile_queue.v
	sed -i -e '$(EXTRA_LZ_PARAM)' -e 's/$(EXTRA_LZ_LINE)/\1(\2) | (MUTANT == 24 \&\& b == 0);/' \
	    $(EXTRA_DIR)/bad_lane_leading_zeros/rtl/cps_fp_sum3.v
	sed -i 's/^\( *\)\.S (4)$$/\1.S (4),\n\1.MUTANT ((SIDE_WIDTH == 65 \&\& p == 2) ? 24 : 0)/' \
	    $(EXTRA_DIR)/bad_lane_leading_zeros/rtl/cps_eval_lane.v
	sed -i -e '$(EXTRA_LZ_PARAM)' -e 's/$(EXTRA_LZ_LINE)/\1(\2) \& ~{{(LZ_BITS-1){1'"'"'b0}}, MUTANT == 98 \&\& b <= 3};/' \
	    $(EXTRA_DIR)/bad_rebase_leading_zeros/rtl/cps_fp_sum3.v
	sed -i 's/^\( *\)\.S (0)$$/\1.S (0),\n\1.MUTANT ((p == 0) ? 98 : 0)/' \
	    $(EXTRA_DIR)/bad_rebase_leading_zeros/rtl/cps_tile_setup.v
	sed -i 's/^\( *\.reset_pending *\)(reset_pending),$$/\1(1'"'"'b0),/' \
	    $(EXTRA_DIR)/bad_ready_reset/rtl/cps_interp.v
	! cmp -s $(REL14_SRC)/rtl/cps_tile_queue.v $(EXTRA_DIR)/bad_bypass_read/rtl/cps_tile_queue.v
	! cmp -s $(REL14_SRC)/rtl/cps_fp_sum3.v $(EXTRA_DIR)/bad_lane_leading_zeros/rtl/cps_fp_sum3.v
	! cmp -s $(REL14_SRC)/rtl/cps_eval_lane.v $(EXTRA_DIR)/bad_lane_leading_zeros/rtl/cps_eval_lane.v
	! cmp -s $(REL14_SRC)/rtl/cps_fp_sum3.v $(EXTRA_DIR)/bad_rebase_leading_zeros/rtl/cps_fp_sum3.v
	! cmp -s $(REL14_SRC)/rtl/cps_tile_setup.v $(EXTRA_DIR)/bad_rebase_leading_zeros/rtl/cps_tile_setup.v
	! cmp -s $(REL14_SRC)/rtl/cps_interp.v $(EXTRA_DIR)/bad_ready_reset/rtl/cps_interp.v
	@missed=""; for mutant in $(EXTRA_MUTANTS); do \
	    name=$${mutant%%:*}; run=$${mutant#*:}; copy=$(EXTRA_DIR)/bad_$$name; \
	    { $(call extra_runs,$$copy,$$copy/logs,$$run); } > $$copy/check.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL$$' $$copy/logs/$$run.log; then \
	        echo "extra-bench-bad: $$name fails $$run: $$(grep -m 1 'mismatch\|no transfer\|extra beat\|watchdog\|after reset fall' $$copy/logs/$$run.log)"; \
	    else echo "extra-bench-bad: $$name is not caught by $$run"; missed="$$missed $$name"; fi; \
	done; test -z "$$missed"
	@echo "extra-bench-bad: every spoiled copy failed its run, as expected"
