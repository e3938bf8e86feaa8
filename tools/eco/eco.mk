# Synthesis and layout steps of ECOs
#
# Kept apart from synth.mk and pnr.mk, whose content every released stage
# counts among its inputs.

# Synthesize the decision unit from the ECO's patched sources, in their
# folder, so that the script reads them as it reads the project's
ECO_SYNTH := $(BASE_BUILD)/eco/aqm_decision/synth

.PHONY: synth-eco-aqm_decision
synth-eco-aqm_decision: $(ECO_SYNTH)/aqm_decision.v

$(ECO_SYNTH)/inputs.sha256: $(BASE_BUILD)/eco/src/applied.sha256 FORCE
	@mkdir -p $(@D)
	@{ $(synth_tool) --version; sha256sum $< tools/synth.tcl tools/eco.mk /opt/signoff/sdc.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth-eco-aqm_decision: inputs changed"; fi

$(ECO_SYNTH)/aqm_decision.v: $(ECO_SYNTH)/inputs.sha256
	cd $(BASE_BUILD)/eco/src && $(synth_tool) $(CURDIR)/tools/synth.tcl aqm_decision $(CURDIR)/$(ECO_SYNTH) 2>&1 \
	  | tee $(CURDIR)/$(ECO_SYNTH)/synth.log
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_SYNTH)/results.txt | sed 's/^/synth-eco-aqm_decision: /'

.PRECIOUS: $(ECO_SYNTH)/inputs.sha256

# Run stages of the stock flow for a level in another work folder, such as
# an ECO's: $(call pnr_flow_in,LEVEL,WORK_FOLDER,TARGETS)
pnr_flow_in = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(2) \
  OPENROAD_EXE=$(pnr_tool) NUM_CORES=$(PNR_THREADS) \
  $(FLOW_ARGS_$(1)) $(3)

# Prove the ECO's routed netlist of this revision equal to the patched RTL,
# with the patched synthesis' stages as hints
.PHONY: equivalence-eco-aqm_decision
equivalence-eco-aqm_decision: $(BUILD)/eco/aqm_decision/eqcheck/done

$(BUILD)/eco/aqm_decision/eqcheck/done: $(BUILD)/eco/aqm_decision/eco.done tools/eqcheck.py
	$(PYTHON) tools/eqcheck.py --level aqm_decision --netlist $(BUILD)/eco/aqm_decision/final.v \
	  --sources $(BASE_BUILD)/eco/src --stages $(ECO_SYNTH)/stages --out $(BUILD)/eco/aqm_decision/eqcheck \
	  --wall $(EQCHECK_WALL) --threads $(EQCHECK_THREADS)
	touch $@
