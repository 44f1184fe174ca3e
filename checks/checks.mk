# FLAT TIMING ACROSS THE HIERARCHY
FLAT := $(BUILD)/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_INPUTS := FLAT_TOP=$(BUILD)/translator_signoff FLAT_SLICE=$(BUILD)/slice_signoff \
	FLAT_TECH=$(BUILD)/tech/tech.tcl FLAT_OUT=$(FLAT)

# A session that fails still writes its row, so the table is whole before the target fails.
.PHONY: flat-timing
flat-timing: $(addprefix $(FLAT)/,$(addsuffix .row,$(FLAT_SESSIONS)))
	@printf '%-6s %-6s %10s %10s %10s %10s  %s\n' mode corner setup_ps hold_ps endpoints violating result \
		> $(FLAT)/flat_timing.txt
	@for session in $(FLAT_SESSIONS); do \
		test -s $(FLAT)/$$session.row || { echo "flat timing: no result for $$session"; exit 1; }; \
		cat $(FLAT)/$$session.row >> $(FLAT)/flat_timing.txt; \
	done
	@cat $(FLAT)/flat_timing.txt
	@! grep -q FAIL $(FLAT)/flat_timing.txt

$(FLAT)/%.row: FORCE
	@mkdir -p $(FLAT)
	-$(FLAT_INPUTS) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
		$(TIMER) checks/flat_timing.tcl > $(FLAT)/$*.log 2>&1

# Slice 5's parasitics are left out, so the session must stop with exit 1 and name that copy.
.PHONY: flat-timing-bad
flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	$(FLAT_INPUTS) FLAT_OUT=$(FLAT)/bad FLAT_MODE=func FLAT_CORNER=SS FLAT_SPEF_COPIES="0 1 2 3 4 6 7" \
		$(TIMER) checks/flat_timing.tcl > $(FLAT)/bad/flat_timing.log 2>&1; \
		test $$? -eq 1
	grep 'FAIL func SS: drivers without parasitics in .*g_slice\[5\].u_slice [0-9]*' $(FLAT)/bad/flat_timing.log

# CLOCK SKEW THROUGH THE HIERARCHY
SKEW_LIMIT ?= 100
SKEW_INPUTS := SKEW_TOP=$(BUILD)/translator_signoff SKEW_SLICE=$(BUILD)/slice_signoff \
	SKEW_TECH=$(BUILD)/tech/tech.tcl SKEW_OUT=$(FLAT)

.PHONY: clock-skew
clock-skew: $(FLAT)/clock_skew_SS.status $(FLAT)/clock_skew_FF.status
	@for corner in SS FF; do \
		cat $(FLAT)/clock_skew_$$corner.txt 2>/dev/null || grep 'clock skew:' $(FLAT)/clock_skew_$$corner.log; \
	done
	@for status in $^; do test "$$(cat $$status)" = 0 || exit 1; done

$(FLAT)/clock_skew_%.status: FORCE
	@mkdir -p $(FLAT)
	@rm -f $@
	$(SKEW_INPUTS) SKEW_CORNER=$* SKEW_LIMIT=$(SKEW_LIMIT) \
		$(TIMER) checks/clock_skew.tcl > $(FLAT)/clock_skew_$*.log 2>&1; \
		echo $$? > $@

# A limit of 10 ps and shares of 1 ps lie below any measured skew, so the session must stop with
# exit 1 and name the total and each share.
.PHONY: clock-skew-bad
clock-skew-bad:
	@mkdir -p $(FLAT)/bad
	$(SKEW_INPUTS) SKEW_OUT=$(FLAT)/bad SKEW_CORNER=FF SKEW_LIMIT=10 SKEW_SHARES="within 1 between 1 top 1" \
		$(TIMER) checks/clock_skew.tcl > $(FLAT)/bad/clock_skew.log 2>&1; \
		test $$? -eq 1
	grep 'FAIL FF: skew [0-9.]* ps over the limit of 10.0 ps' $(FLAT)/bad/clock_skew.log
	grep 'FAIL FF: within slices [0-9.]* ps over the share of 1.0 ps' $(FLAT)/bad/clock_skew.log
	grep 'FAIL FF: between slice clock pins [0-9.]* ps over the share of 1.0 ps' $(FLAT)/bad/clock_skew.log
	grep "FAIL FF: top against slices' mean [0-9.]* ps over the share of 1.0 ps" $(FLAT)/bad/clock_skew.log
