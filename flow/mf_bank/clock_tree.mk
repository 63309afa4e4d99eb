# sram clock pins off the tree and its wire estimate; the chains follow the tree
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/clock_tree_prepare.tcl

# clock tree
# The root is the clk pin at the middle of the south edge. LVT buffers of
# drive 4 to 12 build it, with leaf clusters of at most 20 flops within 25 um,
# so that clock pins see under 60 ps of slew at the typical corner.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# Only the clock from the pin gets a tree. Each copy of a clock gate clocks
# at most 8 of its registers, all within 20 um, directly
# (clock_gate_copies.tcl); a tree below each copy put three buffers per copy
# at the same few places.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -clk_nets clk

# repair after the tree
# Hold is repaired to 6 ps beyond the SDC's hold uncertainty of 8 ps and its
# derates, the margin that flat timing needs: hold inside a block reads 4 to 6
# ps worse there than in the block alone.
export HOLD_SLACK_MARGIN = 6
# The flow's own repair would run before the port budgets follow the tree, so
# it is skipped and done in the hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(BANK_FLOW_DIR)/clock_tree_repair.tcl
