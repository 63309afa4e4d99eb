# hand-off views of both levels and both revisions
# Each folder under build/views holds the level's GDS, abstract LEF, final
# netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode. The
# kit's extraction rules have a single RC corner, so the three SPEF files
# hold the same extraction. The revision's Liberty and SDC are written at
# its own period.
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

# $(1) is the level's ORFS call, $(2) its results folder, $(3) the design's
# name and $(4) the views folder. $(5) is 1 where the abstract blocks the
# whole outline, as the bank's does for the top.
VIEWS_OF = rm -rf $(4) && mkdir -p $(4) \
    && cp $(2)/6_final.gds $(4)/$(3).gds && cp $(2)/6_final.v $(4)/$(3).v \
    && for corner in $(VIEW_CORNERS); do \
      cp $(2)/6_final.spef $(4)/$(3)_$$corner.spef \
      && $(1) run RUN_SCRIPT=$(CURDIR)/scripts/abstract_views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner \
        CORNERS=$$corner ABSTRACT_SOURCE=6_final VIEW_SDC=$(CURDIR)/constraints/$(3)_func.sdc \
        VIEW_LEF_OUTLINE=$(5) VIEW_DIR=$(abspath $(4)) || exit 1; \
    done \
    && rm -f $(4)/$(3)_views_*.sdc \
    && for mode in $(VIEW_MODES); do \
      $(1) run RUN_SCRIPT=$(CURDIR)/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode CORNERS=slow \
        VIEW_SDC=$(CURDIR)/constraints/$(3)_$$mode.sdc VIEW_OUTPUT=$(abspath $(4))/$(3)_$$mode.sdc || exit 1; \
    done

# The ECO revision keeps the base revision's abstract. The one written from
# the ECO database also blocks the SLVT implant layers, so it must agree
# with the base one outside the obstructions and is then replaced by it.
VIEWS_KEEP_LEF = cmp <($(SPEEDBIN_LEF_WITHOUT_OBS) $(1)/$(3).lef) <($(SPEEDBIN_LEF_WITHOUT_OBS) $(2)/$(3).lef) \
    && cp $(1)/$(3).lef $(2)/$(3).lef

.PHONY: views views-bank views-top views-bank-eco views-top-eco

views: views-bank views-top views-bank-eco views-top-eco

views-bank: $(BANK_STAMPS)/final.done
	$(call VIEWS_OF,$(BANK_ROUTE_ORFS),$(BANK_RESULTS),mf_bank,$(VIEWS_DIR)/mf_bank/base,1)

views-top: $(TOP_STAMPS)/final.done
	$(call VIEWS_OF,$(TOP_ROUTE_ORFS),$(TOP_RESULTS),charcoal_mf,$(VIEWS_DIR)/charcoal_mf/base,0)

views-bank-eco: $(SPEEDBIN_BANK_STAMPS)/final.done views-bank
	$(call VIEWS_OF,$(SPEEDBIN_BANK_ORFS),$(SPEEDBIN_BANK_RESULTS),mf_bank,$(VIEWS_DIR)/mf_bank/eco,1)
	$(call VIEWS_KEEP_LEF,$(VIEWS_DIR)/mf_bank/base,$(VIEWS_DIR)/mf_bank/eco,mf_bank)

views-top-eco: $(SPEEDBIN_TOP_STAMPS)/final.done views-top
	$(call VIEWS_OF,$(SPEEDBIN_TOP_ORFS),$(SPEEDBIN_TOP_RESULTS),charcoal_mf,$(VIEWS_DIR)/charcoal_mf/eco,0)
	$(call VIEWS_KEEP_LEF,$(VIEWS_DIR)/charcoal_mf/base,$(VIEWS_DIR)/charcoal_mf/eco,charcoal_mf)
