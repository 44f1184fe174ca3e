source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch

# CELLS OVER MACROS
# Global placement can leave a few cells over a macro, and legalising takes each to the nearest
# row, which at the top may be the port strip above the slices, far from the cell's logic. Where
# the level names a side, such cells go first to the rows on that side of their macro.
if {[info exists cells_over_macros]} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        if {$cells_over_macros eq "south"} {
          $inst setLocation $x [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
        } else {
          $inst setLocation $x [$box yMax]
        }
        incr moved
        break
      }
    }
  }
  puts "moved $moved cells from over macros to their $cells_over_macros side"
}

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis, such as scan_en, get no buffer from buffer_ports, so each port
# but the clocks that still lacks a buffer of its own gets one here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $cells] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net
  }
}

repair_electrical
foreach tie [cell_list tie] {
  set port [expr {[string match TIEHI* $tie] ? "H" : "L"}]
  repair_tie_fanout -separation 1 $tie/$port
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# SETUP REPAIR
# Buffer removal would also take the port buffers, which the top's ports must keep.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
improve_placement
check_placement -verbose

# STAGE CHECKS
check_constraints
check_macros
check_supplies 1

report_stage_timing 5_detail_place
save_stage 5_detail_place
write_verilog [file join $results scan.v]
