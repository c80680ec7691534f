# ============================================================================
# survivor_units.mk : Poppy unit benches for the release 1.4 mutant survivors
# ============================================================================

# The mutant draw of seed 2 on release 1.4 left eight survivors that the
# top-level bench does not catch. Each is caught by a unit bench that checks
# a rule of the specification: the gates' forced enables and test enable,
# the macro clocks against the ports' requests, the march and its fault
# detection, and the tile queue's entry clocks. The merge bench is run as
# well, because it is the one bench that catches the merge's plane wait and
# no other target runs it. The macro bench needs the low-power RTL, and the
# others run on the 1.0 sources too.
SURVIVOR_DIR        = $(REL14_DIR)/survivor_units
SURVIVOR_BAD        = $(REL14_DIR)/survivor_bad
SURVIVOR_UNIT_REL10 = cps_interp_gate_rules:cps_interp_gate_rules_tb cps_interp_bist_faults:cps_interp_bist_faults_tb \
                      cps_tile_queue_entries:cps_tile_queue_entries_tb cps_coverage_merge:cps_coverage_merge_tb
SURVIVOR_UNIT       = $(SURVIVOR_UNIT_REL10) cps_interp_macro_use:cps_interp_macro_use_tb

.PHONY: survivor-units
survivor-units: rel14-src
	@status=0; \
	    echo "release 1.4 sources, $(REL14_SRC)"; \
	    ( $(call unit_benches,$(REL14_SRC),$(SURVIVOR_DIR)/rel14,$(SURVIVOR_UNIT)) ) || status=1; \
	    echo "release 1.0 sources"; \
	    ( $(call unit_benches,.,$(SURVIVOR_DIR)/rel10,$(SURVIVOR_UNIT_REL10)) ) || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# Each survivor applied to a copy of the release 1.4 sources
# ----------------------------------------------------------------------------
# spoil_NAME edits the copy in $(1), spoiled_NAME names the files it must
# change and catch_NAME the benches that must all fail. A survivor that sits
# in one instance of a shared module gets a parameter, set on that instance
# alone.
SURVIVORS = east_second derivative_bist_gate decoder_entry_test_enable tileq1_read_clock \
            merge_planes_ready tileq1_bist_read queue_entry_shift ratemap2_scan_en

# Mutant 6: the east controller's second-op flag takes last_op itself, so it
# never reads
spoil_east_second   = sed -i 's/second <= ~last_op;/second <= (ADDR_WIDTH == 7) ? last_op : ~last_op;/' $(1)/rtl/cps_mbist.v
spoiled_east_second = cps_mbist.v
catch_east_second   = cps_mbist:cps_mbist_tb cps_interp_bist_faults:cps_interp_bist_faults_tb

# Mutant 11: bist_en dropped from the enable of derivative stage gate 2
spoil_derivative_bist_gate   = sed -i 's/\.enable      (load\[s\] | reset | bist_en),/.enable      (load[s] | reset | (bist_en \& (s != 2))),/' \
                                   $(1)/rtl/cps_derivative.v
spoiled_derivative_bist_gate = cps_derivative.v
catch_derivative_bist_gate   = cps_interp_gate_rules:cps_interp_gate_rules_tb

# Mutant 15: the cell's SE pin tied low in the decoder's input entry 1 gate
spoil_decoder_entry_test_enable   = sed -i -e 's/^module cps_clock_gate (/module cps_clock_gate \#(parameter SPOILED = 0) (/' \
                                        -e 's/\.SE   (test_enable),/.SE   (test_enable \& ~SPOILED),/' $(1)/rtl/cps_clock_gate.v && \
                                    sed -i '/begin : input_entry/,/endgenerate/ s/cps_clock_gate u_gate (/cps_clock_gate \#(.SPOILED(e == 1)) u_gate (/' \
                                        $(1)/rtl/cps_packet_decoder.v
spoiled_decoder_entry_test_enable = cps_clock_gate.v cps_packet_decoder.v
catch_decoder_entry_test_enable   = cps_interp_gate_rules:cps_interp_gate_rules_tb

# Mutant 102: the read clock of u_tileq1 runs in every cycle out of reset
spoil_tileq1_read_clock   = sed -i -e 's/^module cps_sram_tileq (/module cps_sram_tileq \#(parameter SPOILED = 0) (/' \
                                -e 's/wire read_clock_enable  = macro_ren & ~reset;/wire read_clock_enable  = (macro_ren | SPOILED) \& ~reset;/' \
                                $(1)/rtl/cps_sram_tileq.v && \
                            sed -i 's/cps_sram_tileq u_tileq1 (/cps_sram_tileq \#(.SPOILED(1)) u_tileq1 (/' $(1)/rtl/cps_interp.v
spoiled_tileq1_read_clock = cps_sram_tileq.v cps_interp.v
catch_tileq1_read_clock   = cps_interp_macro_clocks:cps_interp_macro_clocks_tb cps_interp_macro_use:cps_interp_macro_use_tb

# Mutant 103: the merge's first group never waits for its planes
spoil_merge_planes_ready   = sed -i 's/wire issue_planes_ready = issue_planes_ok | issue_planes_come/wire issue_planes_ready = 1'"'"'b1 | issue_planes_come/' \
                                 $(1)/rtl/cps_coverage_merge.v
spoiled_merge_planes_ready = cps_coverage_merge.v
catch_merge_planes_ready   = cps_coverage_merge:cps_coverage_merge_tb

# Mutant 104: u_tileq1 reads in every cycle of bist mode
spoil_tileq1_bist_read   = sed -i -e 's/^module cps_sram_tileq (/module cps_sram_tileq \#(parameter SPOILED = 0) (/' \
                               -e 's/wire bist_read  = bist_hit & ~bist_we;/wire bist_read  = (bist_hit \& ~bist_we) | SPOILED;/' \
                               $(1)/rtl/cps_sram_tileq.v && \
                           sed -i 's/cps_sram_tileq u_tileq1 (/cps_sram_tileq \#(.SPOILED(1)) u_tileq1 (/' $(1)/rtl/cps_interp.v
spoiled_tileq1_bist_read = cps_sram_tileq.v cps_interp.v
catch_tileq1_bist_read   = cps_interp_macro_use:cps_interp_macro_use_tb

# Mutant 107: tile-queue entry 0 clocked on every pop
spoil_queue_entry_shift   = sed -i 's/\.enable      ((pop & shift_in) | fill\[k\]/.enable      ((pop \& (shift_in | (k == 0))) | fill[k]/' \
                                $(1)/rtl/cps_tile_queue.v
spoiled_queue_entry_shift = cps_tile_queue.v
catch_queue_entry_shift   = cps_tile_queue_entries:cps_tile_queue_entries_tb

# Mutant 109: scan_en left out of u_ratemap2's test enable
spoil_ratemap2_scan_en   = sed -i -e 's/^module cps_sram_ratemap (/module cps_sram_ratemap \#(parameter SPOILED = 0) (/' \
                               -e 's/wire test_enable  = scan_en | test_mode;/wire test_enable  = (scan_en \& ~SPOILED) | test_mode;/' \
                               $(1)/rtl/cps_sram_ratemap.v && \
                           sed -i 's/cps_sram_ratemap u_ratemap2 (/cps_sram_ratemap \#(.SPOILED(1)) u_ratemap2 (/' $(1)/rtl/cps_interp.v
spoiled_ratemap2_scan_en = cps_sram_ratemap.v cps_interp.v
catch_ratemap2_scan_en   = cps_interp_macro_clocks:cps_interp_macro_clocks_tb cps_interp_macro_use:cps_interp_macro_use_tb

# $(1) is the survivor. Its benches run in a subshell, which keeps their own
# tally apart from this one. A bench counts as failed only when it ran to its
# own verdict, so a copy that no longer compiles is not taken for a catch.
define survivor_bad
	copy=$(SURVIVOR_BAD)/$(1); mkdir -p $$copy; cp -a $(REL14_SRC)/rtl $(REL14_SRC)/tests $$copy/; \
	    $(call spoil_$(1),$$copy); edited=yes; \
	    for file in $(spoiled_$(1)); do ! cmp -s $(REL14_SRC)/rtl/$$file $$copy/rtl/$$file || edited=no; done; \
	    ( $(call unit_benches,$$copy,$$copy/logs,$(catch_$(1))) ) > $$copy/check.log 2>&1; \
	    caught=""; for bench in $(catch_$(1)); do \
	        grep -qx 'BENCH FAIL' $$copy/logs/$${bench%%:*}.log && caught="$$caught $${bench%%:*}"; \
	    done; \
	    if [ $$edited = no ]; then \
	        echo "FAIL $(1): the edit left $(spoiled_$(1)) unchanged"; status=1; \
	    elif [ $$(echo $$caught | wc -w) -ne $(words $(catch_$(1))) ]; then \
	        echo "FAIL $(1): $$(echo $$caught | wc -w) of $(words $(catch_$(1))) benches failed:$${caught:- none}"; status=1; \
	    else \
	        echo "PASS $(1):$$caught failed, as they must"; \
	    fi
endef

.PHONY: survivor-units-bad
survivor-units-bad: rel14-src
	@rm -rf $(SURVIVOR_BAD) && mkdir -p $(SURVIVOR_BAD)
	@status=0; \
	    $(foreach name,$(SURVIVORS),$(call survivor_bad,$(name)); ) \
	    exit $$status
