# Comparison of the two outline revisions

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
REVISION_TOP_base = $(BASE_BUILD)/lombok_aqm
REVISION_TOP_narrow = $(BASE_BUILD)/narrow/lombok_aqm
REVISION_GDS_base = $(BASE_BUILD)/lombok_aqm/final.gds
REVISION_GDS_narrow = $(BASE_BUILD)/narrow/lombok_aqm/final.gds
TOP_MERGE_LOG = pnr/logs/asap7/lombok_aqm/base/6_1_merge.log

# Pins, partition placements and the bank's layout of both routed tops.
# It reads what each revision has built and builds neither.
.PHONY: compare-revisions compare-revisions-bad
compare-revisions:
	$(KLAYOUT_PYTHON) scripts/compare_revisions.py \
	  --base-def $(REVISION_TOP_base)/final.def --narrow-def $(REVISION_TOP_narrow)/final.def \
	  --base-gds $(REVISION_GDS_base) --narrow-gds $(REVISION_GDS_narrow) \
	  --base-merge-log $(REVISION_TOP_base)/$(TOP_MERGE_LOG) \
	  --narrow-merge-log $(REVISION_TOP_narrow)/$(TOP_MERGE_LOG)

# Show that the comparison fails on two revisions that break each rule
REVISIONS_BAD = $(BASE_BUILD)/checks/revisions_bad
compare-revisions-bad:
	$(KLAYOUT_PYTHON) tests/cases/revisions_bad.py --out $(REVISIONS_BAD)
	$(KLAYOUT_PYTHON) scripts/compare_revisions.py \
	  --base-def $(REVISIONS_BAD)/base.def --narrow-def $(REVISIONS_BAD)/narrow.def \
	  --base-gds $(REVISIONS_BAD)/base_top.gds --narrow-gds $(REVISIONS_BAD)/narrow_top.gds \
	  --base-merge-log $(REVISIONS_BAD)/base_merge.log --narrow-merge-log $(REVISIONS_BAD)/narrow_merge.log \
	  > $(REVISIONS_BAD).log; test $$? -eq 1
	grep -q 'FAIL, 8 rule(s) missed' $(REVISIONS_BAD).log
	@echo "compare-revisions-bad: the comparison fails on the bad revisions as it should"

check-cases: compare-revisions-bad
