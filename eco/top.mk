# ECO top level

# The top keeps its released placement and routing. Its merged GDS takes
# the decision unit's ECO layout in place of the released one, and its
# timing models are made again, in the same three steps, with the
# decision unit's ECO views.
ECO_TOP_GDS_INPUTS = $(BUILD)/lombok_aqm/final.gds $(ECO_DECISION)/final.gds scripts/replace_cell_gds.py eco/top.mk
ECO_TOP_MODEL_INPUTS = $(BUILD)/lombok_aqm/pnr/final.done $(RESULTS_lombok_aqm)/6_final.spef \
  $(RESULTS_lombok_aqm)/6_final.sdc $(TOP_BANK_VIEWS)/aqm_bank_slow.lib $(TOP_BANK_VIEWS)/aqm_bank_fast.lib \
  $(ECO_DECISION)/views/aqm_decision_slow.lib $(ECO_DECISION)/views/aqm_decision_fast.lib \
  flow/lombok_aqm/views.tcl flow/lombok_aqm/model_arcs.tcl scripts/raise_model_arcs.py \
  flow/lombok_aqm/config.mk flow/lombok_aqm/flow.mk eco/top.mk tools/pnr.mk
ECO_TOP_FLOW_ARGS = DECISION_VIEWS=$(abspath $(ECO_DECISION)/views)

.PHONY: eco-top eco-top-gds eco-top-views
eco-top: eco-top-gds eco-top-views
eco-top-gds: $(ECO_TOP)/final.gds
eco-top-views: $(ECO_TOP)/views/done

# Keep digests of the inputs, so that a step reruns on a change of content
$(ECO_TOP)/gds.inputs: $(BUILD)/lombok_aqm/final.gds $(ECO_DECISION)/eco.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TOP_GDS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-top-gds: inputs changed"; fi

$(ECO_TOP)/views/inputs.sha256: $(BUILD)/lombok_aqm/pnr/final.done $(ECO_DECISION)/eco.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TOP_MODEL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-top-views: inputs changed"; fi

# Replace the decision unit's cell in the released top's GDS
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(KLAYOUT_PYTHON) scripts/replace_cell_gds.py --top $(BUILD)/lombok_aqm/final.gds --cell aqm_decision \
	  --cell-gds $(ECO_DECISION)/final.gds --out $@ | tee $(ECO_TOP)/replace.log

# Write, time and raise the models on the released routed top. The
# sessions write their abstract apart from the models, because the
# hand-off takes the released one.
$(ECO_TOP)/views/done: $(ECO_TOP)/views/inputs.sha256
	$(top_model_constraints)
	$(foreach corner,slow fast,$(call top_model,$(corner),$(@D),eco_,VIEW_DIR=$(CURDIR)/$(@D)/written \
	  $(ECO_TOP_FLOW_ARGS)) &&) true
	sha256sum $(@D)/lombok_aqm_slow.lib $(@D)/lombok_aqm_fast.lib $(@D)/views.sdc $< > $@

# The checks read the ECO's layouts, views and patched sources
ifneq ($(ECO),)
CHECK_ECO_FILES = $(patsubst b/%,%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(ECO_PATCH)))
CHECK_ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter rtl/%,$(CHECK_ECO_FILES)))
check-four-state check-four-state-bad check-claims check-claims-bad: $(ECO_SRC)/applied.sha256
endif

# Show that the replacement fails on a layout without the cell, on one
# whose standard cell would change the bank's, and on a changed outline,
# and that it copies a good layout in
REPLACE_CELL_BAD = $(BASE_BUILD)/checks/replace_cell_bad
REPLACE_CELL = $(KLAYOUT_PYTHON) scripts/replace_cell_gds.py --top $(REPLACE_CELL_BAD)/top.gds --cell aqm_decision

.PHONY: check-replace-cell-bad
check-replace-cell-bad:
	rm -rf $(REPLACE_CELL_BAD) && mkdir -p $(REPLACE_CELL_BAD)
	$(KLAYOUT_PYTHON) tests/cases/replace_cell_bad.py --out $(REPLACE_CELL_BAD)
	$(REPLACE_CELL) --cell-gds $(REPLACE_CELL_BAD)/good.gds --out $(REPLACE_CELL_BAD)/good_top.gds \
	  > $(REPLACE_CELL_BAD)/good.log
	grep -q '2 shared with the rest of the top and equal, 1 of its own equal, 0 replaced, 1 added, 0 removed' \
	  $(REPLACE_CELL_BAD)/good.log
	$(REPLACE_CELL) --cell-gds $(REPLACE_CELL_BAD)/missing.gds --out $(REPLACE_CELL_BAD)/missing_top.gds \
	  > $(REPLACE_CELL_BAD)/missing.log; test $$? -eq 1
	grep -q 'FAIL .* has the top cells \[.decision_unit.\], not aqm_decision alone' $(REPLACE_CELL_BAD)/missing.log
	$(REPLACE_CELL) --cell-gds $(REPLACE_CELL_BAD)/clash.gds --out $(REPLACE_CELL_BAD)/clash_top.gds \
	  > $(REPLACE_CELL_BAD)/clash.log; test $$? -eq 1
	grep -q 'FAIL cell INV (used by the rest of the top) differs' $(REPLACE_CELL_BAD)/clash.log
	$(REPLACE_CELL) --cell-gds $(REPLACE_CELL_BAD)/outline.gds --out $(REPLACE_CELL_BAD)/outline_top.gds \
	  > $(REPLACE_CELL_BAD)/outline.log; test $$? -eq 1
	grep -q 'FAIL bounding box of aqm_decision is' $(REPLACE_CELL_BAD)/outline.log
	test ! -e $(REPLACE_CELL_BAD)/missing_top.gds -a ! -e $(REPLACE_CELL_BAD)/clash_top.gds \
	  -a ! -e $(REPLACE_CELL_BAD)/outline_top.gds
	@echo "check-replace-cell-bad: the replacement fails on the missing cell, the clash and the changed outline, and copies the good layout in, as it should"

ECO_CI_CHECKS += check-replace-cell-bad
