# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# SCAN MODE
# Scan enable is held low, so the capture paths through the scan flops and the clock gates are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] translator_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# texture units
set_input_delay {*}$core_clock -max 470 $texture_inputs
set_input_delay {*}$core_clock -min 0 $texture_inputs
set_output_delay {*}$core_clock -max 470 $texture_outputs
set_output_delay {*}$core_clock -min 0 $texture_outputs

# L2 channels
set_input_delay {*}$core_clock -max 590 $channel_inputs
set_input_delay {*}$core_clock -min 0 $channel_inputs
set_output_delay {*}$core_clock -max 590 $channel_outputs
set_output_delay {*}$core_clock -min 0 $channel_outputs

# invalidate
set_input_delay {*}$core_clock -max 530 $invalidate_inputs
set_input_delay {*}$core_clock -min 0 $invalidate_inputs
set_output_delay {*}$core_clock -max 530 $invalidate_outputs
set_output_delay {*}$core_clock -min 0 $invalidate_outputs

# register port
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan, at half the period
set_input_delay {*}$core_clock -max 588 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 588 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 5000 $register_scan_input
set_input_delay {*}$register_clock -min 0 $register_scan_input
set_output_delay {*}$register_clock -max 5000 $register_scan_output
set_output_delay {*}$register_clock -min 0 $register_scan_output

# SCAN PATHS
# The chains cross the die to the scan pins on the west edge, which one core cycle can't span. In this mode
# scan_en is held low, so no scan input reaches a register and no scan output is read. Both are cut here
# and timed in shift instead. The proof is structural: the floorplan check traces every chain from its
# scan_in to its scan_out through SI and QN pins alone, so a scan input meets only SI pins, which a low
# scan_en deselects, and a scan output is driven only by the last flop of its chain.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
