# Sources of the ECO that certain.patch describes
#
# The patch changes copies of the frozen RTL, model and bench in
# build/eco/src, which also holds unchanged copies of what the bench and
# synthesis read beside them, so that both run there as in the project's
# root.

ECO_PATCH := eco/certain.patch
ECO_SRC := $(BASE_BUILD)/eco/src
ECO_SOURCE_DIRS := rtl model tb tests macros constraints
ECO_SOURCE_FILES = $(ECO_PATCH) $(shell git ls-files $(ECO_SOURCE_DIRS))

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied.sha256

# Copy and patch again whenever the content of a source or the patch changes
$(ECO_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-source: inputs changed"; fi

$(ECO_SRC)/applied.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_SOURCE_DIRS))
	git ls-files -z $(ECO_SOURCE_DIRS) | xargs -0 cp --parents -t $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

.PRECIOUS: $(ECO_SRC)/inputs.sha256
