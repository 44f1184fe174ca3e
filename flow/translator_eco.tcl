source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

# SETUP ECO BY THRESHOLD SWAP
# Global route estimates the top's trunk and taps with the wires' plain layer values, and the
# extraction moves the taps against each other by 20 to 30 ps. On the top of run R9 that turned
# +1.9 ps on global routes into -30.2 ps on the routed layout, on fill port paths whose hold
# cells were sized against the estimated taps. On the routed and filled database, with the final
# extraction, each cell on a path short of the target moves to its faster threshold twin (RVT to
# LVT, LVT to SLVT where the cell lists allow it). The twins share outline, pins and every layer
# but the threshold implant, so no wire moves. A swap that takes hold at either corner below the
# floor is undone.
load_stage_corners 9_fill
set extraction_rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $results 9_fill_eco.spef]
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

set setup_target 25
set hold_floor 10
set rounds 8
set dont_use [cell_list dont_use]
set sequential_masters {*DFF* SDF* ICG* DHL* DLL*}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The faster twin of a master, or nothing where the lists bar it.
proc faster_twin {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base flavour] == 0} {
    return ""
  }
  set twin $base[expr {$flavour eq "R" ? "L" : "SL"}]
  if {[matches_any $twin $::dont_use] || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# TAP BALANCE BY THRESHOLD SWAP
# The taps are balanced against the slices' registers on global routes. The extraction moved the
# registers of taps 2 and 3 another 12 ps ahead, so on sign-off's extraction the earliest register
# of the top stood 35.1 ps ahead of the slices' mean at SS, against the share of 30 ps (run R12).
# Each tap whose registers' mean is ahead at SS takes the slower threshold twin of its clock
# buffers, one tree level at a time from the tap down, while that brings the mean nearer the
# slices' mean and keeps hold at FF above the floor. The twins keep outline and pins, so no wire
# moves.
source [file join $flow_dir slice_clocks.tcl]
set tap_tolerance 5.0

proc slower_twin {master} {
  if {[regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> base flavour] == 0} {
    return ""
  }
  set twin $base[expr {$flavour eq "SL" ? "L" : "R"}]
  if {[matches_any $twin $::dont_use] || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc worst_hold_at_ff {} {
  set ends [find_timing_paths -path_delay min -corner FF -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    stop_stage "no hold path at FF"
  }
  return [get_property [lindex $ends 0] slack]
}

# The tap's buffer, then each level of buffers below it, down to the registers.
proc tap_levels {index} {
  set level [list [[ord::get_db_block] findInst clock_tap_$index]]
  set levels {}
  while {[llength $level] > 0} {
    lappend levels $level
    set next {}
    foreach inst $level {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set level $next
  }
  return $levels
}

set slices [check_macros]
set tap_target [slices_mean $slices SS]
set hold_before [worst_hold_at_ff]
for {set index 0} {$index < [llength $slices]} {incr index} {
  set offset [expr {[tap_mean [tap_net $index] SS] - $tap_target}]
  set slowed 0
  foreach level [tap_levels $index] {
    if {$offset >= -$tap_tolerance} {
      break
    }
    set changes {}
    foreach inst $level {
      set master [[$inst getMaster] getName]
      set twin [slower_twin $master]
      if {$twin ne ""} {
        replace_cell [get_cells [$inst getName]] $twin
        lappend changes [$inst getName] $master
      }
    }
    if {[llength $changes] == 0} {
      continue
    }
    set later [expr {[tap_mean [tap_net $index] SS] - $tap_target}]
    set hold [worst_hold_at_ff]
    if {abs($later) >= abs($offset) || ($hold < $hold_floor && $hold < $hold_before)} {
      foreach {name master} $changes {
        replace_cell [get_cells $name] $master
      }
      break
    }
    set offset $later
    incr slowed [expr {[llength $changes] / 2}]
  }
  puts [format "clock_tap_%d: %d clock buffers slowed, registers %+.1f ps from the slices' mean at SS" \
    $index $slowed $offset]
}
report_clock_balance $slices

# SETUP SWAP ROUNDS
set swapped 0
set undone 0
for {set round 1} {$round <= $rounds} {incr round} {
  set short_ends [find_timing_paths -path_delay max -corner SS -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
  if {[llength $short_ends] == 0} {
    break
  }
  set candidates {}
  foreach path_end $short_ends {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isBlock] || [[$db_inst getMaster] getType] ne "CORE"} {
        continue
      }
      if {[matches_any [[$db_inst getMaster] getName] $::sequential_masters]} {
        continue
      }
      dict set candidates [get_full_name $inst] $inst
    }
  }
  set round_swaps 0
  dict for {name inst} $candidates {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    set twin [faster_twin $master]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst $twin
    if {[worst_hold $inst] < $hold_floor} {
      replace_cell $inst $master
      incr undone
    } else {
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts "eco round $round: [llength $short_ends] endpoints short of $setup_target ps, $round_swaps swaps"
  if {$round_swaps == 0} {
    break
  }
}
puts "eco: $swapped cells moved to a faster threshold, $undone swaps undone for hold"

# SLEW ON THE SCAN ENABLE
# Case analysis holds scan_en constant in both modes, so the stage reports see no slew on its
# tree, where sign-off's electrical check does: on the top of run R10 eight scan enable pins of the
# fill crossbar saw 342 ps at SS against the cells' limit of 320 ps. With the enable freed, each
# driver of a net whose scan enable pins come within 10% of that limit moves to its faster
# threshold twin, which keeps outline and pins. The enable is constant in both modes, so no timed
# path changes.
set enable [get_ports -quiet scan_en]
set slew_bound 290.0
if {$enable ne ""} {
  unset_case_analysis $enable
  for {set round 1} {$round <= 3} {incr round} {
    set slow_nets {}
    set worst 0.0
    foreach pin [get_pins -quiet -hierarchical */SE] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $slew_bound} {
        lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
    puts [format "scan enable round %d: worst slew %.1f ps, %d nets over %.0f ps" $round $worst \
      [llength [lsort -unique $slow_nets]] $slew_bound]
    set round_swaps 0
    foreach net [lsort -unique $slow_nets] {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set master [get_property $driver ref_name]
      set twin [faster_twin $master]
      if {$twin ne ""} {
        replace_cell $driver $twin
        incr round_swaps
      }
    }
    if {$round_swaps == 0} {
      break
    }
  }
  set_case_analysis 0 $enable
}

# The extraction is dropped with the session, and the stage's database keeps the layout alone.
file delete $spef
report_corner_timing 9_fill_eco
save_stage 9_fill
