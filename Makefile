# The RTL's default, so that the netlist matches what sign-off simulates
TAPS ?= $(shell sed -n 's/^ *parameter int TAPS = \([0-9]*\).*/\1/p' rtl/karaka_sinc.sv)
SYNTH_PERIOD_PS ?= 833
PLACE_MODE ?= func_bi
MODES := func_bi func_sb scan_shift
SDC_DIR ?= constraints
BUILD ?= build/flow
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
COMMON := flow/settings.tcl
OPENROAD_COMMON := $(COMMON) flow/open.tcl
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)

export BUILD_DIR := $(BUILD)
export THREADS
export TMPDIR := /tmp

.PHONY: ci synth floorplan pdn scan place place-check early picture clean-flow FORCE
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
define stamp
	@mkdir -p $(BUILD)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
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
	$(call stamp,$< flow/report_place.tcl $(OPENROAD_COMMON) $(SDC_FILES),MODE=$*)

$(BUILD)/5_place_%.rpt: $(BUILD)/5_place_%.stamp
	$(call run,5_place_$*,env MODE=$* SDC=$(SDC_DIR)/$*.sdc openroad -no_init -exit flow/report_place.tcl,$*)

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/karaka_sinc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8
	$(MAKE) place
	$(MAKE) early
	$(MAKE) place-check

# The early run's best verdict is SIGNOFF PARTIAL, and it must print no FAIL.
EARLY_OUT ?= build/signoff/ci_early
early: $(BUILD)/5_place.odb
	@signoff run signoff/karaka_sinc.toml --early $< --out $(EARLY_OUT) -j $(THREADS) > $(BUILD)/early.log 2>&1; \
	  status=$$?; cat $(BUILD)/early.log; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/early.log | grep -q '^SIGNOFF PARTIAL ' && ! grep -qw FAIL $(BUILD)/early.log

# CHECKS AND PICTURE
CHECK_SETTINGS ?= flow/settings.tcl
place-check: $(BUILD)/5_place.odb
	env SETTINGS=$(CHECK_SETTINGS) ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

picture: $(BUILD)/5_place.png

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
