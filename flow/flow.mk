# LAYOUT FLOW
PNR ?= $(error the router's command PNR comes from tools/tools.mk)
OPENROAD ?= openroad

SLICE_NETLIST ?= $(BUILD)/slice/synth.v
TRANSLATOR_NETLIST ?= $(BUILD)/translator/synth.v
SLICE_PNR := $(BUILD)/slice/pnr
TRANSLATOR_PNR := $(BUILD)/translator/pnr
SLICE_VIEWS := $(SLICE_PNR)/translator_slice.lef $(foreach corner,ss tt ff,$(SLICE_PNR)/translator_slice_$(corner).lib)

FLOW_COMMON := flow/common.tcl $(wildcard flow/cells/*.txt)
SLICE_SETTINGS := $(FLOW_COMMON) flow/slice.tcl $(wildcard constraints/slice_*.sdc)
TRANSLATOR_SETTINGS := $(FLOW_COMMON) flow/translator.tcl $(wildcard constraints/translator_*.sdc) $(PNR_SETTINGS_translator)

FLOW_ENV_slice = FLOW_NETLIST=$(abspath $(SLICE_NETLIST)) FLOW_SDC=$(abspath $(SLICE_SDC))
FLOW_ENV_translator = FLOW_NETLIST=$(abspath $(TRANSLATOR_NETLIST)) FLOW_SDC=$(abspath $(TRANSLATOR_SDC)) \
	FLOW_BLOCK_LEF=$(abspath $(TRANSLATOR_SLICE_LEF)) \
	FLOW_BLOCK_LIBS="SS $(abspath $(TRANSLATOR_SLICE_DIR)/translator_slice_ss.lib) TT $(abspath $(TRANSLATOR_SLICE_DIR)/translator_slice_tt.lib) FF $(abspath $(TRANSLATOR_SLICE_DIR)/translator_slice_ff.lib)" \
	FLOW_BLOCK_CLOCK="$(abspath $(TRANSLATOR_SLICE_CLOCK))" \
	$(if $(PNR_SETTINGS_translator),FLOW_PNR_SETTINGS=$(abspath $(PNR_SETTINGS_translator)))

# level, script, log name, further environment
define run_layout
	@mkdir -p $(BUILD)/$(1)/pnr
	@echo "$(3) of $(1), log in $(BUILD)/$(1)/pnr/$(3).log"
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$(abspath $(BUILD)/$(1)/pnr) FLOW_TECH=$(abspath $(BUILD)/tech/tech.tcl) \
		$(FLOW_ENV_$(1)) $(4) $(PNR) -log $(BUILD)/$(1)/pnr/$(3).log $(2) > /dev/null \
		|| { grep -h -E "^MISS|FLOW STOP|ERROR|Error" $(BUILD)/$(1)/pnr/$(3).log | tail -20; exit 1; }
endef

# SLICE
.PHONY: floorplan-slice global-place-slice place-slice views-slice
floorplan-slice: $(SLICE_PNR)/1_floorplan.odb
global-place-slice: $(SLICE_PNR)/3_global_place.odb
place-slice: $(SLICE_PNR)/5_detail_place.odb
views-slice: $(SLICE_VIEWS)

$(SLICE_PNR)/1_floorplan.odb: $(call stamp,slice-floorplan,$(SLICE_SETTINGS) flow/slice_floorplan.tcl flow/slice_grid.tcl) \
		$(SLICE_NETLIST) $(BUILD)/tech/tech.tcl
	$(call run_layout,slice,flow/slice_floorplan.tcl,1_floorplan)

$(SLICE_PNR)/2_scan_swap.odb: $(call stamp,slice-scan-swap,$(SLICE_SETTINGS) flow/scan_swap.tcl) $(SLICE_PNR)/1_floorplan.odb
	$(call run_layout,slice,flow/scan_swap.tcl,2_scan_swap)

$(SLICE_PNR)/3_global_place.odb: $(call stamp,slice-global-place,$(SLICE_SETTINGS) flow/global_place.tcl $(PNR_PLACE_OPTIONS)) \
		$(SLICE_PNR)/2_scan_swap.odb
	$(call run_layout,slice,flow/global_place.tcl,3_global_place,FLOW_PLACE_OPTIONS=$(abspath $(PNR_PLACE_OPTIONS)))

$(SLICE_PNR)/4_scan_stitch.odb: $(call stamp,slice-scan-stitch,$(SLICE_SETTINGS) flow/scan_stitch.tcl) $(SLICE_PNR)/3_global_place.odb
	$(call run_layout,slice,flow/scan_stitch.tcl,4_scan_stitch)

$(SLICE_PNR)/5_detail_place.odb: $(call stamp,slice-detail-place,$(SLICE_SETTINGS) flow/detail_place.tcl) $(SLICE_PNR)/4_scan_stitch.odb
	$(call run_layout,slice,flow/detail_place.tcl,5_detail_place)

# Each timing view is written in a session of its own corner, so that no view takes another
# corner's delays. The first session writes the abstract and the constraints for the views.
$(SLICE_VIEWS) &: $(call stamp,slice-views,$(SLICE_SETTINGS) flow/slice_views.tcl) $(SLICE_PNR)/5_detail_place.odb
	$(call run_layout,slice,flow/slice_views.tcl,6_views,FLOW_CORNER=none)
	$(call run_layout,slice,flow/slice_views.tcl,6_views_ss,FLOW_CORNER=SS)
	$(call run_layout,slice,flow/slice_views.tcl,6_views_tt,FLOW_CORNER=TT)
	$(call run_layout,slice,flow/slice_views.tcl,6_views_ff,FLOW_CORNER=FF)

# TRANSLATOR
# The top is laid out around the routed slice, whose abstract and timing views carry the wires and
# the clock tree that the slice really has.
TRANSLATOR_SLICE_DIR := $(SLICE_PNR)/routed
TRANSLATOR_SLICE_LEF := $(TRANSLATOR_SLICE_DIR)/translator_slice.lef
TRANSLATOR_SLICE_VIEWS := $(TRANSLATOR_SLICE_LEF) $(foreach corner,ss tt ff,$(TRANSLATOR_SLICE_DIR)/translator_slice_$(corner).lib)
TRANSLATOR_SLICE_CLOCK := $(foreach corner,ss tt ff,$(TRANSLATOR_SLICE_DIR)/translator_slice_clock_$(corner).tcl)

.PHONY: floorplan-translator global-place-translator place-translator
floorplan-translator: $(TRANSLATOR_PNR)/1_floorplan.odb
global-place-translator: $(TRANSLATOR_PNR)/3_global_place.odb
place-translator: $(TRANSLATOR_PNR)/5_detail_place.odb

$(TRANSLATOR_PNR)/1_floorplan.odb: $(call stamp,translator-floorplan,$(TRANSLATOR_SETTINGS) flow/translator_floorplan.tcl flow/translator_grid.tcl) \
		$(TRANSLATOR_NETLIST) $(TRANSLATOR_SLICE_VIEWS) $(BUILD)/tech/tech.tcl
	$(call run_layout,translator,flow/translator_floorplan.tcl,1_floorplan)

$(TRANSLATOR_PNR)/2_scan_swap.odb: $(call stamp,translator-scan-swap,$(TRANSLATOR_SETTINGS) flow/scan_swap.tcl) $(TRANSLATOR_PNR)/1_floorplan.odb
	$(call run_layout,translator,flow/scan_swap.tcl,2_scan_swap)

$(TRANSLATOR_PNR)/3_global_place.odb: $(call stamp,translator-global-place,$(TRANSLATOR_SETTINGS) flow/global_place.tcl \
		$(PNR_PLACE_OPTIONS)) $(TRANSLATOR_PNR)/2_scan_swap.odb
	$(call run_layout,translator,flow/global_place.tcl,3_global_place,FLOW_PLACE_OPTIONS=$(abspath $(PNR_PLACE_OPTIONS)))

$(TRANSLATOR_PNR)/4_scan_stitch.odb: $(call stamp,translator-scan-stitch,$(TRANSLATOR_SETTINGS) flow/scan_stitch.tcl) $(TRANSLATOR_PNR)/3_global_place.odb
	$(call run_layout,translator,flow/scan_stitch.tcl,4_scan_stitch)

$(TRANSLATOR_PNR)/5_detail_place.odb: $(call stamp,translator-detail-place,$(TRANSLATOR_SETTINGS) flow/detail_place.tcl) $(TRANSLATOR_PNR)/4_scan_stitch.odb
	$(call run_layout,translator,flow/detail_place.tcl,5_detail_place)

# FLOORPLAN CHECK
# The bad case must fail on exactly the faults that it plants, so that a crash or a missing
# database does not pass for a caught fault.
.PHONY: check-floorplan check-floorplan-slice check-floorplan-translator check-floorplan-bad
check-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-slice || status=1; \
	if [ -f $(TRANSLATOR_PNR)/5_detail_place.odb ]; then \
		$(MAKE) --no-print-directory check-floorplan-translator || status=1; \
	else \
		echo "the translator is not placed, so its floorplan is not checked"; \
	fi; \
	exit $$status

check-floorplan-slice: $(SLICE_PNR)/5_detail_place.odb
	$(call run_layout,slice,checks/floorplan_check.tcl,check_floorplan,FLOW_STAGE=5_detail_place)

check-floorplan-translator: $(TRANSLATOR_PNR)/5_detail_place.odb
	$(call run_layout,translator,checks/floorplan_check.tcl,check_floorplan,FLOW_STAGE=5_detail_place)

check-floorplan-bad: $(SLICE_PNR)/5_detail_place.odb
	@mkdir -p $(SLICE_PNR)
	@echo "floorplan check on tests/cases/floorplan_bad.tcl, log in $(SLICE_PNR)/check_floorplan_bad.log"
	@FLOW_LEVEL=slice FLOW_RESULTS=$(abspath $(SLICE_PNR)) FLOW_TECH=$(abspath $(BUILD)/tech/tech.tcl) \
		$(FLOW_ENV_slice) FLOW_STAGE=5_detail_place FLOW_CASE=$(abspath tests/cases/floorplan_bad.tcl) \
		$(PNR) -log $(SLICE_PNR)/check_floorplan_bad.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; \
	planted=$$(sed -n 's/^# planted: //p' tests/cases/floorplan_bad.tcl); \
	missed=$$(echo "$$planted" | while read -r fault; do \
		grep -q -F "MISS $$fault:" $(SLICE_PNR)/check_floorplan_bad.log || echo "$$fault"; done); \
	if [ $$status -ne 1 ] || [ -z "$$planted" ] || [ -n "$$missed" ] \
		|| ! grep -q "^FLOORPLAN CHECK FAILED" $(SLICE_PNR)/check_floorplan_bad.log; then \
		echo "the check did not catch the bad floorplan (exit $$status), missed: $$missed"; exit 1; \
	fi; \
	echo "the check failed on the bad floorplan as it should"

# PICTURES
.PHONY: images
images: doc/images/slice.png doc/images/translator.png doc/images/slice_routed.png doc/images/translator_routed.png

doc/images/slice_routed.png: $(SLICE_PNR)/10_final.odb flow/image.tcl
	@IMAGE_TECH_LEF=$(abspath $(BUILD)/tech/merged.lef) IMAGE_DEF=$(abspath $(SLICE_PNR)/10_final.def) \
		IMAGE_LAYERS="M4 M5 M6" IMAGE_WIDTH=500 IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -log $(SLICE_PNR)/image_routed.log flow/image.tcl > /dev/null

doc/images/translator_routed.png: $(TRANSLATOR_PNR)/10_final.odb flow/image.tcl
	@IMAGE_TECH_LEF=$(abspath $(BUILD)/tech/merged.lef) IMAGE_BLOCK_LEF=$(abspath $(TRANSLATOR_SLICE_LEF)) \
		IMAGE_DEF=$(abspath $(TRANSLATOR_PNR)/10_final.def) \
		IMAGE_LAYERS="M4 M5 M6 M7" IMAGE_WIDTH=1200 IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -log $(TRANSLATOR_PNR)/image_routed.log flow/image.tcl > /dev/null

doc/images/slice.png: $(SLICE_PNR)/5_detail_place.odb flow/image.tcl
	@IMAGE_TECH_LEF=$(abspath $(BUILD)/tech/merged.lef) IMAGE_DEF=$(abspath $(SLICE_PNR)/5_detail_place.def) \
		IMAGE_WIDTH=500 IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -log $(SLICE_PNR)/image.log flow/image.tcl > /dev/null

doc/images/translator.png: $(TRANSLATOR_PNR)/5_detail_place.odb flow/image.tcl
	@IMAGE_TECH_LEF=$(abspath $(BUILD)/tech/merged.lef) IMAGE_BLOCK_LEF=$(abspath $(TRANSLATOR_SLICE_LEF)) \
		IMAGE_DEF=$(abspath $(TRANSLATOR_PNR)/5_detail_place.def) \
		IMAGE_WIDTH=1200 IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -log $(TRANSLATOR_PNR)/image.log flow/image.tcl > /dev/null

# ROUTED SLICE
# Each stage after detailed placement times setup at SS and hold at FF in one session.
SLICE_ROUTED := $(SLICE_PNR)/routed
SLICE_ROUTED_SETTINGS := $(SLICE_SETTINGS) flow/corners.tcl
SLICE_ROUTED_VIEWS := $(SLICE_ROUTED)/translator_slice.lef $(foreach corner,ss tt ff,$(SLICE_ROUTED)/translator_slice_$(corner).lib \
	$(SLICE_ROUTED)/translator_slice_clock_$(corner).tcl)
SLICE_GDS := $(SLICE_PNR)/translator_slice.gds

.PHONY: cts-slice global-route-slice detail-route-slice route-slice gds-slice views-slice-routed
cts-slice: $(SLICE_PNR)/6_cts.odb
global-route-slice: $(SLICE_PNR)/7_global_route.odb
detail-route-slice: $(SLICE_PNR)/8_detail_route.odb
route-slice: $(SLICE_PNR)/10_final.odb
gds-slice: $(SLICE_GDS)
views-slice-routed: $(SLICE_ROUTED_VIEWS)

$(SLICE_PNR)/6_cts.odb: $(call stamp,slice-cts,$(SLICE_ROUTED_SETTINGS) flow/clock_tree.tcl $(PNR_TREE_OPTIONS_SLICE)) \
		$(SLICE_PNR)/5_detail_place.odb
	$(call run_layout,slice,flow/clock_tree.tcl,6_cts,FLOW_TREE_OPTIONS=$(abspath $(PNR_TREE_OPTIONS_SLICE)))

$(SLICE_PNR)/7_global_route.odb: $(call stamp,slice-global-route,$(SLICE_ROUTED_SETTINGS) flow/global_route.tcl) $(SLICE_PNR)/6_cts.odb
	$(call run_layout,slice,flow/global_route.tcl,7_global_route)

$(SLICE_PNR)/8_detail_route.odb: $(call stamp,slice-detail-route,$(SLICE_ROUTED_SETTINGS) flow/detail_route.tcl) $(SLICE_PNR)/7_global_route.odb
	$(call run_layout,slice,flow/detail_route.tcl,8_detail_route)

$(SLICE_PNR)/9_fill.odb: $(call stamp,slice-fill,$(SLICE_ROUTED_SETTINGS) flow/fill.tcl) $(SLICE_PNR)/8_detail_route.odb
	$(call run_layout,slice,flow/fill.tcl,9_fill)

$(SLICE_PNR)/10_final.odb: $(call stamp,slice-final,$(SLICE_ROUTED_SETTINGS) flow/final.tcl) $(SLICE_PNR)/9_fill.odb
	$(call run_layout,slice,flow/final.tcl,10_final)

# The final stage writes the netlist of its database, the one that the GDS holds.
SLICE_FINAL_NETLIST := $(SLICE_PNR)/translator_slice.v
$(SLICE_FINAL_NETLIST): $(SLICE_PNR)/10_final.odb
	@test -f $@ && test ! $< -nt $@ || { echo "$@ is missing or older than $<"; exit 1; }

# The GDS takes the kit's cell layouts in place of the abstracts. The SRAMs have no layout in the
# kit and stay empty cells, which sign-off reads as black boxes by their LEF.
$(SLICE_GDS): flow/gds_merge.py $(SLICE_PNR)/10_final.odb
	@echo "GDS of slice, log in $(SLICE_PNR)/gds.log"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(SLICE_PNR)/10_final.def --lef $(BUILD)/tech/merged.lef \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--gds "$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" \
		--empty "$(MACRO_NAMES)" --out $@ > $(SLICE_PNR)/gds.log 2>&1 || { tail -20 $(SLICE_PNR)/gds.log; exit 1; }
	@tail -3 $(SLICE_PNR)/gds.log

# Each timing view of the routed slice is written in a session of its own corner, as for the placed views.
$(SLICE_ROUTED_VIEWS) &: $(call stamp,slice-views-routed,$(SLICE_ROUTED_SETTINGS) flow/slice_views_routed.tcl) $(SLICE_PNR)/10_final.odb
	$(call run_layout,slice,flow/slice_views_routed.tcl,11_views,FLOW_CORNER=none)
	$(call run_layout,slice,flow/slice_views_routed.tcl,11_views_ss,FLOW_CORNER=SS)
	$(call run_layout,slice,flow/slice_views_routed.tcl,11_views_tt,FLOW_CORNER=TT)
	$(call run_layout,slice,flow/slice_views_routed.tcl,11_views_ff,FLOW_CORNER=FF)

# ROUTED TRANSLATOR
# The top takes the slice's stages after placement, but for its own clock tree, which reaches each
# slice's clock pin ahead of the top's registers by the slice's own insertion delay.
TRANSLATOR_ROUTED_SETTINGS := $(TRANSLATOR_SETTINGS) flow/corners.tcl
TRANSLATOR_GDS := $(TRANSLATOR_PNR)/texture_translator.gds

.PHONY: cts-translator global-route-translator detail-route-translator route-translator gds-translator
cts-translator: $(TRANSLATOR_PNR)/6_cts.odb
global-route-translator: $(TRANSLATOR_PNR)/7_global_route.odb
detail-route-translator: $(TRANSLATOR_PNR)/8_detail_route.odb
route-translator: $(TRANSLATOR_PNR)/10_final.odb
gds-translator: $(TRANSLATOR_GDS)

# The tree's stage ends with a hold repair in shift mode on its own database.
$(TRANSLATOR_PNR)/6_cts.odb: $(call stamp,translator-cts,$(TRANSLATOR_ROUTED_SETTINGS) flow/translator_clock_tree.tcl \
		flow/translator_trunk.tcl flow/slice_clocks.tcl flow/shift_hold.tcl $(PNR_TREE_OPTIONS_TRANSLATOR) \
		$(PNR_TRUNK_TRANSLATOR)) $(TRANSLATOR_PNR)/5_detail_place.odb $(TRANSLATOR_SLICE_CLOCK)
	$(call run_layout,translator,flow/translator_clock_tree.tcl,6_cts,FLOW_TREE_OPTIONS=$(abspath $(PNR_TREE_OPTIONS_TRANSLATOR)) \
		$(if $(PNR_TRUNK_TRANSLATOR),FLOW_TRUNK_HOOK=$(abspath $(PNR_TRUNK_TRANSLATOR))))
	$(call run_layout,translator,flow/shift_hold.tcl,6_cts_shift,FLOW_STAGE=6_cts FLOW_SDC=$(abspath $(TRANSLATOR_SHIFT_SDC)))

# Global route ends by taking out the tree stage's delay cells that the moved taps left idle, and
# with a second hold repair in shift mode.
$(TRANSLATOR_PNR)/7_global_route.odb: $(call stamp,translator-global-route,$(TRANSLATOR_ROUTED_SETTINGS) flow/global_route.tcl \
		flow/slice_clocks.tcl flow/translator_hold_trim.tcl flow/shift_hold.tcl) $(TRANSLATOR_PNR)/6_cts.odb
	$(call run_layout,translator,flow/global_route.tcl,7_global_route)
	$(call run_layout,translator,flow/translator_hold_trim.tcl,7_global_route_trim)
	$(call run_layout,translator,flow/shift_hold.tcl,7_global_route_shift,FLOW_STAGE=7_global_route FLOW_SDC=$(abspath $(TRANSLATOR_SHIFT_SDC)))

$(TRANSLATOR_PNR)/8_detail_route.odb: $(call stamp,translator-detail-route,$(TRANSLATOR_ROUTED_SETTINGS) flow/detail_route.tcl) $(TRANSLATOR_PNR)/7_global_route.odb
	$(call run_layout,translator,flow/detail_route.tcl,8_detail_route)

# The top's routed database gets a threshold swap on paths short of setup after the final extraction.
$(TRANSLATOR_PNR)/9_fill.odb: $(call stamp,translator-fill,$(TRANSLATOR_ROUTED_SETTINGS) flow/fill.tcl flow/translator_eco.tcl) \
		$(TRANSLATOR_PNR)/8_detail_route.odb
	$(call run_layout,translator,flow/fill.tcl,9_fill)
	$(call run_layout,translator,flow/translator_eco.tcl,9_fill_eco)

$(TRANSLATOR_PNR)/10_final.odb: $(call stamp,translator-final,$(TRANSLATOR_ROUTED_SETTINGS) flow/final.tcl) $(TRANSLATOR_PNR)/9_fill.odb
	$(call run_layout,translator,flow/final.tcl,10_final)

TRANSLATOR_FINAL_NETLIST := $(TRANSLATOR_PNR)/texture_translator.v
$(TRANSLATOR_FINAL_NETLIST): $(TRANSLATOR_PNR)/10_final.odb
	@test -f $@ && test ! $< -nt $@ || { echo "$@ is missing or older than $<"; exit 1; }

# The slices come from the slice's own GDS, and their SRAMs stay empty cells as there.
$(TRANSLATOR_GDS): flow/gds_merge.py $(TRANSLATOR_PNR)/10_final.odb $(SLICE_GDS) $(TRANSLATOR_SLICE_LEF)
	@echo "GDS of translator, log in $(TRANSLATOR_PNR)/gds.log"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(TRANSLATOR_PNR)/10_final.def \
		--lef $(BUILD)/tech/merged.lef --lef $(TRANSLATOR_SLICE_LEF) \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--gds "$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" \
		--blocks $(SLICE_GDS) --empty "$(MACRO_NAMES)" --out $@ > $(TRANSLATOR_PNR)/gds.log 2>&1 \
		|| { tail -20 $(TRANSLATOR_PNR)/gds.log; exit 1; }
	@tail -4 $(TRANSLATOR_PNR)/gds.log
