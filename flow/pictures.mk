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
