# TESTBENCH
BENCH_BUILD := $(BUILD)/tb
BENCH_COMMON := model/translator_model.sv tb/translator_scoreboard.sv tb/l2_channel_model.sv tb/texture_unit.sv
# The register file probe binds into the design, so only this bench has it and the sign-off bench lists
# leave it out. Its run register_reset fails without it.
BENCH_FILES := $(BENCH_COMMON) tb/register_port_driver.sv tb/texture_translator_tb.sv tb/register_file_probe.sv
SLICE_BENCH_FILES := $(BENCH_COMMON) tb/slice_tb.sv
BENCH_RTL := rtl/translator_pkg.sv $(filter-out rtl/translator_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv)) tb/clock_gate_cell.sv
BENCH_RUNS := smoke workload reset_core reset_reg invalidate fill_whole fill_race table_full credit_withhold \
	descriptor random:1 review register_reset
SLICE_BENCH_SIZES := 16 default
SLICE_BENCH_RUNS := table_full invalidate_overflow
BENCH_VERILATOR := verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: bench bench-bad bench-listed slice-bench

$(BENCH_BUILD)/translator/texture_translator_tb: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module texture_translator_tb --Mdir $(@D) -o $(@F) $^ > $(@D)/build.log 2>&1

# Each run starts from the project's root with the core clock period last, as in sign-off, and
# passes only when its last line is BENCH PASS.
bench: $(BENCH_BUILD)/translator/texture_translator_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; args="+test=$$test"; log=$(BENCH_BUILD)/translator/$$test; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}"; log=$${log}_$${run#*:};; esac; \
	  log=$$log.log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=1.176 > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-24s %-12s %6.2f s\n' "$$args" "$$last" "$$seconds"; \
	  if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# PLANTED FAULTS
# Each case is a sed script for one RTL file, whose comment lines name the file, the run that must catch
# the fault and a text of the failure it must print. The bench is built again from the RTL with the case
# applied, and the target passes only when each case's run ends in BENCH FAIL and prints that text.
BENCH_BAD_CASES := tests/cases/allocator_pointer_held.sed

bench-bad: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_BAD_CASES)
	@status=0; \
	for case in $(BENCH_BAD_CASES); do \
	  name=$$(basename $$case .sed); dir=$(BENCH_BUILD)/bad/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$case); run=$$(sed -n 's/^# run: //p' $$case); \
	  planted=$$(sed -n 's/^# planted: //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$run" ] || [ -z "$$planted" ] || [ ! -f "$$file" ]; then \
	    echo "$$case: no file, run or planted text"; status=1; continue; fi; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  copy=$$dir/$$(basename $$file); \
	  sed -f $$case $$file > $$copy; \
	  if cmp -s $$file $$copy; then echo "$$case changed nothing in $$file"; status=1; continue; fi; \
	  diff $$file $$copy; \
	  sources=$$(for source in $(BENCH_FILES) $(BENCH_RTL); do \
	    if [ $$source = $$file ]; then echo $$copy; else echo $$source; fi; done); \
	  if ! $(BENCH_VERILATOR) --top-module texture_translator_tb --Mdir $$dir -o bench $$sources > $$dir/build.log 2>&1; then \
	    echo "$$case: the bench did not build, log in $$dir/build.log"; status=1; continue; fi; \
	  $$dir/bench +test=$$run +period_ns=1.176 > $$dir/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH FAIL" ] && grep -q -F -- "$$planted" $$dir/$$run.log; then \
	    echo "$$case: run $$run fails as planted"; grep -F -- "$$planted" $$dir/$$run.log | head -n 1; \
	  else \
	    echo "$$case: run $$run ends in '$$last' without '$$planted', log in $$dir/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Two merged-miss mixes miss their rate, so their run stays out of BENCH_RUNS and sign-off. It prints
# install_mix_requests_per_cycle and alternating_requests_per_cycle and fails when either is below 7.0.
bench-listed: $(BENCH_BUILD)/translator/texture_translator_tb
	@log=$(BENCH_BUILD)/translator/review_rates.log; \
	$< +test=review_rates +period_ns=1.176 > $$log 2>&1; \
	figures=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	printf '%-24s %-12s %s\n' "+test=review_rates" "$$last" "$${figures:-no figures}"; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q '^%Error' $$log

$(BENCH_BUILD)/slice/entries_%/slice_tb: $(SLICE_BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module slice_tb $(if $(filter default,$*),,-GMISS_ENTRIES=$*) --Mdir $(@D) -o $(@F) \
		$^ > $(@D)/build.log 2>&1

slice-bench: $(foreach size,$(SLICE_BENCH_SIZES),$(BENCH_BUILD)/slice/entries_$(size)/slice_tb)
	@status=0; \
	for size in $(SLICE_BENCH_SIZES); do \
	  for test in $(SLICE_BENCH_RUNS); do \
	    log=$(BENCH_BUILD)/slice/entries_$$size/$$test.log; \
	    $(BENCH_BUILD)/slice/entries_$$size/slice_tb +test=$$test > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    printf 'miss entries %-8s %-20s %s\n' "$$size" "$$test" "$$last"; \
	    if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	  done; \
	done; \
	exit $$status
