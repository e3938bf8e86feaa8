# Place and route with laypnr through OpenROAD-flow-scripts
#
# laypnr takes OpenROAD's command line and Tcl, so the stock flow runs it as
# OPENROAD_EXE. Its databases can't be read by openroad: layouts leave it as
# DEF (see PNR_WRITE_DEF).

PNR_EXE := $(shell command -v laypnr)
PNR_THREADS ?= 8

pnr_tool = $(if $(PNR_EXE),$(PNR_EXE),$(error laypnr is not on PATH))

# Run stages of the stock flow for a level: $(call pnr_flow,LEVEL,TARGETS).
# The stages of one call run in order, also when levels run side by side.
pnr_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/pnr \
  OPENROAD_EXE=$(pnr_tool) NUM_CORES=$(PNR_THREADS) \
  $(FLOW_ARGS_$(1)) $(2)

# Run a Tcl script on a saved stage: $(call pnr_script,SCRIPT,ARGS)
pnr_script = $(pnr_tool) -no_splash -exit $(1) $(2)
