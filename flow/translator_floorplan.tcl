source [file join [file dirname [info script]] common.tcl]

load_netlist
check_constraints

# ROUTER SETTINGS
# The router's own settings for this level are kept in the database from here on.
if {[info exists ::env(FLOW_PNR_SETTINGS)]} {
  source $::env(FLOW_PNR_SETTINGS)
}

set db [ord::get_db]
set slices [macros_of $slice_master]
if {[llength $slices] != $slice_count} {
  stop_stage "expected $slice_count instances of $slice_master, found [llength $slices]"
}

# DIE, CORE AND ROWS
# The die follows from the slice's outline, the channels, the spine and the port strip.
set tech_units [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr {[[$db findMaster $slice_master] getWidth] / double($tech_units)}]
set slice_height [expr {[[$db findMaster $slice_master] getHeight] / double($tech_units)}]
proc on_slice_grid {value} {
  return [expr {ceil($value / $::slice_grid - 1e-6) * $::slice_grid}]
}
set slice_pitch [on_slice_grid [expr {$slice_width + $slice_channel}]]
set slice_left [on_slice_grid $core_margin]
set slice_bottom [on_slice_grid [expr {$core_margin + $spine_height}]]
# The core's east and north edges round up to whole sites and rows.
proc on_core_grid {value pitch} {
  return [expr {$::core_margin + ceil(($value - $::core_margin) / $pitch - 1e-6) * $pitch}]
}
set core_right [on_core_grid [expr {$slice_left + ($slice_count - 1) * $slice_pitch + $slice_width}] $tech_site_width]
set core_top [on_core_grid [expr {$slice_bottom + $slice_height + $port_strip_height}] $tech_row_height]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site $tech_site
source $tech_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE PLACEMENT
# The slices are sorted by their generate index, so that slice 0 stands at the west.
set ordered {}
foreach inst $slices {
  if {![regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    stop_stage "[$inst getName] carries no slice index"
  }
  lappend ordered [list $index $inst]
}
set slices [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]

set slice_positions {}
foreach inst $slices {
  set x [expr {$slice_left + [llength $slice_positions] * $slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] \
    -orientation [dict get $macro_orientation $slice_master] -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  $inst setHalo $halo 0 $halo 0
  lappend slice_positions $x
}
check_macros

# SPINE EDGE FENCES
array set edge_cells {}
foreach inst [$block getInsts] {
  if {[regexp $spine_edge_regexp [$inst getName] -> index]} {
    lappend edge_cells($index) $inst
  }
}
set slice_index 0
foreach x $slice_positions {
  if {![info exists edge_cells($slice_index)]} {
    stop_stage "slice $slice_index has no spine flops to fence"
  }
  set region [odb::dbRegion_create $block spine_edge_$slice_index]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round(($slice_bottom - $spine_edge_band) * $dbu)}] \
    [expr {round(($x + $slice_width) * $dbu)}] [expr {round($slice_bottom * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region spine_edge_$slice_index]
  foreach inst $edge_cells($slice_index) {
    $group addInst $inst
  }
  incr slice_index
}

# REGISTER FENCES
# The port's fence is made first, so that the request synchroniser stays out of the file's.
proc fence_cells {name pattern left top size} {
  set block [ord::get_db_block]
  lassign $size width height
  set bottom [expr {$top - $height}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round(($left + $width) * $::dbu)}] [expr {round(($bottom + $height) * $::dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    stop_stage "no cell matches $pattern for the fence $name"
  }
  puts "fence $name holds $members cells"
}

set fence_top [expr {$slice_bottom - $spine_edge_band}]
fence_cells register_port $register_port_regexp $slice_left $fence_top $register_port_fence
fence_cells register_file $register_file_regexp \
  [expr {$die_width / 2 - [lindex $register_file_fence 0] / 2}] $fence_top $register_file_fence

# TAPS
# Rows stop at the slices' sides, where the halo covers the channels, and run on under and over
# them, so the spine and the port strip keep rows as wide as the die.
tapcell \
  -distance 25 \
  -tapcell_master [cell_list tap] \
  -endcap_master [cell_list tap] \
  -halo_width_x $macro_halo \
  -halo_width_y 0.54

# PINS
# Each slice's texture ports stand on the north edge over the slice, in its own pins' spans.
set plan $pin_plan
set slice_index 0
foreach x $slice_positions {
  foreach {names width from to} $slice_pin_spans {
    set ports {}
    foreach name $names {
      if {$width > 0 && [string match *_data $name]} {
        lappend ports "$name\[[expr {($slice_index + 1) * $width - 1}]:[expr {$slice_index * $width}]\]"
      } else {
        lappend ports "$name\[$slice_index\]"
      }
    }
    lappend plan top [expr {($x + $from * $slice_width) / $die_width}] \
      [expr {($x + $to * $slice_width) / $die_width}] $ports
  }
  incr slice_index
}
place_planned_pins $plan

# POWER GRID
source [file join $flow_dir translator_grid.tcl]
check_supplies

save_stage 1_floorplan
