# bank clock tree, routing and finishing
# These stages read route_config.mk, which adds the tree and routing settings
# to the placement ones. Their stamps chain on the placement hash.
BANK_ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(BANK_FLOW)/route_config.mk WORK_HOME=$(abspath $(BANK_DIR)) \
    RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: capacitance-fit-bank route-markers-bank cts-bank grt-bank route-bank eco-bank final-bank timing-grt-bank timing-final-bank bank-views-routed correlation-bank

$(BANK_STAMPS)/cts.hash: $(BANK_STAMPS)/global_place.hash FORCE
	$(call write_hash,cat $<; \
	  sha256sum $(BANK_FLOW)/route_config.mk $(BANK_FLOW)/clock_tree.mk $(BANK_FLOW)/scan_chains.tcl \
	    $(BANK_FLOW)/clock_tree_prepare.tcl $(BANK_FLOW)/clock_tree_repair.tcl $(BANK_FLOW)/clock_gates.tcl \
	    $(BANK_FLOW)/clock_gate_copies.tcl $(BANK_FLOW)/clock_parts.tcl)

$(BANK_STAMPS)/cts.done: $(BANK_STAMPS)/cts.hash $(BANK_STAMPS)/place.done
	$(call run_stage,$(BANK_ROUTE_ORFS) do-4_1_cts do-4_cts)

$(BANK_STAMPS)/grt.hash: $(BANK_STAMPS)/cts.hash FORCE
	$(call write_hash,cat $<; sha256sum $(BANK_FLOW)/routing.mk $(BANK_FLOW)/supplies.tcl $(BANK_FLOW)/route_layers.tcl \
	  $(BANK_FLOW)/load_slews.tcl)

$(BANK_STAMPS)/grt.done: $(BANK_STAMPS)/grt.hash $(BANK_STAMPS)/cts.done
	$(call run_stage,$(BANK_ROUTE_ORFS) do-5_1_grt)

# a route capped at a few passes must not stand for a full one
$(BANK_STAMPS)/route.hash: $(BANK_STAMPS)/grt.hash FORCE
	$(call write_hash,cat $<; echo "DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION)")

# The router writes its markers after every pass (5_route_drc.rpt-N.rpt),
# with the flow's own arguments otherwise; the reports change no result.
BANK_ROUTE_REPORTS = DETAILED_ROUTE_ARGS='-verbose 1 -drc_report_iter_step 1'

$(BANK_STAMPS)/route.done: $(BANK_STAMPS)/route.hash $(BANK_STAMPS)/grt.done
	$(call run_stage,$(BANK_ROUTE_ORFS) $(BANK_ROUTE_REPORTS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# timing eco on the routed database, which then stands in for it
# A route held to its first pass still has its violations, and the ECO waits
# for one that has converged.
# The three sessions serve both levels: $(1) is the level's ORFS call, $(2)
# its results folder and $(3) its flow SDC. The ECO mends what the route
# lost at the base period, without the speed bin's margin of the earlier
# repairs.
ECO_SETUP_MARGIN = 0
ECO_SESSIONS = $(1) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/eco_parasitics.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_parasitics ECO_SOURCE=5_3_fillcell \
    && $(1) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
    ECO_SOURCE=5_3_fillcell ECO_SDC=$(CURDIR)/$(3) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
    && $(1) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply \
    ECO_SOURCE=5_3_fillcell \
    && cp $(2)/5_4_eco.odb $(2)/5_route.odb
# The bank's ECO ends with two sessions for clock slew, which sign-off judges
# at the typical corner: swaps of clock drivers to their faster twins, SLVT
# among them, where a register clock pin reads above CLOCK_SLEW_TARGET (95%
# of the 60 ps limit), then setup and hold timed again. From there on the
# bank's sessions load the SLVT library too (BANK_SLVT).
CLOCK_SLEW_TARGET = 57
BANK_SLVT = ASAP7_USE_VT='LVT RVT SLVT'
BANK_CLOCK_SESSIONS = $(BANK_ROUTE_ORFS) $(BANK_SLVT) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/eco_clock_slew.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_clock_slew CORNERS=typical ECO_SOURCE=5_3_fillcell \
    ECO_SDC=$(CURDIR)/constraints/mf_bank_flow.sdc CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
    && $(BANK_ROUTE_ORFS) $(BANK_SLVT) run RUN_SCRIPT=$(CURDIR)/eco/apply_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_apply \
    ECO_INPUT=$(abspath $(BANK_RESULTS))/5_4_eco.odb ECO_SWAPS=$(abspath $(BANK_RESULTS))/5_4_eco_clock_swaps.txt \
    ECO_OUTPUT=$(abspath $(BANK_RESULTS))/5_4_eco.odb \
    && $(BANK_ROUTE_ORFS) $(BANK_SLVT) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/eco_clock_check.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_clock_check ECO_SOURCE=5_3_fillcell ECO_SDC=$(CURDIR)/constraints/mf_bank_flow.sdc \
    && cp $(BANK_RESULTS)/5_4_eco.odb $(BANK_RESULTS)/5_route.odb
BANK_ECO = $(call ECO_SESSIONS,$(BANK_ROUTE_ORFS),$(BANK_RESULTS),constraints/mf_bank_flow.sdc) \
    && $(BANK_CLOCK_SESSIONS)
BANK_ECO_SKIP = echo "ECO left out: the route is held to pass $(DETAILED_ROUTE_END_ITERATION)"

$(BANK_STAMPS)/eco.hash: $(BANK_STAMPS)/route.hash FORCE
	$(call write_hash,cat $<; echo "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) $(BANK_SLVT)"; \
	  sha256sum $(BANK_FLOW)/eco.tcl $(BANK_FLOW)/eco_parasitics.tcl $(BANK_FLOW)/eco_apply.tcl \
	    $(BANK_FLOW)/eco_clock_slew.tcl $(BANK_FLOW)/eco_clock_check.tcl $(BANK_FLOW)/eco_load.tcl eco/apply_swaps.tcl eco/common.tcl)

$(BANK_STAMPS)/eco.done: $(BANK_STAMPS)/eco.hash $(BANK_STAMPS)/route.done
	$(call run_stage,$(if $(DETAILED_ROUTE_END_ITERATION),$(BANK_ECO_SKIP),$(BANK_ECO)))

# finishing
# The kit's fakeram_256x128 has no layout, so the GDS holds it as an empty
# cell and sign-off treats it as a black box.
BANK_FINISH = GDS_ALLOW_EMPTY=fakeram_256x128 $(BANK_SLVT)

$(BANK_STAMPS)/final.hash: $(BANK_STAMPS)/eco.hash FORCE
	$(call write_hash,cat $<; echo "$(BANK_FINISH)")

$(BANK_STAMPS)/final.done: $(BANK_STAMPS)/final.hash $(BANK_STAMPS)/eco.done
	$(call run_stage,$(BANK_ROUTE_ORFS) $(BANK_FINISH) do-finish && $(BANK_ROUTE_ORFS) $(BANK_FINISH) do-gds)

cts-bank: $(BANK_STAMPS)/cts.done

grt-bank: $(BANK_STAMPS)/grt.done timing-grt-bank

route-bank: $(BANK_STAMPS)/route.done

eco-bank: $(BANK_STAMPS)/eco.done

final-bank: $(BANK_STAMPS)/final.done $(BANK_DIR)/routed.png

# slow-corner setup at both periods and fast-corner hold, propagated clock
ROUTE_TIMING = for period in 1219.5 1176.5; do \
    $(BANK_ROUTE_ORFS) $(BANK_SLVT) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/route_timing.tcl \
      RUN_LOG_NAME_STEM=timing_$(1)_$$period CLK_PERIOD_PS=$$period \
      TIMING_ODB=$(abspath $(BANK_RESULTS))/$(1).odb || exit 1; \
  done

timing-grt-bank: $(BANK_STAMPS)/grt.done
	$(call ROUTE_TIMING,5_1_grt)

timing-final-bank: $(BANK_STAMPS)/final.done
	$(call ROUTE_TIMING,6_final)

# routed bank picture
$(BANK_DIR)/routed.png: $(BANK_STAMPS)/final.done $(BANK_FLOW)/routed_image.py
	klayout -zz -rd gds_file=$(BANK_RESULTS)/6_final.gds -rd image_file=$@ -r $(BANK_FLOW)/routed_image.py

# views of the routed bank for the top
bank-views-routed: $(BANK_STAMPS)/final.done
	$(MAKE) --no-print-directory bank-views BANK_VIEW_STAGE=6_final

# routed against globally routed timing on the worst routed paths, net by
# net: wire length as guided and as routed, load and delay of each stage
CORRELATION_DIR = $(abspath $(BANK_DIR))/correlation
CORRELATION = $(BANK_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/route_correlation.tcl \
    CORRELATION_SDC=$(CURDIR)/constraints/mf_bank_func.sdc CORRELATION_ENDPOINTS=$(CORRELATION_DIR)/endpoints.txt

correlation-bank: $(BANK_STAMPS)/eco.done
	mkdir -p $(CORRELATION_DIR)
	$(CORRELATION) RUN_LOG_NAME_STEM=correlation_routed CORRELATION_ODB=$(abspath $(BANK_RESULTS))/5_3_fillcell.odb \
	  CORRELATION_SPEF=$(abspath $(BANK_RESULTS))/5_3_fillcell.spef CORRELATION_GUIDES=$(abspath $(BANK_RESULTS))/route.guide \
	  CORRELATION_COUNT=40 CORRELATION_OUT=$(CORRELATION_DIR)/routed
	$(CORRELATION) RUN_LOG_NAME_STEM=correlation_grt CORRELATION_ODB=$(abspath $(BANK_RESULTS))/5_1_grt.odb \
	  CORRELATION_OUT=$(CORRELATION_DIR)/grt

# the router's markers after pass MARKER_PASS by rule, layer and region
# The die and the two macros' boxes, in um, follow from floorplan.mk and
# macros.tcl.
MARKER_PASS ?= 1
BANK_MARKER_GEOMETRY = 87.588 163.62 0.54,79.056,17.26,163.056 70.328,79.056,87.048,163.056

route-markers-bank:
	python3 $(BANK_FLOW)/route_markers.py $(BANK_REPORTS)/5_route_drc.rpt-$(MARKER_PASS).rpt $(BANK_MARKER_GEOMETRY)

# the estimate's wire capacitance against the extraction, net by net, over
# the whole routed bank, and a fit of the layer capacitance to it
# (flow/mf_bank/capacitance_fit.py), and the globally routed bank timed
# again with the fitted layer capacitance. Reads the results of
# BANK_DIR; writes only to CAPACITANCE_DIR.
CAPACITANCE_DIR ?= $(abspath $(BANK_DIR))/capacitance
CAPACITANCE_RESULTS ?= $(abspath $(BANK_RESULTS))
WIRE_CAPS = $(BANK_ROUTE_ORFS) WORK_HOME=$(CAPACITANCE_DIR)/work run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/wire_caps.tcl \
    WIRE_CAPS_SDC=$(CURDIR)/constraints/mf_bank_func.sdc

capacitance-fit-bank:
	@for file in 5_1_grt.odb 5_3_fillcell.odb 5_3_fillcell.spef route.guide; do \
	  test -s $(CAPACITANCE_RESULTS)/$$file || { echo "capacitance fit: $(CAPACITANCE_RESULTS)/$$file missing"; exit 1; }; \
	done
	mkdir -p $(CAPACITANCE_DIR)
	$(WIRE_CAPS) RUN_LOG_NAME_STEM=wire_caps_grt WIRE_CAPS_ODB=$(CAPACITANCE_RESULTS)/5_1_grt.odb \
	  WIRE_CAPS_OUT=$(CAPACITANCE_DIR)/estimated.tsv
	$(WIRE_CAPS) RUN_LOG_NAME_STEM=wire_caps_routed WIRE_CAPS_ODB=$(CAPACITANCE_RESULTS)/5_3_fillcell.odb \
	  WIRE_CAPS_SPEF=$(CAPACITANCE_RESULTS)/5_3_fillcell.spef WIRE_CAPS_OUT=$(CAPACITANCE_DIR)/extracted.tsv
	openroad -python -exit -threads 1 $(BANK_FLOW)/routed_geometry.py $(CAPACITANCE_RESULTS)/5_3_fillcell.odb \
	  $(CAPACITANCE_DIR)/geometry.tsv
	python3 $(BANK_FLOW)/capacitance_fit.py $(CAPACITANCE_DIR)/estimated.tsv $(CAPACITANCE_DIR)/extracted.tsv \
	  $(CAPACITANCE_DIR)/geometry.tsv $(CAPACITANCE_RESULTS)/route.guide $(CURDIR)/flow/layer_rc.tcl \
	  $(CAPACITANCE_DIR)/fitted_layer_rc.tcl
	$(WIRE_CAPS) RUN_LOG_NAME_STEM=wire_caps_fitted WIRE_CAPS_ODB=$(CAPACITANCE_RESULTS)/5_1_grt.odb \
	  LAYER_PARASITICS_FILE=$(CAPACITANCE_DIR)/fitted_layer_rc.tcl WIRE_CAPS_OUT=$(CAPACITANCE_DIR)/estimated_fitted.tsv
