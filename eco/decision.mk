# ECO on the routed decision unit of this revision
#
# eco/find_patch.py compares the routed netlist with the one synthesized
# from the patched RTL and writes the edits; eco/apply_patch.tcl makes them
# on a copy of the routed database. The finishing steps and views then
# follow as for the released layout, in $(BUILD)/eco/aqm_decision.

ECO_DECISION := $(BUILD)/eco/aqm_decision
ECO_WORK := $(ECO_DECISION)/pnr
ECO_RESULTS := $(ECO_WORK)/results/asap7/aqm_decision/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/aqm_decision/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/aqm_decision/base
ECO_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(sort $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(ECO_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
  $(ECO_LIBERTY_DIR)/fakeram7_64x256.lib

.PHONY: eco-aqm_decision
eco-aqm_decision: $(ECO_DECISION)/eco.done

# Redo the ECO when the content of the released layout, the patched
# netlist or the ECO's own scripts changes
$(ECO_DECISION)/eco.inputs: $(BUILD)/aqm_decision/pnr/finish.done $(ECO_SYNTH)/aqm_decision.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(BUILD)/aqm_decision/pnr/finish.done $(RESULTS_aqm_decision)/6_1_fill.odb \
	  $(BUILD)/aqm_decision/final.v $(ECO_SYNTH)/aqm_decision.v eco/find_patch.py eco/apply_patch.tcl \
	  eco/decision.mk tools/eco.mk flow/write_views.tcl flow/routed_report.tcl $(STAGE_SETTINGS_aqm_decision) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-aqm_decision: inputs changed"; fi

# Find the changed cones and the edits
$(ECO_DECISION)/edits.tcl: $(ECO_DECISION)/eco.inputs
	$(PYTHON) eco/find_patch.py --routed $(BUILD)/aqm_decision/final.v --patched $(ECO_SYNTH)/aqm_decision.v \
	  --liberty $(ECO_LIBERTY) --out $(ECO_DECISION)/edits.json --tcl $@ | tee $(ECO_DECISION)/find_patch.log

# Make the edits on a copy of the routed, filled database, then place and
# route what they touched
$(ECO_DECISION)/routed.done: $(ECO_DECISION)/edits.tcl eco/apply_patch.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS_aqm_decision)/6_1_fill.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS_aqm_decision)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS_aqm_decision)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call pnr_flow_in,aqm_decision,$(ECO_WORK),run RUN_SCRIPT=$(CURDIR)/eco/apply_patch.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_certain ECO_DB=eco_start.odb ECO_SDC=eco_start.sdc ECO_OUT=6_1_fill.odb \
	  ECO_EDITS=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$(ECO_WORK)/eco.spef \
	  ECO_FILL_LIST=$(CURDIR)/$(ECO_DECISION)/fill_removed.txt ECO_NET_LIST=$(CURDIR)/$(ECO_DECISION)/nets_routed.txt)
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep '^eco: ' $(ECO_LOGS)/5_5_eco_certain.log | grep -v ' placed ' | tee $(ECO_DECISION)/eco_summary.txt
	sha256sum $(ECO_RESULTS)/6_1_fill.odb > $@

# Finish as the released layout: final database, DEF, netlist and GDS,
# extraction and timing, a timing view for each corner in a session of its
# own, the abstract and the picture
$(ECO_DECISION)/eco.done: $(ECO_DECISION)/routed.done flow/write_views.tcl flow/routed_report.tcl
	$(call pnr_flow_in,aqm_decision,$(ECO_WORK),do-6_final.sdc do-6_report do-gds)
	cp $(ECO_RESULTS)/6_final.def $(ECO_DECISION)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DECISION)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_DECISION)/final.v
	$(call pnr_flow_in,aqm_decision,$(ECO_WORK),run RUN_SCRIPT=$(CURDIR)/flow/routed_report.tcl \
	  RUN_LOG_NAME_STEM=6_routed_report SPEF_OUT=$(CURDIR)/$(ECO_DECISION)/final.spef)
	grep -E '^(setup|hold) ' $(ECO_REPORTS)/6_final_timing.rpt | tee $(ECO_DECISION)/timing_summary.txt
	mkdir -p $(ECO_DECISION)/views
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_DECISION)/views/views.sdc
	$(foreach corner,slow fast,$(call pnr_flow_in,aqm_decision,$(ECO_WORK),run CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(ECO_DECISION)/final.spef \
	  VIEW_SDC=$(CURDIR)/$(ECO_DECISION)/views/views.sdc VIEW_DIR=$(CURDIR)/$(ECO_DECISION)/views) &&) true
	$(call pnr_flow_in,aqm_decision,$(ECO_WORK),run CORNERS=typical TYPICAL_LIB_FILES=$(TYPICAL_VIEW_LIBS) \
	  RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(ECO_DECISION)/final.spef \
	  VIEW_SDC=$(CURDIR)/$(ECO_DECISION)/views/views.sdc VIEW_DIR=$(CURDIR)/$(ECO_DECISION)/views)
	cp $(ECO_DECISION)/views/views.sdc $(ECO_DECISION)/views/aqm_decision.sdc
	cp $(ECO_DECISION)/final.v $(ECO_DECISION)/final.spef $(ECO_DECISION)/final.gds $(ECO_DECISION)/views/
	LEVEL=aqm_decision DEF_IN=$(CURDIR)/$(ECO_DECISION)/final.def IMAGE_OUT=$(CURDIR)/$(ECO_DECISION)/final.png \
	  IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_picture.tcl
	sha256sum $(ECO_DECISION)/final.def $(ECO_DECISION)/final.gds $(ECO_DECISION)/views/aqm_decision.lef \
	  $(ECO_DECISION)/views/aqm_decision_slow.lib $(ECO_DECISION)/views/aqm_decision_fast.lib \
	  $(ECO_DECISION)/views/aqm_decision_typical.lib > $@

.PRECIOUS: $(ECO_DECISION)/eco.inputs

# Close-up of the first probability unit's added cells, among the placed
# cells with wires and fill hidden
.PHONY: eco-picture
eco-picture: runs/eco_certain.png

runs/eco_certain.png: $(ECO_DECISION)/eco.done eco/picture.tcl
	DEF_IN=$(CURDIR)/$(ECO_DECISION)/final.def IMAGE_OUT=$(CURDIR)/$@ \
	  ECO_CELLS="$$(sed -n 's/^find_patch:   add \(eco_certain_cell_[0-9]*\) .*/\1/p' $(ECO_DECISION)/find_patch.log | head -8)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit eco/picture.tcl
