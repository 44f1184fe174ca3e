# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# SCAN MODE
# Scan enable is held high, so the chains and the clock gates' test enable are timed at the tester's clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] translator_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# every port at half the period
set core_inputs [concat $texture_inputs $channel_inputs $invalidate_inputs $core_scan_inputs]
set core_outputs [concat $texture_outputs $channel_outputs $invalidate_outputs $core_scan_outputs]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set register_domain_inputs [concat $register_inputs $register_scan_input]
set register_domain_outputs [concat $register_outputs $register_scan_output]
set_input_delay {*}$register_clock -max 5000 $register_domain_inputs
set_input_delay {*}$register_clock -min 0 $register_domain_inputs
set_output_delay {*}$register_clock -max 5000 $register_domain_outputs
set_output_delay {*}$register_clock -min 0 $register_domain_outputs
