source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(FLOW_STAGE)
if {[info exists ::env(FLOW_CASE)]} {
  source $::env(FLOW_CASE)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
array set target {
  slice,max_layer M6
  slice,chains {clk 7}
  slice,utilisation {59 3}
  slice,aspect {}
  slice,fences {}
  slice,halo 2.0
  slice,orientation {fakeram7_64x256 MY fakeram_256x128 R0 fakeregfile_128x64 R0 fakeram_256x64 R0}
  slice,macro_edge {fakeram7_64x256 left fakeram_256x128 right fakeregfile_128x64 top fakeram_256x64 bottom}
  slice,pin_side {tex_* top clk bottom rst_n bottom scan_* bottom alloc_* bottom fill_* bottom inv_* bottom cfg_* bottom}
  translator,max_layer M7
  translator,chains {clk 7 reg_clk 1}
  translator,utilisation {}
  translator,aspect {5.5 6.5}
  translator,fences {register_port register_file spine_edge_0 spine_edge_1 spine_edge_2 spine_edge_3
    spine_edge_4 spine_edge_5 spine_edge_6 spine_edge_7}
  translator,orientation {translator_slice R0}
  translator,macro_edge {}
  translator,pin_side {tex_* top l2_* bottom inv_* bottom clk left rst_n left reg_* left scan_* left}
  translator,channel_limit 10.0
}
set chain_limit 1000
set misses 0

proc miss {item detail} {
  puts "MISS $item: $detail"
  incr ::misses
}

proc pass {item detail} {
  puts "PASS $item: $detail"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ROUTING LAYERS
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$max_layer ne $target($level,max_layer) || $max_routing_layer ne $target($level,max_layer)} {
  miss "routing-layer max" "design $max_layer, settings $max_routing_layer, target $target($level,max_layer)"
} else {
  pass "routing-layer max" $max_layer
}
if {[$block getMinRoutingLayer] > 2 || $min_layer ne $min_routing_layer} {
  miss "routing-layer min" "design $min_layer, settings $min_routing_layer"
} else {
  pass "routing-layer min" $min_layer
}

# MACROS, HALOS AND CHANNELS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set planned [dict get $target($level,orientation) $master]
  if {[$inst getOrient] ne $planned || [dict get $macro_orientation $master] ne $planned} {
    miss "orientation $master" "$name is [$inst getOrient], settings [dict get $macro_orientation $master], target $planned"
  } else {
    pass "orientation $master" "$name $planned"
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    miss "halo $master" "$name has no halo"
  } elseif {$level eq "slice"} {
    set widths [lmap side {xMin yMin xMax yMax} {microns [$halo $side]}]
    if {[lsort -unique $widths] ne $target(slice,halo) || $macro_halo != $target(slice,halo)} {
      miss "halo $master" "$name has $widths, target $target(slice,halo)"
    } else {
      pass "halo $master" "$name $widths"
    }
  } else {
    set sides [expr {[microns [$halo xMin]] + [microns [$halo xMax]]}]
    if {$sides < $slice_channel} {
      miss "halo $master" "$name keeps $sides um of its sides, the channel is $slice_channel"
    } else {
      pass "halo $master" "$name [microns [$halo xMin]] [microns [$halo xMax]]"
    }
  }

  set box [$inst getBBox]
  if {$target($level,macro_edge) ne ""} {
    set edge [dict get $target($level,macro_edge) $master]
    set gap [switch $edge {
      left {expr {[$box xMin] - [$core xMin]}}
      right {expr {[$core xMax] - [$box xMax]}}
      bottom {expr {[$box yMin] - [$core yMin]}}
      top {expr {[$core yMax] - [$box yMax]}}
    }]
    if {[microns $gap] > 0.1} {
      miss "edge $master" "$name stands [microns $gap] um from the $edge edge of the core"
    } else {
      pass "edge $master" "$name on the $edge edge"
    }

    # The pin side of a macro faces away from its mirror axis.
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set channel 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && ([$area xMin] == $pin_edge || [$area xMax] == $pin_edge)
          && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set channel [microns [$area dx]]
      }
    }
    if {$channel < $macro_halo} {
      miss "channel $master" "$name has no routing channel on its pin side"
    } else {
      pass "channel $master" "$name keeps $channel um on its pin side"
    }
  }
}

# SLICE ROW
if {$level eq "translator"} {
  set row {}
  foreach inst $macros {
    regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend row [list $index [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set row [lsort -integer -index 0 $row]
  set previous_right ""
  foreach entry $row {
    lassign $entry index left right
    if {$previous_right ne ""} {
      set channel [microns [expr {$left - $previous_right}]]
      if {$channel < 0 || $channel > $target(translator,channel_limit)} {
        miss "slice-row $index" "channel of $channel um west of slice $index"
      }
    }
    set previous_right $right
  }
  pass "slice-row" "[llength $row] slices from west to east in index order"
}

# OUTLINE
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "%.1f x %.1f um, %.2f to 1" [microns [$die dx]] [microns [$die dy]] $aspect]
if {$target($level,aspect) eq ""} {
  pass "outline" "$outline, set by the utilisation"
} else {
  lassign $target($level,aspect) low high
  if {$aspect < $low || $aspect > $high} {
    miss "outline" "$outline, target $low to $high to 1"
  } else {
    pass "outline" $outline
  }
}

# FENCES
# Every cell of a fenced group lies inside its region.
foreach name $target($level,fences) {
  if {[$block findRegion $name] eq "NULL"} {
    miss "fence $name" "there is no such fence"
  }
}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $y >= [$box yMin] && $x < [$box xMax] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  if {$members == 0 || $outside > 0} {
    miss "fence [$region getName]" "$outside of $members cells lie outside it"
  } else {
    pass "fence [$region getName]" "$members cells inside"
  }
}

# UTILISATION
# Utilisation counts standard cells and taps over the core less the macros and their halos.
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i])
            * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set kept {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend kept [list \
    [expr {max([$core xMin], [$box xMin] - [$halo xMin])}] [expr {max([$core yMin], [$box yMin] - [$halo yMin])}] \
    [expr {min([$core xMax], [$box xMax] + [$halo xMax])}] [expr {min([$core yMax], [$box yMax] + [$halo yMax])}]]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - [union_area $kept]}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2)" $utilisation \
  [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
if {$target($level,utilisation) eq ""} {
  pass "utilisation" "$figure, no target at this level"
} else {
  lassign $target($level,utilisation) planned tolerance
  if {abs($utilisation - $planned) > $tolerance} {
    miss "utilisation" "$figure, target $planned% within $tolerance"
  } else {
    pass "utilisation" $figure
  }
}

# PIN SIDES
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {pattern side} $target($level,pin_side) {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box yMax] == [$die yMax]} {
    set side top
  } elseif {[$box yMin] == [$die yMin]} {
    set side bottom
  } elseif {[$box xMin] == [$die xMin]} {
    set side left
  } elseif {[$box xMax] == [$die xMax]} {
    set side right
  }
  if {$planned eq "" || $side ne $planned} {
    miss "pin-side $name" "on the [expr {$side eq "" ? "inside" : $side}] side, target [expr {$planned eq "" ? "none" : $planned}]"
    incr misplaced
    continue
  }

  # Each slice's texture ports stand over that slice.
  if {$level eq "translator" && [regexp {^tex_(req|rsp)_(valid|ready|data)\[([0-9]+)\]$} $name -> kind field bit]} {
    set width [expr {$field ne "data" ? 1 : ($kind eq "req" ? 96 : 64)}]
    set slice [lindex $row [expr {$bit / $width}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < [lindex $slice 1] || $x > [lindex $slice 2]} {
      miss "pin-side $name" "not over slice [lindex $slice 0]"
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass "pin-side" "every port on its planned side"
}

# PORT BUFFERS
# Every port of the top but the clocks goes through a buffer of its own in the top's rows.
if {$level eq "translator"} {
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk reg_clk}} {
      continue
    }
    set cells [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
    if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
      lappend unbuffered $name
    }
  }
  if {$unbuffered ne ""} {
    miss "port-buffer" "[llength $unbuffered] ports without a buffer of their own, such as [lrange $unbuffered 0 4]"
  } else {
    pass "port-buffer" "every port has its own buffer"
  }
}

# SCAN CHAINS
# A chain is traced from its scan input through the flops' scan inputs and outputs to its scan
# output. Between two links the repairs may have put buffers and inverter pairs.
proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[$inst getMaster] getName]]
}

proc next_link {net scan_out} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && $frontier ne ""} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$scan_out in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return [list end ""]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[repeater $inst]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [list break ""]
}

proc flop_clock {inst} {
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  return [lmap clock $clocks {get_name $clock}]
}

set scanned {}
set chain 0
foreach {clock chains} $target($level,chains) {
  for {set k 0} {$k < $chains} {incr k} {
    set item "chain $chain"
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set fault ""
    while {$fault eq ""} {
      lassign [next_link $net "scan_out\[$chain\]"] kind flop
      if {$kind eq "end"} {
        break
      } elseif {$kind eq "break" || [[$flop findITerm QN] getNet] eq "NULL"} {
        set fault "breaks after [llength $flops] flops"
      } elseif {[llength $flops] > 100000} {
        set fault "runs in a loop"
      } else {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
      }
    }
    if {$fault ne ""} {
      miss $item $fault
      incr chain
      continue
    }
    set domains [lsort -unique [concat {*}[lmap flop $flops {flop_clock $flop}]]]
    if {[llength $flops] == 0} {
      miss $item "holds no flop"
    } elseif {$domains ne [list $clock]} {
      miss $item "clocked by $domains, target $clock"
    } elseif {[llength $flops] > $chain_limit} {
      miss $item "[llength $flops] flops, at most $chain_limit"
    } elseif {[string match $sync_first_stage [[lindex $flops end] getName]]} {
      miss $item "ends on the synchronizer stage [[lindex $flops end] getName]"
    } else {
      pass $item "[llength $flops] flops on $clock"
    }
    lappend scanned {*}$flops
    incr chain
  }
}
if {$scan_chains ne $target($level,chains)} {
  miss "chains" "settings $scan_chains, target $target($level,chains)"
}

set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr unscanned
  }
}
set unscanned [expr {$unscanned - [llength [lsort -unique $scanned]]}]
if {$unscanned != 0} {
  miss "chains" "$unscanned flops are on no chain"
} else {
  pass "chains" "[llength $scanned] flops on $chain chains"
}

# SCAN INPUT FAN-OUT
# The functional SDC cuts the scan inputs, so each must reach scan pins alone: a flop's SI, or a
# hardened block's scan input, through repeaters at most.
set stray {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 64 && $frontier ne ""} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
          continue
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          continue
        }
        if {[repeater $inst]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
          continue
        }
        lappend stray "[$bterm getName] to [$inst getName]/$pin"
      }
    }
    set frontier $next
  }
}
if {$stray ne ""} {
  miss "scan-inputs" "[llength $stray] scan input loads that are no scan pin, such as [lrange $stray 0 2]"
} else {
  pass "scan-inputs" "every scan input reaches scan pins alone"
}

# VERDICT
if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
