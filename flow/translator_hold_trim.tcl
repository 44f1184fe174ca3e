source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

# HOLD CELLS THAT OUTLIVE THE TREE
# The tree stage repairs hold on the clocks as they stand before global route, which then moves
# the taps and the slices' clocks by delay cells. Some paths keep hold cells that they no longer
# need: on R6's top, routed again from its tree stage, l2_fill_data[211] ran through six of them
# to a fill port register, 56 ps above hold on global routes and 29 ps above setup, and failed
# setup by 4.5 ps in flat timing. Here the cells on paths with more than 25 ps of hold and less
# than 60 ps of setup slack come out, and the hold repair puts back what the paths then need,
# 5 ps at slice pins as in the global route stage and the stage's larger margin at registers,
# working only on those paths.
load_stage_corners 7_global_route
estimate_global_routing
report_hold_counts "before the trim"
# Hold repair names each cell that it adds hold and a number, and this step takes out no other.
set trim {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {(^|[./])hold[0-9]+$} [$inst getName]]} continue
  # A cell on a port's net stays unless the net on its other side meets only plain buffers, which
  # this step never removes, so that every port keeps a buffer.
  set at_port 0
  set other_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] > 0} { set at_port 1 } else { lappend other_nets $net }
  }
  if {$at_port} {
    set beside_logic 0
    foreach net $other_nets {
      foreach other [$net getITerms] {
        set other_master [[[$other getInst] getMaster] getName]
        if {[$other getInst] ne $inst && ![string match BUF* $other_master]} {
          set beside_logic 1
        }
      }
    }
    set at_port $beside_logic
  }
  if {$at_port} continue
  set pin [get_pins -quiet "[get_full_name [sta::db_inst_to_sta $inst]]/Y"]
  if {$pin eq ""} continue
  if {[get_property $pin slack_max] < 60 && [get_property $pin slack_min] > 25} {
    lappend trim [sta::db_inst_to_sta $inst]
  }
}
puts "hold trim: [llength $trim] hold cells on paths with hold above 25 ps and setup below 60 ps"

# REPAIR ON SHORT PATHS ALONE
# Endpoints short of the margin at FF, at slice pins or at registers, have their paths' cells and
# nets freed for the repair, and everything else is held untouched.
proc repair_short_paths {margin at_slice_pins} {
  set short_ends [find_timing_paths -path_delay min -corner FF -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set free_nets {}
  set free_cells {}
  set count 0
  foreach path_end $short_ends {
    set end_cell [get_cells -quiet -of_objects [[$path_end path] pin]]
    set slice_pin [expr {$end_cell ne "" && [[[sta::sta_to_db_inst $end_cell] getMaster] isBlock]}]
    if {$slice_pin != $at_slice_pins} continue
    incr count
    foreach pin [[$path_end path] pins] {
      lappend free_nets {*}[get_nets -quiet -of_objects $pin]
      set name [get_full_name $pin]
      if {[string first / $name] > 0} {
        lappend free_cells {*}[get_cells -quiet -of_objects [get_pins $name]]
      }
    }
  }
  puts "hold trim: $count [expr {$at_slice_pins ? {slice pins} : {register endpoints}}] short of $margin ps at FF"
  if {$count == 0} return
  set_dont_touch [get_nets *]
  set_dont_touch [get_cells *]
  unset_dont_touch $free_nets
  unset_dont_touch $free_cells
  repair_hold $margin
  unset_dont_touch [get_nets *]
  unset_dont_touch [get_cells *]
  estimate_global_routing
}

if {[llength $trim] > 0} {
  global_route -start_incremental
  remove_buffers $trim
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        stop_stage "port [$bterm getName] meets [[$iterm getInst] getName] with no buffer after the removal"
      }
    }
  }
  estimate_global_routing
  report_hold_counts "after the removal"
  repair_short_paths 5 1
  repair_short_paths $route_hold_margin 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file [file join $results 7_global_route.congestion_trim.rpt]
  estimate_global_routing
}
report_hold_counts "after the trim"
report_corner_timing 7_global_route_trim
save_stage 7_global_route
