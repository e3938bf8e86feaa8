# Floorplan and global placement of the top

TOP_REVISION ?= $(REVISION)
NETLIST_lombok_aqm ?= $(BUILD)/lombok_aqm/synth/lombok_aqm.v
SDC_lombok_aqm ?= constraints/lombok_aqm.func.sdc
TOP_BANK_VIEWS ?= $(BUILD)/aqm_bank/views
TOP_DECISION_VIEWS ?= $(BUILD)/aqm_decision/views
TOP_PARTITION_LEFS = $(TOP_BANK_VIEWS)/aqm_bank.lef $(TOP_DECISION_VIEWS)/aqm_decision.lef
TOP_PARTITION_VIEWS = $(TOP_PARTITION_LEFS) \
  $(foreach corner,slow fast,$(TOP_BANK_VIEWS)/aqm_bank_$(corner).lib $(TOP_DECISION_VIEWS)/aqm_decision_$(corner).lib)
TOP_BANK_GDS ?= $(BUILD)/aqm_bank/final.gds
TOP_DECISION_GDS ?= $(BUILD)/aqm_decision/final.gds
TOP_GEOMETRY = $(BUILD)/lombok_aqm/pnr/geometry.mk

FLOW_ARGS_lombok_aqm = \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST_lombok_aqm) \
  SDC_FILE=$(CURDIR)/$(SDC_lombok_aqm) \
  GEOMETRY_MK=$(CURDIR)/$(TOP_GEOMETRY) \
  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) DECISION_VIEWS=$(abspath $(TOP_DECISION_VIEWS)) \
  BANK_GDS=$(abspath $(TOP_BANK_GDS)) DECISION_GDS=$(abspath $(TOP_DECISION_GDS)) \
  TOP_SDC=$(CURDIR)/$(SDC_lombok_aqm) DONT_USE_CELLS="$(FLOW_DONT_USE)"

RESULTS_lombok_aqm = $(BUILD)/lombok_aqm/pnr/results/asap7/lombok_aqm/base

# Digests of each stage's inputs, kept by the rules of flow/levels.mk
FLOORPLAN_INPUTS_lombok_aqm = \
  $(NETLIST_lombok_aqm) $(SDC_lombok_aqm) constraints/common.sdc /opt/signoff/sdc.tcl \
  $(TOP_GEOMETRY) $(TOP_PARTITION_LEFS) \
  flow/lombok_aqm/config.mk $(wildcard flow/lombok_aqm/*.tcl) flow/common/asap7.mk flow/common/spares.mk \
  flow/pin_groups.tcl flow/lombok_aqm/flow.mk flow/levels.mk tools/pnr.mk
GLOBAL_PLACE_INPUTS_lombok_aqm = \
  $(BUILD)/lombok_aqm/pnr/floorplan.done flow/global_place_check.tcl flow/spare_cells.tcl $(TOP_PARTITION_VIEWS)

.PHONY: floorplan-lombok_aqm global-place-lombok_aqm place-lombok_aqm global-route-lombok_aqm route-lombok_aqm \
  eco-lombok_aqm \
  final-lombok_aqm \
  views-lombok_aqm check-top-floorplan check-top-floorplan-bad
floorplan-lombok_aqm: $(BUILD)/lombok_aqm/pnr/floorplan.done
global-place-lombok_aqm: $(BUILD)/lombok_aqm/pnr/global_place.done
place-lombok_aqm: $(BUILD)/lombok_aqm/global_place.png
global-route-lombok_aqm: $(BUILD)/lombok_aqm/pnr/global_route.done
route-lombok_aqm: $(BUILD)/lombok_aqm/pnr/route.done
eco-lombok_aqm: $(BUILD)/lombok_aqm/pnr/eco.done
final-lombok_aqm: $(BUILD)/lombok_aqm/final.def $(BUILD)/lombok_aqm/final.gds $(BUILD)/lombok_aqm/final.png
views-lombok_aqm: $(BUILD)/lombok_aqm/views/done

# Outline, placements, pin windows and the M7 period of the block
$(TOP_GEOMETRY): flow/geometry.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/geometry.py $(GEOMETRY_ARGS) --make lombok_aqm --revision $(TOP_REVISION) --out $@.new > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "geometry: $@ changed"; fi

# Floorplan, partitions, pins, the M7 reservation and the grid. Its record
# holds the digest of its inputs too, so that a setting that leaves the
# floorplan alone, such as a repair margin, still reruns every later stage.
$(BUILD)/lombok_aqm/pnr/floorplan.inputs: $(TOP_GEOMETRY) $(NETLIST_lombok_aqm) $(TOP_PARTITION_LEFS)

$(BUILD)/lombok_aqm/pnr/floorplan.done: $(BUILD)/lombok_aqm/pnr/floorplan.inputs
	mkdir -p $(RESULTS_lombok_aqm)
	cp $(NETLIST_lombok_aqm) $(RESULTS_lombok_aqm)/1_2_yosys.v
	echo "source $(CURDIR)/$(SDC_lombok_aqm)" > $(RESULTS_lombok_aqm)/1_2_yosys.sdc
	$(call pnr_flow,lombok_aqm,do-1_synth do-floorplan)
	sha256sum $(RESULTS_lombok_aqm)/2_floorplan.odb $< > $@

# Global placement, then the checks of flow/global_place_check.tcl, which
# also write this stage's netlist and layout. The placement is timing
# driven, so its record holds the partitions' timing models as well.
$(BUILD)/lombok_aqm/pnr/global_place.done: $(BUILD)/lombok_aqm/pnr/global_place.inputs
	$(call pnr_flow,lombok_aqm,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call pnr_flow,lombok_aqm,run RUN_SCRIPT=$(CURDIR)/flow/global_place_check.tcl RUN_LOG_NAME_STEM=3_3_place_gp_check \
	  FLOW_SDC=$(CURDIR)/$(SDC_lombok_aqm) GLOBAL_PLACE_NETLIST=$(CURDIR)/$(BUILD)/lombok_aqm/global_place.v \
	  GLOBAL_PLACE_DEF=$(CURDIR)/$(BUILD)/lombok_aqm/global_place.def)
	sha256sum $(RESULTS_lombok_aqm)/3_3_place_gp.odb > $@

# Legal placement, then the clock tree with the repair behind it. The
# partitions' timing models come in here, because the tree balances the
# top's registers against their insertion delays.
$(BUILD)/lombok_aqm/pnr/place.done: $(BUILD)/lombok_aqm/pnr/global_place.done flow/place_report.tcl \
  flow/timing_report.tcl flow/lombok_aqm/scan_enable_free.tcl
	$(call pnr_flow,lombok_aqm,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	sha256sum $(RESULTS_lombok_aqm)/3_place.odb > $@

$(BUILD)/lombok_aqm/pnr/cts.done: $(BUILD)/lombok_aqm/pnr/place.done $(TOP_PARTITION_VIEWS) \
  flow/lombok_aqm/cts_repair.tcl
	$(call pnr_flow,lombok_aqm,do-4_1_cts do-4_cts)
	sha256sum $(RESULTS_lombok_aqm)/4_cts.odb > $@

# Global routing with its repair, then detailed routing and the filler cells
$(BUILD)/lombok_aqm/pnr/global_route.done: $(BUILD)/lombok_aqm/pnr/cts.done \
  flow/lombok_aqm/scan_enable_free.tcl flow/lombok_aqm/scan_enable_held.tcl
	$(call pnr_flow,lombok_aqm,do-5_1_grt)
	sha256sum $(RESULTS_lombok_aqm)/5_1_grt.odb > $@

$(BUILD)/lombok_aqm/pnr/route.done: $(BUILD)/lombok_aqm/pnr/global_route.done
	$(call pnr_flow,lombok_aqm,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	sha256sum $(RESULTS_lombok_aqm)/5_route.odb > $@

# Hold repair on the extracted routed wires, as an ECO that pads the few
# ends the repair before routing left short. It starts from the filled
# routed database each time, and rewrites the one that finishing reads.
$(BUILD)/lombok_aqm/pnr/eco.done: $(BUILD)/lombok_aqm/pnr/route.done flow/lombok_aqm/eco_hold.tcl
	$(call pnr_flow,lombok_aqm,run RUN_SCRIPT=$(CURDIR)/flow/lombok_aqm/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  ECO_DB=5_3_fillcell.odb ECO_SDC=5_route.sdc ECO_OUT=5_route.odb \
	  ECO_SPEF=$(CURDIR)/$(BUILD)/lombok_aqm/pnr/eco.spef)
	grep -A2 '^eco: ' $(BUILD)/lombok_aqm/pnr/logs/asap7/lombok_aqm/base/5_4_eco_hold.log
	sha256sum $(RESULTS_lombok_aqm)/5_route.odb > $@

# Final database, its DEF, netlist and parasitics, and the GDS merged with
# the partitions' own
$(BUILD)/lombok_aqm/pnr/final.done: $(BUILD)/lombok_aqm/pnr/eco.done $(TOP_BANK_GDS) $(TOP_DECISION_GDS)
	$(call pnr_flow,lombok_aqm,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call pnr_flow,lombok_aqm,do-gds)
	sha256sum $(RESULTS_lombok_aqm)/6_final.odb $(RESULTS_lombok_aqm)/6_final.gds > $@

$(BUILD)/lombok_aqm/final.def: $(BUILD)/lombok_aqm/pnr/final.done flow/lombok_aqm/write_final.tcl
	RESULTS_DIR=$(CURDIR)/$(RESULTS_lombok_aqm) DEF_OUT=$(CURDIR)/$@ \
	  $(call pnr_script,flow/lombok_aqm/write_final.tcl)

$(BUILD)/lombok_aqm/final.gds: $(BUILD)/lombok_aqm/pnr/final.done
	cp $(RESULTS_lombok_aqm)/6_final.gds $@

# Hand-off views: the abstract with the M7 reservation open, a timing model
# for each corner from a session of its own and constraints without the
# board's driving cells, which would count into every arc, and the netlist,
# parasitics and constraints of the final database.
#
# The model writer leaves out output-to-output arcs inside a cell, such as a
# full adder's carry to its sum, which the timer follows (Tools, section
# Timing models). So a second session a corner times every port arc
# on the routed database, without the port budgets, at the operating point
# below, and the open timer times them again from the final netlist and
# parasitics with the hand-off check's script. scripts/raise_model_arcs.py
# moves an arc of the written model only where both timers find it more
# optimistic than MODEL_RAISE_THRESHOLD (ps), and by the smaller of their
# differences, because the two timers differ by up to 3 ps on some inputs
# and a raise that follows one of them alone moved arcs away from the
# other. The hand-off check reads the models at that point and one more,
# with that threshold as its tolerance.
MODEL_CLOCK_SLEW = 40
MODEL_DATA_SLEW = 40
MODEL_LOAD = 5
MODEL_RAISE_THRESHOLD = 2
MODEL_POINT = --clock-slew $(MODEL_CLOCK_SLEW) --data-slew $(MODEL_DATA_SLEW) --load $(MODEL_LOAD)

# Write, time and raise one corner's model in FOLDER, which holds the
# constraints: $(call top_model,CORNER,FOLDER,LOG_PREFIX,FLOW_ARGS)
MODEL_CORNER_slow = SS
MODEL_CORNER_fast = FF
model_second_timer = HANDOFF_CORNER=$(MODEL_CORNER_$(1)) HANDOFF_TOP=lombok_aqm \
  HANDOFF_MEASURES=$(CURDIR)/$(2)/written/lombok_aqm_$(1).measures \
  HANDOFF_MACRO_LIBS="$(abspath $(TOP_BANK_VIEWS)/aqm_bank_$(1).lib $(TOP_DECISION_VIEWS)/aqm_decision_$(1).lib)" \
  HANDOFF_NETLIST=$(CURDIR)/$(RESULTS_lombok_aqm)/6_final.v HANDOFF_SPEF=$(CURDIR)/$(RESULTS_lombok_aqm)/6_final.spef \
  HANDOFF_SDC=$(CURDIR)/$(2)/written/arcs.sdc HANDOFF_CLOCK_SLEW=$(MODEL_CLOCK_SLEW) \
  HANDOFF_DATA_SLEW=$(MODEL_DATA_SLEW) HANDOFF_LOAD=$(MODEL_LOAD) \
  $(subst {script},scripts/handoff_timing.tcl,$(HANDOFF_TIMER)) > $(2)/written/second_timer_$(1).log 2>&1 && \
  grep -q 'handoff-timing: DONE' $(2)/written/second_timer_$(1).log
top_model = $(call pnr_flow,lombok_aqm,run CORNERS=$(1) \
  RUN_SCRIPT=$(CURDIR)/flow/lombok_aqm/views.tcl RUN_LOG_NAME_STEM=$(3)views_$(1) \
  VIEW_SDC=$(CURDIR)/$(2)/views.sdc VIEW_DIR=$(CURDIR)/$(2) MODEL_DIR=$(CURDIR)/$(2)/written $(4)) && \
  $(call pnr_flow,lombok_aqm,run CORNERS=$(1) \
  RUN_SCRIPT=$(CURDIR)/flow/lombok_aqm/model_arcs.tcl RUN_LOG_NAME_STEM=$(3)model_arcs_$(1) \
  ARCS_SDC=$(CURDIR)/$(2)/written/arcs.sdc ARCS_OUT=$(CURDIR)/$(2)/written/lombok_aqm_$(1).arcs \
  MODEL_CLOCK_SLEW=$(MODEL_CLOCK_SLEW) MODEL_DATA_SLEW=$(MODEL_DATA_SLEW) MODEL_LOAD=$(MODEL_LOAD) $(4)) && \
  $(call model_second_timer,$(1),$(2)) && \
  $(PYTHON) scripts/raise_model_arcs.py --model $(2)/written/lombok_aqm_$(1).lib \
  --arcs $(2)/written/lombok_aqm_$(1).arcs --second-arcs $(2)/written/lombok_aqm_$(1).measures \
  --out $(2)/lombok_aqm_$(1).lib $(MODEL_POINT) \
  --threshold $(MODEL_RAISE_THRESHOLD) | tee $(2)/written/raise_$(1).log

# Constraints of the models, without the board's driving cells, and of the
# arc timing, without the port budgets either
define top_model_constraints
	rm -rf $(@D)/written
	mkdir -p $(@D)/written
	grep -v '^set_driving_cell' $(RESULTS_lombok_aqm)/6_final.sdc > $(@D)/views.sdc
	grep -Ev '^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell)\b' $(@D)/views.sdc > $(@D)/written/arcs.sdc
endef

TOP_VIEWS = $(BUILD)/lombok_aqm/views
$(TOP_VIEWS)/done: $(BUILD)/lombok_aqm/pnr/final.done flow/lombok_aqm/views.tcl flow/lombok_aqm/model_arcs.tcl \
  scripts/raise_model_arcs.py scripts/handoff_timing.tcl
	$(top_model_constraints)
	$(foreach corner,slow fast,$(call top_model,$(corner),$(@D),,) &&) true
	cp $(RESULTS_lombok_aqm)/6_final.v $(@D)/lombok_aqm.v
	cp $(RESULTS_lombok_aqm)/6_final.spef $(@D)/lombok_aqm.spef
	cp $(RESULTS_lombok_aqm)/6_final.sdc $(@D)/lombok_aqm.sdc
	sha256sum $(addprefix $(@D)/lombok_aqm,.lef _slow.lib _fast.lib .v .spef .sdc) > $@

$(BUILD)/lombok_aqm/global_place.png: $(BUILD)/lombok_aqm/pnr/global_place.done flow/lombok_aqm/picture.tcl
	DEF_IN=$(CURDIR)/$(BUILD)/lombok_aqm/global_place.def IMAGE_OUT=$(CURDIR)/$@ \
	  PARTITION_LEFS="$(abspath $(TOP_PARTITION_LEFS))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lombok_aqm/picture.tcl

# Routed picture, at a scale small enough to commit
$(BUILD)/lombok_aqm/final.png: $(BUILD)/lombok_aqm/final.def flow/lombok_aqm/picture.tcl
	DEF_IN=$(CURDIR)/$< IMAGE_OUT=$(CURDIR)/$@ IMAGE_RESOLUTION=0.3 \
	  PARTITION_LEFS="$(abspath $(TOP_PARTITION_LEFS))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lombok_aqm/picture.tcl

# Channel widths, the M7 reservation and the partitions' feeds
check-top-floorplan: $(BUILD)/lombok_aqm/pnr/global_place.done
	$(PYTHON) scripts/check_top_floorplan.py --def $(BUILD)/lombok_aqm/global_place.def \
	  $(addprefix --lef ,$(TOP_PARTITION_LEFS))

# The same rules on the routed top, then its pin sides and the eastern
# keep-out over this revision's outline
.PHONY: check-routed-lombok_aqm check-top-pins-bad
CHECK_PARTITION_LEFS = $(TOP_BANK_VIEWS)/aqm_bank.lef $(call layout_dir,aqm_decision)/views/aqm_decision.lef
check-routed-lombok_aqm: $(BUILD)/lombok_aqm/final.def
	$(PYTHON) scripts/check_top_floorplan.py --def $(BUILD)/lombok_aqm/final.def \
	  $(addprefix --lef ,$(CHECK_PARTITION_LEFS))
	$(PYTHON) scripts/check_floorplan.py --level lombok_aqm --def $(BUILD)/lombok_aqm/final.def \
	  --config flow/lombok_aqm/config.mk --revision $(REVISION) --only pins

# Show that the pin check fails on a top with pins out of place
check-top-pins-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_floorplan.py --level lombok_aqm --def tests/cases/top_pins_bad.def \
	  --config flow/lombok_aqm/config.mk --revision narrow --only pins > $(CHECKS_DIR)/top_pins_bad.log; test $$? -eq 1
	grep -q '5 rule(s) missed' $(CHECKS_DIR)/top_pins_bad.log
	@echo "check-top-pins-bad: the pin check fails on the misplaced top pins as it should"

check-cases: check-top-pins-bad

# Show that the check fails on a layout that breaks each rule
check-top-floorplan-bad:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad.def \
	  --lef tests/cases/top_partitions_bad.lef > $(BUILD)/check_top_floorplan_bad.log; test $$? -eq 1
	grep -q '6 rule(s) missed' $(BUILD)/check_top_floorplan_bad.log
	@echo "check-top-floorplan-bad: the check fails on the bad top layout as it should"

# Sign-off's feed points for the static drop, from the bump model on the
# block's outline
TOP_BUMPS = signoff/lombok_aqm$(REVISION_SUFFIX).bumps.toml
$(TOP_BUMPS): $(TOP_GEOMETRY) flow/lombok_aqm/bumps.py flow/lombok_aqm/config.mk
	$(PYTHON) flow/lombok_aqm/bumps.py $(GEOMETRY_ARGS) --revision $(TOP_REVISION) --toml $@
