# CONSTRAINTS
# Each mode file sources its level's common file, so a stage that reads one mode
# depends on the whole set of its level.
SLICE_FUNC_SDC := constraints/slice_func.sdc
SLICE_SHIFT_SDC := constraints/slice_shift.sdc
SLICE_SDC_FILES := $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) constraints/slice_common.sdc

TRANSLATOR_FUNC_SDC := constraints/translator_func.sdc
TRANSLATOR_SHIFT_SDC := constraints/translator_shift.sdc
TRANSLATOR_SDC_FILES := $(TRANSLATOR_FUNC_SDC) $(TRANSLATOR_SHIFT_SDC) constraints/translator_common.sdc
