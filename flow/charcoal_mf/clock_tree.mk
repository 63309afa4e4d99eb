# scan chains, clock mux and bank pins before the tree
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_prepare.tcl

# register tree
# LVT buffers of drive 4 to 12, leaf clusters of at most 20 flops within
# 25 um, as in the bank, so that clock pins see under 60 ps of slew at the
# typical corner.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# trunk to the banks and repair after the tree
# Hold is repaired to 20 ps beyond the SDC's hold uncertainty, the margin that
# flat timing needs: at 6 ps, flat timing read -0.1 ps at FF from a request
# register into bank 1 (run 23); at 12 ps, -0.3 ps at SS on a path inside the
# top with 82 ps of clock skew, which lost 12.3 ps between the placed
# estimate and the routed extraction (run 24).
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_repair.tcl
