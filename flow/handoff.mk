# Hand-off views of the routed top

HANDOFF = $(BASE_BUILD)/handoff/$(REVISION)
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(BUILD)/lombok_aqm/views/lombok_aqm.lef $(addprefix $(HANDOFF_MODELS)/lombok_aqm,_slow.lib _fast.lib) \
  $(addprefix $(BUILD)/lombok_aqm/views/lombok_aqm,.v .spef)

HANDOFF_MODELS = $(BUILD)/lombok_aqm/views

# Merged GDS, abstract, timing models at SS and FF, netlist and parasitics
# of the final database, each mode's constraints with its port budgets
# resolved on that database, the pin table and a digest of every file.
# A new collection starts from an empty folder, so nothing stale is kept.
.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(TOP_LAYOUT_GDS) $(BUILD)/lombok_aqm/final.def $(BUILD)/lombok_aqm/views/done \
  $(HANDOFF_MODELS)/done \
  flow/handoff.mk flow/write_mode_sdc.tcl scripts/pin_table.py scripts/def_pins.py $(addprefix constraints/lombok_aqm.,$(addsuffix .sdc,$(HANDOFF_MODES)))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_LAYOUT_GDS) $(HANDOFF)/lombok_aqm.gds
	cp $(HANDOFF_VIEWS) $(HANDOFF)/
	$(foreach mode,$(HANDOFF_MODES),$(call pnr_flow,lombok_aqm,run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(mode) MODE_SDC=$(CURDIR)/constraints/lombok_aqm.$(mode).sdc \
	  SDC_OUT=$(CURDIR)/$(HANDOFF)/lombok_aqm.$(mode).sdc) &&) true
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/lombok_aqm/final.def --out $(HANDOFF)/lombok_aqm.pins.csv
	cd $(HANDOFF) && sha256sum lombok_aqm* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@echo "handoff: $(REVISION) revision in $(HANDOFF)" && cat $(HANDOFF)/SHA256SUMS

# Check the views against the database that sign-off read: the digests of
# the GDS and DEF it recorded, its own netlist, the DEF's pins, and each
# port arc of the timing models against the routed design's timing at SS
# and FF. The open timer times the design, not the router that wrote and
# raised the models, so that the comparison shares none of their code. The
# arcs are compared at the point where the models were raised and at a
# second one with twice the slews and load, so that a table moved there
# alone, or a wrong slope, shows.
HANDOFF_SIGNOFF ?= $(call signoff_run,lombok_aqm)
HANDOFF_CONFIG ?= signoff/$(notdir $(HANDOFF_SIGNOFF)).toml
HANDOFF_CHECK_WORK = $(CHECKS_DIR)/handoff
HANDOFF_SECOND_POINT = 80,80,10
HANDOFF_TIMER ?= sta -no_splash -threads $(CHECK_THREADS) -exit {script}
CHECK_HANDOFF = $(PYTHON) scripts/check_handoff.py --config $(HANDOFF_CONFIG) \
  --build-root $(BASE_BUILD) --timer '$(HANDOFF_TIMER)' $(MODEL_POINT) --point $(HANDOFF_SECOND_POINT) \
  --tolerance $(MODEL_RAISE_THRESHOLD)

.PHONY: check-handoff check-handoff-bad
check-handoff: $(HANDOFF)/SHA256SUMS
	$(CHECK_HANDOFF) --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	  --model-sdc $(HANDOFF_MODELS)/views.sdc --work $(HANDOFF_CHECK_WORK)/$(REVISION)

# Show that the check fails on views with one pin moved, one arc changed,
# another arc steepened above the first point's slew, which only the
# second point sees, and one byte of the GDS changed, and on a build whose
# routed DEF has one component moved, at SS only
HANDOFF_BAD = $(HANDOFF_CHECK_WORK)/bad
check-handoff-bad: $(HANDOFF)/SHA256SUMS
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views $(HANDOFF_BAD)/build
	cp $(HANDOFF)/* $(HANDOFF_BAD)/views/
	$(PYTHON) scripts/handoff_bad_views.py --views $(HANDOFF_BAD)/views \
	  --build-root $(BASE_BUILD) --def $(patsubst $(BASE_BUILD)/%,%,$(BUILD)/lombok_aqm/final.def) --bad-build $(HANDOFF_BAD)/build
	$(subst --build-root $(BASE_BUILD),--build-root $(HANDOFF_BAD)/build,$(CHECK_HANDOFF)) \
	  --handoff $(HANDOFF_BAD)/views --signoff $(HANDOFF_SIGNOFF) --corners SS \
	  --model-sdc $(HANDOFF_MODELS)/views.sdc --work $(HANDOFF_BAD)/work > $(HANDOFF_BAD)/check.log; test $$? -eq 1
	grep -q 'FAIL merged GDS' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL DEF in the build' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL the DEF kept by the sign-off run differs' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL abstract pin apb_psel has' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL arc SS setup clk -> req0_valid rise max' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL arc SS at 80 ps, 80 ps and 10 fF setup clk -> req1_valid rise max' $(HANDOFF_BAD)/check.log
	! grep -q 'FAIL arc SS setup clk -> req1_valid rise max' $(HANDOFF_BAD)/check.log
	@echo "check-handoff-bad: the check fails on the moved pin, the changed arc, the arc steepened beyond the first point (at the second point alone), the changed GDS and the moved component as it should"

# Show that the model arc raise moves the arcs that are more optimistic
# than the measures, and only those, by the right amount, that with a
# second timer's measures it moves only what both find optimistic, by the
# smaller difference, and that it fails on measures that end early, on a
# measured arc that the model lacks and on a line it can't read in either
# file
MODEL_ARCS_BAD = $(BUILD)/checks/model_arcs
RAISE_MODEL_ARCS = $(PYTHON) scripts/raise_model_arcs.py --model tests/cases/model_arcs.lib --clock-slew 40 \
  --data-slew 40 --load 5 --threshold 2
.PHONY: check-model-arcs-bad
check-model-arcs-bad:
	rm -rf $(MODEL_ARCS_BAD) && mkdir -p $(MODEL_ARCS_BAD)
	$(RAISE_MODEL_ARCS) --arcs tests/cases/model_arcs.arcs --out $(MODEL_ARCS_BAD)/raised.lib > $(MODEL_ARCS_BAD)/raised.log
	grep -q '2 of 5 measured arcs moved' $(MODEL_ARCS_BAD)/raised.log
	grep -q '"-34.00,-32.00,-30.00",' $(MODEL_ARCS_BAD)/raised.lib
	grep -q '"137.00,147.00,157.00",' $(MODEL_ARCS_BAD)/raised.lib
	grep -q '"-42,-40,-38",' $(MODEL_ARCS_BAD)/raised.lib
	grep -q '"20,21,22",' $(MODEL_ARCS_BAD)/raised.lib
	grep -q '"145,155,165",' $(MODEL_ARCS_BAD)/raised.lib
	grep -v '^# end' tests/cases/model_arcs.arcs > $(MODEL_ARCS_BAD)/early.arcs
	sed 's/^ARC hold d_in/ARC hold d_other/' tests/cases/model_arcs.arcs > $(MODEL_ARCS_BAD)/unknown.arcs
	sed 's/^ARC hold d_in clk rise min 21.000/ARC hold d_in clk rise min 2l.000/' tests/cases/model_arcs.arcs > $(MODEL_ARCS_BAD)/unread.arcs
	$(RAISE_MODEL_ARCS) --arcs tests/cases/model_arcs.arcs --second-arcs tests/cases/model_arcs_second.arcs \
	  --out $(MODEL_ARCS_BAD)/both.lib > $(MODEL_ARCS_BAD)/both.log
	grep -q '1 of 5 measured arcs moved, 1 left as written' $(MODEL_ARCS_BAD)/both.log
	grep -q '"-37.00,-35.00,-33.00",' $(MODEL_ARCS_BAD)/both.lib
	grep -q '"140,150,160",' $(MODEL_ARCS_BAD)/both.lib
	sed 's/^MEASURE hold d_in clk rise min 21.000/MEASURE hold d_in clk rise min 2l.000/' tests/cases/model_arcs_second.arcs \
	  > $(MODEL_ARCS_BAD)/second_unread.arcs
	$(RAISE_MODEL_ARCS) --arcs tests/cases/model_arcs.arcs --second-arcs $(MODEL_ARCS_BAD)/second_unread.arcs \
	  --out $(MODEL_ARCS_BAD)/second_unread.lib > $(MODEL_ARCS_BAD)/second_unread.log; test $$? -eq 1
	grep -q 'raise-model-arcs: FAIL' $(MODEL_ARCS_BAD)/second_unread.log && test ! -e $(MODEL_ARCS_BAD)/second_unread.lib
	$(foreach case,early unknown unread,$(RAISE_MODEL_ARCS) --arcs $(MODEL_ARCS_BAD)/$(case).arcs \
	  --out $(MODEL_ARCS_BAD)/$(case).lib > $(MODEL_ARCS_BAD)/$(case).log; test $$? -eq 1 && \
	  grep -q 'raise-model-arcs: FAIL' $(MODEL_ARCS_BAD)/$(case).log && test ! -e $(MODEL_ARCS_BAD)/$(case).lib &&) true
	@echo "check-model-arcs-bad: the raise moves the two optimistic arcs alone, with a second timer only the one both find optimistic by the smaller difference, and fails on the early end, the unknown arc and the unreadable line in either file as it should"

check-cases: check-model-arcs-bad
