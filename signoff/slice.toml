include = "signoff/slice.limits.toml"
design = "designs/slice.json"

# The build folder, which make passes with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/slice/synth.v"
def = "$build/slice/pnr/10_final.def"
gds = "$build/slice/pnr/translator_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Port budgets of the slice. The texture unit ports give the outside 90 ps more than the top's
# 470 ps, for the top's port buffer and the clock offset between the levels, and their -50 ps
# minimum delays keep the hold cells for that offset inside the slice. Each spine port meets one
# top flop beside the slice's south edge, which takes 200 ps of the period.
[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["rst_n", "alloc_*", "fill_*", "inv_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Each SRAM must count as at least 1.5 mW, and the sector SRAM as 2.5 mW. Sign-off adds macro_mw
# to the power of the SRAM's own view, so only what a view falls short is added. The sector SRAM's
# view gives 2.42 mW and gets 0.1 mW, and every other view gives more than 2.4 mW. The shortfall
# must be read again from power/instances.tsv when the views or the workload change.
[power]
macro_mw = { fakeram_256x128 = 0.1 }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus carries the register port's whole word, and bits 31:26 of a descriptor are reserved"

[[coverage.exclude]]
module = "slice_miss_table"
text = ["if (fill_head_valid) begin"]
reason = "the first beat of a metadata fill is popped only when its second beat is already buffered, so the second beat is always there in FILL_M_BEAT1"

[[coverage.exclude]]
module = "slice_miss_table"
text = ["default: begin"]
reason = "the fill state register holds only its ten encoded states, so the case default is never taken"
