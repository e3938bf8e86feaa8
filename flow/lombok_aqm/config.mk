# Top level

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
include $(dir $(lastword $(MAKEFILE_LIST)))../common/spares.mk

export DESIGN_NAME = lombok_aqm
export DESIGN_NICKNAME = lombok_aqm

# Netlist and constraints come from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/lombok_aqm/synth/lombok_aqm.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/lombok_aqm.func.sdc

# Partitions enter as hardened blocks, by the views of their own runs
export BANK_VIEWS ?= $(PROJECT_ROOT)/build/aqm_bank/views
export DECISION_VIEWS ?= $(PROJECT_ROOT)/build/aqm_decision/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/aqm_bank.lef $(DECISION_VIEWS)/aqm_decision.lef
export PARTITION_SLOW_LIBS ?= $(BANK_VIEWS)/aqm_bank_slow.lib $(DECISION_VIEWS)/aqm_decision_slow.lib
export PARTITION_FAST_LIBS ?= $(BANK_VIEWS)/aqm_bank_fast.lib $(DECISION_VIEWS)/aqm_decision_fast.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)

# Floorplan
# Outline, partition placements, pin windows and the M7 period come from
# flow/geometry.py, which is where the block's sizes are derived.
export GEOMETRY_MK ?= $(PROJECT_ROOT)/build/lombok_aqm/pnr/geometry.mk
-include $(GEOMETRY_MK)
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/partitions.tcl
export IO_CONSTRAINTS = $(FLOW_SOURCE_DIR)/lombok_aqm/pins.tcl

# No rows in the 4.32 um gaps between banks, and one empty row along the
# partitions' north and south edges so that no rail touches them
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.27

# The channels are where the spine and event bus stages belong, so the
# partitions get no placement halo beyond that row
export MACRO_PLACE_HALO = 0 0

# Scan: flops swapped after the floorplan, chains stitched by location
# after a first placement
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/scan_stitch.tcl

# The register block's record stays in one place, at the west end of the
# middle channel, so that its gated clock tree stays small
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/record_region.tcl
export RECORD_REGION_CELLS = u_regs.record*
export RECORD_REGION_WIDTH_UM = 40

# Power grid: the M7 reservation goes in first, so that no strap can take
# a reserved track
export PRE_PDN_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/reserve_m7.tcl
export PDN_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/grid.tcl

# Supply straps: M7 net and track of each strap within a period of 192
# tracks, whose first 64 are reserved, and the M9 straps' width and the
# centre of the first VDD strap in the period. The bump model reads these
# too.
export TOP_M7_STRAP_TRACKS = VSS 83 VDD 99 VSS 115 VDD 147 VSS 161 VDD 175
export TOP_M7_STRAP_WIDTH_UM = 0.608
export TOP_M9_STRAP_WIDTH_UM = 2.0
export TOP_M9_VDD_CENTRE_UM = 4.384

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. Repair of the placed design and of the global routes sees
# scan_en free, so that its net gets a buffer tree; global routing holds it
# at 0 again before it writes the constraints of the next stage.
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/scan_enable_free.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE_DIR)/place_report.tcl

# Spare cells, placed after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE_DIR)/spare_cells.tcl
export SPARE_CELLS = $(SPARE_CELLS_TOP)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/scan_enable_free.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/scan_enable_held.tcl

# Clock tree. The partitions' insertion delays come from the clock tree
# paths in their timing models. The skew bound keeps the tree builder from
# moving port registers off the mean arrival that the port budgets count
# from, and the slew aim at SS leaves the limit at typical in hand. Small
# leaf clusters keep a leaf net from spanning the crowded corner where the
# middle channel meets the west strip, round which its wire detoured.
export CTS_ARGS = -max_skew 40 -max_slew 50 -sink_clustering_max_diameter 12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE_DIR)/lombok_aqm/cts_repair.tcl
export TOP_SDC ?= $(PROJECT_ROOT)/constraints/lombok_aqm.func.sdc

# Timing repair at both corners. The hold margin covers the partitions'
# views, whose paths read a few picoseconds better alone than flat.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 25

# Slew repair aims 20% under the limit, because the register block's long
# nets to its scan and read-out neighbours read up to 18% slower once
# extracted than the placement's estimate
export SLEW_MARGIN = 20

# Repair on the extracted routed wires aims a little above zero, because
# sign-off's extraction reads within a picosecond of the flow's
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# Finishing: the partitions' layouts go into the merged GDS. The static
# drop is left to sign-off, which feeds the grid from the bumps.
export BANK_GDS ?= $(PROJECT_ROOT)/build/aqm_bank/final.gds
export DECISION_GDS ?= $(PROJECT_ROOT)/build/aqm_decision/final.gds
export ADDITIONAL_GDS = $(BANK_GDS) $(DECISION_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
