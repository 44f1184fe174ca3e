# CELL COUNT
.PHONY: cell-count
cell-count: $(BUILD)/slice/synth.v $(BUILD)/translator/synth.v $(BUILD)/tech/tech.tcl
	tclsh checks/cell_count.tcl $(BUILD)/tech/merged.lef $(BUILD)/cell_count.rst \
		slice=$(BUILD)/slice/synth.v translator=$(BUILD)/translator/synth.v
