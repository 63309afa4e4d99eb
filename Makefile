FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

.PHONY: all ci signoff synth-bank floorplan-bank place-bank ci-bank timing-bank floorplan-check \
        early-bank bank-views bench model FORCE views

all: place-bank

# the test command of the README; it prints 'N passed, N failed'
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci_steps.sh

# both levels to GDS, sign-off and the own checks; it prints 'N passed, N failed'
# SIGNOFF_ARGS=--record writes both sign-off runs into runs/signoff.csv
signoff:
	NUM_CORES=$(NUM_CORES) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' bash scripts/signoff_steps.sh

# stage stamps
# A stage is redone when the hash of its inputs changes, not when their dates
# do. Each hash file is rewritten only when its text changes, and a stage's
# done file keeps the hash it was built from, so a fresh checkout with an old
# build folder, or inputs changed and changed back, redo nothing.
define write_hash
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@if cmp -s $< $@; then touch $@; else echo "redoing $(@F:.done=) for changed inputs"; $(1); fi
	@cp $< $@
endef

TOOL_VERSIONS = yosys -V; openroad -version; echo $(FLOW_HOME)

# detailed routing
# The router runs to convergence. DETAILED_ROUTE_END_ITERATION=N on the
# command line holds it to N passes, for a quick look at a layout; the route
# stamps record it, so such a route never stands in for a full one.

# bank flow
BANK_DIR := $(BUILD)/mf_bank
BANK_STAMPS := $(BANK_DIR)/stamps
BANK_RESULTS := $(BANK_DIR)/results/asap7/mf_bank/base
BANK_REPORTS := $(BANK_DIR)/reports/asap7/mf_bank/base
BANK_FLOW := flow/mf_bank
RTL_DIR ?= rtl
BANK_UTILIZATION ?= 53
# The 56-entry writeback queue fills 65% of the locked bank outline once placed
# with scan; the README lists the miss, and the floorplan check fails above it.
BANK_UTILIZATION_LISTED ?= 66

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(BANK_FLOW)/config.mk WORK_HOME=$(abspath $(BANK_DIR)) \
    RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BANK_DONT_USE)'

BANK_RTL = $(RTL_DIR)/mf_bank.v $(sort $(wildcard $(RTL_DIR)/mf_bank_*.v)) \
           $(RTL_DIR)/mf_sram.v $(RTL_DIR)/mf_clock_gate.v
BANK_SDC = constraints/mf_bank_flow.sdc constraints/mf_bank_func.sdc constraints/mf_bank_shift.sdc
BANK_SETTINGS = echo "CLK_PERIOD_PS=$(CLK_PERIOD_PS) ASAP7_USE_VT=$(ASAP7_USE_VT) DONT_USE=$(BANK_DONT_USE)"

$(BANK_STAMPS)/synth.hash: FORCE
	$(call write_hash,$(BANK_SETTINGS); sha256sum $(BANK_RTL) $(BANK_SDC) $(BANK_FLOW)/config.mk $(BANK_FLOW)/synth.mk; $(TOOL_VERSIONS))

$(BANK_STAMPS)/synth.done: $(BANK_STAMPS)/synth.hash
	$(call run_stage,$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

$(BANK_STAMPS)/floorplan.hash: $(BANK_STAMPS)/synth.hash FORCE
	$(call write_hash,cat $<; echo "BANK_CORE_WIDTH=$(BANK_CORE_WIDTH) BANK_CORE_HEIGHT=$(BANK_CORE_HEIGHT)"; \
	  sha256sum $(BANK_FLOW)/floorplan.mk $(BANK_FLOW)/scan_swap.tcl $(BANK_FLOW)/macros.tcl $(BANK_FLOW)/pdn.tcl)

$(BANK_STAMPS)/floorplan.done: $(BANK_STAMPS)/floorplan.hash $(BANK_STAMPS)/synth.done
	$(call run_stage,$(BANK_ORFS) do-floorplan)

$(BANK_STAMPS)/global_place.hash: $(BANK_STAMPS)/floorplan.hash FORCE
	$(call write_hash,cat $<; echo "PLACE_DENSITY=$(PLACE_DENSITY)"; \
	  sha256sum $(BANK_FLOW)/place.mk flow/layer_rc.tcl $(BANK_FLOW)/pins.tcl $(BANK_FLOW)/supplies.tcl $(BANK_FLOW)/repair_setup.tcl)

$(BANK_STAMPS)/global_place.done: $(BANK_STAMPS)/global_place.hash $(BANK_STAMPS)/floorplan.done
	$(call run_stage,$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(BANK_STAMPS)/place.done: $(BANK_STAMPS)/global_place.done
	$(call run_stage,$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  && cp $(BANK_RESULTS)/3_place.odb $(BANK_DIR)/placed.odb)

synth-bank: $(BANK_STAMPS)/synth.done
	SYNTH_ODB=$(BANK_RESULTS)/1_synth.odb UTILIZATION=$(BANK_UTILIZATION) \
	  openroad -exit -no_init -threads 1 $(BANK_FLOW)/synth_report.tcl | grep '^SYNTH' | tee $(BANK_DIR)/synth_report.txt

floorplan-bank: $(BANK_STAMPS)/floorplan.done

place-bank: $(BANK_STAMPS)/place.done $(BANK_DIR)/placed.png

# placed bank picture
$(BANK_DIR)/placed.png: $(BANK_STAMPS)/place.done $(BANK_FLOW)/layout_boxes.tcl $(BANK_FLOW)/layout_image.py
	IMAGE_ODB=$(BANK_DIR)/placed.odb IMAGE_BOXES=$(BANK_DIR)/placed.boxes \
	  openroad -exit -no_init -threads 1 $(BANK_FLOW)/layout_boxes.tcl > $(BANK_DIR)/placed_boxes.log
	klayout -zz -rd boxes_file=$(BANK_DIR)/placed.boxes -rd image_file=$@ -r $(BANK_FLOW)/layout_image.py

# slow-corner setup at the base and the ECO period
timing-bank: $(BANK_STAMPS)/place.done
	for period in 1219.5 1176.5; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$$period CLK_PERIOD_PS=$$period \
	    TIMING_ODB=$(abspath $(BANK_RESULTS))/3_place.odb || exit 1; \
	done

# continuous integration: constraints, macros and supplies after global placement
BANK_CHECK = $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/$(BANK_FLOW)/ci_checks.tcl \
    CHECK_ODB=$(abspath $(BANK_RESULTS))/3_3_place_gp.odb

ci-bank: $(BANK_STAMPS)/global_place.done
	$(BANK_CHECK) RUN_LOG_NAME_STEM=check_flow CHECK_SDC=$(CURDIR)/constraints/mf_bank_flow.sdc \
	  CHECK_ENDPOINTS=1 CHECK_BOTH_MODES=1 CHECK_PHYSICAL=1
	$(BANK_CHECK) RUN_LOG_NAME_STEM=check_func CHECK_SDC=$(CURDIR)/constraints/mf_bank_func.sdc CHECK_ENDPOINTS=1
	$(BANK_CHECK) RUN_LOG_NAME_STEM=check_shift CHECK_SDC=$(CURDIR)/constraints/mf_bank_shift.sdc CHECK_ENDPOINTS=1 CHECK_SHIFT=1
	CHECK_ODB=$(BANK_RESULTS)/3_3_place_gp.odb CHECK_GLOBAL_PLACEMENT=1 $(FLOORPLAN_CHECK) \
	  | tee $(BANK_DIR)/check_floorplan_global.log

# constraints and taps judged by sign-off on the globally placed bank
early-bank: $(BANK_STAMPS)/global_place.done
	signoff run signoff/mf_bank.toml -j $(NUM_CORES) --early $(BANK_RESULTS)/3_3_place_gp.odb

# floorplan and scan targets on the placed bank
FLOORPLAN_CHECK = CHECK_LEVEL=bank CHECK_UTILIZATION=$(BANK_UTILIZATION) CHECK_UTILIZATION_LISTED=$(BANK_UTILIZATION_LISTED) \
    CHECK_MAX_ROUTING_LAYER="$$($(BANK_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')" \
    CHECK_MACRO_HALO="$$($(BANK_ORFS) print-MACRO_ROWS_HALO_X | sed -n 's/^MACRO_ROWS_HALO_X: //p')" \
    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

floorplan-check: $(BANK_STAMPS)/place.done
	CHECK_ODB=$(BANK_DIR)/placed.odb $(FLOORPLAN_CHECK) | tee $(BANK_DIR)/check_floorplan.log

# top level, whose configuration lives in flow/charcoal_mf
include flow/charcoal_mf/top.mk

# bank views for the top, one corner a session, with the SLVT library that
# the bank's ECO may use (BANK_SLVT in flow/mf_bank/route.mk)
BANK_VIEW_STAGE ?= 3_place
bank-views: $(BANK_STAMPS)/place.done
	for corner in slow typical fast; do \
	  $(BANK_ORFS) $(BANK_SLVT) run RUN_SCRIPT=$(CURDIR)/scripts/abstract_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=$(BANK_VIEW_STAGE) VIEW_SDC=$(CURDIR)/constraints/mf_bank_func.sdc VIEW_LEF_OUTLINE=1 \
	    VIEW_DIR=$(abspath $(TOP_DIR))/bank_views || exit 1; \
	done

include flow/mf_bank/route.mk

# bench and models
bench:
	signoff run signoff/charcoal_mf.toml -j $(NUM_CORES) --only lock,design,bench --out $(BUILD)/signoff-bench

# The Murphi models bring their own rules, run outside CI.
ifneq ($(wildcard model/murphi/models.mk),)
include model/murphi/models.mk
else
model:
	@echo "model/murphi/models.mk is missing"
	@exit 1
endif

FORCE:

include scripts/checks.mk

# speed-bin ECO revision and hand-off views
include eco/eco.mk
include scripts/views.mk
