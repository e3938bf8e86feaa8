# Timing views of the partitions

# The slow and fast views and the abstract come with the partition's final
# stage, which the top's floorplan and clock tree wait for.

# Write each partition's typical timing model in a session of its own, from
# the same database, parasitics and constraints as its slow and fast models.
# Sign-off times the top's clock slew at the typical corner, and reads the
# partitions there by this view.
TYPICAL_VIEW_LIBS = '$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB_FILES)'

define typical_view_rules
$(BUILD)/$(1)/views/$(1)_typical.lib: $(BUILD)/$(1)/pnr/finish.done flow/write_views.tcl
	$$(call pnr_flow,$(1),run CORNERS=typical TYPICAL_LIB_FILES=$$(TYPICAL_VIEW_LIBS) \
	  RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(BUILD)/$(1)/final.spef \
	  VIEW_SDC=$(CURDIR)/$(BUILD)/$(1)/views/views.sdc VIEW_DIR=$(CURDIR)/$(BUILD)/$(1)/views)

views-$(1): $(BUILD)/$(1)/views/$(1)_typical.lib

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1)_fast.lib: \
  $(BUILD)/$(1)/pnr/finish.done ;
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call typical_view_rules,$(level))))

# Check each partition's views against the layout they were written from:
# the digests in the views' stamp and the partition's sign-off record, the
# netlist and parasitics, and every port arc of the SS and FF models against
# the routed partition's timing, as check-handoff does for the top. The
# targets read the build as it stands and rebuild nothing.
PARTITION_VIEW_LEVELS = aqm_bank aqm_decision
PARTITION_VIEWS_WORK = $(CHECKS_DIR)/partition_views
partition_signoff_config = signoff/$(notdir $(call signoff_run,$(1))).toml
CHECK_PARTITION_VIEWS = $(PYTHON) scripts/check_partition_views.py --build-root $(BASE_BUILD) \
  --timer '$(HANDOFF_TIMER)' $(MODEL_POINT) --tolerance $(MODEL_RAISE_THRESHOLD)
check_partition_views_args = --level $(1) --views $(call layout_dir,$(1))/views --stamp $(call layout_done,$(1)) \
  --parasitics $(call layout_dir,$(1))/final.spef --signoff $(call signoff_run,$(1)) \
  --config $(call partition_signoff_config,$(1)) --model-sdc $(call layout_dir,$(1))/views/views.sdc

.PHONY: check-partition-views check-partition-views-bad $(addprefix check-partition-views-,$(PARTITION_VIEW_LEVELS))
check-partition-views: $(addprefix check-partition-views-,$(PARTITION_VIEW_LEVELS))
	@echo "check-partition-views: $(PARTITION_VIEW_LEVELS) passed"

$(addprefix check-partition-views-,$(PARTITION_VIEW_LEVELS)): check-partition-views-%:
	@mkdir -p $(PARTITION_VIEWS_WORK)/$*
	$(CHECK_PARTITION_VIEWS) $(call check_partition_views_args,$*) --point $(HANDOFF_SECOND_POINT) \
	  --work $(PARTITION_VIEWS_WORK)/$* | tee $(PARTITION_VIEWS_WORK)/$*/check.log

# Show that the check fails on a copy of the decision unit's views with one
# setup arc of the SS model slowed and with the SS clock-to-output in the FF
# model, the fault that several corners in one session give, and on the
# spoiled copies against the stamp. The arcs are compared at the first point
# alone, against a stamp rewritten for the copies.
PARTITION_VIEWS_BAD = $(PARTITION_VIEWS_WORK)/bad
PARTITION_BAD_LEVEL = aqm_decision
PARTITION_BAD_SETUP = res0_valid
check-partition-views-bad:
	rm -rf $(PARTITION_VIEWS_BAD) && mkdir -p $(PARTITION_VIEWS_BAD)/views
	cp $(call layout_dir,$(PARTITION_BAD_LEVEL))/views/* $(PARTITION_VIEWS_BAD)/views/
	$(PYTHON) scripts/partition_bad_views.py --level $(PARTITION_BAD_LEVEL) --pin $(PARTITION_BAD_SETUP) --views $(PARTITION_VIEWS_BAD)/views \
	  --stamp $(call layout_done,$(PARTITION_BAD_LEVEL)) --bad-stamp $(PARTITION_VIEWS_BAD)/stamp
	$(CHECK_PARTITION_VIEWS) $(call check_partition_views_args,$(PARTITION_BAD_LEVEL)) \
	  --views $(PARTITION_VIEWS_BAD)/views --stamp $(PARTITION_VIEWS_BAD)/stamp \
	  --work $(PARTITION_VIEWS_BAD)/work > $(PARTITION_VIEWS_BAD)/check.log; test $$? -eq 1
	grep -q 'FAIL arc SS setup clk -> $(PARTITION_BAD_SETUP) rise max' $(PARTITION_VIEWS_BAD)/check.log
	grep -q 'FAIL arc FF clock_to_output clk -> ' $(PARTITION_VIEWS_BAD)/check.log
	! grep -q 'FAIL .*differs from its line in the stamp' $(PARTITION_VIEWS_BAD)/check.log
	$(CHECK_PARTITION_VIEWS) $(call check_partition_views_args,$(PARTITION_BAD_LEVEL)) --no-timing \
	  --views $(PARTITION_VIEWS_BAD)/views --work $(PARTITION_VIEWS_BAD)/work > $(PARTITION_VIEWS_BAD)/stamp.log; test $$? -eq 1
	grep -q 'FAIL .*$(PARTITION_BAD_LEVEL)_slow.lib differs from its line in the stamp' $(PARTITION_VIEWS_BAD)/stamp.log
	grep -q 'FAIL .*$(PARTITION_BAD_LEVEL)_fast.lib differs from its line in the stamp' $(PARTITION_VIEWS_BAD)/stamp.log
	@echo "check-partition-views-bad: the check fails on the slowed setup arc, the fast model's slow clock-to-output and the spoiled copies against the stamp as it should"
