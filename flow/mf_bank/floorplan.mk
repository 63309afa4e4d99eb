# corners for timing repair, with the macro's typical view in each; the
# typical list serves the bank's timing views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# outline
# The core is given in um and rounded up to whole sites and rows. A margin of
# two rows keeps the edge rails inside the outline, which is the die.
BANK_CORE_WIDTH ?= 86.5
BANK_CORE_HEIGHT ?= 162.3
BANK_CORE_MARGIN = 0.54
core_width := $(shell awk 'BEGIN { printf "%.3f", int($(BANK_CORE_WIDTH) / 0.054 + 0.999) * 0.054 }')
core_height := $(shell awk 'BEGIN { printf "%.3f", int($(BANK_CORE_HEIGHT) / 0.27 + 0.999) * 0.27 }')
die_width := $(shell awk 'BEGIN { printf "%.3f", $(core_width) + 2 * $(BANK_CORE_MARGIN) }')
die_height := $(shell awk 'BEGIN { printf "%.3f", $(core_height) + 2 * $(BANK_CORE_MARGIN) }')
export DIE_AREA = 0 0 $(die_width) $(die_height)
export CORE_AREA = $(BANK_CORE_MARGIN) $(BANK_CORE_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f %.3f", $(BANK_CORE_MARGIN) + $(core_width), $(BANK_CORE_MARGIN) + $(core_height) }')

# scan, macros, taps and supplies
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl

# routing layers, M7 and above belong to the top
export MAX_ROUTING_LAYER = M6
