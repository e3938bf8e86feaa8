# Bench runs against earlier RTL

# The certain run must fail on release 1.2's probability stage, on exactly
# the draws of 1023 that a base of 1023 no longer lets through.
CERTAIN_RELEASE12 = $(PYTHON) scripts/certain_release12.py --simulator '$(CHECK_SIMULATOR)'

.PHONY: bench-certain-release12 bench-certain-release12-bad
bench-certain-release12:
	$(CERTAIN_RELEASE12) --work $(CHECKS_DIR)/certain_release12/run

# Show that the check fails on the current stage, where the run passes
bench-certain-release12-bad:
	@mkdir -p $(CHECKS_DIR)
	$(CERTAIN_RELEASE12) --work $(CHECKS_DIR)/certain_release12/bad --probability rtl/aqm_decision_probability.sv \
	  > $(CHECKS_DIR)/certain_release12_bad.log; test $$? -eq 1
	grep -q 'FAIL the run did not fail: BENCH PASS' $(CHECKS_DIR)/certain_release12_bad.log
	@echo "bench-certain-release12-bad: the check fails on the current probability stage, where the run passes, as it should"
