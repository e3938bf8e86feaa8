# Settings of both partitions from placement on

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE_DIR)/parasitics.tcl

# Clock tree
# The macros' clock pins leave the clock net while the tree is built and
# then join the register tree's nearest ungated leaf, so that the builder
# makes no macro tree of its own with a different latency. The skew bound
# keeps port registers near the mean arrival that the port budgets count
# from, and the slew aim at SS keeps the typical corner under 60 ps.
export PRE_CTS_TCL = $(FLOW_SOURCE_DIR)/clock_tree_pre.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_slew 60

# Repair behind the tree, with the port budgets taken from it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SOURCE_DIR)/clock_tree_post.tcl
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# Timing repair at both corners. Hold inside a partition reads 4 to 6 ps
# worse in flat timing than alone, so each partition keeps 10 ps in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/global_route_report.tcl
