# PLACED CELL COUNTS
# The databases are read as they stand, so these targets never start a layout stage.
COUNTS := $(BUILD)/counts
COUNTS_LEFS = $(BUILD)/tech/merged.lef $(TRANSLATOR_SLICE_LEF)
COUNTS_INPUTS := slice placed $(BUILD)/slice/pnr/5_detail_place.def slice routed $(BUILD)/slice/pnr/10_final.def \
	translator placed $(BUILD)/translator/pnr/5_detail_place.def translator routed $(BUILD)/translator/pnr/10_final.def
COUNTS_SESSION = $(OPENROAD) -no_init -no_splash -exit -threads 1 checks/placed_counts.tcl

.PHONY: placed-counts placed-counts-bad
placed-counts:
	@mkdir -p $(COUNTS)
	@rm -f $(COUNTS)/placed_counts.rst
	@echo "placed counts, log in $(COUNTS)/placed_counts.log"
	@COUNTS_LEFS="$(COUNTS_LEFS)" COUNTS_INPUTS="$(COUNTS_INPUTS)" COUNTS_TABLE=$(COUNTS)/placed_counts.rst \
		$(if $(COUNTS_SLVT_LIMIT),COUNTS_SLVT_LIMIT=$(COUNTS_SLVT_LIMIT)) \
		$(COUNTS_SESSION) > $(COUNTS)/placed_counts.log 2>&1; \
		status=$$?; \
		test -s $(COUNTS)/placed_counts.rst && cat $(COUNTS)/placed_counts.rst; \
		grep -E "^placed counts:|^Error" $(COUNTS)/placed_counts.log; \
		exit $$status

# An SLVT limit of 1% lies below every level's share, and a routed database that is not there
# must stop the session before any database is read. Both runs must end with exit 1.
placed-counts-bad:
	@rm -f $(COUNTS)/bad/missing.def
	@mkdir -p $(COUNTS)/bad
	COUNTS_LEFS="$(COUNTS_LEFS)" COUNTS_INPUTS="$(COUNTS_INPUTS)" COUNTS_TABLE=$(COUNTS)/bad/slvt_limit.rst \
		COUNTS_SLVT_LIMIT=1 $(COUNTS_SESSION) > $(COUNTS)/bad/slvt_limit.log 2>&1; \
		test $$? -eq 1
	grep 'placed counts: FAIL slice routed: SLVT share [0-9.]*% of [0-9]* cells is over 1.0%' $(COUNTS)/bad/slvt_limit.log
	COUNTS_LEFS="$(COUNTS_LEFS)" COUNTS_INPUTS="slice routed $(COUNTS)/bad/missing.def" \
		COUNTS_TABLE=$(COUNTS)/bad/missing.rst $(COUNTS_SESSION) > $(COUNTS)/bad/missing.log 2>&1; \
		test $$? -eq 1
	grep 'placed counts: FAIL slice: the routed database .*/missing.def is missing' $(COUNTS)/bad/missing.log
	@echo "the placed counts failed on both bad inputs as they should"

# HOLD CELLS BY STAGE
# Cells that hold repair added, delay cells and buffers off the clock nets, at each stage of one
# level from the tree on (LEVEL=slice or translator).
HOLD_STAGES := 6_cts 7_global_route 8_detail_route 10_final

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(COUNTS)
	@HOLD_LEFS="$(COUNTS_LEFS)" HOLD_LEVEL=$(or $(LEVEL),slice) HOLD_PNR=$(BUILD)/$(or $(LEVEL),slice)/pnr \
		HOLD_STAGES="$(HOLD_STAGES)" HOLD_TABLE=$(COUNTS)/hold_cells_$(or $(LEVEL),slice).txt \
		$(OPENROAD) -no_init -no_splash -exit -threads 1 checks/hold_cells.tcl > $(COUNTS)/hold_cells_$(or $(LEVEL),slice).log 2>&1; \
		status=$$?; grep -E "^(level|slice|translator|hold cells)" $(COUNTS)/hold_cells_$(or $(LEVEL),slice).log; exit $$status
