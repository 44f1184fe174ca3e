# TECHNOLOGY SET-UP
TECH_DIR := $(BUILD)/tech

.PHONY: tech
tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl: $(call stamp,tech,flow/tech/build_tech.tcl)
	@test -n "$(FLOW_HOME)" || { echo "tech: FLOW_HOME is not set"; exit 1; }
	tclsh flow/tech/build_tech.tcl $(TECH_DIR)
