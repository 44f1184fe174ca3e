source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir slice_clocks.tcl]

load_stage_corners 5_detail_place 0
set block [ord::get_db_block]
set slices [check_macros]

# CLOCK TREE
# Each slice's clock pin is a sink whose own tree the slice's timing view gives as insertion
# delay. The tree builder reaches each pin that much earlier than the top's registers, so that
# the slices' registers and the top's are clocked together at SS and at FF alike.
set clock_cells [lsort -unique [lmap cell [get_lib_cells [cell_list clock]] {get_name $cell}]]
set tree_options {}
if {[info exists ::env(FLOW_TREE_OPTIONS)]} {
  set tree_options $::env(FLOW_TREE_OPTIONS)
}
clock_tree_synthesis \
  -buf_list $clock_cells \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}$tree_options

# SLICE CLOCK OFFSET
# The constraints are read again once the slices' clocks move, so that the budgets' reference
# register is chosen on the balanced tree.
read_constraints_after_tree
estimate_parasitics -placement
balance_slice_clocks $slices

# TIMING REPAIR AFTER THE TREE
read_constraints_after_tree
estimate_parasitics -placement
repair_electrical
repair_timing -setup -skip_buffer_removal
repair_hold 10
detailed_placement
check_placement -verbose

# STAGE CHECKS
check_constraints
check_macros
check_supplies 1

estimate_parasitics -placement
report_corner_timing 6_cts

# SLICE CLOCK BALANCE
set clock_pin [[[[lindex $slices 0] getMaster] findMTerm clk] getName]
# Each line gives a slice's clock pin arrival and the arrival at its registers, which adds the
# slice's own insertion delay, against the top registers' latest and earliest latency.
foreach corner $flow_corners {
  puts "clock latency at $corner, slice trees included"
  report_clock_latency -clock clk -corner $corner -include_internal_latency
}
foreach slice $slices {
  set pin [get_pins [$slice getName]/$clock_pin]
  puts [format "%s clock pin arrival %.1f to %.1f ps" [$slice getName] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

save_stage 6_cts
