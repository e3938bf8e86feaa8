# Hand-off views of the routed top

HANDOFF = $(BASE_BUILD)/handoff/$(REVISION)
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(BUILD)/lombok_aqm/views/lombok_aqm,.lef _slow.lib _fast.lib .v .spef)

# Merged GDS, abstract, timing models at SS and FF, netlist and parasitics
# of the final database, each mode's constraints with its port budgets
# resolved on that database, the pin table and a digest of every file.
# A new collection starts from an empty folder, so nothing stale is kept.
.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(BUILD)/lombok_aqm/final.gds $(BUILD)/lombok_aqm/final.def $(BUILD)/lombok_aqm/views/done \
  flow/handoff.mk flow/write_mode_sdc.tcl scripts/pin_table.py scripts/def_pins.py $(addprefix constraints/lombok_aqm.,$(addsuffix .sdc,$(HANDOFF_MODES)))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/lombok_aqm/final.gds $(HANDOFF)/lombok_aqm.gds
	cp $(HANDOFF_VIEWS) $(HANDOFF)/
	$(foreach mode,$(HANDOFF_MODES),$(call pnr_flow,lombok_aqm,run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(mode) MODE_SDC=$(CURDIR)/constraints/lombok_aqm.$(mode).sdc \
	  SDC_OUT=$(CURDIR)/$(HANDOFF)/lombok_aqm.$(mode).sdc) &&) true
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/lombok_aqm/final.def --out $(HANDOFF)/lombok_aqm.pins.csv
	cd $(HANDOFF) && sha256sum lombok_aqm* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(REVISION) revision in $(HANDOFF)" && cat $(HANDOFF)/SHA256SUMS
