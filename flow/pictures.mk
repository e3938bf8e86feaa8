# Block overview pictures

# make picture draws runs/lombok_aqm.png, and with REVISION=narrow
# runs/lombok_aqm_narrow.png, from the routed top and the partitions that it
# places. Both revisions take the bank from the base build. The pictures
# are committed, so PICTURE_BUILD and PICTURE_BANK_BUILD can point at
# another checkout's build to draw them without a rebuild here.
PICTURE_BUILD ?= $(BUILD)
PICTURE_BANK_BUILD ?= $(BASE_BUILD)
PICTURE_RESOLUTION ?= 0.36
PICTURE = runs/lombok_aqm$(REVISION_SUFFIX).png
PICTURE_TOP = $(PICTURE_BUILD)/lombok_aqm/final.def
PICTURE_BANK = $(PICTURE_BANK_BUILD)/aqm_bank
PICTURE_DECISION = $(PICTURE_BUILD)/aqm_decision

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(PICTURE_TOP) $(PICTURE_BANK)/final.def $(PICTURE_DECISION)/final.def flow/block_picture.tcl
	DEF_IN=$(abspath $(PICTURE_TOP)) IMAGE_OUT=$(CURDIR)/$@ IMAGE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  IMAGE_SOURCE="the $(REVISION) revision's final DEF" \
	  PARTITION_LEFS="$(abspath $(PICTURE_BANK)/views/aqm_bank.lef $(PICTURE_DECISION)/views/aqm_decision.lef)" \
	  PARTITION_DEFS="aqm_bank $(abspath $(PICTURE_BANK)/final.def) aqm_decision $(abspath $(PICTURE_DECISION)/final.def)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/block_picture.tcl

# Spare groups of each routed level, drawn by make spare-pictures into
# runs/, the bank from the base build alone
SPARE_PICTURE_LEVELS = $(if $(filter base,$(REVISION)),aqm_bank) aqm_decision lombok_aqm
SPARE_PICTURE_LEFS_aqm_bank = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SPARE_PICTURE_LEFS_aqm_decision = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SPARE_PICTURE_LEFS_lombok_aqm = $(abspath $(TOP_BANK_VIEWS)/aqm_bank.lef $(TOP_DECISION_VIEWS)/aqm_decision.lef)
SPARE_PICTURE_RESOLUTION_aqm_bank = 0.1
SPARE_PICTURE_RESOLUTION_aqm_decision = 0.15
SPARE_PICTURE_RESOLUTION_lombok_aqm = 0.25

.PHONY: spare-pictures
spare-pictures: $(foreach level,$(SPARE_PICTURE_LEVELS),runs/spares_$(level)$(if $(filter aqm_bank,$(level)),,$(REVISION_SUFFIX)).png)

define spare_picture_rule
runs/spares_$(1)$(if $(filter aqm_bank,$(1)),,$(REVISION_SUFFIX)).png: $(call layout_dir,$(1))/final.def flow/spare_picture.tcl
	DEF_IN=$$(abspath $$<) IMAGE_OUT=$(CURDIR)/$$@ IMAGE_RESOLUTION=$(SPARE_PICTURE_RESOLUTION_$(1)) \
	  IMAGE_SOURCE="the $(REVISION) revision's final DEF of $(1)" MACRO_LEFS="$$(SPARE_PICTURE_LEFS_$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/spare_picture.tcl
endef
$(foreach level,$(SPARE_PICTURE_LEVELS),$(eval $(call spare_picture_rule,$(level))))
