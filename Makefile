# Asahikawa-TLB build

THREADS ?= 4
BUILD   ?= build
export TMPDIR ?= /tmp

.PHONY: all ci
all: ci

# CONTENT STAMPS
# A stamp changes only when the content of its inputs changes, so a stage is redone on new
# content and never on a new date alone. Usage: $(call stamp,NAME,FILES) gives the stamp path.
STAMPS := $(BUILD)/stamps
define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@cat $(2) | sha256sum > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha
	@rm -f $(STAMPS)/$(1).new
endef
stamp = $(eval $(call stamp_rule,$(1),$(2)))$(STAMPS)/$(1).sha

.PHONY: FORCE
FORCE:

-include flow/tech/tech.mk
-include tools/tools.mk
-include checks/cell_count.mk
-include flow/flow.mk
-include constraints/constraints.mk
-include murphi/models.mk
-include tb/bench.mk
-include tools/sim.mk
-include checks/checks.mk
-include checks/correlation.mk
-include checks/placed_counts.mk
-include flow/handoff.mk

# CONTINUOUS INTEGRATION
# The function checks with coverage, the whole bench of both levels and the four-state reset
# check, the slice's layout flow through placement with its equivalence proof, floorplan check
# and scan shift, and early sign-off of both levels. Each signoff run has its own folder.
CI_OUT := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-slice ci-early
ci: ci-function ci-slice ci-early
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/translator.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/translator_function
	$(SIGNOFF) run signoff/slice.toml --only lock,design --out $(CI_OUT)/slice_design
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory bench-bad
	$(MAKE) --no-print-directory slice-bench
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-bad

ci-slice:
	$(MAKE) --no-print-directory place-slice
	$(MAKE) --no-print-directory equivalence-slice-placed
	$(MAKE) --no-print-directory check-floorplan-slice
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory scan-sim-bad

ci-early: ci-slice
	$(MAKE) --no-print-directory synth-translator
	$(SIGNOFF) run signoff/slice.toml --early $(BUILD)/slice/pnr/5_detail_place.def --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/translator.toml --early $(BUILD)/translator/synth.v --out $(CI_OUT)/translator_early

# SIGN-OFF
# Every level is built from the committed files to GDS and its views, each level gets its whole
# sign-off, and then the project's own checks run on the results. A failing step does not stop
# the ones after it, so that one run gives every figure, and the target fails at the end.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= $(THREADS)
OWN_CHECKS := check-floorplan scan-sim-final scan-sim-final-bad xcheck flat-timing clock-skew placed-counts rc-correlation \
	stage-margins

.PHONY: signoff signoff-slice signoff-translator
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-translator || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for check in rc-correlation stage-margins; do \
	  $(MAKE) --no-print-directory $$check LEVEL=translator || { echo "signoff: $$check of the top failed"; status=1; }; \
	done; \
	exit $$status

signoff-slice:
	$(MAKE) --no-print-directory gds-slice views-slice-routed
	$(SIGNOFF) run signoff/slice.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/slice_signoff $(SIGNOFF_FLAGS)

signoff-translator:
	$(MAKE) --no-print-directory gds-translator
	$(SIGNOFF) run signoff/translator.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/translator_signoff $(SIGNOFF_FLAGS)
