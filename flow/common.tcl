source $::env(FLOW_TECH)

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir $level.tcl]

proc stop_stage {message} {
  puts "FLOW STOP: $message"
  exit 1
}

proc cell_list {name} {
  set file [open [file join $::flow_dir cells $name.txt]]
  set patterns {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend patterns $line
    }
  }
  close $file
  return $patterns
}

# The tree builder's and the placer's own options come from committed files, which are inputs of
# their stages, so that a new option redoes the stage.
proc tree_options {} {
  return [tool_options FLOW_TREE_OPTIONS]
}

proc place_options {} {
  return [tool_options FLOW_PLACE_OPTIONS]
}

proc tool_options {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  set file $::env($variable)
  if {![file readable $file]} {
    stop_stage "the options file $file can't be read"
  }
  set channel [open $file]
  set options {}
  foreach line [split [read $channel] \n] {
    if {![string match #* [string trim $line]]} {
      lappend options {*}$line
    }
  }
  close $channel
  return $options
}

# LIBRARIES AND CONSTRAINTS
proc read_libraries {corner} {
  foreach library $::tech_libs($corner) {
    read_liberty $library
  }
  if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
    read_liberty [dict get $::env(FLOW_BLOCK_LIBS) $corner]
  }
}

# A constraint that matches nothing is only a warning in the timer, so any message while the
# file is read stops the stage.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::env(FLOW_SDC)
  }
  sta::redirect_string_begin
  read_sdc $sdc_file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    stop_stage "reading $sdc_file gave messages"
  }
  source $::tech_layer_rc
  set_dont_use [cell_list dont_use]
}

# ELECTRICAL REPAIR
# Case analysis holds scan_en constant in both modes, and the repair passes over a constant net, so
# its tree would keep the slew and load it had. The enable is freed for this repair alone.
proc repair_electrical {} {
  set enable [get_ports -quiet scan_en]
  if {$enable eq ""} {
    repair_design
    return
  }
  set value [expr {[string match *shift* [file tail $::env(FLOW_SDC)]] ? 1 : 0}]
  unset_case_analysis $enable
  repair_design
  set_case_analysis $value $enable
}

# Ports that the constraints' exceptions name, by the constraints as the timer holds them. A port
# bounded by set_max_delay alone needs no port delay, and a path cut or bounded at a port is
# excepted there, not left unconstrained.
proc excepted_ports {} {
  set file [file join $::results exceptions.sdc]
  write_sdc $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $file
  set ports [dict create bounded {} cut {}]
  foreach line [split $text \n] {
    if {[regexp {^set_max_delay } $line]} {
      set kind bounded
    } elseif {[regexp {^set_false_path } $line] && ![regexp { -hold } $line]} {
      set kind cut
    } else {
      continue
    }
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      dict lappend ports $kind $name
    }
  }
  return $ports
}

# Scan inputs stay open from the flop swap to the stitch, and are no endpoints until then.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set exceptions [excepted_ports]
  set bounded [dict get $exceptions bounded]
  set excepted [concat $bounded [dict get $exceptions cut]]
  set faults 0
  set open_scan_inputs 0
  set excepted_ends 0
  set header ""
  set items 0
  foreach line [split $report \n] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^\s} $line]} {
      if {$header ne "" && $items == 0} {
        puts $header
        incr faults
      }
      set header $line
      set items 0
      continue
    }
    incr items
    set name [string trim $line]
    if {[regexp {^\s+(\S+)/SI$} $line -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
    }
    if {[regexp {missing set_(input|output)_delay} $header] && $name in $bounded} {
      continue
    }
    if {[regexp {unconstrained endpoints} $header] && [$block findBTerm $name] eq "NULL"} {
      set starts [get_full_name [get_fanin -to [get_pins $name] -startpoints_only -flat]]
      set timed_starts 0
      foreach start $starts {
        if {$start ni $excepted} {
          incr timed_starts
        }
      }
      if {[llength $starts] > 0 && $timed_starts == 0} {
        incr excepted_ends
        continue
      }
    }
    if {$header ne ""} {
      puts $header
      set header ""
    }
    puts $line
    incr faults
  }
  if {$header ne "" && $items == 0} {
    puts $header
    incr faults
  }
  if {$open_scan_inputs > 0} {
    puts "$open_scan_inputs open scan inputs wait for the stitch"
  }
  if {[llength $bounded] > 0} {
    puts "ports bounded by set_max_delay: [lsort -unique $bounded]"
  }
  if {$excepted_ends > 0} {
    puts "$excepted_ends endpoints are reached only from ports that the exceptions cut or bound"
  }
  if {$faults > 0} {
    stop_stage "$faults endpoints, clocks or loops are left unchecked"
  }
}

# STAGE DATABASES
proc load_netlist {} {
  read_lef $::tech_lef
  if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    read_lef $::env(FLOW_BLOCK_LEF)
  }
  read_libraries SS
  read_verilog $::env(FLOW_NETLIST)
  link_design $::design_top
  read_constraints
}

proc load_stage {name} {
  read_db [file join $::results $name.odb]
  read_libraries SS
  read_constraints
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_planned_latencies
  }
}

# PLANNED CLOCK LATENCIES
# Before the tree the clocks are ideal, and every clock pin is timed at the registers' mean. Where
# the tree will clock a pin well before that mean, the pin takes the planned offset as its latency.
# A clock gate stands above its registers' leaf buffers, so its enable is captured that much
# earlier. The SRAM clock pins are balanced to the registers' mean by the tree stage and keep none.
proc set_planned_latencies {} {
  if {[info exists ::clock_gate_latency]} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
    if {[llength $pins] == 0} {
      stop_stage "no clock gate for the planned clock gate latency"
    }
    set_clock_latency $::clock_gate_latency $pins
    set_clock_latency 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == GCLK"]
    puts [format "planned latency %.1f ps at %d clock gates" $::clock_gate_latency [llength $pins]]
  }
  set_planned_slice_latencies
}

# A slice's timing view counts the slice's own insertion delay into every arc at its pins. The
# top's tree balances the top's registers against the slices' registers, which the slice's
# insertion delay puts after the slice's clock pin, so each slice pin takes that delay back as a
# negative latency. Paths into a slice were otherwise optimistic, and paths out of it pessimistic,
# by about 190 ps. The trunk reaches every slice pin and tap at one planned delay, which adds
# nothing between them.
proc set_planned_slice_latencies {} {
  if {![info exists ::env(FLOW_BLOCK_CLOCK)]} {
    return
  }
  foreach file $::env(FLOW_BLOCK_CLOCK) {
    uplevel #0 [list source $file]
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      lappend pins [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/clk]
    }
  }
  if {[llength $pins] == 0} {
    stop_stage "no slice clock pin for the planned latencies"
  }
  set_clock_latency [expr {-$::slice_register_arrival(SS)}] $pins
  puts [format "planned latency %.1f ps at %d slice clock pins" [expr {-$::slice_register_arrival(SS)}] [llength $pins]]
}

proc save_stage {name} {
  write_db [file join $::results $name.odb]
  write_def [file join $::results $name.def]
}

# SUPPLY CHECK
# Until the cells are legal on their rows only the grid itself can be checked for one piece.
proc check_supplies {{cells_on_rows 0}} {
  global_connect
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    stop_stage "$open_pins supply pins are unconnected"
  }
  set options [expr {$cells_on_rows ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      stop_stage "supply net $net is not one connected grid: $message"
    }
  }
}

# MACRO CHECK
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other ne $macro && [$other getName] > $name} {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          puts "macros $name and [$other getName] overlap"
          incr faults
        }
      }
    }
  }
  if {$faults > 0} {
    stop_stage "$faults macro placement faults"
  }
  return $macros
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# TIMING REPORT
# Register-to-register paths are reported apart, since port paths carry budgets that the top
# settles.
proc report_stage_timing {name} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  set report [file join $::results $name.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
    > [file join $::results $name.ends.rpt]
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > [file join $::results $name.internal.rpt]
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format end -group_path_count 1
  puts "worst paths in $report and [file join $::results $name.internal.rpt]"
}

# PIN PLAN
proc expand_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $name -> base high low]} {
      for {set index $low} {$index <= $high} {incr index} {
        if {[$block findBTerm "$base\[$index\]"] eq "NULL"} {
          stop_stage "the pin plan names $base\[$index\], which is no port"
        }
        lappend ports "$base\[$index\]"
      }
      continue
    }
    set prefix "$name\["
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {[string first $prefix $port] == 0 && [string index $port end] eq "\]"} {
        set index [string range $port [string length $prefix] end-1]
        if {[string is integer -strict $index]} {
          lappend bits [list $index $port]
        }
      }
    }
    if {$bits eq ""} {
      stop_stage "the pin plan names $name, which is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# Pins of one line of the plan are spread evenly over their span, in the listed order, on the
# tracks of the edge's pin layer.
proc place_planned_pins {plan} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  array set planned {}
  foreach {edge from to names} $plan {
    if {$edge in {top bottom}} {
      set layer $::pin_layer_vertical
      set length [$die dx]
      lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count pitch
    } else {
      set layer $::pin_layer_horizontal
      set length [$die dy]
      lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] origin count pitch
    }
    set ports [expand_ports $names]
    set begin [expr {round($from * $length)}]
    set end [expr {round($to * $length)}]
    set step [expr {max(2 * $pitch, ($end - $begin) / [llength $ports] / $pitch * $pitch)}]
    set first [expr {$begin + (($end - $begin) - ([llength $ports] - 1) * $step) / 2}]
    set first [expr {$origin + ($first - $origin) / $pitch * $pitch}]
    if {$first < $begin} {
      stop_stage "[llength $ports] pins do not fit $edge $from-$to"
    }
    set position $first
    foreach port $ports {
      switch $edge {
        top    {set location [list $position [$die yMax]]}
        bottom {set location [list $position [$die yMin]]}
        left   {set location [list [$die xMin] $position]}
        right  {set location [list [$die xMax] $position]}
      }
      set location [lmap value $location {expr {$value / double($dbu)}}]
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      set planned($port) $edge
      incr position $step
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![info exists planned([$bterm getName])]} {
      stop_stage "port [$bterm getName] has no place in the pin plan"
    }
  }
}
