source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)
set views_sdc [file join $results handoff_views.sdc]
file mkdir $handoff

# NETLISTS, ABSTRACT AND VIEW CONSTRAINTS
if {$corner eq "none"} {
  set ::clock_tree_built 1
  load_stage 10_final

  # Fill, decap and tap cells carry no logic, so the logical netlist leaves them out and the
  # physical one keeps them with their supply connections.
  set physical_cells [concat [cell_list fill] [cell_list tap]]
  set logical [file join $handoff $design_top.v]
  set physical [file join $handoff ${design_top}_physical.v]
  write_verilog -remove_cells $physical_cells $logical
  write_verilog -include_pwr_gnd $physical

  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} {
      incr placed
    }
  }
  foreach {file expected} [list $logical 0 $physical $placed] {
    set channel [open $file]
    set found 0
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master] && $master in $physical_cells} {
        incr found
      }
    }
    close $channel
    if {$found != $expected} {
      stop_stage "$file holds $found fill and tap cells, the database $expected"
    }
    puts "[file tail $file]: $found fill and tap cells"
  }

  # The slice's abstract and views are those that the top was built with, so only the top
  # writes new ones here.
  if {$level eq "slice"} {
    exit
  }

  # Chip integration routes nothing over the block, which uses every layer up to M9, so each
  # layer in use is blocked whole and only the pins stay open.
  write_abstract_lef -bloat_occupied_layers [file join $handoff $design_top.lef]

  write_sdc [file join $results handoff_views_full.sdc]
  set source [open [file join $results handoff_views_full.sdc]]
  set target [open $views_sdc w]
  puts $target "# Written by flow/handoff_views.tcl from the top's constraints, without driving cells."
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
# Each corner has a session of its own, so that no view takes another corner's delays.
read_db [file join $results 10_final.odb]
read_libraries $corner
read_constraints $views_sdc
set_propagated_clock [all_clocks]
read_spef [file join $results $design_top.spef]
set corner_name [string tolower $corner]
write_timing_model -library_name ${design_top}_$corner_name [file join $handoff ${design_top}_$corner_name.lib]
