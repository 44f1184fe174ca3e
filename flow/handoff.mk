# HAND-OFF VIEWS
# Every view comes from the routed databases of both levels. The slice's abstract and timing views
# are copied unchanged, because they are the files that the top was laid out and signed off with.
HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE := $(HANDOFF)/slice
HANDOFF_TRANSLATOR := $(HANDOFF)/translator
HANDOFF_CORNERS := ss tt ff

HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/,translator_slice.gds translator_slice.lef \
	translator_slice.v translator_slice_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),translator_slice_$(corner).lib translator_slice_$(corner).spef) \
	$(notdir $(SLICE_SDC_FILES)))
HANDOFF_TRANSLATOR_FILES := $(addprefix $(HANDOFF_TRANSLATOR)/,texture_translator.gds texture_translator.lef \
	texture_translator.v texture_translator_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),texture_translator_$(corner).lib texture_translator_$(corner).spef) \
	$(notdir $(TRANSLATOR_SDC_FILES)))

# The hand-off packages the layouts that exist and never synthesizes again. The words of a
# synthesis name the build folder, so a build that was copied or moved would otherwise be
# synthesized anew and its views would part from the layout that was signed off. A stale layout
# stage is still redone, since it follows the netlist that it was built from.
.PHONY: handoff handoff-bad handoff-manifest
handoff:
	@for netlist in $(SLICE_NETLIST) $(TRANSLATOR_NETLIST); do \
		test -f $$netlist || { echo "handoff: $$netlist is missing, run the flow first"; exit 1; }; done
	@$(MAKE) --no-print-directory -o $(SLICE_NETLIST) -o $(TRANSLATOR_NETLIST) handoff-manifest

handoff-manifest: $(HANDOFF)/MANIFEST.txt
	@cat $<

$(HANDOFF)/MANIFEST.txt: flow/handoff_manifest.py signoff/slice.toml signoff/translator.toml \
		$(HANDOFF_SLICE_FILES) $(HANDOFF_TRANSLATOR_FILES)
	@$(PYTHON_EXE) flow/handoff_manifest.py --build $(BUILD) --handoff $(HANDOFF) --out $@.new \
		|| { rm -f $@.new; exit 1; }
	@mv $@.new $@

# SLICE
$(HANDOFF_SLICE)/translator_slice.gds: $(SLICE_GDS)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/translator_slice.lef: $(SLICE_ROUTED)/translator_slice.lef
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/translator_slice_%.lib: $(SLICE_ROUTED)/translator_slice_%.lib
	@mkdir -p $(@D) && cp $< $@

# The kit has one set of extraction rules, so every corner takes the flow's one extraction.
$(HANDOFF_SLICE)/translator_slice_%.spef: $(SLICE_PNR)/10_final.odb
	@mkdir -p $(@D) && cp $(SLICE_PNR)/translator_slice.spef $@

$(HANDOFF_SLICE)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_SLICE)/translator_slice.v $(HANDOFF_SLICE)/translator_slice_physical.v &: \
		$(SLICE_PNR)/10_final.odb flow/handoff_views.tcl $(FLOW_COMMON)
	$(call run_layout,slice,flow/handoff_views.tcl,12_handoff,FLOW_CORNER=none FLOW_HANDOFF=$(abspath $(HANDOFF_SLICE)))

# TRANSLATOR
$(HANDOFF_TRANSLATOR)/texture_translator.gds: $(TRANSLATOR_GDS)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_TRANSLATOR)/texture_translator_%.spef: $(TRANSLATOR_PNR)/10_final.odb
	@mkdir -p $(@D) && cp $(TRANSLATOR_PNR)/texture_translator.spef $@

$(HANDOFF_TRANSLATOR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D) && cp $< $@

# The first session writes the netlists, the abstract and the constraints for the timing views,
# and each corner's view then has a session of its own.
HANDOFF_TRANSLATOR_VIEWS := $(addprefix $(HANDOFF_TRANSLATOR)/,texture_translator.v texture_translator_physical.v \
	texture_translator.lef $(foreach corner,$(HANDOFF_CORNERS),texture_translator_$(corner).lib))

$(HANDOFF_TRANSLATOR_VIEWS) &: $(TRANSLATOR_PNR)/10_final.odb $(TRANSLATOR_SLICE_VIEWS) flow/handoff_views.tcl $(FLOW_COMMON)
	$(call run_layout,translator,flow/handoff_views.tcl,12_handoff,FLOW_CORNER=none FLOW_HANDOFF=$(abspath $(HANDOFF_TRANSLATOR)))
	$(call run_layout,translator,flow/handoff_views.tcl,12_handoff_ss,FLOW_CORNER=SS FLOW_HANDOFF=$(abspath $(HANDOFF_TRANSLATOR)))
	$(call run_layout,translator,flow/handoff_views.tcl,12_handoff_tt,FLOW_CORNER=TT FLOW_HANDOFF=$(abspath $(HANDOFF_TRANSLATOR)))
	$(call run_layout,translator,flow/handoff_views.tcl,12_handoff_ff,FLOW_CORNER=FF FLOW_HANDOFF=$(abspath $(HANDOFF_TRANSLATOR)))

# MANIFEST CHECK ON A BAD HAND-OFF
# A copy of the hand-off whose slice abstract gained one line and whose top lost its shift-mode
# constraints must fail the manifest on exactly those two files. It reads the hand-off as it
# stands, so that the case never starts a build.
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff-bad:
	@test -f $(HANDOFF)/MANIFEST.txt || { echo "handoff-bad: no hand-off in $(HANDOFF), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/slice $(HANDOFF_BAD)/translator
	@for file in $(HANDOFF_SLICE_FILES) $(HANDOFF_TRANSLATOR_FILES); do \
		ln -s $$(realpath $$file) $(HANDOFF_BAD)/$$(basename $$(dirname $$file))/$$(basename $$file); done
	@rm $(HANDOFF_BAD)/slice/translator_slice.lef $(HANDOFF_BAD)/translator/translator_shift.sdc
	@{ cat $(HANDOFF_SLICE)/translator_slice.lef; echo "# one more line"; } > $(HANDOFF_BAD)/slice/translator_slice.lef
	@$(PYTHON_EXE) flow/handoff_manifest.py --build $(BUILD) --handoff $(HANDOFF_BAD) --out $(HANDOFF_BAD)/MANIFEST.txt \
		> $(HANDOFF_BAD)/manifest.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^MISS slice/translator_slice.lef: ' $(HANDOFF_BAD)/manifest.log \
		|| ! grep -q '^MISS translator/translator_shift.sdc: ' $(HANDOFF_BAD)/manifest.log \
		|| [ $$(grep -c '^MISS' $(HANDOFF_BAD)/manifest.log) -ne 2 ]; then \
		cat $(HANDOFF_BAD)/manifest.log; echo "the manifest did not catch the bad hand-off (exit $$status)"; exit 1; \
	fi; \
	grep '^MISS' $(HANDOFF_BAD)/manifest.log; echo "the manifest failed on the bad hand-off as it should"
