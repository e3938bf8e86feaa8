# Equivalence with eqcheck
#
# make equivalence-LEVEL proves the netlist of the flow's global placement, scan
# included, equal to the RTL, with scan_en held at 0 and the synthesis stages
# as hints. Only a proof passes; no answer within EQCHECK_WALL seconds fails.

EQCHECK_WALL ?= 900
EQCHECK_THREADS ?= 4

define eqcheck_rules
.PHONY: equivalence-$(1)
equivalence-$(1): $(BUILD)/$(1)/eqcheck/done

$(BUILD)/$(1)/eqcheck/done: $(BUILD)/$(1)/pnr/global_place.done tools/eqcheck.py tools/eqcheck.mk
	$(PYTHON) tools/eqcheck.py --level $(1) --netlist $(BUILD)/$(1)/global_place.v \
	  --stages $(BUILD)/$(1)/synth/stages --out $(BUILD)/$(1)/eqcheck \
	  --wall $(EQCHECK_WALL) --threads $(EQCHECK_THREADS)
	touch $$@
endef
$(foreach level,aqm_bank aqm_decision,$(eval $(call eqcheck_rules,$(level))))
