# TECHNOLOGY SET-UP
TECH_DIR := $(BUILD)/tech

.PHONY: tech
tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl: $(call stamp,tech,flow/tech/build_tech.tcl)
	@test -n "$(FLOW_HOME)" || { echo "tech: FLOW_HOME is not set"; exit 1; }
	tclsh flow/tech/build_tech.tcl $(TECH_DIR)

# PLATFORM COMPARISON
# The set-up and the cell lists are held against the platform's own settings item by item, and
# every item must equal, remove or tighten.
TECH_COMPARE = $(PYTHON_EXE) flow/tech/compare_platform.py --tech $(TECH_DIR) --platform $(FLOW_HOME)/platforms/asap7

.PHONY: tech-compare tech-compare-bad
tech-compare: $(TECH_DIR)/tech.tcl
	$(TECH_COMPARE) --cells flow/cells

# The planted case drops one of the platform's don't-use patterns from a copy of the lists, and
# the comparison must name that list.
TECH_COMPARE_CASE := tests/cases/dont_use_loosened.sed
tech-compare-bad: $(TECH_DIR)/tech.tcl
	@rm -rf $(TECH_DIR)/compare_bad && mkdir -p $(TECH_DIR)/compare_bad && cp -r flow/cells $(TECH_DIR)/compare_bad/
	@sed -i -f $(TECH_COMPARE_CASE) $(TECH_DIR)/compare_bad/cells/dont_use.txt
	@cmp -s flow/cells/dont_use.txt $(TECH_DIR)/compare_bad/cells/dont_use.txt \
		&& { echo "$(TECH_COMPARE_CASE) changed nothing"; exit 1; } || true
	@$(TECH_COMPARE) --cells $(TECH_DIR)/compare_bad/cells > $(TECH_DIR)/compare_bad/compare.log 2>&1; status=$$?; \
	planted=$$(sed -n 's/^# planted: //p' $(TECH_COMPARE_CASE)); \
	if [ $$status -ne 1 ] || ! grep -q "^MISS $$planted: " $(TECH_DIR)/compare_bad/compare.log; then \
		cat $(TECH_DIR)/compare_bad/compare.log; echo "the comparison did not catch the planted list (exit $$status)"; exit 1; \
	fi; \
	grep "^MISS $$planted: " $(TECH_DIR)/compare_bad/compare.log; echo "the comparison failed on the planted list as it should"
