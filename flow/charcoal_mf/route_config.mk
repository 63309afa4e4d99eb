# clock tree, routing and finishing read the placement settings and their own,
# so that changing them leaves synthesis and placement as they are
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk
include $(TOP_FLOW_DIR)/clock_tree.mk
include $(TOP_FLOW_DIR)/routing.mk
