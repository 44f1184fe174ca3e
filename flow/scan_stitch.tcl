source [file join [file dirname [info script]] common.tcl]

load_stage 3_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# A scan output is tied low until stitching. Its tie cell and the buffers behind it go once they
# drive nothing else.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# FLOPS BY CLOCK DOMAIN
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    stop_stage "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  lappend domain_flops([get_name [lindex $clocks 0]]) $inst
}

# CHAIN ORDER
# Flops are taken in a serpentine through horizontal bands, two bands a chain, and the walk is
# cut into chains of equal length. A chain never ends on a synchronizer's first stage, whose
# output would then reach a port.
set core [$block getCoreArea]
set chain_index 0
foreach {clock chains} $scan_chains {
  if {![info exists domain_flops($clock)]} {
    stop_stage "no scan flop is clocked by $clock"
  }
  set flops $domain_flops($clock)
  unset domain_flops($clock)
  set bands [expr {2 * $chains}]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set length [expr {int(ceil(double([llength $walk]) / $chains))}]
  if {$length > $scan_chain_limit} {
    puts "WARNING: $clock chains of $length flops exceed the limit of $scan_chain_limit"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $walk [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position > 0} {incr position -1} {
      if {![string match $sync_first_stage [[lindex $members $position] getName]]} {
        break
      }
    }
    if {$position != $last} {
      set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
    }

    # STITCH
    set previous [[$block findBTerm scan_in\[$chain_index\]] getNet]
    if {$previous eq "NULL"} {
      stop_stage "scan_in\[$chain_index\] has no net"
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    set scan_out [$block findBTerm scan_out\[$chain_index\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
      remove_dead_drivers $tied
    }
    puts "chain $chain_index on $clock: [llength $members] flops"
    incr chain_index
  }
}
if {[array size domain_flops] > 0} {
  stop_stage "no chains are planned for the clocks [array names domain_flops]"
}

check_constraints
save_stage 4_scan_stitch
