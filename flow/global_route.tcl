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

estimate_global_routing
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
  estimate_global_routing
  balance_slice_clocks [check_macros]
  read_constraints_after_tree
  estimate_global_routing
}
repair_electrical
repair_timing -setup -skip_buffer_removal
repair_hold 5
# The top's flop-to-flop paths between clock taps lose a few picoseconds of hold from global to
# detailed routes, so the top repairs them again to a larger margin. The port buffers that meet a
# slice pin are held untouched in this pass: the slices carry their own hold cells on their port
# pins, and on R6's top this pass made texture port buffers into 40 ps delay cells, which took
# 25 ps of the port's setup budget in flat timing. Port paths to the top's own flops keep the
# larger margin, since their budget counts from a register on another tap.
if {[info exists route_hold_margin]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set port_nets {}
  set port_cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set nets {}
      set to_slice 0
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
        lappend nets $pin_net
        foreach other [$pin_net getITerms] {
          if {[[[$other getInst] getMaster] isBlock]} { set to_slice 1 }
        }
      }
      if {$to_slice} {
        lappend port_cells $inst
        lappend port_nets $net {*}$nets
      }
    }
  }
  puts "hold margin $route_hold_margin ps away from [llength $port_cells] port buffers at slice pins"
  foreach object [concat $port_nets $port_cells] { $object setDoNotTouch 1 }
  repair_hold $route_hold_margin
  foreach object [concat $port_nets $port_cells] { $object setDoNotTouch 0 }
}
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

estimate_global_routing
report_corner_timing 7_global_route
if {[info exists ::env(FLOW_BLOCK_CLOCK)]} {
  report_clock_balance [check_macros]
}
save_stage 7_global_route
