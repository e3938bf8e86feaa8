# Decision partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/spares.mk

export DESIGN_NAME = aqm_decision
export DESIGN_NICKNAME = aqm_decision

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Netlist and constraints come from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/aqm_decision/synth/aqm_decision.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/aqm_decision.func.sdc

# Floorplan
# Lane N lies under bank N, so flow/geometry.py makes the outline as wide
# as the row of banks and sizes its height from the netlist for the
# utilization target. Its output gives the outline, the lane pitch and the
# spine pin window. Each replica ends its lane at the east, its pins
# facing west into the lane, with a wider halo on that side for the 521
# pins at every M4 track.
export UTILIZATION_TARGET = 52
export GROWTH_ALLOWANCE = 15
export CORE_MARGIN_UM = 1.08
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export FLOORPLAN_MK ?= $(PROJECT_ROOT)/build/aqm_decision/pnr/floorplan.mk
-include $(FLOORPLAN_MK)
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/aqm_decision/macros.tcl
export IO_CONSTRAINTS = $(FLOW_SOURCE_DIR)/aqm_decision/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_SOURCE_DIR)/aqm_decision/grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE_DIR)/place_report.tcl

# Spare cells, placed after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE_DIR)/spare_cells.tcl
export SPARE_CELLS = $(SPARE_CELLS_PARTITION)
export SCAN_CHAINS = 2

# Routing
export FASTROUTE_TCL = $(FLOW_SOURCE_DIR)/aqm_decision/global_route.tcl
