# Bank partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/spares.mk

export DESIGN_NAME = aqm_bank
export DESIGN_NICKNAME = aqm_bank

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Netlist and constraints come from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/aqm_bank/synth/aqm_bank.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/aqm_bank.func.sdc

# Floorplan
# flow/geometry.py sizes the core from the netlist for the utilization
# target on the routed database after the growth allowance, and chooses
# the width for the whole block's aspect. Its output gives the outline
# and the south pin windows.
export UTILIZATION_TARGET = 54
export GROWTH_ALLOWANCE = 15
export CORE_MARGIN_UM = 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export FLOORPLAN_MK ?= $(PROJECT_ROOT)/build/aqm_bank/pnr/floorplan.mk
-include $(FLOORPLAN_MK)
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/aqm_bank/macros.tcl
export IO_CONSTRAINTS = $(FLOW_SOURCE_DIR)/aqm_bank/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_SOURCE_DIR)/partition_grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 2
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE_DIR)/place_report.tcl

# Spare cells, placed after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE_DIR)/spare_cells.tcl
export SPARE_CELLS = $(SPARE_CELLS_PARTITION)
