# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# SCAN MODE
# Scan enable is held high, so the chains and the clock gates' test enable are timed at the tester's clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] slice_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# every port at half the period
set inputs [concat $texture_inputs $spine_inputs $scan_inputs]
set outputs [concat $texture_outputs $spine_outputs $scan_outputs]
set_input_delay {*}$core_clock -max 5000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 5000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
