# pins on the south edge, placed once the grid is built
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/pins.tcl

# global placement
# The free area, the core less the macros and their halos, is 10,781 um2.
# With the writeback queue of 56 entries the cells fill 63% of it at
# synthesis with scan (6,810 um2), against 43% with 32 entries, so the
# target density has to lie above that. A target of 0.70 leaves room for the
# buffers that timing-driven placement adds (6% in run 15). At 43% a target
# of 0.60 had packed the cells into the column between the macros' pin
# edges (runs/17-bank-route-cause.rst); at 63% the cells fill the free area
# whatever the target.
export PLACE_DENSITY ?= 0.70

# estimates before extraction: the layer RC fitted to the routed bank
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# repair margins, from placement to global route
# Setup is repaired to 63 ps beyond the SDC at 1219.5 ps: 43 ps for the
# speed bin's step to 1176.5 ps, which the ECO then has to find only where
# the route lost more, and 20 ps for the routed-against-estimated difference
# that the route may still add (the target of this rebuild; run 15 lost
# 67 ps more than the fitted estimate on its worst path). Slew and load are
# repaired 20% inside their limits, so that the extracted wires stay under
# them at the slow corner.
export SETUP_SLACK_MARGIN = 63
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# setup repair before legalization
export POST_RESIZE_TCL = $(BANK_FLOW_DIR)/repair_setup.tcl

# supply pins of the buffers that placement adds
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW_DIR)/supplies.tcl
