# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
VIEW_SCRIPTS := flow/7_views.tcl flow/6_check_setup.tcl $(OPENROAD_COMMON)
TIMING_VIEW_SCRIPTS := $(VIEW_SCRIPTS) flow/6_open.tcl $(SDC_FILES)
FUNCTIONAL_MODES := func_bi func_sb

VIEW_FILES := $(VIEWS)/karaka_sinc.gds $(VIEWS)/karaka_sinc.lef \
  $(VIEWS)/karaka_sinc.v $(VIEWS)/karaka_sinc_physical.v $(VIEWS)/karaka_sinc.spef \
  $(foreach mode,$(FUNCTIONAL_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/karaka_sinc_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(VIEWS)/karaka_sinc_$(mode).sdc)

$(VIEWS)/karaka_sinc.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/karaka_sinc.lef: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_lef,env VIEW=lef VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/7_views.tcl,LEF)

$(VIEWS)/karaka_sinc_physical.v: $(VIEWS)/karaka_sinc.v
$(VIEWS)/karaka_sinc.v: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_netlist,env VIEW=netlist VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/7_views.tcl,netlist)

$(VIEWS)/karaka_sinc.spef: $(BUILD)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_spef,env VIEW=spef VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/7_views.tcl,SPEF)

# Liberty of a functional mode at one corner (func_bi_ss)
$(VIEWS)/karaka_sinc_%.lib: $(BUILD)/6_final.odb $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_$*,env VIEW=liberty VIEWS_DIR=$(VIEWS) MODE=$(call report_mode,$*) \
	  CORNER=$(call report_corner,$*) SDC=$(SDC_DIR)/$(call report_mode,$*).sdc \
	  openroad -no_init -exit flow/7_views.tcl,Liberty $*)

# The SDC as the top reads it, written from the slow corner's session
$(VIEWS)/karaka_sinc_%.sdc: $(BUILD)/6_final.odb $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_$*_sdc,env VIEW=sdc VIEWS_DIR=$(VIEWS) MODE=$* CORNER=ss SDC=$(SDC_DIR)/$*.sdc \
	  openroad -no_init -exit flow/7_views.tcl,SDC $*)

CHECK_VIEWS = python3 scripts/check_views.py --top karaka_sinc --modes "$(MODES)" \
  --functional-modes "$(FUNCTIONAL_MODES)" --corners "$(CORNERS)" $(VIEWS)

views: $(VIEW_FILES)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

.PHONY: views check-views
