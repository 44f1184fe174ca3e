# From the clock tree on, each stage times setup at SS and hold at FF in one session.
set flow_corners {SS FF}

# STAGE DATABASES WITH BOTH CORNERS
proc load_stage_corners {name {tree_built 1}} {
  set ::clock_tree_built $tree_built
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach library $::tech_libs($corner) {
      read_liberty -corner $corner $library
    }
    if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
      read_liberty -corner $corner [dict get $::env(FLOW_BLOCK_LIBS) $corner]
    }
  }
  read_db [file join $::results $name.odb]

  # The FF libraries lack a few arcs of the SS ones (XOR2 and XNOR2), which the timer reports
  # when it first builds its graph. That happens here, so that the constraint check below sees
  # only messages of the constraints.
  report_worst_slack -max
  read_constraints
  set_clock_wires
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Clock nets are estimated on M5, where the tree's long wires run, and not at the platform's
# mean of all layers, which has nearly three times M5's resistance.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# The constraints are read again once the tree stands, so that the port budgets count from the
# registers' mean clock arrival at each corner.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_clock_wires
  set_propagated_clock [all_clocks]
}

# CLOCK ARRIVAL AT ONE PIN
# Midway between the early and late arrival of the rising edge at one corner, as the port budgets
# count it.
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stop_stage "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# HOLD CELLS
# The delay cells are barred everywhere else and freed for hold repair alone.
proc repair_hold {margin} {
  unset_dont_use [cell_list hold]
  repair_timing -hold -hold_margin $margin
  set_dont_use [cell_list hold]
}

# CORNER REPORT
proc report_corner_timing {name} {
  puts "worst setup slack at SS"
  report_checks -path_delay max -corner SS -format slack_only
  report_tns -max
  puts "worst hold slack at FF"
  report_checks -path_delay min -corner FF -format slack_only
  puts "worst hold slack at SS"
  report_checks -path_delay min -corner SS -format slack_only
  report_tns -min
  report_clock_skew -corner SS
  report_clock_skew -corner FF
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [file join $::results $name.timing.rpt]
  report_checks -path_delay max -corner SS -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -corner FF -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $::results $name.hold.rpt]
  report_checks -path_delay max -corner SS -group_path_count 20 -sort_by_slack -format end \
    > [file join $::results $name.ends.rpt]
  puts "worst paths in $report and [file join $::results $name.hold.rpt]"
}
