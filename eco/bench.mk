# Bench, coverage and mutants of the ECO
#
# Each runs on the patched copies in build/eco/src. eco-certain-frozen
# builds the patched bench with the frozen RTL instead, and passes only when
# the certain run fails there on exactly the draws that the frozen encoding
# lets through.

ECO_SIGNOFF_OUT := $(BASE_BUILD)/signoff

.PHONY: function-aqm_decision_eco function-lombok_aqm_eco
function-aqm_decision_eco function-lombok_aqm_eco: function-%_eco: eco-source
	signoff run -j $(SIGNOFF_JOBS) signoff/$*_eco.toml --only lock,design,bench \
	  --out $(ECO_SIGNOFF_OUT)/$*_eco.function

.PHONY: coverage-lombok_aqm_eco mutants-lombok_aqm_eco
coverage-lombok_aqm_eco mutants-lombok_aqm_eco: %-lombok_aqm_eco: eco-source
	signoff run -j $(if $(filter mutants,$*),$(MUTANTS_JOBS),$(SIGNOFF_JOBS)) signoff/lombok_aqm_eco.toml --only $* \
	  --out $(ECO_SIGNOFF_OUT)/lombok_aqm_eco.$*

ECO_CERTAIN_FROZEN = $(PYTHON) eco/certain_frozen.py --simulator '$(CHECK_SIMULATOR)'

.PHONY: eco-certain-frozen eco-certain-frozen-bad
eco-certain-frozen: eco-source
	$(ECO_CERTAIN_FROZEN) --work $(BASE_BUILD)/eco/certain_frozen

# Show that the check fails where the run passes, on the patched RTL
eco-certain-frozen-bad: eco-source
	$(ECO_CERTAIN_FROZEN) --work $(BASE_BUILD)/eco/certain_frozen_bad --rtl designs/lombok_aqm_eco.json \
	  > $(BASE_BUILD)/eco/certain_frozen_bad.log; test $$? -eq 1
	grep -q 'FAIL the run did not fail: BENCH PASS' $(BASE_BUILD)/eco/certain_frozen_bad.log
	@echo "eco-certain-frozen-bad: the check fails on the patched RTL, where the certain run passes, as it should"

ECO_CI_CHECKS += function-aqm_decision_eco function-lombok_aqm_eco mutants-lombok_aqm_eco coverage-lombok_aqm_eco
ECO_CI_CHECKS += eco-certain-frozen eco-certain-frozen-bad
