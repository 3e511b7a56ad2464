# SPEED GRADE
# GRADE=g133 builds the speed grade in a folder of its own from synthesis on:
# clk_bi and clk_ras at 750 ps through the grade's SDCs, and SLVT for timing
# repair. Without GRADE, make builds release 1.1 as before.
GRADE ?=
ifeq ($(GRADE),g133)
SYNTH_PERIOD_PS ?= 750
SDC_DIR ?= constraints/g133
BUILD ?= build/g133
FINAL ?= 6_final
VT_NAMES ?= LVT RVT SLVT
SIZE_SCAN_FLOPS ?= 1
ROOT_INVERTER ?= INVx3_ASAP7_75t_L
CLOCK_SETTINGS ?= BI_PERIOD_NS=0.750 SB_PERIOD_NS=1.0 RAS_PERIOD_NS=0.750 MIN_PULSE_PS=360
LEVEL ?= karaka_sinc_g133
CHAINS ?= $(BUILD)/scan_chains.txt
else ifneq ($(GRADE),)
$(error unknown GRADE $(GRADE))
endif
LEVEL ?= karaka_sinc
VT_NAMES ?= LVT RVT
SIZE_SCAN_FLOPS ?= 0
ROOT_INVERTER ?=
# Source periods and the shortest clk_core pulse for the own checks
CLOCK_SETTINGS ?=
export VT_NAMES SIZE_SCAN_FLOPS ROOT_INVERTER

g133-%:
	$(MAKE) GRADE=g133 $*

# The RTL's default, so that the netlist matches what sign-off simulates
TAPS ?= $(shell sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/karaka_sinc.sv)
SYNTH_PERIOD_PS ?= 833
PLACE_MODE ?= func_bi
MODES := func_bi func_sb scan_shift
SDC_DIR ?= constraints
BUILD ?= build/flow
THREADS ?= 8

# RELEASED DATABASE
# The block is implemented from synthesis on, in release 1.1's slot. Releases
# 1.0 to 1.2 are rebuilt from worktrees of their own commits.
FINAL ?= 6_final
V10_COMMIT := 56bcd51c0a45d18fb52720cfe23edab86b81d50e
V10_DIR := build/v1.0
V10_BUILD := $(V10_DIR)/flow
V10_FILES := $(addprefix $(V10_BUILD)/6_final.,def v gds)
V10_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u THREADS $(MAKE) -C $(V10_DIR)/src gds BUILD=../flow THREADS=10
CHAINS ?= $(BUILD)/scan_chains.txt

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COMMON := flow/settings.tcl
OPENROAD_COMMON := $(COMMON) flow/open.tcl
SDC_FILES := $(sort $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl constraints/*.sdc constraints/*.tcl))

export BUILD_DIR := $(BUILD)
export THREADS
export TMPDIR := /tmp

.PHONY: ci synth floorplan pdn scan place place-check early picture clean-flow FORCE eco-markers-test
.PHONY: stitch cts repair repair-reports global-route route-gate route eco final gds layout layout-reports
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb $(foreach mode,$(MODES),$(BUILD)/5_place_$(mode).rpt)

# INPUT STAMPS
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so a stage reruns only when its inputs' content does.
FLOW_SETTINGS = VT_NAMES=$(VT_NAMES) SIZE_SCAN_FLOPS=$(SIZE_SCAN_FLOPS) ROOT_INVERTER=$(ROOT_INVERTER)
define stamp
	@mkdir -p $(BUILD)
	@{ echo '$(2) $(FLOW_SETTINGS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage, keeps its log, and records run time and peak memory.
define run
	@echo "$(1): $(3)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD)/$(1).time $(2) > $(BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1).log; exit 1; }
	@cat $(BUILD)/$(1).time
endef

# SYNTHESIS
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL) flow/1_synth.tcl $(COMMON),TAPS=$(TAPS) PERIOD=$(SYNTH_PERIOD_PS) RTL=$(RTL))

# The RTL changes while runs go on, so each synthesis notes the tree it read.
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@{ git rev-parse --short HEAD; git status --short rtl; git diff rtl | sha256sum; } > $(BUILD)/1_synth.tree
	$(call run,1_synth,env TAPS=$(TAPS) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) RTL_FILES="$(RTL)" yosys -c flow/1_synth.tcl,TAPS=$(TAPS))

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/2_floorplan.tcl floorplan/pins.tcl $(OPENROAD_COMMON))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run,2_floorplan,openroad -no_init -exit flow/2_floorplan.tcl)

$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/3_pdn.tcl $(OPENROAD_COMMON))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	$(call run,3_pdn,openroad -no_init -exit flow/3_pdn.tcl)

$(BUILD)/4_scan.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/4_scan.tcl $(OPENROAD_COMMON))

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.stamp
	$(call run,4_scan,openroad -no_init -exit flow/4_scan.tcl)

# PLACEMENT
$(BUILD)/5_place.stamp: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$< flow/5_place.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=$(PLACE_MODE))

$(BUILD)/5_place.odb: $(BUILD)/5_place.stamp
	$(call run,5_place,env MODE=$(PLACE_MODE) SDC=$(SDC_DIR)/$(PLACE_MODE).sdc openroad -no_init -exit flow/5_place.tcl,$(PLACE_MODE))

$(BUILD)/5_place_%.stamp: $(BUILD)/5_place.odb FORCE
	$(call stamp,$< flow/report_place.tcl flow/6_check_setup.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=$*)

$(BUILD)/5_place_%.rpt: $(BUILD)/5_place_%.stamp
	$(call run,5_place_$*,env MODE=$* SDC=$(SDC_DIR)/$*.sdc openroad -no_init -exit flow/report_place.tcl,$*)

# SCAN CHAINS
$(BUILD)/6_1_stitch.stamp: $(BUILD)/5_place.odb FORCE
	$(call stamp,$< flow/6_1_stitch.tcl flow/6_clocks.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=$(PLACE_MODE))

$(BUILD)/6_1_stitch.odb: $(BUILD)/6_1_stitch.stamp
	$(call run,6_1_stitch,env SDC=$(SDC_DIR)/$(PLACE_MODE).sdc openroad -no_init -exit flow/6_1_stitch.tcl,$(PLACE_MODE))

$(BUILD)/scan_chains.txt: $(BUILD)/6_1_stitch.odb

# CLOCK TREE AND REPAIR BY MODE
# The tree is built in func_bi, which has the shortest core period, and each
# other mode then repairs on the same database in a session of its own.
$(BUILD)/6_2_cts.stamp: $(BUILD)/6_1_stitch.odb FORCE
	$(call stamp,$< flow/6_2_cts.tcl flow/6_clocks.tcl flow/clock_leaves.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=$(PLACE_MODE))

$(BUILD)/6_2_cts.odb: $(BUILD)/6_2_cts.stamp
	$(call run,6_2_cts,env MODE=$(PLACE_MODE) SDC=$(SDC_DIR)/$(PLACE_MODE).sdc openroad -no_init -exit flow/6_2_cts.tcl,$(PLACE_MODE))

$(BUILD)/6_3_repair_func_sb.stamp: $(BUILD)/6_2_cts.odb FORCE
	$(call stamp,$< flow/6_3_repair.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=func_sb)

$(BUILD)/6_3_repair_func_sb.odb: $(BUILD)/6_3_repair_func_sb.stamp
	$(call run,6_3_repair_func_sb,env MODE=func_sb SDC=$(SDC_DIR)/func_sb.sdc FROM_STAGE=6_2_cts STAGE=6_3_repair_func_sb openroad -no_init -exit flow/6_3_repair.tcl,func_sb)

$(BUILD)/6_3_repair_scan_shift.stamp: $(BUILD)/6_3_repair_func_sb.odb FORCE
	$(call stamp,$< flow/6_3_repair.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=scan_shift)

$(BUILD)/6_3_repair_scan_shift.odb: $(BUILD)/6_3_repair_scan_shift.stamp
	$(call run,6_3_repair_scan_shift,env MODE=scan_shift SDC=$(SDC_DIR)/scan_shift.sdc FROM_STAGE=6_3_repair_func_sb STAGE=6_3_repair_scan_shift openroad -no_init -exit flow/6_3_repair.tcl,scan_shift)

# ROUTING
$(BUILD)/6_4_global_route.stamp: $(BUILD)/6_3_repair_scan_shift.odb FORCE
	$(call stamp,$< flow/6_4_global_route.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=$(PLACE_MODE))

$(BUILD)/6_4_global_route.odb: $(BUILD)/6_4_global_route.stamp
	$(call run,6_4_global_route,env SDC=$(SDC_DIR)/$(PLACE_MODE).sdc openroad -no_init -exit flow/6_4_global_route.tcl,$(PLACE_MODE))

# REPORTS BY MODE AND CORNER
# Each report session loads one corner, named after the mode in the file name
# (func_bi_ss, scan_shift_ff).
CORNERS := ss ff
report_mode = $(patsubst %_ss,%,$(patsubst %_ff,%,$(1)))
report_corner = $(lastword $(subst _, ,$(1)))
REPORT_SCRIPTS := flow/6_report.tcl flow/6_check_setup.tcl flow/6_open.tcl flow/6_clocks.tcl $(OPENROAD_COMMON) $(SDC_FILES)

$(BUILD)/%_report.stamp: FORCE
	$(call stamp,$(REPORT_SCRIPTS))

define stage_reports
$(BUILD)/$(1)_%.rpt: $(BUILD)/$(1).odb $(BUILD)/$(1)_report.stamp
	$$(call run,$(1)_$$*,env STAGE=$(1) MODE=$$(call report_mode,$$*) CORNER=$$(call report_corner,$$*) \
	  SDC=$(SDC_DIR)/$$(call report_mode,$$*).sdc openroad -no_init -exit flow/6_report.tcl,$$*)
endef
$(foreach stage,6_3_repair_scan_shift 6_4_global_route 6_final,$(eval $(call stage_reports,$(stage))))

stage_report_files = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/$(1)_$(mode)_$(corner).rpt))

# Detailed routing starts only from a global route without overflow whose
# setup slack at SS in every mode is within the margin below.
ROUTE_SETUP_MARGIN_PS ?= 20
route-gate: $(call stage_report_files,6_4_global_route)
	python3 scripts/route_gate.py --log $(BUILD)/6_4_global_route.log --margin $(ROUTE_SETUP_MARGIN_PS) \
	  --congestion $(BUILD)/6_4_congestion.rpt --congestion $(BUILD)/6_4_congestion_incremental.rpt \
	  $(filter %_ss.rpt,$^)

$(BUILD)/6_5_route.stamp: $(BUILD)/6_4_global_route.odb FORCE
	$(call stamp,$< flow/6_5_route.tcl $(OPENROAD_COMMON))

$(BUILD)/6_5_route.odb: $(BUILD)/6_5_route.stamp | route-gate
	$(call run,6_5_route,openroad -no_init -exit flow/6_5_route.tcl)

# RULE CHECK OF THE ROUTED DATABASE
# The router's own rule check (drt::check_drc) over the routed database,
# which the ECO's check is compared with. It takes up to 28 GB, so it runs
# only when the routed database or the check changes.
$(BUILD)/6_5_route_check.stamp: $(BUILD)/6_5_route.odb FORCE
	$(call stamp,$< flow/6_6_check.tcl flow/6_6_memory.tcl $(OPENROAD_COMMON))

$(BUILD)/6_5_route_check.rpt: $(BUILD)/6_5_route_check.stamp
	$(call run,6_5_route_check,env CHECK_STAGE=6_5_route CHECK_REPORT=$@ openroad -no_init -exit flow/6_6_check.tcl)

# ECO ON THE ROUTED DATABASE
# A clk_core tree that misses the insertion limit first has its late
# distant registers regrouped (flow/6_6_clock.tcl). Hold, then setup and
# electrical misses, are repaired on the extracted
# routed database in every mode, each corner in a session of its own. The
# router's incremental path then routes the changed nets against every wire
# that it keeps, and the stage fails on any marker of the router's rule
# check that the routed database did not have, except a one-net marker of
# a rule and layer that the routed database already holds
# (flow/eco_markers.tcl, tested by make eco-markers-test).
ECO_SCRIPTS := flow/6_6_eco.tcl flow/6_6_extract.tcl flow/6_6_check.tcl flow/6_6_memory.tcl \
  flow/6_6_clock.tcl flow/clock_leaves.tcl flow/6_6_repair.tcl flow/6_6_route.tcl flow/6_open.tcl \
  flow/eco_markers.tcl

eco-markers-test:
	tclsh tests/eco_markers_test.tcl

$(BUILD)/6_6_eco.stamp: $(BUILD)/6_5_route.odb $(BUILD)/6_5_route_check.rpt FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_SCRIPTS) $(OPENROAD_COMMON) $(SDC_FILES),MODES=$(MODES))

$(BUILD)/6_6_eco.odb: $(BUILD)/6_6_eco.stamp
	$(call run,6_6_eco,env MODES="$(MODES)" SDC_DIR=$(SDC_DIR) CHECK_BEFORE=$(BUILD)/6_5_route_check.rpt \
	  openroad -no_init -exit flow/6_6_eco.tcl,$(MODES))

# FINAL DATABASE AND HAND-OFF VIEWS
$(BUILD)/6_final.stamp: $(BUILD)/6_6_eco.odb FORCE
	$(call stamp,$< flow/6_7_final.tcl $(OPENROAD_COMMON))

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run,6_final,openroad -no_init -exit flow/6_7_final.tcl)

# The final stage writes both with its database. The recipe makes make look
# at their dates again, which it skips for a rule without one.
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -e $@

# The KLayout technology names the LEFs by absolute path, because the DEF
# reader looks for relative ones beside the DEF and drops the vias when it
# does not find them.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
ifneq ($(filter SLVT,$(VT_NAMES)),)
STREAM_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
STREAM_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
endif

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  lefs = ''.join('<lef-files>%s</lef-files>' % lef for lef in sys.argv[3:]); \
	  open(sys.argv[2], 'w').write(re.sub(r'<lef-files>.*?</lef-files>', lefs, text, count=1))" $< $@ $(STREAM_LEFS)

# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt scripts/gds_vias.py
	$(call run,6_final_gds,env GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=karaka_sinc \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,GDS)
	klayout -zz -rd gds=$@ -rd def_file=$(BUILD)/6_final.def -r scripts/gds_vias.py

repair-reports: $(call stage_report_files,6_3_repair_scan_shift)
layout-reports: $(call stage_report_files,6_final)

stitch: $(BUILD)/6_1_stitch.odb
cts: $(BUILD)/6_2_cts.odb
repair: $(BUILD)/6_3_repair_scan_shift.odb
global-route: $(BUILD)/6_4_global_route.odb
route: $(BUILD)/6_5_route.odb
eco: $(BUILD)/6_6_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
layout: gds layout-reports

# RELEASED LAYOUT
# Release 1.0 is rebuilt from a worktree of its own commit, with that commit's
# Makefile and thread count, into a folder of its own. Its final DEF, netlist
# and GDS must match the sums in eco/v1.0.sha256. The outer make's variables
# are kept out of the inner one.

$(V10_DIR)/src:
	@mkdir -p $(V10_DIR)
	git worktree prune
	git worktree add --detach $@ $(V10_COMMIT)

v1.0: | $(V10_DIR)/src
	test "$$(git -C $(V10_DIR)/src rev-parse HEAD)" = $(V10_COMMIT)
	$(V10_MAKE)
	python3 scripts/release_hash.py eco/v1.0.sha256 $(V10_FILES)

# Writes the sums once, from a build of the release commit.
v1.0-sums: | $(V10_DIR)/src
	$(V10_MAKE)
	python3 scripts/release_hash.py --write --commit $(V10_COMMIT) eco/v1.0.sha256 $(V10_FILES)

.PHONY: v1.0 v1.0-sums

# Release 1.1 is the switch ECO on release 1.0's final database, rebuilt from a
# worktree of its own commit, whose build reads release 1.0's folder above.
# Its final DEF, netlist and GDS must match the sums in eco/v1.1.sha256.
V11_COMMIT := b3fc5b2733cc85e45ec3dd77cdfc8a14ecbf5551
V11_DIR := build/v1.1
V11_BUILD := $(V11_DIR)/flow
V11_FILES := $(addprefix $(V11_BUILD)/8_final.,def v gds)
V11_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u THREADS -u GRADE -u VT_NAMES \
  $(MAKE) -C $(V11_DIR)/src eco-layout BUILD=../flow THREADS=10

$(V11_DIR)/src: | $(V10_DIR)/checked.stamp
	@mkdir -p $(V11_DIR)
	git worktree prune
	git worktree add --detach $@ $(V11_COMMIT)
	mkdir -p $@/build
	ln -sfn $(abspath $(V10_DIR)) $@/build/v1.0

v1.1: $(V10_DIR)/checked.stamp | $(V11_DIR)/src
	test "$$(git -C $(V11_DIR)/src rev-parse HEAD)" = $(V11_COMMIT)
	$(V11_MAKE)
	python3 scripts/release_hash.py eco/v1.1.sha256 $(V11_FILES)

.PHONY: v1.1

# Release 1.2 is the grade g133 at a3d62be. make v1.2 rebuilds it from a
# worktree of that commit into a folder of its own, at eight threads as run
# t20 did, and compares its final DEF, netlist and GDS with the sums that
# eco/v1.2.sha256 took from t20. v1.2-check compares a grade build made in
# a clean clone of a3d62be (build/g133) with the same sums.
V12_COMMIT := a3d62be53f85287fd54a179b3094fdc34bb49ce6
V12_DIR := build/v1.2
V12_FILES := $(addprefix $(V12_DIR)/flow/6_final.,def v gds)
V12_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR -u THREADS -u GRADE -u VT_NAMES \
  -u SIZE_SCAN_FLOPS -u ROOT_INVERTER $(MAKE) -C $(V12_DIR)/src GRADE=g133 gds BUILD=../flow THREADS=8

$(V12_DIR)/src:
	@mkdir -p $(V12_DIR)
	git worktree prune
	git worktree add --detach $@ $(V12_COMMIT)

v1.2: | $(V12_DIR)/src
	test "$$(git -C $(V12_DIR)/src rev-parse HEAD)" = $(V12_COMMIT)
	$(V12_MAKE)
	python3 scripts/release_hash.py eco/v1.2.sha256 $(V12_FILES)

v1.2-check:
	python3 scripts/release_hash.py eco/v1.2.sha256 $(addprefix build/g133/6_final.,def v gds)

.PHONY: v1.2 v1.2-check

# Release 1.5 is built from the tree, the block at eight threads and the
# grade at six, as runs t30 and t31 did. v1.5-check compares the final DEF,
# netlist and GDS of both builds with the sums taken from those runs.
# Release 1.4 was built the same way at 096d5bc, and v1.4-check holds a
# build of that commit to the sums of t27 and t28.
v1.5-check:
	python3 scripts/release_hash.py eco/v1.5.sha256 $(addprefix build/flow/6_final.,def v gds)
	python3 scripts/release_hash.py eco/v1.5_g133.sha256 $(addprefix build/g133/6_final.,def v gds)

v1.4-check:
	python3 scripts/release_hash.py eco/v1.4.sha256 $(addprefix build/flow/6_final.,def v gds)
	python3 scripts/release_hash.py eco/v1.4_g133.sha256 $(addprefix build/g133/6_final.,def v gds)

.PHONY: v1.5-check v1.4-check

# The grade's [frozen] start: release 1.1's die, rows, tracks, pins and SRAMs,
# written from make v1.1's final database and committed with its sum.
SLOT_DEF := floorplan/karaka_sinc_slot.def
slot-def: $(V11_BUILD)/8_final.odb
	env ODB=$< OUT=$(SLOT_DEF) openroad -no_init -exit scripts/slot_def.tcl
	sha256sum $(SLOT_DEF) > $(SLOT_DEF).sha256

slot-check: $(V11_BUILD)/8_final.odb
	sha256sum -c $(SLOT_DEF).sha256
	@mkdir -p build/checks
	env ODB=$< OUT=build/checks/karaka_sinc_slot.def openroad -no_init -exit scripts/slot_def.tcl
	cmp $(SLOT_DEF) build/checks/karaka_sinc_slot.def && echo "slot DEF matches release 1.1's final database"

.PHONY: slot-def slot-check

# HAND-OFF VIEWS
include flow/views.mk

# CLOCK SWITCH PROOF
include formal/proof.mk

# TESTBENCH RUNS
include tb/bench.mk

# RESET SYNCHRONIZER FANOUT
include scripts/reset_fanout/check.mk

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) eco-markers-test
	$(MAKE) reset-fanout-test
	$(MAKE) reset-fanout
	$(MAKE) proof-ci PROOF_JOBS=3
	signoff run signoff/karaka_sinc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8
	signoff run signoff/karaka_sinc_g133.toml --only lock,design,bench --out build/signoff/ci_g133_function -j 8
	$(MAKE) place
	$(MAKE) early
	$(MAKE) place-check
	$(MAKE) GRADE=g133 place early place-check

# The early run's best verdict is SIGNOFF PARTIAL, and it must print no FAIL.
CONFIG ?= signoff/$(LEVEL).toml
EARLY_OUT ?= build/signoff/ci_early_$(LEVEL)
early: $(BUILD)/5_place.odb
	@signoff run $(CONFIG) --early $< --out $(EARLY_OUT) -j $(THREADS) > $(BUILD)/early.log 2>&1; \
	  status=$$?; cat $(BUILD)/early.log; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/early.log | grep -q '^SIGNOFF PARTIAL ' && ! grep -qw FAIL $(BUILD)/early.log

# CHECKS AND PICTURE
CHECK_SETTINGS ?= flow/settings.tcl
place-check: $(BUILD)/5_place.odb
	env SETTINGS=$(CHECK_SETTINGS) ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

picture: $(BUILD)/5_place.png
picture-routed: $(BUILD)/$(FINAL)_routed.png

$(BUILD)/%_routed.png: $(BUILD)/%.gds flow/picture_routed.py
	env GDS=$< PICTURE=$@ klayout -zz -r flow/picture_routed.py > $(BUILD)/picture_routed.log 2>&1

.PHONY: picture-routed

$(BUILD)/5_place.png: $(BUILD)/5_place.odb flow/picture.tcl flow/picture.py
	env STAGE=5_place openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	env STAGE=5_place klayout -zz -r flow/picture.py >> $(BUILD)/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# MODEL AND CASES
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py --taps $(TAPS)

.PHONY: model-test cases

# OWN CHECKS
fourstate: $(BUILD)/1_synth.v
	@status=0; env $(CLOCK_SETTINGS) scripts/fourstate/run.sh || status=1; \
	  env $(CLOCK_SETTINGS) scripts/fourstate/run.sh $(BUILD)/1_synth.v || status=1; exit $$status

check-vt: $(BUILD)/5_place.odb
	env ODB=$< openroad -no_init -exit scripts/check_vt_share.tcl

CLOCK_ODB ?= $(BUILD)/6_2_cts.odb
check-clocks: $(CLOCK_ODB)
	@status=0; for mode in func_bi func_sb; do \
	  env MODE=$$mode ODB=$< SDC=$(SDC_DIR)/$$mode.sdc openroad -no_init -exit scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status

check-scan: $(BUILD)/6_1_stitch.odb
	env ODB=$< CHAINS=$(CHAINS) openroad -no_init -exit scripts/check_scan_chains.tcl

scan-sim: $(BUILD)/6_1_stitch.odb
	scripts/scan_shift_sim.sh $< $(CHAINS)

SHIFT_ODB ?= $(BUILD)/6_1_stitch.odb
check-shift: $(SHIFT_ODB)
	env ODB=$< CHAINS=$(CHAINS) SDC=$(SDC_DIR)/scan_shift.sdc openroad -no_init -exit scripts/check_shift_exceptions.tcl

# CLOCK SWITCH ON THE LAYOUT
SWITCH_ODB ?= $(BUILD)/$(FINAL).odb
switch-sim: $(SWITCH_ODB)
	@status=0; for corner in ss ff; do \
	  env BUILD_CHECKS=$(BUILD)/checks $(CLOCK_SETTINGS) scripts/switch_sim/run.sh $< $$corner || status=1; \
	done; exit $$status

.PHONY: fourstate check-vt check-clocks check-scan scan-sim check-shift switch-sim

# CONSTRAINTS AS READ
# Release 1.1's SDCs as the timer writes them, from its commit and from this
# tree, must be equal in every mode, and the grade's must hold its periods
# and bounds. Any database with the block's netlist serves.
SDC_ODB ?= $(V11_BUILD)/8_final.odb
sdc-as-read: $(SDC_ODB)
	@status=0; env BUILD_CHECKS=build/checks scripts/sdc_as_read.sh $< || status=1; \
	env BUILD_CHECKS=build/checks scripts/sdc_as_read.sh --grade $< || status=1; exit $$status

.PHONY: sdc-as-read

# DUTY DISTORTION BEFORE ROUTING
# The switch and tree may delay clk_core's falling edge by at most 15 ps
# against the rising one, by the edge trace at SS on the tree stage.
EDGE_ODB ?= $(BUILD)/6_2_cts.odb
MAX_DISTORTION_PS ?= 15
edge-trace: $(EDGE_ODB)
	@status=0; for mode in func_bi func_sb; do \
	  period=$$(env MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc ODB=$< THREADS=$(THREADS) openroad -no_init -exit scripts/edge_trace.tcl 2>&1 \
	    | sed -n 's/^edge_trace constraints .* period \([0-9.]*\) ps$$/\1/p'); \
	  test -n "$$period" || { echo "edge trace FAIL $$mode: no period"; status=1; continue; }; \
	  min=$$(python3 -c "print($$period / 2 - $(MAX_DISTORTION_PS))"); \
	  env MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc ODB=$< MIN_LOW_PS=$$min THREADS=$(THREADS) \
	    openroad -no_init -exit scripts/edge_trace.tcl > $(BUILD)/edge_trace_$$mode.log 2>&1 || status=1; \
	  grep -E '^(edge_trace mode|Error)' $(BUILD)/edge_trace_$$mode.log; \
	done; exit $$status

.PHONY: edge-trace

# SIGN-OFF
# Rebuilds the layout, runs the sign-off command and the project's own checks,
# and fails if any of them fails.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_ARGS ?=
signoff: layout $(CHAINS)
	@status=0; \
	signoff run $(CONFIG) -D flow=$(BUILD) -D final=$(FINAL) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) fourstate || status=1; \
	env $(CLOCK_SETTINGS) scripts/fourstate/run.sh $(BUILD)/$(FINAL).odb || status=1; \
	env ODB=$(BUILD)/$(FINAL).odb openroad -no_init -exit scripts/check_vt_share.tcl || status=1; \
	$(MAKE) check-clocks CLOCK_ODB=$(BUILD)/$(FINAL).odb || status=1; \
	env ODB=$(BUILD)/$(FINAL).odb CHAINS=$(CHAINS) openroad -no_init -exit scripts/check_scan_chains.tcl || status=1; \
	scripts/scan_shift_sim.sh $(BUILD)/$(FINAL).odb $(CHAINS) || status=1; \
	$(MAKE) check-shift SHIFT_ODB=$(BUILD)/$(FINAL).odb CHAINS=$(CHAINS) || status=1; \
	for mode in func_bi func_sb; do \
	  env MODE=$$mode ODB=$(BUILD)/$(FINAL).odb SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef SDC=$(SDC_DIR)/$$mode.sdc \
	    openroad -no_init -exit scripts/check_forwarded_clock.tcl || status=1; \
	done; \
	$(MAKE) switch-sim SWITCH_ODB=$(BUILD)/$(FINAL).odb || status=1; \
	$(if $(GRADE),$(MAKE) edge-trace || status=1;) \
	env SETTINGS=flow/settings.tcl ODB=$(BUILD)/$(FINAL).odb openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

.PHONY: signoff

# DIAGNOSIS
# The register comparison of the sign-off run on the final netlist with every
# chain taken out (signoff/pending, karaka_sinc:rtl), on a layout built before.
# The run prints its verdict.
RTL_LOOPED_OUT ?= build/signoff/rtl_looped_$(LEVEL)
rtl-looped:
	test -e $(BUILD)/$(FINAL).odb
	env ODB=$(BUILD)/$(FINAL).odb OUT=$(BUILD)/$(FINAL)_looped.odb openroad -no_init -exit scripts/loop_scan_inputs.tcl
	-signoff run $(CONFIG) --only rtl -D flow=$(BUILD) -D final=$(FINAL)_looped --out $(RTL_LOOPED_OUT) -j $(THREADS)

.PHONY: rtl-looped
