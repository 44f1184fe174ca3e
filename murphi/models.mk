# MURPHI MODELS
# A fault variant passes only when it finds a counterexample, and a time-out never passes.

MURPHI_DIR     := $(BUILD)/murphi
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
RUMUR          ?= rumur
MURPHI_CC      ?= cc -O2 -mcx16 -pthread

# name, model, constant settings, expected result
MURPHI_RUNS := \
  messages:messages:SLOTS=3,RESET=0:pass \
  messages_reset:messages:SLOTS=2,RESET=1:pass \
  messages_split_fill:messages:SLOTS=2,RESET=0,FAULT=1:fail \
  messages_held_fill_path:messages:SLOTS=3,RESET=0,FAULT=2:fail \
  messages_no_marks:messages:SLOTS=2,RESET=0,FAULT=3:fail \
  messages_one_sided_reset:messages:SLOTS=2,RESET=1,FAULT=4:fail \
  messages_no_reserve:messages:SLOTS=2,ENTRIES=2,RESERVED=0,RESET=0:fail \
  pipeline:pipeline:FAULT=0:pass \
  pipeline_tag_first:pipeline:FAULT=1:fail \
  pipeline_m2_hold:pipeline:FAULT=2:fail \
  pipeline_install_read_kept:pipeline:FAULT=3:fail \
  pipeline_early_completion:pipeline:FAULT=4:fail

murphi_field = $(word $(2),$(subst :, ,$(1)))

.PHONY: model
model: $(foreach run,$(MURPHI_RUNS),$(MURPHI_DIR)/$(call murphi_field,$(run),1).result)
	@cat $^

define murphi_run_rule
$(MURPHI_DIR)/$(1).m: murphi/$(2).m murphi/models.mk
	@mkdir -p $(MURPHI_DIR)
	@echo "-- generated from murphi/$(2).m by murphi/models.mk" > $$@
	@sed $(foreach setting,$(subst $(comma), ,$(3)),-e 's/^\(  $(word 1,$(subst =, ,$(setting))) *:\) *[0-9]*;/\1 $(word 2,$(subst =, ,$(setting)));/') murphi/$(2).m >> $$@
	@for setting in $(subst $(comma), ,$(3)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name *: $$$$value;" $$@ || { echo "$(1): constant $$$$name not set" >&2; exit 1; }; \
	done

$(MURPHI_DIR)/$(1): $(MURPHI_DIR)/$(1).m
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection off --output $$@.c $$<
	$(MURPHI_CC) -o $$@ $$@.c

$(MURPHI_DIR)/$(1).result: $(MURPHI_DIR)/$(1)
	@status=0; timeout $(MURPHI_TIMEOUT) $$< > $$@.log 2>&1 || status=$$$$?; \
	states=$$$$(grep -o '^[[:space:]]*[0-9]* states' $$@.log | tail -1 | tr -dc 0-9); \
	seconds=$$$$(grep -o 'rules fired in [0-9]*s' $$@.log | tail -1 | tr -dc 0-9); \
	if [ $$$$status -eq 124 ]; then verdict=timeout; \
	elif [ $$$$status -eq 0 ] && grep -q 'No error found' $$@.log; then verdict=pass; \
	elif [ $$$$status -eq 1 ] && grep -q 'error(s) found' $$@.log; then verdict=fail; \
	else verdict=broken; fi; \
	echo "$(1) expected $(4) got $$$$verdict states $$$${states:-none} seconds $$$${seconds:-none}" > $$@; \
	if [ $$$$verdict != $(4) ]; then cat $$@; rm -f $$@; exit 1; fi
endef

comma := ,
$(foreach run,$(MURPHI_RUNS),$(eval $(call murphi_run_rule,$(call murphi_field,$(run),1),$(call murphi_field,$(run),2),$(call murphi_field,$(run),3),$(call murphi_field,$(run),4))))
