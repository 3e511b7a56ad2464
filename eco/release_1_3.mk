# Release 1.3's functional ECO, kept out of the build. At commit 399d5f3
# these rules are part of the Makefile, and make signoff there builds releases
# 1.0 and 1.1 and patches the token switch into release 1.1's final database.

# Release 1.3 is the token switch's ECO on make v1.1's database. make signoff
# in a clean clone of its commit builds it at eight threads into build/flow,
# and v1.3-check compares that build with the sums that eco/v1.3.sha256 took
# from run t26.
v1.3-check:
	python3 scripts/release_hash.py eco/v1.3.sha256 $(addprefix build/flow/8_final.,def v gds)

.PHONY: v1.3-check

# FUNCTIONAL ECO OF THE CLOCK SWITCH ON RELEASE 1.1
# The new synthesis's switch and select register cone, and the input logic
# of the STATUS snapshot registers, is patched into release 1.1's final
# database, every other cell keeping its name and place.
# Hold, setup and electrical misses are then repaired as in the routed ECO,
# the changed nets are routed incrementally, and the stage fails on any
# marker of the rule check that release 1.1's database did not have.

# Release 1.0, which make v1.1 builds on
$(V10_DIR)/checked.stamp: FORCE | $(V10_DIR)/src
	@test "$$(git -C $(V10_DIR)/src rev-parse HEAD)" = $(V10_COMMIT)
	@$(V10_MAKE)
	@python3 scripts/release_hash.py eco/v1.0.sha256 $(V10_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Release 1.1's final files as make v1.1 left them, checked against their
# sums. The ECO reads its database, netlist and chain list, and never
# rebuilds or writes them.
V11_FINAL := $(V11_BUILD)/8_final
$(BUILD)/8_base.stamp: FORCE
	@test -e $(V11_FINAL).odb || { echo "no $(V11_FINAL).odb: make v1.1 builds release 1.1"; exit 1; }
	@mkdir -p $(BUILD)
	@python3 scripts/release_hash.py eco/v1.1.sha256 $(V11_FILES) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@sha256sum $(V11_FINAL).odb $(V11_BUILD)/8_scan_chains.txt >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/8_cone.json: $(BUILD)/1_synth.v $(BUILD)/8_base.stamp flow/8_patch_cone.py
	python3 flow/8_patch_cone.py $< $(V11_FINAL).v $@

$(BUILD)/8_1_patch.stamp: $(BUILD)/8_cone.json $(BUILD)/8_base.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/8_1_patch.tcl flow/clock_leaves.tcl $(OPENROAD_COMMON))

$(BUILD)/8_1_patch.odb: $(BUILD)/8_1_patch.stamp
	$(call run,8_1_patch,env BASE_ODB=$(V11_FINAL).odb CONE=$(BUILD)/8_cone.json \
	  openroad -no_init -exit flow/8_1_patch.tcl,release 1.1)

# The rule check of release 1.1's final database, in this build's folder.
# Release 1.1's own reports are of release 1.0's database and of 8_3_eco
# before fill, so neither is a check of 8_final.
$(BUILD)/8_base_check.stamp: $(BUILD)/8_base.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/6_6_check.tcl flow/6_6_memory.tcl $(OPENROAD_COMMON))

$(BUILD)/8_base_check.rpt: $(BUILD)/8_base_check.stamp
	$(call run,8_base_check,env CHECK_STAGE=$(shell realpath -m --relative-to=$(BUILD) $(V11_FINAL)) CHECK_REPORT=$@ \
	  openroad -no_init -exit flow/6_6_check.tcl,release 1.1)

# Release 1.1's worst hold is 7.2 ps over the SDC's uncertainty at FF (run
# t18), so the ECO repairs hold to 4 ps, which leaves every path of release
# 1.1 alone.
ECO_HOLD_MARGIN_PS ?= 4
$(BUILD)/8_2_eco.stamp: $(BUILD)/8_1_patch.odb $(BUILD)/8_base_check.rpt FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_SCRIPTS) $(OPENROAD_COMMON) $(SDC_FILES),MODES=$(MODES) HOLD=$(ECO_HOLD_MARGIN_PS))

$(BUILD)/8_2_eco.odb: $(BUILD)/8_2_eco.stamp
	$(call run,8_2_eco,env MODES="$(MODES)" SDC_DIR=$(SDC_DIR) FROM_STAGE=8_1_patch STAGE=8_2_eco HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  CHECK_BEFORE=$(BUILD)/8_base_check.rpt openroad -no_init -exit flow/6_6_eco.tcl,$(MODES))

# A second round on the routed and extracted patch: the first round's repair
# sees the new nets without wires, and on release 1.1 it left the reset nets
# of the switch's two sides over the slew limit. Its rule check is held to
# the first round's.
$(BUILD)/8_3_eco.stamp: $(BUILD)/8_2_eco.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_SCRIPTS) $(OPENROAD_COMMON) $(SDC_FILES),MODES=$(MODES) HOLD=$(ECO_HOLD_MARGIN_PS))

$(BUILD)/8_3_eco.odb: $(BUILD)/8_3_eco.stamp
	$(call run,8_3_eco,env MODES="$(MODES)" SDC_DIR=$(SDC_DIR) FROM_STAGE=8_2_eco STAGE=8_3_eco HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  CHECK_BEFORE=$(BUILD)/8_2_eco_check_after.rpt openroad -no_init -exit flow/6_6_eco.tcl,$(MODES))

$(BUILD)/8_final.stamp: $(BUILD)/8_3_eco.odb FORCE
	$(call stamp,$< flow/6_7_final.tcl $(OPENROAD_COMMON))

$(BUILD)/8_final.odb: $(BUILD)/8_final.stamp
	$(call run,8_final,env FROM_STAGE=8_3_eco FINAL=8_final openroad -no_init -exit flow/6_7_final.tcl)

$(BUILD)/8_final.def $(BUILD)/8_final.v: $(BUILD)/8_final.odb
	@test -e $@

$(BUILD)/8_final.gds: $(BUILD)/8_final.def $(BUILD)/klayout.lyt scripts/gds_vias.py
	$(call run,8_final_gds,env GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=karaka_sinc \
	  -rd in_def=$(BUILD)/8_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,GDS)
	klayout -zz -rd gds=$@ -rd def_file=$(BUILD)/8_final.def -r scripts/gds_vias.py

$(foreach stage,8_1_patch 8_final,$(eval $(call stage_reports,$(stage))))

# The patched switch's clock edges at SS against the budget before routing,
# and insertion and skew within the specification's limits. The budget is
# release 1.1's low pulse in the same trace of its final database, 399.4 ps
# without extraction, where the routed switch simulation gave 404 ps at SS
# (run t18), less 0.4 ps for the new nets' estimated wires, which moved the
# trace by 0.2 ps between two patches of the same switch on release 1.0.
PATCH_LOW_PULSE_PS ?= 399.0
patch-check: $(BUILD)/8_1_patch.odb
	@status=0; for mode in func_bi func_sb; do \
	  env MODE=$$mode ODB=$< MIN_LOW_PS=$(PATCH_LOW_PULSE_PS) openroad -no_init -exit scripts/edge_trace.tcl \
	    > $(BUILD)/8_1_patch_edges_$$mode.log 2>&1 || status=1; \
	  grep -E '^(edge_trace|Error)' $(BUILD)/8_1_patch_edges_$$mode.log; \
	done; $(MAKE) check-clocks CLOCK_ODB=$< || status=1; exit $$status

# Writes the patch's changes into [frozen] except in the sign-off configuration.
frozen-except: $(BUILD)/8_1_patch.odb
	python3 flow/8_frozen_except.py $(BUILD)/8_1_patch_changes.txt signoff/karaka_sinc.toml

# The ECO's scan chain list: release 1.1's chains, the flops that the patch
# removes dropped and the new ones listed as left off.
$(BUILD)/8_scan_chains.txt: $(BUILD)/8_1_patch.odb flow/8_chains.py
	python3 flow/8_chains.py $(V11_BUILD)/8_scan_chains.txt $(BUILD)/8_1_patch_changes.txt $@

patch: $(BUILD)/8_1_patch.odb
eco-final: $(BUILD)/8_final.odb
eco-layout: $(BUILD)/8_final.gds $(BUILD)/8_scan_chains.txt $(call stage_report_files,8_final)

.PHONY: patch patch-check frozen-except eco-final eco-layout
