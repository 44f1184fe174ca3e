source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_stage_corners 5_detail_place 0
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers, and hold repair would then pad every SRAM input. Their clock pins leave the clock
# net here and join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach macro [check_macros] {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_clock_pins $iterm
    }
  }
}
set register_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend register_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins wait for the register tree"

# CLOCK TREE
set clock_cells [lsort -unique [lmap cell [get_lib_cells [cell_list clock]] {get_name $cell}]]
clock_tree_synthesis \
  -buf_list $clock_cells \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  {*}[tree_options]

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from the same net as the
# leaf buffer of its nearest register, so that it is clocked at the depth of the registers that
# launch into it and capture from it.
set dbu [$block getDbUnitsPerMicron]
set buffer_gap [expr {round(($macro_halo + 1.0) * $dbu)}]
set macros_with_pins [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]]
set sram_buffers {}
foreach macro $macros_with_pins {
  set pins {}
  foreach iterm $sram_clock_pins {
    if {[$iterm getInst] eq $macro} {
      lappend pins $iterm
    }
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach register $register_clock_pins {
    lassign [[$register getInst] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf_buffer [[[$nearest getNet] getFirstOutput] getInst]
  set leaf_input ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set leaf_output_name [[$iterm getMTerm] getName]
    }
  }
  set name [string map {. _ / _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
  [$buffer findITerm $leaf_output_name] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  set macro_box [$macro getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $buffer_gap - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $buffer_gap}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts "[$macro getName] takes its clock from [$buffer getName], beside [$leaf_buffer getName]"
}

# SRAM CLOCK BALANCE
# An SRAM clock pin loads its buffer two to five times as much as a leaf cluster does, so a copy
# of the leaf buffer clocks the SRAM 20 to 50 ps after the registers. Each SRAM buffer takes the
# size that brings its pins nearest the registers' mean arrival at SS.
read_constraints_after_tree
estimate_parasitics -placement
set register_mean [dict create]
foreach corner $flow_corners {
  dict set register_mean $corner [mean_clock_arrival clk $corner]
}
set buffer_sizes [lsearch -all -inline -glob $clock_cells BUF*]
foreach buffer $sram_buffers {
  set pin [get_pins -of_objects [get_nets [[$buffer findITerm Y] getNet]] -filter "direction == input"]
  set pin [lindex $pin 0]
  set best ""
  foreach size $buffer_sizes {
    replace_cell [$buffer getName] $size
    set offset [expr {[clock_pin_arrival $pin SS] - [dict get $register_mean SS]}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $size $offset]
    }
  }
  replace_cell [$buffer getName] [lindex $best 0]
  set offset_ff [expr {[clock_pin_arrival $pin FF] - [dict get $register_mean FF]}]
  puts [format "%s: %s, %+.1f ps from the registers' mean at SS and %+.1f ps at FF" \
    [get_full_name $pin] [lindex $best 0] [lindex $best 1] $offset_ff]
}
detailed_placement

# TIMING REPAIR AFTER THE TREE
read_constraints_after_tree
estimate_parasitics -placement
report_clock_skew -corner SS
repair_electrical
repair_timing -setup -skip_buffer_removal
repair_hold 10
detailed_placement
check_placement -verbose

# STAGE CHECKS
check_constraints
check_macros
check_supplies 1

estimate_parasitics -placement
report_corner_timing 6_cts
save_stage 6_cts
