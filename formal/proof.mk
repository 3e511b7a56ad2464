# CLOCK SWITCH PROOF
# Every task of formal/switch.sby runs in a folder of its own, three at a
# time. sby exits nonzero when a task fails, stays undecided, times out or
# crashes, and so does the target.
PROOF_RTL ?= rtl
PROOF_BUILD ?= build/proof
PROOF_TIMEOUT ?= 7200
PROOF_TASKS := gates edges pulse hold select reach
proof_run = cd formal && env PROOF_RTL=$(abspath $(1)) PROOF_TIMEOUT=$(PROOF_TIMEOUT) $(3) TMPDIR=/tmp \
  sby -f -j 3 switch.sby --prefix $(abspath $(2)) $(PROOF_TASKS)

proof:
	@mkdir -p $(PROOF_BUILD)
	$(call proof_run,$(PROOF_RTL),$(PROOF_BUILD)/switch)

proof-ci:
	@mkdir -p $(PROOF_BUILD)
	$(call proof_run,$(PROOF_RTL),$(PROOF_BUILD)/ci,PROOF_CI=1)

# Release 1.1's switch and select register, on which the proof fails
V11_PROOF_RTL := $(PROOF_BUILD)/rtl_v1.1

$(V11_PROOF_RTL)/%.sv:
	@mkdir -p $(@D)
	git show b3fc5b2:rtl/$*.sv > $@

proof-v1.1: $(V11_PROOF_RTL)/sinc_clock_switch.sv $(V11_PROOF_RTL)/sinc_registers.sv
	$(call proof_run,$(V11_PROOF_RTL),$(PROOF_BUILD)/v1.1)

.PHONY: proof proof-ci proof-v1.1
