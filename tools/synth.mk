# Synthesis with gatesyn
#
# make synth-LEVEL writes $(BUILD)/LEVEL/synth/: the netlist LEVEL.v, synth.log,
# results.txt (cells, registers, area, slack), cells.txt (each cell's count),
# paths.txt and stages/ (the inner stages that guide equivalence).
# SYNTH_PARAMETERS_LEVEL overrides parameters of the level's top module, as
# NAME=VALUE words.

SYNTH_EXE := $(shell command -v gatesyn)
synth_tool = $(if $(SYNTH_EXE),$(SYNTH_EXE),$(error gatesyn is not on PATH))
SYNTH_LEVELS = aqm_bank aqm_decision lombok_aqm

# Everything whose content decides a netlist
SYNTH_SOURCES = rtl/files.f $(shell cat rtl/files.f) tools/synth.tcl tools/synth.mk \
  constraints/common.sdc /opt/signoff/sdc.tcl

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ $$(synth_tool) --version; echo "parameters: $$(SYNTH_PARAMETERS_$(1))"; \
	  sha256sum $(SYNTH_SOURCES) constraints/$(1).func.sdc; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synth-$(1): inputs changed"; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	$$(synth_tool) tools/synth.tcl $(1) $(BUILD)/$(1)/synth $$(SYNTH_PARAMETERS_$(1)) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	@grep -E '^(cells|registers|area|worst slack) ' $(BUILD)/$(1)/synth/results.txt | sed 's/^/synth-$(1): /'
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))

.PRECIOUS: $(BUILD)/%/synth/inputs.sha256
