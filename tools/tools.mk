# TOOL COMMANDS
# Layout scripts run as $(PNR) -log LOG SCRIPT.tcl, and the session ends with the script.
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
# The own checks' timing sessions (flat timing, clock skew) run in the router's timer, which
# reads the flat netlists and parasitics in under a minute a corner where sta took over thirty.
TIMER := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim
SIM_VERILATE := poppy verilate
EQUIV := eqcheck

# Synthesis and equivalence use at most eight threads.
TOOL_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)

# SOURCES
RTL_SOURCES ?= rtl/translator_pkg.sv $(filter-out rtl/translator_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS ?= $(sort $(wildcard rtl/macros/*.sv))
MACRO_NAMES := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64
CELL_LISTS := $(sort $(wildcard flow/cells/*.txt))
STDCELL_LIBS_SS = $$(sed -n 's/^TECH_LIBS_SS := //p' $(BUILD)/tech/tech.mk | tr ' ' '\n' | grep -v -E '/(fake)')

SLICE_RTL ?= $(RTL_SOURCES)
SLICE_SDC ?= constraints/slice_func.sdc
SLICE_PARAMETERS ?=
TRANSLATOR_RTL ?= $(RTL_SOURCES)
TRANSLATOR_SDC ?= constraints/translator_func.sdc
# Top synthesis times the slice by its placed SS view, so the slice's port timing is seen.
TRANSLATOR_BLOCK_LIB ?= $(BUILD)/slice/pnr/translator_slice_ss.lib

SYNTH_EFFORT ?= high
SYNTH_COMMON = tech=$(BUILD)/tech cells=flow/cells threads=$(TOOL_THREADS) effort=$(SYNTH_EFFORT)
# Synthesis reads a copy of the sources, which the equivalence checks read too,
# so that an edit during a run cannot part the netlist from its reference.
SLICE_SOURCES := $(BUILD)/slice/sources
SLICE_WORDS = top=translator_slice out=$(BUILD)/slice sdc=$(SLICE_SDC) $(SYNTH_COMMON) \
	"files=$(addprefix $(SLICE_SOURCES)/,$(notdir $(SLICE_RTL)))" $(if $(SLICE_PARAMETERS),parameters=$(SLICE_PARAMETERS))
TRANSLATOR_WORDS = top=texture_translator out=$(BUILD)/translator sdc=$(TRANSLATOR_SDC) $(SYNTH_COMMON) \
	"files=$(TRANSLATOR_RTL)" blackbox=translator_slice $(if $(TRANSLATOR_BLOCK_LIB),block_lib=$(TRANSLATOR_BLOCK_LIB))

# A words file changes only with the settings, so that a new setting redoes its stage.
define words_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
$(eval $(call words_rule,$(BUILD)/slice/synth.words,$(SLICE_WORDS)))
$(eval $(call words_rule,$(BUILD)/translator/synth.words,$(TRANSLATOR_WORDS)))

$(STAMPS)/synth-slice.sha: $(BUILD)/slice/synth.words
$(STAMPS)/synth-translator.sha: $(BUILD)/translator/synth.words $(TRANSLATOR_BLOCK_LIB)

# SYNTHESIS
.PHONY: synth-slice synth-translator
synth-slice: $(BUILD)/slice/synth.v
synth-translator: $(BUILD)/translator/synth.v

$(BUILD)/slice/synth.v: $(call stamp,synth-slice,$(SLICE_RTL) $(MACRO_MODELS) $(SLICE_SDC) tools/synth.tcl $(CELL_LISTS) $(BUILD)/slice/synth.words) $(BUILD)/tech/tech.tcl
	@echo "synthesis of translator_slice, log in $(BUILD)/slice/synth.log"
	@rm -rf $(SLICE_SOURCES) && mkdir -p $(SLICE_SOURCES)/macros && cp $(SLICE_RTL) $(SLICE_SOURCES)/ \
		&& cp $(MACRO_MODELS) $(SLICE_SOURCES)/macros/
	@$(SYNTH) --run-record $(BUILD)/slice/synth.run.json tools/synth.tcl $(SLICE_WORDS) > $(BUILD)/slice/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/slice/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/slice/synth.log

$(BUILD)/translator/synth.v: $(call stamp,synth-translator,$(TRANSLATOR_RTL) $(TRANSLATOR_SDC) $(TRANSLATOR_BLOCK_LIB) tools/synth.tcl $(CELL_LISTS) $(BUILD)/translator/synth.words) $(BUILD)/tech/tech.tcl
	@echo "synthesis of texture_translator, log in $(BUILD)/translator/synth.log"
	@$(SYNTH) --run-record $(BUILD)/translator/synth.run.json tools/synth.tcl $(TRANSLATOR_WORDS) > $(BUILD)/translator/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/translator/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(BUILD)/translator/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input copied one level below.
SLICE_PLACED_NETLIST ?= $(BUILD)/slice/pnr/scan.v
SLICE_EQCHECK = $$(realpath -m $(BUILD))/slice/eqcheck
SLICE_EQCHECK_PLACED = $$(realpath -m $(BUILD))/slice/eqcheck_placed

# $(1) working folder
define eqcheck_inputs
	@rm -rf $(1) && mkdir -p $(1)/in/lib
	@libraries="$(STDCELL_LIBS_SS)" && test -n "$$libraries" \
		&& for library in $$libraries; do ln -f $$library $(1)/in/lib/ 2>/dev/null || cp $$library $(1)/in/lib/; done
endef

# $(1) working folder, $(2) job files
define eqcheck_run
	@{ cat $(2); \
		echo "liberty_files: [$$(cd $(1) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
		echo "threads: $(TOOL_THREADS)"; } > $(1)/job.yaml.new && mv $(1)/job.yaml.new $(1)/job.yaml
	@work=$(1) && echo "equivalence job in $$work" && cd $$work \
		&& { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h "Verdict" eqcheck.out; \
		test $$status -eq 0 || { echo "equivalence: exit $$status, see $$work/eqcheck.out"; exit 1; }; }
endef

.PHONY: equivalence-slice equivalence-slice-placed
equivalence-slice: $(BUILD)/slice/synth.v $(BUILD)/tech/tech.tcl
	$(call eqcheck_inputs,$(SLICE_EQCHECK))
	@work=$(SLICE_EQCHECK) && $(SYNTH) ref --top translator_slice \
		$$(for library in $(STDCELL_LIBS_SS); do echo --lib $$library; done) $(addprefix --blackbox ,$(MACRO_NAMES)) \
		-o $$work/in/ref.v --findings $$work/in/ref.findings \
		$(addprefix $(SLICE_SOURCES)/,$(notdir $(SLICE_RTL))) $(SLICE_SOURCES)/macros/*.sv > $$work/ref.log 2>&1 \
		|| { tail -5 $$work/ref.log; exit 1; }
	@work=$(SLICE_EQCHECK) && cp $(BUILD)/slice/synth.v $$work/in/net.v && cp -r $(BUILD)/slice/stages $$work/in/stages
	@work=$(SLICE_EQCHECK) && if grep -q -E '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then \
		echo "golden_x: dont_care" > $$work/x.yaml; grep -E '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; \
		else echo "golden_x: free" > $$work/x.yaml; fi
	$(call eqcheck_run,$(SLICE_EQCHECK),tools/eqcheck_slice.yaml $(SLICE_EQCHECK)/x.yaml)

# The placed netlist is proven against the synthesized one, register by
# register, and through it against the RTL.
equivalence-slice-placed: equivalence-slice $(SLICE_PLACED_NETLIST)
	$(call eqcheck_inputs,$(SLICE_EQCHECK_PLACED))
	@work=$(SLICE_EQCHECK_PLACED) && cp $(SLICE_EQCHECK)/in/ref.v.boxes $$work/in/ \
		&& tclsh tools/remove_output.tcl $(BUILD)/slice/synth.v $$work/in/synth.v scan_out \
		&& tclsh tools/remove_output.tcl $(SLICE_PLACED_NETLIST) $$work/in/net.v scan_out \
		&& echo "ignored_cells: [$$(printf "'%s', " $$(cat flow/cells/tap.txt flow/cells/fill.txt) | sed 's/, $$//')]" > $$work/physical.yaml
	$(call eqcheck_run,$(SLICE_EQCHECK_PLACED),tools/eqcheck_slice_placed.yaml $(SLICE_EQCHECK_PLACED)/physical.yaml)

# The tree builder's own options for each level, read by the tree stage from these files.
PNR_TREE_OPTIONS_SLICE := tools/tree_options_slice.txt
PNR_TREE_OPTIONS_TRANSLATOR := tools/tree_options_translator.txt

# The placer's own options at both levels. The stage margins are derived on two other layouts of the
# same flow, with PNR_PLACE_OPTIONS=tools/place_options_draw_1.txt and tools/place_options_draw_2.txt.
PNR_PLACE_OPTIONS ?= tools/place_options.txt

# Router settings of the top, read by the floorplan stage and kept in its database.
PNR_SETTINGS_translator := tools/pnr_translator.tcl

# Router settings of the top's clock trunk, read by the tree stage once the trunk's wide nets exist.
PNR_TRUNK_TRANSLATOR := tools/pnr_trunk.tcl
