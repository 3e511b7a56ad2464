# TESTBENCH RUNS
# Verilator builds of the bench at TAPS = 10 and 6, each at both clock sets.
# TAPS comes from a copy of the top RTL file whose parameter default is set
# by sed, because sign-off forbids a parameter override in the bench.
# make bench-new runs the reset and output buffer tests, and make
# bench-released-taps6 runs the twelve runs of design.json at TAPS = 6.
BENCH_DIR ?= build/tb
BENCH_JOBS ?= 3
BENCH_TIMEOUT ?= 120
BENCH_TAPS ?= 10 6
BENCH_NEW := stopped_way_out status_after_pulse ras_reset_order core_reset_out_valid command_after_core_reset dropped_after_pulse ras_reset_taken
BENCH_RELEASED := $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Clock sets: the bench top with clk_bi's period
BENCH_CLOCKS := karaka_sinc_tb:0.833 karaka_sinc_g133_tb:0.750
BENCH_TOP_FILES_karaka_sinc_tb := tb/karaka_sinc_tb.sv
BENCH_TOP_FILES_karaka_sinc_g133_tb := tb/karaka_sinc_tb.sv tb/karaka_sinc_g133_tb.sv

# CELL AND MACRO MODELS
# The kit cells of the RTL take the four-state check's models. The kit's
# SRAM model ORs a write into the old word, so a copy writes the word as the
# macro does, and leaves out the specify block.
BENCH_MODELS := scripts/fourstate/cells.v $(BENCH_DIR)/fakeram_256x128.v

$(BENCH_DIR)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# RTL WITH ONE TAPS
$(BENCH_DIR)/taps%/karaka_sinc.sv: rtl/karaka_sinc.sv
	@mkdir -p $(@D)
	sed 's/^\( *parameter int TAPS = \)[0-9]*/\1$*/' $< > $@
	grep -q '^ *parameter int TAPS = $*$$' $@

# SIMULATORS
# Builds run one after another, each on BENCH_JOBS threads.
define bench_sim
$(BENCH_DIR)/taps$(1)/$(2)/sim: $(BENCH_DIR)/taps$(1)/karaka_sinc.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TOP_FILES_$(2))
	@mkdir -p $$(@D)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --top-module $(2) -Itb --Mdir $$(@D) -o sim \
	  $(patsubst rtl/karaka_sinc.sv,$(BENCH_DIR)/taps$(1)/karaka_sinc.sv,$(BENCH_RTL)) $(BENCH_MODELS) \
	  $(BENCH_TOP_FILES_$(2)) > $$(@D)/build.log 2>&1 || (tail -20 $$(@D)/build.log; exit 1)
endef

bench_sims = $(foreach clock,$(BENCH_CLOCKS),$(BENCH_DIR)/taps$(1)/$(word 1,$(subst :, ,$(clock)))/sim)
$(foreach taps,10 6,$(foreach clock,$(BENCH_CLOCKS),$(eval $(call bench_sim,$(taps),$(word 1,$(subst :, ,$(clock)))))))

bench-sims: $(foreach taps,$(BENCH_TAPS),$(call bench_sims,$(taps)))
bench-sims-taps6: $(call bench_sims,6)
.NOTPARALLEL: bench-sims bench-sims-taps6

# RUNS
# One line per run. A run passes as in sign-off: exit 0, its last line
# (Verilator's own report aside) is BENCH PASS, and no line says BENCH FAIL,
# %Error or a failed assertion. A time-out fails.
define bench_run
taps=$$1; top=$$2; period=$$3; test=$$4; \
log=$(BENCH_DIR)/taps$$taps/$$top/$$test.log; \
start=$$(date +%s.%N); \
timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/taps$$taps/$$top/sim +test=$$test +period_ns=$$period +verilator+quiet > $$log 2>&1; \
code=$$?; \
seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
last=$$(grep -v "^- " $$log | tail -1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed" $$log; then \
  verdict=PASS; else verdict=FAIL; fi; \
printf "%s %-24s TAPS=%-2s %-19s %s %5.1f s  %s\n" $$verdict $$test $$taps $$top $$period $$seconds $$log
endef

# $(1) names the tests, $(2) the clock sets and $(3) the results file
define bench_runs
@mkdir -p $(BENCH_DIR)
@for taps in $(BENCH_TAPS); do \
  for clock in $(2); do \
    for test in $(1); do echo "$$taps $${clock%%:*} $${clock##*:} $$test"; done; \
  done; \
done | xargs -P $(BENCH_JOBS) -L 1 sh -c '$(bench_run)' run | tee $(3)
@echo "$$(grep -c '^PASS' $(3)) of $$(wc -l < $(3)) runs passed ($(3))"
@! grep -q '^FAIL' $(3) && [ -s $(3) ]
endef

bench-new: bench-sims
	$(call bench_runs,$(BENCH_NEW),$(BENCH_CLOCKS),$(BENCH_DIR)/new.txt)

bench-released-taps6: BENCH_TAPS = 6
bench-released-taps6: bench-sims-taps6
	$(call bench_runs,$(BENCH_RELEASED),$(BENCH_CLOCKS),$(BENCH_DIR)/released_taps6.txt)

.PHONY: bench-sims bench-sims-taps6 bench-new bench-released-taps6
