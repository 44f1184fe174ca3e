include = "signoff/translator.limits.toml"
design = "designs/translator.json"

[files]
synth = "build/translator/synth.v"
def = "build/translator/pnr/5_detail_place.def"
gds = "build/translator/pnr/texture_translator.gds"

[[mode]]
name = "func"
sdc = ["constraints/translator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/translator_shift.sdc"]

# The register port crossings and the reset inputs are bounded to one core period.
[timing]
max_delay_ns = 1.176

[[macro]]
name = "translator_slice"
lef = "build/slice/pnr/translator_slice.lef"
gds = "build/slice/pnr/translator_slice.gds"
lib = { slow = "build/slice/pnr/translator_slice_ss.lib", typical = "build/slice/pnr/translator_slice_tt.lib", fast = "build/slice/pnr/translator_slice_ff.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties the top's scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset port is asynchronous and meets only its own domain's two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the register request is held in reg_clk until its acknowledge and synchronised into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge"]
reason = "the acknowledge is held in clk until the request falls and synchronised into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "the access is held in reg_clk while the request is high and read in clk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "the read data is held in clk while the acknowledge is high and captured in reg_clk only after the synchronised acknowledge"

[[coverage.exclude]]
module = "slice_miss_table"
text = ["if (fill_head_valid) begin"]
reason = "the first beat of a metadata fill is popped only when its second beat is already buffered, so the second beat is always there in FILL_M_BEAT1"

[[coverage.exclude]]
module = "slice_miss_table"
text = ["default: begin"]
reason = "the fill state register holds only its ten encoded states, so the case default is never taken"
