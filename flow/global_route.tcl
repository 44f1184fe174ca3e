source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_stage_corners 6_cts

# ROUTING LAYERS
# The tree's nets start on M4, so that their long runs stay off the crowded M2 and M3, unless the
# level's settings start them higher.
if {![info exists min_clock_routing_layer]} {
  set min_clock_routing_layer M4
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# REGISTER FILE PINS
# The register file's M4 supply strips end 24 nm from its signal pins, so a via dropped onto a pin
# from M5 leaves its M4 enclosure against a strip. An M5 blockage along the pin edge makes the
# router enter every pin along M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach macro [macros_of fakeregfile_128x64] {
  set box [$macro getBBox]
  set pin_box [[$macro findITerm rdata_out\[0\]] getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set edge [$box xMin]
    set inward 1
  } else {
    set edge [$box xMax]
    set inward -1
  }
  set outside [expr {$edge - $inward * round(0.2 * $dbu)}]
  set inside [expr {$edge + $inward * round(0.4 * $dbu)}]
  odb::dbObstruction_create $block $m5 [expr {min($outside, $inside)}] [$box yMin] \
    [expr {max($outside, $inside)}] [$box yMax]
}

# GLOBAL ROUTE
# Routing stops on any overflow, and the congestion report stays for the reader.
global_route \
  -congestion_report_file [file join $results 7_global_route.congestion.rpt] \
  -verbose

estimate_parasitics -global_routing
puts "before repair on global routes"
report_checks -path_delay max -corner SS -format slack_only
report_checks -path_delay min -corner FF -format slack_only

# TIMING REPAIR ON GLOBAL ROUTES
# At the top, the routed tree's delays first move the taps and the slices' clocks back to one
# mean.
global_route -start_incremental
if {[info exists ::env(FLOW_BLOCK_CLOCK)]} {
  source [file join $flow_dir slice_clocks.tcl]
  balance_tap_clocks [check_macros]
  read_constraints_after_tree
  estimate_parasitics -global_routing
  balance_slice_clocks [check_macros]
  read_constraints_after_tree
  estimate_parasitics -global_routing
}
repair_electrical
repair_timing -setup -skip_buffer_removal
# The top's flop-to-flop paths between clock taps lose a few picoseconds of hold from global to
# detailed routes, so the top sets a larger margin here than the slice's 5 ps.
repair_hold [expr {[info exists route_hold_margin] ? $route_hold_margin : 5}]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file [file join $results 7_global_route.congestion_repair.rpt]

# ANTENNAS
# The kit's technology LEF states no antenna rule and its library has no diode cell, so the check
# finds nothing to repair. It stays in, and stops the stage if a later kit's rules find a net.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  stop_stage "$antenna_nets nets break the antenna rules"
}

# STAGE CHECKS
check_constraints
check_macros
check_supplies 1

estimate_parasitics -global_routing
report_corner_timing 7_global_route
if {[info exists ::env(FLOW_BLOCK_CLOCK)]} {
  report_clock_balance [check_macros]
}
save_stage 7_global_route
