# RESET FANOUT
RESET_FANOUT_BUILD ?= build/rdc
RESET_FANOUT_CASES := tests/cases/reset_fanout
RESET_FANOUT := python3 scripts/reset_fanout/check.py

.PHONY: reset-fanout reset-fanout-test

reset-fanout:
	$(RESET_FANOUT) --design design.json --build $(RESET_FANOUT_BUILD)/design

# The bad case must fail with exactly the expected lines, and the good case must pass.
reset-fanout-test:
	@mkdir -p $(RESET_FANOUT_BUILD)
	@if $(RESET_FANOUT) --top reset_fanout_bad --build $(RESET_FANOUT_BUILD)/bad \
	    rtl/sinc_reset_sync.sv $(RESET_FANOUT_CASES)/bad.sv > $(RESET_FANOUT_BUILD)/bad.out; then \
	  echo "RESET FANOUT TEST FAIL: the bad case passed"; exit 1; fi
	@diff $(RESET_FANOUT_CASES)/bad.expect $(RESET_FANOUT_BUILD)/bad.out \
	  || { echo "RESET FANOUT TEST FAIL: the bad case gave other lines"; exit 1; }
	@$(RESET_FANOUT) --top reset_fanout_good --build $(RESET_FANOUT_BUILD)/good \
	    rtl/sinc_reset_sync.sv $(RESET_FANOUT_CASES)/good.sv \
	  || { echo "RESET FANOUT TEST FAIL: the good case failed"; exit 1; }
	@echo "RESET FANOUT TEST PASS"
