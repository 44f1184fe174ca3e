# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]

# SCAN MODE
# Scan enable is held low, so the capture paths through the scan flops and the clock gates are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] slice_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# texture unit
# The outside gets 90 ps more than at the top's ports, for the top's port buffer and wire (40 ps) and the
# offset of this slice's registers from the top's mean clock arrival (50 ps either way at every corner).
# The same 50 ps offset is taken for hold: inputs may change 50 ps before this slice's mean arrival and
# outputs must hold 50 ps after it, so the slice carries its own hold cells on these ports and the top needs
# none ahead of the slice.
set_input_delay {*}$core_clock -max 560 $texture_inputs
set_input_delay {*}$core_clock -min -50 $texture_inputs
set_output_delay {*}$core_clock -max 560 $texture_outputs
set_output_delay {*}$core_clock -min -50 $texture_outputs

# spine
# Each spine port meets one top flop beside the south edge, whose clock to output, wire and clock offset take 200 ps.
set_input_delay {*}$core_clock -max 200 $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max 200 $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# scan, at half the period
set_input_delay {*}$core_clock -max 588 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 588 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
