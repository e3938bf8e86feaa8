# Checks that sign-off does not make

include tools/checks.mk

BUILD ?= build
PYTHON ?= python3
CHECKS_DIR = $(BUILD)/checks
CHECK_LEVELS = aqm_bank aqm_decision lombok_aqm

# Netlists of each level by stage. Both revisions share synthesis, and each
# takes its final netlists and parasitics from its own sign-off runs, the
# narrower one the bank's from the base's. A missing file fails the check.
check_synth_netlist = $(BASE_BUILD)/$(1)/synth/$(1).v
check_final_netlist = $(call signoff_run,$(1))/layout/final.v
check_final_parasitics = $(call signoff_run,$(1))/parasitics/{corner}.spef
check_final_def = $(call layout_dir,$(1))/final.def
check_netlist_args = $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(call check_$(1)_netlist,$(level)))

FOUR_STATE = $(PYTHON) scripts/four_state.py --simulator '$(CHECK_SIMULATOR)'

.PHONY: check-four-state check-four-state-bad
check-four-state:
	$(FOUR_STATE) --work $(CHECKS_DIR)/four_state/rtl
	$(FOUR_STATE) --work $(CHECKS_DIR)/four_state/synth $(call check_netlist_args,synth)
	$(FOUR_STATE) --work $(CHECKS_DIR)/four_state/final $(call check_netlist_args,final)

# Show that the check fails on a top whose pready has no reset
check-four-state-bad:
	@mkdir -p $(CHECKS_DIR)
	$(FOUR_STATE) --work $(CHECKS_DIR)/four_state/bad --design tests/cases/four_state_unreset.sv \
	  > $(CHECKS_DIR)/four_state_bad.log; test $$? -eq 1
	grep -q 'FAIL apb_pready unknown' $(CHECKS_DIR)/four_state_bad.log
	@echo "check-four-state-bad: the check fails on the unreset pready as it should"

# Count each level on its final layout
.PHONY: check-slvt check-slvt-bad
check-slvt:
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(CHECK_LEVELS),--level $(level)=$(call check_final_def,$(level)))

# Show that the check fails where a bank is 30% SLVT
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/slvt_share.py $(foreach level,$(CHECK_LEVELS),--level $(level)=tests/cases/slvt_heavy.v) \
	  > $(CHECKS_DIR)/slvt_bad.log; test $$? -eq 1
	grep -q 'FAIL 2 of 4 over' $(CHECKS_DIR)/slvt_bad.log
	@echo "check-slvt-bad: the check fails on the SLVT-heavy bank as it should"

# Flat timing from the final netlists and parasitics that sign-off writes
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --timer '$(CHECK_TIMER)'

.PHONY: check-flat-timing check-flat-timing-synth check-flat-timing-bad
# The top's constraints come as resolved on its final database, so that each
# port counts from the same register as in sign-off and the hand-off. With
# the partitions' registers in the design, the mean arrival would move.
check-flat-timing: $(HANDOFF)/SHA256SUMS
	$(FLAT_TIMING) --work $(CHECKS_DIR)/flat_timing/final \
	  $(foreach mode,func shift,--sdc $(mode)=$(HANDOFF)/lombok_aqm.$(mode).sdc) \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(call check_final_netlist,$(level)) --spef $(level)=$(call check_final_parasitics,$(level)))

# Time the synthesized netlists with ideal clocks and no wires, as a preview
check-flat-timing-synth:
	$(FLAT_TIMING) --work $(CHECKS_DIR)/flat_timing/synth --no-parasitics \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(call check_synth_netlist,$(level)))

# Show that the check fails on a slow path and on missing parasitics
FLAT_TIMING_CASE = $(foreach level,$(CHECK_LEVELS),--netlist $(level)=tests/cases/flat_timing_slow.v)
check-flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)
	$(FLAT_TIMING) --work $(CHECKS_DIR)/flat_timing/bad --no-parasitics --modes func --corners SS $(FLAT_TIMING_CASE) \
	  > $(CHECKS_DIR)/flat_timing_bad.log; test $$? -eq 1
	grep -q 'FAIL func at SS: setup slack -0.5' $(CHECKS_DIR)/flat_timing_bad.log
	$(FLAT_TIMING) --work $(CHECKS_DIR)/flat_timing/bad $(FLAT_TIMING_CASE) \
	  > $(CHECKS_DIR)/flat_timing_missing.log; test $$? -eq 1
	grep -q 'FAIL no parasitics given for lombok_aqm' $(CHECKS_DIR)/flat_timing_missing.log
	@echo "check-flat-timing-bad: the check fails on the slow path and on missing parasitics as it should"

# Shift every chain of each level's final netlist, the partitions alone and
# then the top over all of them
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator '$(CHECK_SIMULATOR)'

.PHONY: check-scan check-scan-standin check-scan-bad
check-scan:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan/aqm_bank --level aqm_bank --netlist $(call check_final_netlist,aqm_bank)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan/aqm_decision --level aqm_decision --netlist $(call check_final_netlist,aqm_decision)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan/lombok_aqm --level lombok_aqm \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(call check_final_netlist,$(level)))

# Shift the stand-in hierarchy of eight chains with lockup latches
check-scan-standin:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan/standin --level lombok_aqm --netlist tests/cases/scan_stitched.v

# Show that the check fails on a scan flop whose enable is tied low
check-scan-bad:
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan/bad --level aqm_bank --netlist tests/cases/scan_enable_low.v \
	  > $(CHECKS_DIR)/scan_bad.log; test $$? -eq 1
	grep -q 'FAIL chain 0 never passes the pattern' $(CHECKS_DIR)/scan_bad.log
	@echo "check-scan-bad: the check fails on the chain with a flop out of shift as it should"

# Run every run of the top bench with its claim checkers bound
BENCH_CLAIMS = $(PYTHON) scripts/bench_claims.py --simulator '$(CHECK_SIMULATOR)'

.PHONY: check-claims check-claims-bad
check-claims:
	$(BENCH_CLAIMS) --work $(CHECKS_DIR)/claims/runs

# Show that each claim checker fails the run in which its claim is broken
check-claims-bad:
	$(BENCH_CLAIMS) --work $(CHECKS_DIR)/claims/bad --bad

# Run every check on its stand-ins, which need no build
.PHONY: check-cases
check-cases: check-four-state-bad check-slvt-bad check-flat-timing-bad check-scan-standin check-scan-bad \
  check-claims-bad

# Spare cell groups on each level's final layout, against the mix and reach
# that the layout flow places them by. The top's netlist is the one that its
# final database wrote beside the DEF.
include flow/common/spares.mk

SPARES_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARES_KIT_LEFS = $(foreach vt,R L SL,$(SPARES_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SPARES_LEF_DIR)/fakeregfile_128x64.lef $(SPARES_LEF_DIR)/fakeram7_64x256.lef
SPARES_PARTITION_LEFS = $(foreach level,aqm_bank aqm_decision,$(call layout_dir,$(level))/views/$(level).lef)
spares_final_netlist = $(if $(filter lombok_aqm,$(1)),$(RESULTS_lombok_aqm)/6_final.v,$(call layout_dir,$(1))/final.v)
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --partition-cells "$(SPARE_CELLS_PARTITION)" \
  --top-cells "$(SPARE_CELLS_TOP)" --tie-cell $(SPARE_TIE_CELL) --reach-um $(SPARE_REACH_UM)

.PHONY: check-spares check-spares-placed-aqm_bank check-spares-bad
check-spares:
	$(CHECK_SPARES) $(addprefix --lef ,$(SPARES_KIT_LEFS) $(SPARES_PARTITION_LEFS)) \
	  $(foreach level,$(CHECK_LEVELS),--def $(level)=$(call check_final_def,$(level)) \
	  --netlist $(level)=$(call spares_final_netlist,$(level)))

# The bank as CI places it, with the spares just added
SPARES_PLACED_BANK = $(call level_build,aqm_bank)/aqm_bank/global_place
check-spares-placed-aqm_bank: $(SPARES_PLACED_BANK).def
	$(CHECK_SPARES) $(addprefix --lef ,$(SPARES_KIT_LEFS)) \
	  --def aqm_bank=$(SPARES_PLACED_BANK).def --netlist aqm_bank=$(SPARES_PLACED_BANK).v

# Show that the check fails on each fault made in a copy of the placed bank,
# with the message that the fault should give
SPARES_BAD = $(BASE_BUILD)/spares_bad
SPARES_BAD_CASES = group_removed output_loaded input_untied tie_shared member_removed no_groups \
  clock_off_tree netlist_differs truncated_def missing_netlist
check-spares-bad: $(SPARES_PLACED_BANK).def
	rm -rf $(SPARES_BAD)
	$(PYTHON) scripts/spares_bad_cases.py --level aqm_bank --def $(SPARES_PLACED_BANK).def \
	  --netlist $(SPARES_PLACED_BANK).v $(addprefix --lef ,$(SPARES_KIT_LEFS)) --cells "$(SPARE_CELLS_PARTITION)" \
	  --tie-cell $(SPARE_TIE_CELL) --reach-um $(SPARE_REACH_UM) --out $(SPARES_BAD)
	@failed=; \
	for case in $(SPARES_BAD_CASES); do \
	  $(CHECK_SPARES) $(addprefix --lef ,$(SPARES_KIT_LEFS)) --def aqm_bank=$(SPARES_BAD)/$$case.def \
	    --netlist aqm_bank=$(SPARES_BAD)/$$case.v > $(SPARES_BAD)/$$case.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF -f $(SPARES_BAD)/$$case.expected $(SPARES_BAD)/$$case.log; then \
	    echo "check-spares-bad: $$case fails with: $$(cat $(SPARES_BAD)/$$case.expected)"; \
	  else \
	    echo "check-spares-bad: FAIL $$case exited $$status without: $$(cat $(SPARES_BAD)/$$case.expected)"; \
	    failed="$$failed $$case"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "check-spares-bad: FAIL the check passed or gave another message on$$failed"; exit 1; }
	@echo "check-spares-bad: the check fails on all $(words $(SPARES_BAD_CASES)) bad cases as it should"
