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

# TRUNK ESTIMATES ON GLOBAL ROUTES
# The global router leads long pieces of the trunk's wide nets over M2, which the estimate then
# prices at M2's narrow wires, while the detailed router builds them on M6 and M7 at the rule's
# width. On global routes the slices' registers' mean came 159 ps after the extraction's (run E0).
# The trunk's nets therefore keep the placement estimate, which prices them at the rule's width on
# their own layers, and every other net takes its global route's.
proc trunk_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Keeps the header, the name map and the nets named in a SPEF file, and drops every other net.
proc keep_spef_nets {source target names} {
  foreach name $names {
    set wanted($name) 1
  }
  set input [open $source]
  set output [open $target w]
  set map {}
  set keep 1
  set kept 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set index [lindex $line 1]
      set name [expr {[dict exists $map $index] ? [dict get $map $index] : $index}]
      set keep [info exists wanted($name)]
      incr kept $keep
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set map $index $name
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $kept
}

proc estimate_global_routing {} {
  set trunk [trunk_nets]
  if {[llength $trunk] == 0} {
    estimate_parasitics -global_routing
    return
  }
  set base [file join $::results trunk_estimate]
  estimate_parasitics -placement -spef_file $base.spef
  estimate_parasitics -global_routing
  foreach corner $::flow_corners {
    set kept [keep_spef_nets ${base}_$corner.spef ${base}_${corner}_trunk.spef $trunk]
    if {$kept != [llength $trunk]} {
      stop_stage "the placement estimate holds $kept of the [llength $trunk] trunk nets at $corner"
    }
    read_spef -corner $corner ${base}_${corner}_trunk.spef
    file delete ${base}_$corner.spef ${base}_${corner}_trunk.spef
  }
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

# HOLD REPAIR
# Hold repair takes the cells that the lists allow, as every other repair does. The platform's
# don't-use list bars the delay cells, so the buffers pad the short paths.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

# HOLD ENDPOINTS NEAR THE MARGIN
# Counts of the endpoints at FF whose hold slack lies under each bound in ps, all and on scan
# paths, so that a stage's log shows what each repair can select.
proc report_hold_counts {label {bounds {0 5 10 25}}} {
  set paths [find_timing_paths -path_delay min -corner FF -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [tcl::mathfunc::max {*}$bounds] -sort_by_slack]
  set counts {}
  foreach bound $bounds {
    set all 0
    set scan 0
    foreach path_end $paths {
      if {[$path_end slack] * 1e12 < $bound} {
        incr all
        set start [get_full_name [lindex [[$path_end path] pins] end]]
        set end [get_full_name [[$path_end path] pin]]
        if {[string match scan_in* $start] || [string match */SI $end] || [string match */scan_in* $end]} {
          incr scan
        }
      }
    }
    lappend counts "under $bound ps: $all ($scan on scan paths)"
  }
  puts "hold endpoints at FF, $label: [join $counts {, }]"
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
