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
