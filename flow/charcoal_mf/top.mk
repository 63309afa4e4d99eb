TOP_DIR := $(BUILD)/charcoal_mf
TOP_FLOW := flow/charcoal_mf
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_RESULTS := $(TOP_DIR)/results/asap7/charcoal_mf/base
TOP_VIEWS := $(TOP_DIR)/bank_views
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(abspath $(TOP_DIR)) \
    BANK_VIEW_DIR=$(abspath $(TOP_VIEWS)) BANK_GDS=$(abspath $(BANK_RESULTS))/6_final.gds \
    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)'
TOP_ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/route_config.mk WORK_HOME=$(abspath $(TOP_DIR)) \
    BANK_VIEW_DIR=$(abspath $(TOP_VIEWS)) BANK_GDS=$(abspath $(BANK_RESULTS))/6_final.gds \
    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top \
        timing-place-top timing-grt-top timing-final-top floorplan-check-top

# stage stamps
# The bank views are inputs of synthesis, so views of a newer bank redo the
# top from there. They are written by bank-views, which is not a prerequisite
# here: the top never rebuilds the bank.
TOP_RTL = $(filter-out $(RTL_DIR)/mf_bank%.v $(RTL_DIR)/mf_sram.v, $(sort $(wildcard $(RTL_DIR)/*.v)))
TOP_SDC = constraints/charcoal_mf_flow.sdc constraints/charcoal_mf_func.sdc constraints/charcoal_mf_shift.sdc
TOP_VIEW_FILES = $(TOP_VIEWS)/mf_bank.lef $(TOP_VIEWS)/mf_bank_slow.lib $(TOP_VIEWS)/mf_bank_typical.lib \
                 $(TOP_VIEWS)/mf_bank_fast.lib
TOP_SETTINGS = echo "CLK_PERIOD_PS=$(CLK_PERIOD_PS) ASAP7_USE_VT=$(ASAP7_USE_VT) DONT_USE=$(BANK_DONT_USE)"

$(TOP_STAMPS)/synth.hash: FORCE
	$(call write_hash,$(TOP_SETTINGS); \
	  sha256sum $(TOP_RTL) $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_FLOW)/config.mk; $(TOOL_VERSIONS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(call run_stage,$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call write_hash,cat $<; \
	  sha256sum $(TOP_FLOW)/geometry.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl \
	    $(TOP_FLOW)/pdn.tcl $(BANK_FLOW)/scan_swap.tcl)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	$(call run_stage,$(TOP_ORFS) do-floorplan)

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call write_hash,cat $<; echo "PLACE_DENSITY=$(PLACE_DENSITY)"; \
	  sha256sum $(TOP_FLOW)/columns.tcl $(TOP_FLOW)/release_columns.tcl $(TOP_FLOW)/port_buffers.tcl \
	    flow/layer_rc.tcl $(TOP_FLOW)/wire_rc.tcl $(BANK_FLOW)/supplies.tcl)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(call run_stage,$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  && cp $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/placed.odb)

# scan chains, clock tree and repair
$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call write_hash,cat $<; \
	  sha256sum $(TOP_FLOW)/route_config.mk $(TOP_FLOW)/clock_tree.mk $(TOP_FLOW)/scan_chains.tcl \
	    $(TOP_FLOW)/clock_tree_prepare.tcl $(TOP_FLOW)/clock_tree_repair.tcl $(BANK_FLOW)/clock_gates.tcl \
	    $(BANK_FLOW)/clock_parts.tcl)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(call run_stage,$(TOP_ROUTE_ORFS) do-4_1_cts do-4_cts)

$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.hash FORCE
	$(call write_hash,cat $<; sha256sum $(TOP_FLOW)/routing.mk $(BANK_FLOW)/supplies.tcl $(BANK_FLOW)/route_layers.tcl \
	  $(TOP_FLOW)/port_wires.tcl)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/cts.done
	$(call run_stage,$(TOP_ROUTE_ORFS) do-5_1_grt)

# a route capped at a few passes for a first look must not stand for a full one
$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.hash FORCE
	$(call write_hash,cat $<; echo "DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION)")

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	$(call run_stage,$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# timing ECO on the routed database, the bank's three sessions with the
# top's flow SDC; a route held to a few passes goes to the stream without it
# Its hold swaps mend misses only. Hold repair at the tree and at global
# route works to the flow's 6 ps margin (4,648 hold buffers in run 14), so a
# routed top can have many endpoints a little under it, and each candidate
# swap costs several timing queries. The bank keeps its 6 ps, the margin
# that flat timing needs inside a block.
TOP_ECO_HOLD_MARGIN = 0

# The ECO ends with sessions for port skew, which sign-off judges at every
# corner: swaps of clock-path cells to their faster or slower twins, SLVT
# among them, until every port register lies within PORT_SKEW_TARGET of the
# registers' mean at slow (eco_port_skew.tcl), then a session for each
# corner of the functional mode and for hold in the shift mode, which fails
# the stage on port skew, setup, hold or clock slew (eco_port_check.tcl).
# The target leaves 8.8 ps to the speed-bin revision's 58.8 ps (5% of
# 1176.5 ps). From there on the top's sessions load the SLVT library too
# (TOP_SLVT).
PORT_SKEW_TARGET = 50
TOP_SLVT = ASAP7_USE_VT='LVT RVT SLVT'
TOP_PORT_SESSIONS = $(TOP_ROUTE_ORFS) $(TOP_SLVT) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco_port_skew.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_port_skew CORNERS=slow ECO_SOURCE=5_3_fillcell \
    ECO_SDC=$(CURDIR)/constraints/charcoal_mf_func.sdc PORT_SKEW_TARGET=$(PORT_SKEW_TARGET) \
    && $(TOP_ROUTE_ORFS) $(TOP_SLVT) run RUN_SCRIPT=$(CURDIR)/eco/apply_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_port_apply \
    ECO_INPUT=$(abspath $(TOP_RESULTS))/5_4_eco.odb ECO_SWAPS=$(abspath $(TOP_RESULTS))/5_4_eco_port_swaps.txt \
    ECO_OUTPUT=$(abspath $(TOP_RESULTS))/5_4_eco.odb \
    && for check in func:slow func:typical func:fast shift:fast; do \
      mode=$${check%%:*}; corner=$${check\#*:}; \
      $(TOP_ROUTE_ORFS) $(TOP_SLVT) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco_port_check.tcl \
        RUN_LOG_NAME_STEM=5_4_eco_port_check_$${mode}_$$corner CORNERS=$$corner ECO_MODE=$$mode \
        ECO_SOURCE=5_3_fillcell ECO_SDC=$(CURDIR)/constraints/charcoal_mf_$$mode.sdc || exit 1; \
    done \
    && cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
TOP_ECO = $(call ECO_SESSIONS,$(TOP_ROUTE_ORFS) HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN),$(TOP_RESULTS),constraints/charcoal_mf_flow.sdc) \
    && $(TOP_PORT_SESSIONS)

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.hash FORCE
	$(call write_hash,cat $<; echo "TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)"; \
	  echo "PORT_SKEW_TARGET=$(PORT_SKEW_TARGET) $(TOP_SLVT)"; \
	  sha256sum $(BANK_FLOW)/eco.tcl $(BANK_FLOW)/eco_parasitics.tcl $(BANK_FLOW)/eco_apply.tcl \
	    $(BANK_FLOW)/eco_load.tcl $(TOP_FLOW)/eco_port_skew.tcl $(TOP_FLOW)/eco_port_check.tcl \
	    $(TOP_FLOW)/eco_port_load.tcl $(TOP_FLOW)/port_registers.tcl eco/apply_swaps.tcl eco/common.tcl)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/route.done
	$(call run_stage,$(if $(DETAILED_ROUTE_END_ITERATION),$(BANK_ECO_SKIP),$(TOP_ECO)))

# The stream merges the bank's GDS, so a bank changed by its ECO redoes it.
$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/eco.hash FORCE
	$(call write_hash,cat $<; sha256sum $(BANK_RESULTS)/6_final.gds 2>/dev/null || echo "no bank GDS")

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash $(TOP_STAMPS)/eco.done
	$(call run_stage,$(TOP_ROUTE_ORFS) $(TOP_SLVT) do-finish && $(TOP_ROUTE_ORFS) $(TOP_SLVT) do-gds)

synth-top: $(TOP_STAMPS)/synth.done

floorplan-top: $(TOP_STAMPS)/floorplan.done

place-top: $(TOP_STAMPS)/place.done

cts-top: $(TOP_STAMPS)/cts.done

grt-top: $(TOP_STAMPS)/grt.done

route-top: $(TOP_STAMPS)/route.done

eco-top: $(TOP_STAMPS)/eco.done

final-top: $(TOP_STAMPS)/final.done $(TOP_DIR)/routed.png

# floorplan, pins, bands and channels of the placed top
floorplan-check-top: $(TOP_STAMPS)/place.done
	CHECK_ODB=$(TOP_DIR)/placed.odb openroad -exit -no_init -threads 1 scripts/check_top_floorplan.tcl \
	  | tee $(TOP_DIR)/check_top_floorplan.log

# slow-corner setup at both periods and fast-corner hold
timing-place-top: $(TOP_STAMPS)/place.done
	for period in 1219.5 1176.5; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$period \
	    CLK_PERIOD_PS=$$period TIMING_ODB=$(abspath $(TOP_RESULTS))/3_place.odb || exit 1; \
	done

# the same with a propagated clock, on global-route wires or extracted
# parasitics, one corner a session
TOP_ROUTE_TIMING = for check in slow:1219.5 slow:1176.5 fast:1219.5; do \
    corner=$${check%%:*}; period=$${check\#*:}; \
    $(TOP_ROUTE_ORFS) $(TOP_SLVT) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/route_timing.tcl CORNERS=$$corner \
      RUN_LOG_NAME_STEM=timing_$(1)_$${corner}_$$period CLK_PERIOD_PS=$$period \
      TIMING_ODB=$(abspath $(TOP_RESULTS))/$(1).odb || exit 1; \
  done

timing-grt-top: $(TOP_STAMPS)/grt.done
	$(call TOP_ROUTE_TIMING,5_1_grt)

timing-final-top: $(TOP_STAMPS)/final.done
	$(call TOP_ROUTE_TIMING,6_final)

# routed top picture
$(TOP_DIR)/routed.png: $(TOP_STAMPS)/final.done $(BANK_FLOW)/routed_image.py
	klayout -zz -rd gds_file=$(TOP_RESULTS)/6_final.gds -rd image_file=$@ -r $(BANK_FLOW)/routed_image.py

# bump feed points
# The [power] table that closes the top's sign-off configuration is written
# from the M9 straps of the floorplan; everything from its marker line on is
# replaced.
BUMP_MARKER = bump feed points, generated from the floorplan by make bump-sources

.PHONY: bump-sources
bump-sources: $(TOP_STAMPS)/floorplan.done scripts/bump_sources.tcl
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=$(TOP_DIR)/bump_sources.toml \
	  openroad -exit -no_init -threads 1 scripts/bump_sources.tcl
	grep -q '^sources.VSS' $(TOP_DIR)/bump_sources.toml
	awk -v marker='# $(BUMP_MARKER)' 'index($$0, marker) == 1 { exit } { print }' signoff/charcoal_mf.toml \
	  > $(TOP_DIR)/charcoal_mf.toml.new
	{ echo '# $(BUMP_MARKER)'; cat $(TOP_DIR)/bump_sources.toml; } >> $(TOP_DIR)/charcoal_mf.toml.new
	mv $(TOP_DIR)/charcoal_mf.toml.new signoff/charcoal_mf.toml
