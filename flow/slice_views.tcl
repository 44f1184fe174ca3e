source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set views_sdc [file join $results views.sdc]

# ABSTRACT AND VIEW CONSTRAINTS
# A driving cell on the ports would count the driver into every arc of the views, so they are
# written from the flat constraints less their set_driving_cell lines.
if {$corner eq "none"} {
  load_stage 5_detail_place
  write_abstract_lef -bloat_occupied_layers [file join $results $design_top.lef]
  write_sdc [file join $results views_full.sdc]
  set source [open [file join $results views_full.sdc]]
  set target [open $views_sdc w]
  puts $target "# Written by flow/slice_views.tcl from the slice constraints, without driving cells."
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
read_db [file join $results 5_detail_place.odb]
read_libraries $corner
read_constraints $views_sdc
estimate_parasitics -placement
set corner_name [string tolower $corner]
write_timing_model -library_name ${design_top}_$corner_name [file join $results ${design_top}_$corner_name.lib]
