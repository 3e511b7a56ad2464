# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
VIEW_SCRIPTS := flow/7_views.tcl flow/6_check_setup.tcl $(OPENROAD_COMMON)
TIMING_VIEW_SCRIPTS := $(VIEW_SCRIPTS) flow/6_open.tcl $(SDC_FILES)
FUNCTIONAL_MODES := func_bi func_sb

VIEW_FILES := $(VIEWS)/karaka_sinc.gds $(VIEWS)/karaka_sinc.lef \
  $(VIEWS)/karaka_sinc.v $(VIEWS)/karaka_sinc_physical.v $(VIEWS)/karaka_sinc.spef \
  $(foreach mode,$(FUNCTIONAL_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/karaka_sinc_$(mode)_$(corner).lib)) \
  $(foreach mode,$(MODES),$(VIEWS)/karaka_sinc_$(mode).sdc)

$(VIEWS)/karaka_sinc.gds: $(BUILD)/$(FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/karaka_sinc.lef: $(BUILD)/$(FINAL).odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_lef,env FINAL=$(FINAL) VIEW=lef VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/7_views.tcl,LEF)

$(VIEWS)/karaka_sinc_physical.v: $(VIEWS)/karaka_sinc.v
$(VIEWS)/karaka_sinc.v: $(BUILD)/$(FINAL).odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_netlist,env FINAL=$(FINAL) VIEW=netlist VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/7_views.tcl,netlist)

$(VIEWS)/karaka_sinc.spef: $(BUILD)/$(FINAL).odb $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_spef,env FINAL=$(FINAL) VIEW=spef VIEWS_DIR=$(VIEWS) openroad -no_init -exit flow/7_views.tcl,SPEF)

# Liberty of a functional mode at one corner (func_bi_ss)
$(VIEWS)/karaka_sinc_%.lib: $(BUILD)/$(FINAL).odb $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_$*,env FINAL=$(FINAL) VIEW=liberty VIEWS_DIR=$(VIEWS) MODE=$(call report_mode,$*) \
	  CORNER=$(call report_corner,$*) SDC=$(SDC_DIR)/$(call report_mode,$*).sdc \
	  openroad -no_init -exit flow/7_views.tcl,Liberty $*)

# The SDC as the top reads it, written from the slow corner's session
$(VIEWS)/karaka_sinc_%.sdc: $(BUILD)/$(FINAL).odb $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	$(call run,7_views_$*_sdc,env FINAL=$(FINAL) VIEW=sdc VIEWS_DIR=$(VIEWS) MODE=$* CORNER=ss SDC=$(SDC_DIR)/$*.sdc \
	  openroad -no_init -exit flow/7_views.tcl,SDC $*)

CHECK_VIEWS = python3 scripts/check_views.py --top karaka_sinc --modes "$(MODES)" \
  --functional-modes "$(FUNCTIONAL_MODES)" --corners "$(CORNERS)" $(VIEWS)

views: $(VIEW_FILES)
	$(CHECK_VIEWS)

check-views:
	$(CHECK_VIEWS)

.PHONY: views check-views

# HAND-OFF SET
# One folder with what chip integration receives, none of it committed. The
# pin table is also committed as doc/pin_order.rst (make pin-order), and the
# check holds the two equal.
HANDOFF := $(BUILD)/handoff
PIN_ORDER := doc/pin_order.rst
HANDOFF_VIEWS := $(patsubst $(VIEWS)/%,$(HANDOFF)/%,$(VIEW_FILES))
SWITCH_SIM_FILES := $(wildcard scripts/switch_sim/* scripts/fourstate/wrap_netlist.py tests/cases/*) constraints/func_bi.sdc
HANDOFF_FILES := $(HANDOFF)/karaka_sinc.odb $(HANDOFF_VIEWS) $(HANDOFF)/karaka_sinc_pins.rst \
  $(foreach corner,$(CORNERS),$(HANDOFF)/switch_sim_$(corner).log)

$(HANDOFF)/karaka_sinc.odb: $(BUILD)/$(FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_VIEWS): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/karaka_sinc_pins.rst: $(BUILD)/$(FINAL).odb scripts/pin_order.tcl
	@mkdir -p $(HANDOFF)
	$(call run,pin_order,env ODB=$< OUT=$@ openroad -no_init -exit scripts/pin_order.tcl,pin table)

# A failed simulation still leaves its log, which goes into the set with its
# verdict. The check accepts a FAIL only while signoff/pending lists it.
$(HANDOFF)/switch_sim_%.log: $(BUILD)/$(FINAL).odb $(SWITCH_SIM_FILES)
	@mkdir -p $(HANDOFF)
	-env BUILD_CHECKS=$(BUILD)/checks $(CLOCK_SETTINGS) scripts/switch_sim/run.sh $< $*
	cp $(BUILD)/checks/switch_sim/$(basename $(notdir $<))_$*/sim.log $@

CHECK_HANDOFF = $(CHECK_VIEWS:$(VIEWS)=$(HANDOFF)) --handoff --pin-order $(PIN_ORDER) --pending signoff/pending

handoff: $(HANDOFF_FILES)
	rm -f $(HANDOFF)/SHA256SUMS
	$(CHECK_HANDOFF)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

check-handoff:
	$(CHECK_HANDOFF)

pin-order: $(BUILD)/$(FINAL).odb
	env ODB=$< OUT=$(PIN_ORDER) openroad -no_init -exit scripts/pin_order.tcl

.PHONY: handoff check-handoff pin-order
