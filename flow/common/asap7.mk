# ASAP7 settings of every level

FLOW_SOURCE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_SOURCE_DIR)/..)

export PLATFORM = asap7

# Libraries: synthesis maps to LVT, with the clock gate cell in RVT. Timing
# repair picks each cell's flavour from all three, and moves most cells to
# RVT. The first flavour named gives the tap and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: setup at SS, hold at SS and FF. The macros have a typical view
# only, so every corner reads it and the constraints derate it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export CORNER = WC

# Macros have no GDS of their own
export GDS_ALLOW_EMPTY = fake.*

# Reports
export SKIP_REPORT_METRICS ?= 0
