source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set routed [file join $results routed]
set views_sdc [file join $routed views.sdc]
file mkdir $routed

# ABSTRACT AND VIEW CONSTRAINTS
# As for the placed views, the constraints lose their set_driving_cell lines, and the port
# budgets count from the routed tree's mean clock arrival.
if {$corner eq "none"} {
  set ::clock_tree_built 1
  load_stage 10_final
  write_abstract_lef -bloat_occupied_layers [file join $routed $design_top.lef]
  write_sdc [file join $routed views_full.sdc]
  set source [open [file join $routed views_full.sdc]]
  set target [open $views_sdc w]
  puts $target "# Written by flow/slice_views_routed.tcl from the slice constraints, without driving cells."
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  exit
}

# TIMING VIEW OF ONE CORNER
read_db [file join $results 10_final.odb]
read_libraries $corner
read_constraints $views_sdc
set_propagated_clock [all_clocks]
read_spef [file join $results $design_top.spef]
set corner_name [string tolower $corner]
write_timing_model -library_name ${design_top}_$corner_name [file join $routed ${design_top}_$corner_name.lib]

# REGISTER CLOCK ARRIVAL
# The timing view gives the top the slice's shortest and longest clock paths but not the mean
# arrival at its registers, from which the slice's port budgets count. Each register counts
# midway between its early and late arrival, as in the budgets. The top's tree and global route
# stages read the figure from this file to balance the slice against the top's own registers.
set arrivals [lmap pin [all_registers -clock_pins] {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}]
if {[llength $arrivals] == 0} {
  stop_stage "no register clock pins found for the mean arrival"
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set channel [open [file join $routed ${design_top}_clock_$corner_name.tcl] w]
puts $channel "# Written by flow/slice_views_routed.tcl: mean clock arrival in ps at the slice's [llength $arrivals] register clock pins at $corner."
puts $channel "set slice_register_arrival($corner) [format %.1f $mean_arrival]"
close $channel
