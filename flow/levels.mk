# Floorplan to routed layout of each partition

BUILD ?= build
PNR_LEVELS = aqm_bank aqm_decision
PYTHON ?= python3

# Flow settings that the platform would overwrite if set in the level's
# configuration. DFFHQx4 has no scan twin, and the clock gate stays the
# wrapper's own cell.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

# The outlines of every level follow from all three netlists, because the
# bank's width is chosen for the whole block's aspect
GEOMETRY_LEVELS = aqm_bank aqm_decision lombok_aqm
geometry_netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)
GEOMETRY_NETLISTS = $(foreach level,$(GEOMETRY_LEVELS),$(call geometry_netlist,$(level)))
GEOMETRY_ARGS = $(foreach level,$(GEOMETRY_LEVELS),--netlist $(level)=$(call geometry_netlist,$(level)))

define level_rules
NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
SDC_$(1) ?= constraints/$(1).func.sdc

FLOW_ARGS_$(1) = \
  SYNTH_NETLIST_FILES=$(CURDIR)/$$(NETLIST_$(1)) \
  SDC_FILE=$(CURDIR)/$$(SDC_$(1)) \
  FLOW_SDC=$(CURDIR)/$(BUILD)/$(1)/pnr/flow.sdc \
  FLOORPLAN_MK=$(CURDIR)/$(BUILD)/$(1)/pnr/floorplan.mk \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

RESULTS_$(1) = $(BUILD)/$(1)/pnr/results/asap7/$(1)/base
REPORTS_$(1) = $(BUILD)/$(1)/pnr/reports/asap7/$(1)/base

# Files that every stage's call reads: the settings, the flow's own make
# files, the wire model and the constraints with what they source
STAGE_SETTINGS_$(1) = \
  flow/$(1)/config.mk $(wildcard flow/common/*.mk) flow/levels.mk tools/pnr.mk \
  flow/parasitics.tcl $$(SDC_$(1)) constraints/common.sdc /opt/signoff/sdc.tcl

FLOORPLAN_INPUTS_$(1) = \
  $$(GEOMETRY_NETLISTS) $$(STAGE_SETTINGS_$(1)) $(wildcard flow/$(1)/*.tcl) \
  flow/geometry.py flow/pin_groups.tcl flow/scan_chains.tcl flow/scan_swap.tcl \
  flow/partition_grid.tcl

GLOBAL_PLACE_INPUTS_$(1) = \
  $(BUILD)/$(1)/pnr/floorplan.done $$(STAGE_SETTINGS_$(1)) $(BUILD)/$(1)/pnr/floorplan.mk \
  flow/scan_stitch.tcl flow/scan_chains.tcl flow/global_place_check.tcl flow/spare_cells.tcl

PLACE_INPUTS_$(1) = \
  $(BUILD)/$(1)/pnr/global_place.done $$(STAGE_SETTINGS_$(1)) $(BUILD)/$(1)/pnr/floorplan.mk \
  flow/place_report.tcl flow/timing_report.tcl

CTS_INPUTS_$(1) = \
  $(BUILD)/$(1)/pnr/place.done $$(STAGE_SETTINGS_$(1)) $(BUILD)/$(1)/pnr/floorplan.mk \
  $(BUILD)/$(1)/pnr/flow.sdc flow/clock_tree_pre.tcl flow/clock_tree_post.tcl \
  flow/macro_clocks.tcl flow/timing_report.tcl

GLOBAL_ROUTE_INPUTS_$(1) = \
  $(BUILD)/$(1)/pnr/cts.done $$(STAGE_SETTINGS_$(1)) $(BUILD)/$(1)/pnr/floorplan.mk \
  flow/global_route_report.tcl flow/timing_report.tcl

ROUTE_INPUTS_$(1) = \
  $(BUILD)/$(1)/pnr/global_route.done $$(STAGE_SETTINGS_$(1)) $(BUILD)/$(1)/pnr/floorplan.mk

FINISH_INPUTS_$(1) = \
  $(BUILD)/$(1)/pnr/route.done $$(STAGE_SETTINGS_$(1)) $(BUILD)/$(1)/pnr/floorplan.mk \
  flow/routed_report.tcl flow/timing_report.tcl flow/write_views.tcl flow/layout_picture.tcl

# Let synthesis make the netlists first, where a rule for them exists
$(BUILD)/$(1)/pnr/floorplan.inputs: $$(GEOMETRY_NETLISTS)

.PHONY: floorplan-$(1) global-place-$(1) place-$(1) views-$(1) check-floorplan-$(1)
.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1) placed-views-$(1) check-routed-$(1)
floorplan-$(1): $(BUILD)/$(1)/pnr/floorplan.done
placed-views-$(1): $(BUILD)/$(1)/placed_views/done
global-place-$(1): $(BUILD)/$(1)/pnr/global_place.done
place-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.png
cts-$(1): $(BUILD)/$(1)/pnr/cts.done
global-route-$(1): $(BUILD)/$(1)/pnr/global_route.done
route-$(1): $(BUILD)/$(1)/pnr/route.done
final-$(1) views-$(1): $(BUILD)/$(1)/pnr/finish.done
check-floorplan-$(1): $(BUILD)/$(1)/pnr/global_place.done
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/global_place.def \
	  --config flow/$(1)/config.mk
check-routed-$(1): $(call layout_done,$(1))
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(call layout_dir,$(1))/final.def \
	  --config flow/$(1)/config.mk --stage routed --revision $(REVISION)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/pnr/finish.done
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call level_rules,$(level))))

# Keep a digest of each stage's inputs, rewritten only when their content
# changes, so that a stage reruns on a real change and not on a touch. Each
# stage's record holds the digest of its inputs beside that of its database,
# so that a change which leaves one database as it was, such as a comment in
# a hook, still reruns every stage after it.
$(BUILD)/%/pnr/floorplan.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "floorplan-$*: inputs changed"; fi

$(BUILD)/%/pnr/global_place.inputs: $(BUILD)/%/pnr/floorplan.done FORCE
	@sha256sum $(GLOBAL_PLACE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "global-place-$*: inputs changed"; fi

$(BUILD)/%/pnr/place.inputs: $(BUILD)/%/pnr/global_place.done FORCE
	@sha256sum $(PLACE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "place-$*: inputs changed"; fi

$(BUILD)/%/pnr/cts.inputs: $(BUILD)/%/pnr/place.done FORCE
	@sha256sum $(CTS_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "cts-$*: inputs changed"; fi

$(BUILD)/%/pnr/global_route.inputs: $(BUILD)/%/pnr/cts.done FORCE
	@sha256sum $(GLOBAL_ROUTE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "global-route-$*: inputs changed"; fi

$(BUILD)/%/pnr/route.inputs: $(BUILD)/%/pnr/global_route.done FORCE
	@sha256sum $(ROUTE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "route-$*: inputs changed"; fi

$(BUILD)/%/pnr/finish.inputs: $(BUILD)/%/pnr/route.done FORCE
	@sha256sum $(FINISH_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "finish-$*: inputs changed"; fi

# Outline from the netlists, then the stock floorplan stages. The flow reads
# the constraints through a file that sources them where they stand,
# because they source their neighbours by their own folder. It frees
# scan_en, which the functional constraints hold at 0, so that the shift
# paths are timed and get hold repair as well; sign-off's modes hold it.
$(BUILD)/%/pnr/floorplan.done: $(BUILD)/%/pnr/floorplan.inputs
	$(PYTHON) flow/geometry.py $(GEOMETRY_ARGS) --make $* \
	  --out $(BUILD)/$*/pnr/floorplan.mk | tee $(BUILD)/$*/pnr/floorplan.txt
	mkdir -p $(RESULTS_$*)
	cp $(NETLIST_$*) $(RESULTS_$*)/1_2_yosys.v
	printf 'source %s\nunset_case_analysis [get_ports scan_en]\n' $(CURDIR)/$(SDC_$*) > $(BUILD)/$*/pnr/flow.sdc
	cp $(BUILD)/$*/pnr/flow.sdc $(RESULTS_$*)/1_2_yosys.sdc
	$(call pnr_flow,$*,do-1_synth do-floorplan)
	sha256sum $(RESULTS_$*)/2_floorplan.odb $< > $@

# Global placement, then checks that fail on a constraint that matches
# nothing, an untimed endpoint, an illegal macro or a loose supply. The
# check writes the netlist and layout of this stage.
$(BUILD)/%/pnr/global_place.done: $(BUILD)/%/pnr/global_place.inputs
	$(call pnr_flow,$*,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call pnr_flow,$*,run RUN_SCRIPT=$(CURDIR)/flow/global_place_check.tcl RUN_LOG_NAME_STEM=3_3_place_gp_check \
	  FLOW_SDC=$(CURDIR)/$(SDC_$*) GLOBAL_PLACE_NETLIST=$(CURDIR)/$(BUILD)/$*/global_place.v \
	  GLOBAL_PLACE_DEF=$(CURDIR)/$(BUILD)/$*/global_place.def)
	sha256sum $(RESULTS_$*)/3_3_place_gp.odb $< > $@

# Placement to legal sites, a database saved after each stage, then the
# timing report
$(BUILD)/%/pnr/place.done: $(BUILD)/%/pnr/place.inputs
	$(call pnr_flow,$*,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	grep -E '^(setup|hold) ' $(REPORTS_$*)/3_place_timing.rpt
	sha256sum $(RESULTS_$*)/3_place.odb $< > $@

# Views of the placed partition, which let the top start before the
# partition is routed
$(BUILD)/%/placed_views/done: $(BUILD)/%/pnr/place.done flow/write_views.tcl
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(RESULTS_$*)/3_place.sdc > $(@D)/views.sdc
	$(foreach corner,slow fast,$(call pnr_flow,$*,run CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=placed_views_$(corner) \
	  VIEW_SOURCE=3_place VIEW_SDC=$(CURDIR)/$(@D)/views.sdc VIEW_DIR=$(CURDIR)/$(@D)) &&) true
	sha256sum $(@D)/$*.lef $(@D)/$*_slow.lib $(@D)/$*_fast.lib > $@

# Clock tree with the macros on the register tree, then repair behind it
$(BUILD)/%/pnr/cts.done: $(BUILD)/%/pnr/cts.inputs
	$(call pnr_flow,$*,do-4_1_cts do-4_cts)
	grep -E '^(setup|hold) ' $(REPORTS_$*)/4_cts_timing.rpt
	sha256sum $(RESULTS_$*)/4_cts.odb $< > $@

# Global route with repair
$(BUILD)/%/pnr/global_route.done: $(BUILD)/%/pnr/global_route.inputs
	$(call pnr_flow,$*,do-5_1_grt)
	grep -E '^(setup|hold) ' $(REPORTS_$*)/5_1_grt_timing.rpt
	sha256sum $(RESULTS_$*)/5_1_grt.odb $< > $@

# Detailed route, then filler cells in every row
$(BUILD)/%/pnr/route.done: $(BUILD)/%/pnr/route.inputs
	$(call pnr_flow,$*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	sha256sum $(RESULTS_$*)/5_route.odb $< > $@

# The final database, DEF, netlist and merged GDS; extraction and timing at
# each corner; the views for the top; the picture. Each timing model comes
# from a session with one corner, so that neither takes the other's
# clock-to-output, and from constraints without driving cells, which would
# otherwise count into every arc of the model.
$(BUILD)/%/pnr/finish.done: $(BUILD)/%/pnr/finish.inputs
	$(call pnr_flow,$*,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(RESULTS_$*)/6_final.def $(BUILD)/$*/final.def
	cp $(RESULTS_$*)/6_final.gds $(BUILD)/$*/final.gds
	cp $(RESULTS_$*)/6_final.v $(BUILD)/$*/final.v
	$(call pnr_flow,$*,run RUN_SCRIPT=$(CURDIR)/flow/routed_report.tcl RUN_LOG_NAME_STEM=6_routed_report \
	  SPEF_OUT=$(CURDIR)/$(BUILD)/$*/final.spef)
	grep -E '^(setup|hold) ' $(REPORTS_$*)/6_final_timing.rpt
	mkdir -p $(BUILD)/$*/views
	grep -v '^set_driving_cell' $(RESULTS_$*)/6_final.sdc > $(BUILD)/$*/views/views.sdc
	$(foreach corner,slow fast,$(call pnr_flow,$*,run CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(BUILD)/$*/final.spef \
	  VIEW_SDC=$(CURDIR)/$(BUILD)/$*/views/views.sdc VIEW_DIR=$(CURDIR)/$(BUILD)/$*/views) &&) true
	cp $(BUILD)/$*/views/views.sdc $(BUILD)/$*/views/$*.sdc
	cp $(BUILD)/$*/final.v $(BUILD)/$*/final.spef $(BUILD)/$*/final.gds $(BUILD)/$*/views/
	LEVEL=$* DEF_IN=$(CURDIR)/$(BUILD)/$*/final.def IMAGE_OUT=$(CURDIR)/$(BUILD)/$*/final.png \
	  IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_picture.tcl
	sha256sum $(BUILD)/$*/final.def $(BUILD)/$*/final.gds $(BUILD)/$*/views/$*.lef \
	  $(BUILD)/$*/views/$*_slow.lib $(BUILD)/$*/views/$*_fast.lib $< > $@

$(BUILD)/%/placed.def: $(BUILD)/%/pnr/place.done
	RESULTS_DIR=$(CURDIR)/$(RESULTS_$*) DEF_OUT=$(CURDIR)/$@ $(call pnr_script,flow/write_def.tcl)

$(BUILD)/%/placed.png: $(BUILD)/%/placed.def flow/layout_picture.tcl
	LEVEL=$* DEF_IN=$(CURDIR)/$< IMAGE_OUT=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_picture.tcl

# Show that the check fails on a floorplan that breaks each rule
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py --level aqm_bank --config flow/aqm_bank/config.mk \
	  --def tests/cases/floorplan_bad_bank.def > $(BUILD)/check_floorplan_bad.log; test $$? -eq 1
	grep -q '8 rule(s) missed' $(BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check fails on the bad floorplan as it should"

.PRECIOUS: $(BUILD)/%/pnr/floorplan.inputs $(BUILD)/%/pnr/global_place.inputs \
  $(BUILD)/%/pnr/place.inputs $(BUILD)/%/pnr/floorplan.done \
  $(BUILD)/%/pnr/global_place.done $(BUILD)/%/pnr/place.done \
  $(BUILD)/%/pnr/cts.inputs $(BUILD)/%/pnr/global_route.inputs $(BUILD)/%/pnr/route.inputs \
  $(BUILD)/%/pnr/finish.inputs $(BUILD)/%/pnr/cts.done $(BUILD)/%/pnr/global_route.done \
  $(BUILD)/%/pnr/route.done $(BUILD)/%/pnr/finish.done

.PHONY: FORCE
FORCE:
