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
