source [file join [file dirname [info script]] common.tcl]

load_netlist
check_constraints

# DIE, CORE AND ROWS
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $tech_site
source $tech_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACRO PLACEMENT
# Macro pins sit on M4 at the track offset from the macro's origin, so every origin moves to a
# multiple of the M4 pitch inside the core, up from a spot on the south side and down from one
# on the north side.
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set track_pitch [expr {$track_step / double($dbu)}]

proc place_on_track {inst x y {snap up}} {
  if {$snap eq "up"} {
    set y [expr {ceil($y / $::track_pitch - 1e-6) * $::track_pitch}]
  } else {
    set y [expr {floor($y / $::track_pitch + 1e-6) * $::track_pitch}]
  }
  set orientation [dict get $::macro_orientation [[$inst getMaster] getName]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  $inst setHalo [expr {round($::macro_halo * $::dbu)}] [expr {round($::macro_halo * $::dbu)}] \
    [expr {round($::macro_halo * $::dbu)}] [expr {round($::macro_halo * $::dbu)}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

set west_macros [macros_of fakeram7_64x256]
set tag [lsearch -all -inline -glob [lmap inst $west_macros {$inst getName}] $tag_macro_pattern]
if {[llength $west_macros] != 2 || [llength $tag] != 1} {
  stop_stage "expected two fakeram7_64x256, one of them named $tag_macro_pattern"
}
set tag [$block findInst [lindex $tag 0]]
set translation [lsearch -inline -not -exact $west_macros $tag]
set sector [macros_of fakeram_256x128]
set return_file [macros_of fakeregfile_128x64]
set waiter [macros_of fakeram_256x64]
foreach {name list} [list sector $sector return $return_file waiter $waiter] {
  if {[llength $list] != 1} {
    stop_stage "expected one $name macro, found [llength $list]"
  }
}

# The translation and tag SRAMs stand on the west edge with their pins to the east, and the
# intake keeps the rows between them and the north edge.
lassign [macro_size $tag] west_width west_height
place_on_track $tag $core_left $core_bottom
place_on_track $translation $core_left [expr {$core_bottom + $west_height + $macro_halo}]

# The sector SRAM stands in the north-east corner with its pins to the west, and the return
# SRAM stands beside it across the sector's pin channel, near the response port.
lassign [macro_size $sector] sector_width sector_height
set sector_left [expr {$core_right - $sector_width}]
place_on_track $sector $sector_left [expr {$core_top - $sector_height}] down

lassign [macro_size $return_file] return_width return_height
place_on_track $return_file [expr {$sector_left - $pin_channel - $return_width}] [expr {$core_top - $return_height}] down

# The waiter SRAM stands on the south edge below the return SRAM, between the miss table to its
# west and the queues and fill buffer under the sector SRAM.
lassign [macro_size $waiter] waiter_width waiter_height
place_on_track $waiter [expr {$sector_left - $pin_channel - $waiter_width}] $core_bottom

check_macros

# PIN CHANNELS
# Soft blockages keep the global placer off each macro's pin side, and leave room there for the
# hold and repair buffers that the macro inputs need later.
foreach inst [list $tag $translation $sector $return_file $waiter] {
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($dbu)}]
    create_blockage -region [list $edge $low [expr {$edge + $pin_channel}] $high] -soft
  } else {
    set edge [expr {[$box xMin] / double($dbu)}]
    create_blockage -region [list [expr {$edge - $pin_channel}] $low $edge $high] -soft
  }
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master [cell_list tap] \
  -endcap_master [cell_list tap] \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
place_planned_pins $pin_plan

# POWER GRID
source [file join $flow_dir slice_grid.tcl]
check_supplies

save_stage 1_floorplan
