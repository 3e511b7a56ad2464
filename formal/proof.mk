# CLOCK SWITCH PROOF
# Every task of formal/switch.sby runs in a folder of its own, PROOF_JOBS
# at a time. sby exits nonzero when a task fails, stays undecided, times
# out or crashes, and so does the target.
PROOF_RTL ?= rtl
PROOF_BUILD ?= build/proof
PROOF_TIMEOUT ?= 3600
PROOF_JOBS ?= 3
PROOF_COVERS := cover_hold cover_restart cover_switch cover_reset cover_select cover_test
PROOF_TASKS := gates edges pulse hold silent select watch reach $(PROOF_COVERS) cover_calm cover_late

# The P5 covers run to 200 steps and more, so proof-ci leaves them out
PROOF_CI_TASKS := gates edges pulse hold silent select watch reach $(PROOF_COVERS)

proof_run = cd formal && env PROOF_RTL=$(abspath $(1)) PROOF_TIMEOUT=$(PROOF_TIMEOUT) $(3) TMPDIR=/tmp \
  sby -f -j $(PROOF_JOBS) switch.sby --prefix $(abspath $(2)) $(4)

proof:
	@mkdir -p $(PROOF_BUILD)
	$(call proof_run,$(PROOF_RTL),$(PROOF_BUILD)/switch,,$(PROOF_TASKS))

proof-ci:
	@mkdir -p $(PROOF_BUILD)
	$(call proof_run,$(PROOF_RTL),$(PROOF_BUILD)/ci,PROOF_CI=1,$(PROOF_CI_TASKS))

# Release 1.1's switch and select register, on which the proof fails
V11_PROOF_RTL := $(PROOF_BUILD)/rtl_v1.1

V11_PROOF_FILES := sinc_clock_switch.sv sinc_registers.sv
V11_PROOF_NEW := sinc_edge_watch.sv sinc_sync_set.sv

$(addprefix $(V11_PROOF_RTL)/,$(V11_PROOF_FILES)):
	@mkdir -p $(@D)
	git show b3fc5b2:rtl/$(@F) > $@

# Release 1.1 instantiates neither, but the proof script reads them
$(addprefix $(V11_PROOF_RTL)/,$(V11_PROOF_NEW)): $(V11_PROOF_RTL)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@

proof-v1.1: $(addprefix $(V11_PROOF_RTL)/,$(V11_PROOF_FILES) $(V11_PROOF_NEW))
	$(call proof_run,$(V11_PROOF_RTL),$(PROOF_BUILD)/v1.1,,$(PROOF_TASKS))

.PHONY: proof proof-ci proof-v1.1
