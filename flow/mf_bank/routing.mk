# routing on M1 to M6 (MAX_ROUTING_LAYER in floorplan.mk), clock on M4 to M6
export MIN_CLK_ROUTING_LAYER = M4

# capacity by layer, set where global routing starts so that the placer
# keeps the platform's figure
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/route_layers.tcl

# a second slew repair after the setup repair, and the supply pins of the
# buffers that global route repair adds
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/load_slews.tcl
