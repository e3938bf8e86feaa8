# Lombok-AQM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3

# Outline revision. The narrower one rebuilds the decision unit and the top
# under build/narrow in 88% of the base width. It takes the base's
# netlists, since the RTL is frozen, and the signed-off bank's views and
# GDS unchanged, so that both revisions hold the same bank layout.
REVISION ?= base
BASE_BUILD := build
ifeq ($(REVISION),base)
BUILD := $(BASE_BUILD)
REVISION_SUFFIX :=
SHARED_LEVELS :=
else ifeq ($(REVISION),narrow)
BUILD := $(BASE_BUILD)/narrow
REVISION_SUFFIX := _narrow
SHARED_LEVELS := aqm_bank
NETLIST_aqm_bank := $(BASE_BUILD)/aqm_bank/synth/aqm_bank.v
NETLIST_aqm_decision := $(BASE_BUILD)/aqm_decision/synth/aqm_decision.v
NETLIST_lombok_aqm := $(BASE_BUILD)/lombok_aqm/synth/lombok_aqm.v
TOP_BANK_VIEWS := $(BASE_BUILD)/aqm_bank/views
TOP_BANK_GDS := $(BASE_BUILD)/aqm_bank/final.gds
else
$(error REVISION is base or narrow, not $(REVISION))
endif
SIGNOFF_OUT := $(BASE_BUILD)/signoff
LEVELS := aqm_bank aqm_decision lombok_aqm

# Build folder and sign-off run of a level in this revision, and the
# folder and record of the final layout that the checks read
level_build = $(if $(filter $(1),$(SHARED_LEVELS)),$(BASE_BUILD),$(BUILD))
signoff_run = $(SIGNOFF_OUT)/$(1)$(if $(filter $(1),$(SHARED_LEVELS)),,$(REVISION_SUFFIX))
layout_dir = $(call level_build,$(1))/$(1)
layout_done = $(call level_build,$(1))/$(1)/pnr/finish.done
TOP_LAYOUT_GDS = $(BUILD)/lombok_aqm/final.gds
SIGNOFF_JOBS ?= 4
CI_PARALLEL ?= 1

# Tool steps first, then the layout flow that calls them, partitions before the top
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard flow/*.mk))
include $(sort $(wildcard flow/*/flow.mk))
include scripts/checks.mk
include $(sort $(wildcard tests/*.mk))

# Floorplan from the current netlist
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/pnr/floorplan.inputs: $(NETLIST_$(level))))

.PHONY: help
help:
	@echo "make ci          checks of every landing: bench, synthesis, bank placement, equivalence, constraints"
	@echo "make signoff     rebuild both revisions to GDS, sign off the five runs and run the project's checks"
	@echo "make signoff-revision  the runs and checks for one REVISION, partitions first"
	@echo "make synth       synthesize every level (synth-LEVEL for one)"
	@echo "make place-LEVEL floorplan and place a partition"
	@echo "make handoff     collect the routed top's hand-off views in build/handoff/REVISION"
	@echo "REVISION=narrow  the same targets for the narrower outline, in build/narrow"

# Sign-off checks on the sources alone. Coverage and mutants run at the top,
# whose bench and draw cover the RTL of every level.
FUNCTION_CHECKS_aqm_bank = lock,design,bench
FUNCTION_CHECKS_aqm_decision = lock,design,bench
FUNCTION_CHECKS_lombok_aqm = lock,design,bench

define function_rules
.PHONY: function-$(1)
function-$(1):
	signoff run -j $$(or $$(FUNCTION_JOBS_$(1)),$(SIGNOFF_JOBS)) signoff/$(1).toml --only $$(FUNCTION_CHECKS_$(1)) \
	  --out $(BUILD)/signoff/$(1).function
endef
$(foreach level,$(LEVELS),$(eval $(call function_rules,$(level))))

# Run the top's coverage and mutants apart from its bench, each in a run of
# its own. One run builds its benches one after another on its own cores,
# so the mutated bench was built last and ended CI long after the rest.
MUTANTS_JOBS ?= $(SIGNOFF_JOBS)

.PHONY: coverage-lombok_aqm mutants-lombok_aqm
coverage-lombok_aqm mutants-lombok_aqm: %-lombok_aqm:
	signoff run -j $(if $(filter mutants,$*),$(MUTANTS_JOBS),$(SIGNOFF_JOBS)) signoff/lombok_aqm.toml --only $* \
	  --out $(BUILD)/signoff/lombok_aqm.$*

# Constraints and taps before routing, on the placed DEF where CI places the
# level, else on its synthesized netlist
EARLY_aqm_bank = $(BUILD)/aqm_bank/global_place.def
EARLY_aqm_decision = $(BUILD)/aqm_decision/synth/aqm_decision.v
EARLY_lombok_aqm = $(BUILD)/lombok_aqm/synth/lombok_aqm.v

$(BUILD)/aqm_bank/global_place.def: $(BUILD)/aqm_bank/pnr/global_place.done

# The narrower revision is checked on its own placed DEFs
ifeq ($(REVISION),narrow)
EARLY_aqm_decision = $(BUILD)/aqm_decision/global_place.def
EARLY_lombok_aqm = $(BUILD)/lombok_aqm/global_place.def
$(BUILD)/aqm_decision/global_place.def: $(BUILD)/aqm_decision/pnr/global_place.done
$(BUILD)/lombok_aqm/global_place.def: $(BUILD)/lombok_aqm/pnr/global_place.done
endif

define early_rules
.PHONY: early-$(1)
early-$(1): $$(EARLY_$(1))
	signoff run -j $(SIGNOFF_JOBS) signoff/$(1)$(REVISION_SUFFIX).toml --early $$(EARLY_$(1)) \
	  --out $(SIGNOFF_OUT)/$(1)$(REVISION_SUFFIX).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# Every landing: the bench, coverage and mutants on the RTL, synthesis, the
# bank through global placement with its equivalence proof and spares, each level's
# constraints, the floorplan and scan targets, the bench with its claim
# checkers, and the project's own checks on their bad inputs. CI_PARALLEL
# runs that many of them at once, longest first, and each reports when it
# ends.
CI_CHECKS = mutants-lombok_aqm coverage-lombok_aqm function-lombok_aqm function-aqm_bank function-aqm_decision \
  early-aqm_bank equivalence-aqm_bank check-floorplan-aqm_bank check-spares-placed-aqm_bank early-aqm_decision \
  early-lombok_aqm check-claims check-floorplan-bad check-spares-bad bench-certain-release12 \
  bench-certain-release12-bad check-cases

.PHONY: ci
ci:
	@echo "ci: $(CI_CHECKS)"
	$(MAKE) --no-print-directory -j $(CI_PARALLEL) --output-sync=target $(CI_CHECKS)
	@echo "ci: passed"

# Full rebuild and sign-off of both revisions. Every layout is built
# first, then the five whole runs, partitions before tops, and the
# project's own checks of what sign-off doesn't measure follow for each
# revision. The narrower revision signs off its own decision unit and top,
# checks them with the base's bank, and compares its pins and bank with
# the base.
SIGNOFF_SCRIPTS = check-routed-aqm_bank check-routed-aqm_decision check-routed-lombok_aqm
SIGNOFF_SCRIPTS += check-four-state check-scan check-flat-timing check-slvt check-spares check-handoff check-partition-views
ifeq ($(REVISION),base)
SIGNOFF_PARTITIONS = aqm_bank aqm_decision
SIGNOFF_SCRIPTS += check-handoff-bad check-partition-views-bad check-spares-bad check-claims
else
SIGNOFF_PARTITIONS = aqm_decision
SIGNOFF_SCRIPTS += compare-revisions
endif

# The tops' power, drop and levels checks read the partitions' runs, so the
# three partition runs go first, side by side, and then both tops. They
# call sign-off directly, since every layout is built by then. The layouts
# and the checks go one revision after the other, because both revisions'
# stage records reach the base's synthesis and bank.
SIGNOFF_PARTITION_RUNS = aqm_bank aqm_decision aqm_decision_narrow
SIGNOFF_TOP_RUNS = lombok_aqm lombok_aqm_narrow
SIGNOFF_PARTITION_JOBS ?= 5
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_PNR_THREADS ?= 7
SIGNOFF_RUNS = $(SIGNOFF_PARTITION_RUNS) $(SIGNOFF_TOP_RUNS)

.PHONY: signoff signoff-layouts signoff-checks
# A run that fails does not stop the later runs and checks, so that one
# make gives every verdict; make then ends with the failure.
signoff:
	@echo "signoff: started $$(date -u '+%F %T') at commit $$(git rev-parse --short HEAD)"
	$(MAKE) --no-print-directory signoff-layouts
	@failed=; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target SIGNOFF_RUN_JOBS=$(SIGNOFF_PARTITION_JOBS) \
	  $(addprefix signoff-run-,$(SIGNOFF_PARTITION_RUNS)) || failed="$$failed partitions"; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target SIGNOFF_RUN_JOBS=$(SIGNOFF_TOP_JOBS) \
	  $(addprefix signoff-run-,$(SIGNOFF_TOP_RUNS)) || failed="$$failed tops"; \
	$(MAKE) --no-print-directory -k signoff-checks || failed="$$failed checks"; \
	echo "signoff: finished $$(date -u '+%F %T')$${failed:+; failed:$$failed}"; \
	test -z "$$failed"

# Synthesis and the base partitions first, since the narrower revision
# takes their netlists, bank views and GDS
signoff-layouts:
	$(MAKE) --no-print-directory REVISION=base PNR_THREADS=$(SIGNOFF_PNR_THREADS) -j 2 --output-sync=target \
	  final-aqm_bank final-aqm_decision
	$(MAKE) --no-print-directory REVISION=base PNR_THREADS=$(SIGNOFF_PNR_THREADS) -j 2 --output-sync=target \
	  views-aqm_bank views-aqm_decision
	$(MAKE) --no-print-directory REVISION=base PNR_THREADS=$(SIGNOFF_PNR_THREADS) final-lombok_aqm
	$(MAKE) --no-print-directory REVISION=narrow PNR_THREADS=$(SIGNOFF_PNR_THREADS) \
	  final-aqm_decision views-aqm_decision final-lombok_aqm

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_RUNS))
$(addprefix signoff-run-,$(SIGNOFF_RUNS)): signoff-run-%:
	signoff run -j $(SIGNOFF_RUN_JOBS) signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

signoff-checks:
	@failed=; \
	$(MAKE) --no-print-directory -k REVISION=base signoff-scripts || failed="$$failed base"; \
	$(MAKE) --no-print-directory -k REVISION=narrow signoff-scripts || failed="$$failed narrow"; \
	test -z "$$failed" || { echo "signoff-checks: failed on$$failed"; exit 1; }

.PHONY: signoff-scripts
signoff-scripts: $(SIGNOFF_SCRIPTS)

# One revision's whole runs, partitions side by side and then the top
.PHONY: signoff-revision
signoff-revision:
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(addprefix signoff-,$(SIGNOFF_PARTITIONS))
	$(MAKE) --no-print-directory signoff-lombok_aqm
	$(MAKE) --no-print-directory $(SIGNOFF_SCRIPTS)

# Each level's whole run. The top's levels check reads the partitions' runs
# from their folders, on the GDS that the top merges. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release
# bars.
SIGNOFF_FLAGS ?=

signoff-aqm_bank signoff-aqm_decision: signoff-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds
	signoff run -j $(SIGNOFF_JOBS) signoff/$*$(REVISION_SUFFIX).toml $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/$*$(REVISION_SUFFIX)

signoff-lombok_aqm: $(BUILD)/lombok_aqm/final.def $(BUILD)/lombok_aqm/final.gds \
  $(TOP_BANK_VIEWS)/aqm_bank_typical.lib $(TOP_DECISION_VIEWS)/aqm_decision_typical.lib
	signoff run -j $(SIGNOFF_JOBS) signoff/lombok_aqm$(REVISION_SUFFIX).toml $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/lombok_aqm$(REVISION_SUFFIX)

.PHONY: FORCE
FORCE:

# The narrower revision reuses the base's bank and never builds one
ifeq ($(REVISION),narrow)
$(BUILD)/aqm_bank/pnr/floorplan.inputs:
	$(error the narrower revision takes the bank from $(BASE_BUILD)/aqm_bank; build it with REVISION=base)
endif
