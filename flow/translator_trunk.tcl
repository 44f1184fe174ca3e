set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  stop_stage "the clk port drives no net"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# SINKS
# The slices' clock pins are taken west to east. Every other load of clk is a register of the top.
set slice_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins [list [pin_x $iterm] $iterm]
  } elseif {[$iterm isInputSignal]} {
    lappend top_sinks $iterm
  }
}
set slice_pins [lmap entry [lsort -real -index 0 $slice_pins] {lindex $entry 1}]
if {[llength $slice_pins] != $slice_count || [llength $top_sinks] == 0} {
  stop_stage "clk reaches [llength $slice_pins] slice pins and [llength $top_sinks] registers of the top"
}
foreach iterm [concat $slice_pins $top_sinks] {
  $iterm disconnect
}

# TREE LINES
# The trunk runs at the height of the clk port. Leaf buffers stand just under the spine-edge
# bands, which take no cells of the tree.
set trunk_y [expr {[[[$block findBTerm clk] getBBox] yMin] / double($dbu)}]
set slice_bottom [expr {[[[[lindex $slice_pins 0] getInst] getBBox] yMin] / double($dbu)}]
set leaf_y [expr {$slice_bottom - $spine_edge_band - 2 * $tech_row_height}]

# Each level of the tree below the centre runs on a line of its own, evenly spaced between the
# trunk and the leaves. On the trunk's line the west half ran back along the trunk (run E2), and
# on one shared line each half's repeater stood on its quarter's node, so three wide nets met at
# one spot. Where the router found no room there it took the wire along M3 and M4 for 30 um:
# slices 4 to 7 took their clock 40 ps late and hold missed by 12 ps (run R12).
set tree_levels [expr {int(round(log($slice_count) / log(2)))}]
proc tree_line {level} {
  return [expr {$::trunk_y + $level * ($::leaf_y - $::trunk_y) / double($::tree_levels)}]
}
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
if {$trunk_master eq "NULL"} {
  stop_stage "no clock cell $clock_trunk_cell"
}

# A buffer's output net takes the buffer's name with _net added, because a netlist reader can't
# hold a wire and a cell of one name.
proc clock_buffer {name input x y} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets ${name}_net
  return $net
}

# Repeaters stand evenly along a wire, at most the repeater spacing apart. The net that reaches
# the far end is returned unbuffered, for the node's own buffers.
proc clock_wire {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $::clock_repeater_spacing - 1e-6)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set fraction [expr {double($step) / $segments}]
    set net [clock_buffer ${name}_$step $net [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return $net
}

# A node of the binary tree stands midway between the nodes of its two halves, on its level's
# line. The centre node stands on the trunk's line, and a riser above it takes the clock to the
# first level's.
proc node_x {pins} {
  if {[llength $pins] == 1} {
    return [pin_x [lindex $pins 0]]
  }
  set half [expr {[llength $pins] / 2}]
  return [expr {([node_x [lrange $pins 0 $half-1]] + [node_x [lrange $pins $half end]]) / 2.0}]
}

# Each leaf drives one slice pin, and a tap beside it, on the same net, drives the top's registers
# nearest that slice.
proc clock_branch {name net from pins level} {
  set x [node_x $pins]
  if {[llength $pins] == 1} {
    set net [clock_wire $name $net $from [list $x $::leaf_y]]
    set index [lsearch -exact $::slice_pins [lindex $pins 0]]
    [lindex $pins 0] connect [clock_buffer clock_slice_$index $net $x $::leaf_y]
    lappend ::tap_nets [clock_buffer clock_tap_$index $net [expr {$x + $::clock_tap_offset}] $::leaf_y]
    return
  }
  set line [tree_line $level]
  set net [clock_wire $name $net $from [list $x $line]]
  set net [clock_buffer ${name}_node $net $x $line]
  if {$level == 0} {
    set line [tree_line 1]
    set net [clock_buffer ${name}_riser $net $x $line]
  }
  set half [expr {[llength $pins] / 2}]
  clock_branch ${name}_0 $net [list $x $line] [lrange $pins 0 $half-1] [expr {$level + 1}]
  clock_branch ${name}_1 $net [list $x $line] [lrange $pins $half end] [expr {$level + 1}]
}

# TRUNK AND SLICE TREE
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set trunk_nets {}
set tap_nets {}
set root_net [clock_buffer clock_root $clock_net $core_left $trunk_y]
clock_branch clock_tree $root_net [list $core_left $trunk_y] $slice_pins 0

# WIDE WIRES
# The trunk's wires are five times the minimum width from M4 up, a width that the layers' width
# tables allow, and twice the spacing. At the minimum width, resistance doubled the estimated
# delay of each 125 um run. M1 to M3 keep their own width for pin access. The short nets from
# the leaf buffers to a slice pin and to a tap's tree keep the plain rule: a wide wire into the
# slice's M5 clock pin left spacing faults at the pin on seven slices (run E4).
create_ndr -name clock_trunk -width {M1:M3 *1 M4:M7 *5} -spacing {M1:M3 *1 M4:M7 *2}
set wide_nets {}
foreach name $trunk_nets {
  if {![string match clock_slice_* $name] && ![string match clock_tap_* $name]} {
    assign_ndr -ndr clock_trunk -net $name
    lappend wide_nets $name
  }
}

# The router's own settings for the wide nets, such as the layers they keep to.
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
  source $::env(FLOW_TRUNK_HOOK)
}

# TAPS
# Each register of the top joins the tap of the slice whose pin is nearest along the spine.
set tap_xs [lmap iterm $slice_pins {pin_x $iterm}]
foreach iterm $top_sinks {
  set x [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
  set nearest 0
  for {set index 1} {$index < [llength $tap_xs]} {incr index} {
    if {abs($x - [lindex $tap_xs $index]) < abs($x - [lindex $tap_xs $nearest])} {
      set nearest $index
    }
  }
  $iterm connect [lindex $tap_nets $nearest]
}
foreach net $tap_nets {
  puts "[$net getName] takes [expr {[llength [$net getITerms]] - 1}] registers"
}
detailed_placement
