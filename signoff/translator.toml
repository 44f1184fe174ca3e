include = "signoff/translator.limits.toml"
design = "designs/translator.json"

# The top's layout holds eight slices in full, so its deck and trace steps get three times the time.
patience = 3

# The build folder, which make passes with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/translator/synth.v"
def = "$build/translator/pnr/10_final.def"
gds = "$build/translator/pnr/texture_translator.gds"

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
lef = "$build/slice/pnr/routed/translator_slice.lef"
gds = "$build/slice/pnr/translator_slice.gds"
lib = { slow = "$build/slice/pnr/routed/translator_slice_ss.lib", typical = "$build/slice/pnr/routed/translator_slice_tt.lib", fast = "$build/slice/pnr/routed/translator_slice_ff.lib" }
report = "$build/slice_signoff/report.json"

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
scheme = "synchroniser"
from = ["u_register_file.ready"]
reason = "ready is held in clk, falls only in the core reset and rises once the request is seen low, and is synchronised into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_addr", "u_register_port.request_wdata"]
reason = "the access is held in reg_clk while the request is high and read in clk only after the synchronised request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "the slices' chains take their scan inputs straight from the top's ports, which in func select nothing, since scan_en holds every SI pin deselected"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "the read data is written in clk only at the end of an access whose request the register side raised after it saw the last acknowledge low and the core side ready, the core reset leaves it as it is, and reg_clk captures it only after the synchronised acknowledge"

[[coverage.exclude]]
module = "slice_miss_table"
text = ["if (fill_head_valid) begin"]
reason = "the first beat of a metadata fill is popped only when its second beat is already buffered, so the second beat is always there in FILL_M_BEAT1"

[[coverage.exclude]]
module = "slice_miss_table"
text = ["default: begin"]
reason = "the fill state register holds only its ten encoded states, so the case default is never taken"

# Bumps stand in a checkerboard 43.2 um apart, on every second pair of M9 straps, in four rows
# 43.2 um apart about the die's middle line, VDD and VSS alternating along each row and from row
# to row. Each rail's bumps are then 86.4 um apart along a row and 61 um apart diagonally, 46 a
# rail. A bump is a 16 um pad over one M9 strap of its rail and feeds the strap at the pad's middle
# and at its two edges.
[power]
sources.VDD = [
  ["M9", 11.74, 9.69], ["M9", 11.74, 17.69], ["M9", 11.74, 25.69], ["M9", 98.14, 9.69], ["M9", 98.14, 17.69], ["M9", 98.14, 25.69],
  ["M9", 184.54, 9.69], ["M9", 184.54, 17.69], ["M9", 184.54, 25.69], ["M9", 270.94, 9.69], ["M9", 270.94, 17.69], ["M9", 270.94, 25.69],
  ["M9", 357.34, 9.69], ["M9", 357.34, 17.69], ["M9", 357.34, 25.69], ["M9", 443.74, 9.69], ["M9", 443.74, 17.69], ["M9", 443.74, 25.69],
  ["M9", 530.14, 9.69], ["M9", 530.14, 17.69], ["M9", 530.14, 25.69], ["M9", 616.54, 9.69], ["M9", 616.54, 17.69], ["M9", 616.54, 25.69],
  ["M9", 702.94, 9.69], ["M9", 702.94, 17.69], ["M9", 702.94, 25.69], ["M9", 789.34, 9.69], ["M9", 789.34, 17.69], ["M9", 789.34, 25.69],
  ["M9", 875.74, 9.69], ["M9", 875.74, 17.69], ["M9", 875.74, 25.69], ["M9", 962.14, 9.69], ["M9", 962.14, 17.69], ["M9", 962.14, 25.69],
  ["M9", 54.94, 52.88], ["M9", 54.94, 60.88], ["M9", 54.94, 68.88], ["M9", 141.34, 52.88], ["M9", 141.34, 60.88], ["M9", 141.34, 68.88],
  ["M9", 227.74, 52.88], ["M9", 227.74, 60.88], ["M9", 227.74, 68.88], ["M9", 314.14, 52.88], ["M9", 314.14, 60.88], ["M9", 314.14, 68.88],
  ["M9", 400.54, 52.88], ["M9", 400.54, 60.88], ["M9", 400.54, 68.88], ["M9", 486.94, 52.88], ["M9", 486.94, 60.88], ["M9", 486.94, 68.88],
  ["M9", 573.34, 52.88], ["M9", 573.34, 60.88], ["M9", 573.34, 68.88], ["M9", 659.74, 52.88], ["M9", 659.74, 60.88], ["M9", 659.74, 68.88],
  ["M9", 746.14, 52.88], ["M9", 746.14, 60.88], ["M9", 746.14, 68.88], ["M9", 832.54, 52.88], ["M9", 832.54, 60.88], ["M9", 832.54, 68.88],
  ["M9", 918.94, 52.88], ["M9", 918.94, 60.88], ["M9", 918.94, 68.88],
  ["M9", 11.74, 96.09], ["M9", 11.74, 104.09], ["M9", 11.74, 112.09], ["M9", 98.14, 96.09], ["M9", 98.14, 104.09], ["M9", 98.14, 112.09],
  ["M9", 184.54, 96.09], ["M9", 184.54, 104.09], ["M9", 184.54, 112.09], ["M9", 270.94, 96.09], ["M9", 270.94, 104.09], ["M9", 270.94, 112.09],
  ["M9", 357.34, 96.09], ["M9", 357.34, 104.09], ["M9", 357.34, 112.09], ["M9", 443.74, 96.09], ["M9", 443.74, 104.09], ["M9", 443.74, 112.09],
  ["M9", 530.14, 96.09], ["M9", 530.14, 104.09], ["M9", 530.14, 112.09], ["M9", 616.54, 96.09], ["M9", 616.54, 104.09], ["M9", 616.54, 112.09],
  ["M9", 702.94, 96.09], ["M9", 702.94, 104.09], ["M9", 702.94, 112.09], ["M9", 789.34, 96.09], ["M9", 789.34, 104.09], ["M9", 789.34, 112.09],
  ["M9", 875.74, 96.09], ["M9", 875.74, 104.09], ["M9", 875.74, 112.09], ["M9", 962.14, 96.09], ["M9", 962.14, 104.09], ["M9", 962.14, 112.09],
  ["M9", 54.94, 139.28], ["M9", 54.94, 147.28], ["M9", 54.94, 155.28], ["M9", 141.34, 139.28], ["M9", 141.34, 147.28], ["M9", 141.34, 155.28],
  ["M9", 227.74, 139.28], ["M9", 227.74, 147.28], ["M9", 227.74, 155.28], ["M9", 314.14, 139.28], ["M9", 314.14, 147.28], ["M9", 314.14, 155.28],
  ["M9", 400.54, 139.28], ["M9", 400.54, 147.28], ["M9", 400.54, 155.28], ["M9", 486.94, 139.28], ["M9", 486.94, 147.28], ["M9", 486.94, 155.28],
  ["M9", 573.34, 139.28], ["M9", 573.34, 147.28], ["M9", 573.34, 155.28], ["M9", 659.74, 139.28], ["M9", 659.74, 147.28], ["M9", 659.74, 155.28],
  ["M9", 746.14, 139.28], ["M9", 746.14, 147.28], ["M9", 746.14, 155.28], ["M9", 832.54, 139.28], ["M9", 832.54, 147.28], ["M9", 832.54, 155.28],
  ["M9", 918.94, 139.28], ["M9", 918.94, 147.28], ["M9", 918.94, 155.28]
]
sources.VSS = [
  ["M9", 51.74, 9.69], ["M9", 51.74, 17.69], ["M9", 51.74, 25.69], ["M9", 138.14, 9.69], ["M9", 138.14, 17.69], ["M9", 138.14, 25.69],
  ["M9", 224.54, 9.69], ["M9", 224.54, 17.69], ["M9", 224.54, 25.69], ["M9", 310.94, 9.69], ["M9", 310.94, 17.69], ["M9", 310.94, 25.69],
  ["M9", 397.34, 9.69], ["M9", 397.34, 17.69], ["M9", 397.34, 25.69], ["M9", 483.74, 9.69], ["M9", 483.74, 17.69], ["M9", 483.74, 25.69],
  ["M9", 570.14, 9.69], ["M9", 570.14, 17.69], ["M9", 570.14, 25.69], ["M9", 656.54, 9.69], ["M9", 656.54, 17.69], ["M9", 656.54, 25.69],
  ["M9", 742.94, 9.69], ["M9", 742.94, 17.69], ["M9", 742.94, 25.69], ["M9", 829.34, 9.69], ["M9", 829.34, 17.69], ["M9", 829.34, 25.69],
  ["M9", 915.74, 9.69], ["M9", 915.74, 17.69], ["M9", 915.74, 25.69],
  ["M9", 8.54, 52.88], ["M9", 8.54, 60.88], ["M9", 8.54, 68.88], ["M9", 94.94, 52.88], ["M9", 94.94, 60.88], ["M9", 94.94, 68.88],
  ["M9", 181.34, 52.88], ["M9", 181.34, 60.88], ["M9", 181.34, 68.88], ["M9", 267.74, 52.88], ["M9", 267.74, 60.88], ["M9", 267.74, 68.88],
  ["M9", 354.14, 52.88], ["M9", 354.14, 60.88], ["M9", 354.14, 68.88], ["M9", 440.54, 52.88], ["M9", 440.54, 60.88], ["M9", 440.54, 68.88],
  ["M9", 526.94, 52.88], ["M9", 526.94, 60.88], ["M9", 526.94, 68.88], ["M9", 613.34, 52.88], ["M9", 613.34, 60.88], ["M9", 613.34, 68.88],
  ["M9", 699.74, 52.88], ["M9", 699.74, 60.88], ["M9", 699.74, 68.88], ["M9", 786.14, 52.88], ["M9", 786.14, 60.88], ["M9", 786.14, 68.88],
  ["M9", 872.54, 52.88], ["M9", 872.54, 60.88], ["M9", 872.54, 68.88], ["M9", 958.94, 52.88], ["M9", 958.94, 60.88], ["M9", 958.94, 68.88],
  ["M9", 51.74, 96.09], ["M9", 51.74, 104.09], ["M9", 51.74, 112.09], ["M9", 138.14, 96.09], ["M9", 138.14, 104.09], ["M9", 138.14, 112.09],
  ["M9", 224.54, 96.09], ["M9", 224.54, 104.09], ["M9", 224.54, 112.09], ["M9", 310.94, 96.09], ["M9", 310.94, 104.09], ["M9", 310.94, 112.09],
  ["M9", 397.34, 96.09], ["M9", 397.34, 104.09], ["M9", 397.34, 112.09], ["M9", 483.74, 96.09], ["M9", 483.74, 104.09], ["M9", 483.74, 112.09],
  ["M9", 570.14, 96.09], ["M9", 570.14, 104.09], ["M9", 570.14, 112.09], ["M9", 656.54, 96.09], ["M9", 656.54, 104.09], ["M9", 656.54, 112.09],
  ["M9", 742.94, 96.09], ["M9", 742.94, 104.09], ["M9", 742.94, 112.09], ["M9", 829.34, 96.09], ["M9", 829.34, 104.09], ["M9", 829.34, 112.09],
  ["M9", 915.74, 96.09], ["M9", 915.74, 104.09], ["M9", 915.74, 112.09],
  ["M9", 8.54, 139.28], ["M9", 8.54, 147.28], ["M9", 8.54, 155.28], ["M9", 94.94, 139.28], ["M9", 94.94, 147.28], ["M9", 94.94, 155.28],
  ["M9", 181.34, 139.28], ["M9", 181.34, 147.28], ["M9", 181.34, 155.28], ["M9", 267.74, 139.28], ["M9", 267.74, 147.28], ["M9", 267.74, 155.28],
  ["M9", 354.14, 139.28], ["M9", 354.14, 147.28], ["M9", 354.14, 155.28], ["M9", 440.54, 139.28], ["M9", 440.54, 147.28], ["M9", 440.54, 155.28],
  ["M9", 526.94, 139.28], ["M9", 526.94, 147.28], ["M9", 526.94, 155.28], ["M9", 613.34, 139.28], ["M9", 613.34, 147.28], ["M9", 613.34, 155.28],
  ["M9", 699.74, 139.28], ["M9", 699.74, 147.28], ["M9", 699.74, 155.28], ["M9", 786.14, 139.28], ["M9", 786.14, 147.28], ["M9", 786.14, 155.28],
  ["M9", 872.54, 139.28], ["M9", 872.54, 147.28], ["M9", 872.54, 155.28], ["M9", 958.94, 139.28], ["M9", 958.94, 147.28], ["M9", 958.94, 155.28]
]
