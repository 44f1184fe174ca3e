foreach name {COUNTS_LEFS COUNTS_INPUTS COUNTS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "placed counts: FAIL $name is not set"
    exit 2
  }
}
set slvt_limit [expr {[info exists ::env(COUNTS_SLVT_LIMIT)] ? double($::env(COUNTS_SLVT_LIMIT)) : 28.0}]

# PLANNED FIGURES
array set plan {
  slice,design translator_slice
  slice,cells 27000
  slice,utilisation 53
  translator,design texture_translator
  translator,cells 16000
  block,cells 232000
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "placed counts: FAIL $message"
}

# INPUTS
# Only the routed database is required. A placed one that is absent is noted in the table.
set inputs {}
foreach {level stage path} $::env(COUNTS_INPUTS) {
  if {![info exists plan($level,design)] || $stage ni {placed routed}} {
    puts "placed counts: FAIL '$level $stage $path' is not LEVEL STAGE DEF with a known level and stage"
    exit 2
  }
  if {[file readable $path]} {
    lappend inputs $level $stage $path
  } elseif {$stage eq "routed"} {
    fail "$level: the routed database $path is missing"
  } else {
    dict set absent $level,$stage $path
  }
}
foreach path $::env(COUNTS_LEFS) {
  if {![file readable $path]} {
    fail "the LEF $path is missing"
  }
}
if {[llength $failures] > 0} {
  exit 1
}

foreach path $::env(COUNTS_LEFS) {
  read_lef $path
}

# COUNTS PER DATABASE
# Taps and fill are told apart by their LEF class (CORE WELLTAP, CORE SPACER), and decaps count as fill.
# The Vt flavour of a logic cell is the suffix of its ASAP7 name.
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

set rows {}
set designs {}
set notes {}
foreach {level stage path} $inputs {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  if {[catch {read_def $path} message] || [$db getChip] eq "NULL"} {
    fail "$level $stage: $path could not be read ($message)"
    continue
  }
  set block [ord::get_db_block]
  if {[$block getName] ne $plan($level,design)} {
    fail "$level $stage: $path holds [$block getName], not $plan($level,design)"
    continue
  }
  dict set designs $level,$stage "[$block getName] from $path"
  set dbu [$block getDbUnitsPerMicron]

  set instances {}
  foreach inst [$block getInsts] {
    dict incr instances [[$inst getMaster] getName]
  }

  set counts [dict create taps 0 fill 0 logic 0 macros 0 R 0 L 0 SL 0 \
    area_taps 0.0 area_R 0.0 area_L 0.0 area_SL 0.0 blocks {}]
  set unparsed {}
  dict for {name copies} $instances {
    set master [$db findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros $copies
      dict set counts blocks $name $copies
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps $copies
      dict set counts area_taps [expr {[dict get $counts area_taps] + $copies * $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill $copies
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts logic $copies
      dict incr counts $flavour $copies
      dict set counts area_$flavour [expr {[dict get $counts area_$flavour] + $copies * $area}]
    } else {
      lappend unparsed "$name ($copies)"
    }
  }
  if {$unparsed ne ""} {
    fail "$level $stage: cells of no known Vt flavour: [join $unparsed {, }]"
  }
  if {[dict get $counts logic] == 0} {
    fail "$level $stage: $path holds no logic cells"
    continue
  }

  # Utilisation is the logic cells and taps over the core less the macros and their halos, clipped to the core.
  set core [$block getCoreArea]
  set kept {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins left bottom right top
    lappend kept [list \
      [expr {max([$core xMin], [$box xMin] - $left)}] [expr {max([$core yMin], [$box yMin] - $bottom)}] \
      [expr {min([$core xMax], [$box xMax] + $right)}] [expr {min([$core yMax], [$box yMax] + $top)}]]
  }
  set free_area [expr {(double([$core dx]) * [$core dy] - [union_area $kept]) / $dbu / $dbu}]
  dict set counts free_area $free_area
  dict set counts cell_area [expr {[dict get $counts area_R] + [dict get $counts area_L] + [dict get $counts area_SL]
    + [dict get $counts area_taps]}]
  dict set rows $level,$stage $counts
}

# BLOCK TOTALS
# The top's instances of the slice take the slice's counts at the same stage, so the
# block is the top plus 8 slices, and the slice's macros join the top's count of SRAMs.
set summed {taps fill logic R L SL area_taps area_R area_L area_SL}
foreach stage {placed routed} {
  if {![dict exists $rows translator,$stage]} {
    continue
  }
  set whole [dict get $rows translator,$stage]
  set complete 1
  dict for {name copies} [dict get $whole blocks] {
    if {$name ne $plan(slice,design)} {
      continue
    }
    if {![dict exists $rows slice,$stage]} {
      set message "block $stage: the top holds $copies slices, which have no $stage counts"
      if {$stage eq "routed"} {
        fail $message
      } else {
        lappend notes $message
      }
      set complete 0
      continue
    }
    set slice [dict get $rows slice,$stage]
    foreach key $summed {
      dict set whole $key [expr {[dict get $whole $key] + $copies * [dict get $slice $key]}]
    }
    dict set whole macros [expr {[dict get $whole macros] - $copies + $copies * [dict get $slice macros]}]
    dict set whole copies $copies
  }
  if {$complete && [dict exists $whole copies]} {
    dict set rows block,$stage $whole
  }
}

# SLVT SHARE
# The target is read by count of logic cells, at each level and for the block. Taps and fill
# are left out, and the share by area is reported beside it.
dict for {key counts} $rows {
  set logic [dict get $counts logic]
  set logic_area [expr {[dict get $counts area_R] + [dict get $counts area_L] + [dict get $counts area_SL]}]
  dict set counts share [expr {100.0 * [dict get $counts SL] / $logic}]
  dict set counts area_share [expr {100.0 * [dict get $counts area_SL] / $logic_area}]
  dict set rows $key $counts
  if {[dict get $counts share] > $slvt_limit} {
    fail [format "%s: SLVT share %.1f%% of %d cells is over %.1f%%" [string map {, " "} $key] \
      [dict get $counts share] $logic $slvt_limit]
  }
}

# TABLES
proc table {header lines} {
  set widths [lmap column $header {string length $column}]
  foreach line $lines {
    set index 0
    foreach field $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text "$rule\n"
  foreach line [list $header {*}$lines] {
    set padded {}
    foreach field $line width $widths {
      lappend padded [format "%-*s" $width $field]
    }
    append text [string trimright [join $padded "  "]] "\n"
    if {$line eq $header} {
      append text "$rule\n"
    }
  }
  return "$text$rule\n"
}

proc level_name {level counts} {
  if {$level eq "block"} {
    return "block (top + [dict get $counts copies] x slice)"
  }
  return [expr {$level eq "translator" ? "top" : $level}]
}

set order {}
foreach level {slice translator block} {
  foreach stage {placed routed} {
    if {[dict exists $rows $level,$stage]} {
      lappend order $level $stage
    }
  }
}

set count_lines {}
set flavour_lines {}
set utilisation_lines {}
foreach {level stage} $order {
  set counts [dict get $rows $level,$stage]
  set logic [dict get $counts logic]
  set taps [dict get $counts taps]
  set fill [dict get $counts fill]
  lappend count_lines [list [level_name $level $counts] $stage [expr {$logic + $taps + $fill}] [expr {$logic + $fill}] \
    $logic $taps [dict get $counts macros] $plan($level,cells)]
  lappend flavour_lines [list [level_name $level $counts] $stage [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [format %.1f [dict get $counts share]] [format %.1f [dict get $counts area_R]] \
    [format %.1f [dict get $counts area_L]] [format %.1f [dict get $counts area_SL]] \
    [format %.1f [dict get $counts area_share]] [expr {[dict get $counts share] > $slvt_limit ? "FAIL" : "pass"}]]
  if {$level ne "block"} {
    lappend utilisation_lines [list [level_name $level $counts] $stage [format %.1f [dict get $counts cell_area]] \
      [format %.1f [dict get $counts free_area]] \
      [format %.1f [expr {100.0 * [dict get $counts cell_area] / [dict get $counts free_area]}]] \
      [expr {[info exists plan($level,utilisation)] ? $plan($level,utilisation) : "none"}]]
  }
}

set text ".. Generated by checks/placed_counts.tcl. Do not edit.\n\n"
append text "Placed cell counts\n==================\n\n"
append text "Logic cells are every standard cell but taps and fill, and the plan's counts are read against them.\n"
append text "Fill includes decaps. Macros are the SRAMs and, in the top, the slices.\n\n"
append text [table {Level Stage {All cells} {Without taps} {Without taps and fill} Taps Macros Plan} $count_lines]
append text [format "\nThe SLVT share is read by count of logic cells and must not exceed %.1f%%.\n\n" $slvt_limit]
append text [table {Level Stage RVT LVT SLVT {SLVT %} {RVT um2} {LVT um2} {SLVT um2} {SLVT % area} Result} $flavour_lines]
append text "\nUtilisation is logic cells and taps over the core less the macros and their halos, without fill.\n\n"
append text [table {Level Stage {Cells and taps um2} {Free core um2} {Utilisation %} {Plan %}} $utilisation_lines]
append text "\nInputs\n------\n\n"
foreach {level stage path} $::env(COUNTS_INPUTS) {
  if {[dict exists $designs $level,$stage]} {
    append text "- [level_name $level {}] $stage: [dict get $designs $level,$stage]\n"
  } elseif {[info exists absent] && [dict exists $absent $level,$stage]} {
    append text "- [level_name $level {}] $stage: $path is not present\n"
  } else {
    append text "- [level_name $level {}] $stage: $path gave no counts\n"
  }
}
foreach note $notes {
  append text "- $note\n"
}
if {$failures ne ""} {
  append text "\nFailures\n--------\n\n"
  foreach failure $failures {
    append text "- $failure\n"
  }
}

set channel [open $::env(COUNTS_TABLE) w]
puts -nonewline $channel $text
close $channel

if {$failures ne ""} {
  puts "placed counts: FAILED"
  exit 1
}
puts "placed counts: PASSED"
exit 0
