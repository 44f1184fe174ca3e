source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir slice_clocks.tcl]

load_stage_corners 5_detail_place 0
set block [ord::get_db_block]
set slices [check_macros]

# CLOCK TREE
# The trunk, the tree to the slice pins and the taps are placed by the trunk script. The tree
# builder adds the leaf levels under each tap, and the register clock's tree.
source [file join $flow_dir translator_trunk.tcl]
set clock_cells [lsort -unique [lmap cell [get_lib_cells [cell_list clock]] {get_name $cell}]]
set register_clock_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis \
  -clk_nets [lmap net [concat $tap_nets $register_clock_net] {$net getName}] \
  -buf_list $clock_cells \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}[tree_options]

# CLOCK OFFSETS
# The constraints are read again once the clocks move, so that the budgets' reference register
# is chosen on the balanced tree.
read_constraints_after_tree
estimate_parasitics -placement
balance_tap_clocks $slices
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

# CLOCK BALANCE
foreach corner $flow_corners {
  puts "clock latency at $corner, slice trees included"
  report_clock_latency -clock clk -corner $corner -include_internal_latency
}
report_clock_balance $slices

save_stage 6_cts
