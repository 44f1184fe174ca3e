# SETTINGS
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $default
}

proc value_of {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

set level [setting CORR_LEVEL]
set out_dir [setting CORR_OUT]
set def_file [need_file [setting CORR_DEF]]
set sdc_file [need_file [setting CORR_SDC]]
set rules_file [need_file [setting CORR_RULES]]
set cuts_file [need_file [setting CORR_CUTS]]
set level_file [need_file [setting CORR_LEVEL_SETTINGS]]
# The table under test is the level's own unless another is named, such as a scaled copy.
set ::env(FLOW_LEVEL) $level
source [need_file [setting CORR_TECH]]
set table_file [need_file [setting CORR_TABLE $tech_layer_rc]]
file mkdir $out_dir

# TARGETS
# Capacitance and wire delay limits in percent. M2 to M7 are judged, each level on those that it routes.
set cap_limit 5.0
set delay_limit 10.0
set path_count 200
set judged_layers {M2 M3 M4 M5 M6 M7}
set level_settings [interp create]
$level_settings eval [list source $level_file]
set first_layer [$level_settings eval {set min_routing_layer}]
set last_layer [$level_settings eval {set max_routing_layer}]
interp delete $level_settings

# LAYER TABLE
set table_r {}
set table_c {}
set table_via {}
set channel [open $table_file]
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match set_wire_rc* $line]} {
    continue
  }
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> name r c]
      && [string is double -strict $r] && [string is double -strict $c]} {
    dict set table_r $name $r
    dict set table_c $name $c
  } elseif {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)$} $line -> name r]
      && [string is double -strict $r]} {
    dict set table_r $name $r
    dict set table_c $name 0.0
  } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$} $line -> name r]
      && [string is double -strict $r]} {
    dict set table_via $name $r
  } else {
    fail "unparsed line $line_number of $table_file: $line"
  }
}
close $channel
foreach layer $judged_layers {
  if {![dict exists $table_c $layer]} {
    fail "the table gives no capacitance for $layer"
  }
}
if {$failures > 0} {
  exit 1
}

# DESIGN
# Both parasitic sets are timed in one session, each as a corner of its own with the slow
# libraries, so that the same paths can be followed through both.
define_corners extracted estimated
foreach corner {extracted estimated} {
  foreach library $tech_libs(SS) {
    read_liberty -corner $corner $library
  }
  if {[info exists ::env(CORR_BLOCK_LIB)]} {
    read_liberty -corner $corner [need_file $::env(CORR_BLOCK_LIB)]
  }
}
read_lef $tech_lef
if {[info exists ::env(CORR_BLOCK_LEF)]} {
  read_lef [need_file $::env(CORR_BLOCK_LEF)]
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set routed_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $first_layer} {
    set inside 1
  }
  if {$inside && [$layer getName] in $judged_layers} {
    lappend routed_layers [$layer getName]
  }
  if {[$layer getName] eq $last_layer} {
    set inside 0
  }
}
if {$routed_layers eq ""} {
  puts "FAIL no layer of $judged_layers lies between $first_layer and $last_layer"
  exit 1
}

# CUT RESISTANCES
# The LEF states no cut resistance, so the extraction would give each cut about 0.5 ohm. Sign-off's
# extraction sets the platform's, 6 to 17 ohm, into the database first, and so does this one.
set cuts 0
set channel [open $cuts_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)\s*$} $line -> name r]} {
    set_layer_rc -via $name -resistance $r
    incr cuts
  }
}
close $channel
if {$cuts != 8} {
  puts "FAIL $cuts_file gives $cuts cut resistances, not V1 to V8"
  exit 1
}

# EXTRACTION
# Merging is off, so that every resistor of the extraction stands for one wire segment or one
# via, and its capacitance can be put to the segment's layer.
extract_parasitics -ext_model_file $rules_file -max_res 0 -no_merge_via_res
write_spef [file join $out_dir extracted.spef]

# WIRES BY LAYER
# The extracted capacitance of a segment counts its coupling in full, as the timer grounds it
# when it reads the SPEF. The estimate is the table's value times the segment's centre-line length.
proc via_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

set length {}
set extracted_c {}
set via_count {}
set via_r {}
set net_pieces {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  set pieces {}
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set name [via_layer $shape]
      dict incr via_count $name
      dict set via_r $name [expr {[value_of $via_r $name 0.0] + [$rseg getResistance]}]
      continue
    }
    set name [[$shape getTechLayer] getName]
    set dx [$shape getDX]
    set dy [$shape getDY]
    set microns [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
    set capacitance [$rseg getCapacitance 0 1.0]
    dict set length $name [expr {[value_of $length $name 0.0] + $microns}]
    dict set extracted_c $name [expr {[value_of $extracted_c $name 0.0] + $capacitance}]
    lassign [value_of $pieces $name {0.0 0.0 0.0}] piece_um piece_c piece_r
    dict set pieces $name [list [expr {$piece_um + $microns}] [expr {$piece_c + $capacitance}] \
      [expr {$piece_r + [$rseg getResistance]}]]
  }
  dict for {name piece} $pieces {
    dict lappend net_pieces $name $piece
  }
}
puts "$nets routed signal and clock nets"

# CAPACITANCE BY LAYER
# The mean error of a layer is the mean of the per-net signed relative error, estimate over
# extraction less one, over the nets with at least 5 um of wire on that layer. Shorter pieces are
# mostly pin stubs and via landings, whose capacitance per um is high from their ends and which
# the estimate, working on route guides and Steiner trees, never sees. The ratio of sums over all
# wire of the layer, stubs included, is shown beside it.
#
# The fitted capacitance zeroes that mean error, and the fitted resistance is the extraction's
# total over the total length of the same pieces.
set piece_floor 5.0
set least_pieces 20
set report [open [file join $out_dir rc_layers.txt] w]
set header [format "%-6s %7s %10s %9s %9s %8s %9s %9s %9s %8s  %s" layer pieces length_um \
  table_fF fitted_fF error_% all_wire% table_ohm fitted_ohm r_err_% result]
puts $header
puts $report $header
set fitted "# Fitted by checks/rc_correlation.tcl on $def_file\n"
foreach layer $judged_layers {
  if {$layer ni $routed_layers} {
    set row [format "%-6s %s" $layer "not routed at this level"]
    puts $row
    puts $report $row
    continue
  }
  set table_fF [dict get $table_c $layer]
  set table_ohm [expr {[dict get $table_r $layer] * 1000.0}]
  set count 0
  set error_sum 0.0
  set inverse_sum 0.0
  set long_um 0.0
  set long_r 0.0
  foreach piece [value_of $net_pieces $layer {}] {
    lassign $piece piece_um piece_c piece_r
    if {$piece_um < $piece_floor || $piece_c <= 0.0} {
      continue
    }
    incr count
    set error_sum [expr {$error_sum + $table_fF * $piece_um / $piece_c - 1.0}]
    set inverse_sum [expr {$inverse_sum + $piece_um / $piece_c}]
    set long_um [expr {$long_um + $piece_um}]
    set long_r [expr {$long_r + $piece_r}]
  }
  if {$count < $least_pieces} {
    fail "$layer has $count nets with $piece_floor um or more on it, too few to judge"
    continue
  }
  set error [expr {100.0 * $error_sum / $count}]
  set fitted_fF [expr {$count / $inverse_sum}]
  set fitted_ohm [expr {$long_r / $long_um}]
  set r_error [expr {100.0 * ($table_ohm / $fitted_ohm - 1.0)}]
  set all_wire [expr {100.0 * ($table_fF * [dict get $length $layer] / [dict get $extracted_c $layer] - 1.0)}]
  set result [expr {abs($error) <= $cap_limit ? "pass" : "FAIL"}]
  set row [format "%-6s %7d %10.1f %9.4f %9.4f %8.1f %9.1f %9.2f %9.2f %8.1f  %s" $layer $count \
    [dict get $length $layer] $table_fF $fitted_fF $error $all_wire $table_ohm $fitted_ohm $r_error $result]
  puts $row
  puts $report $row
  if {$result ne "pass"} {
    fail "$layer capacitance of the table is [format %+.1f $error]% from the extraction, over $cap_limit%"
  }
  append fitted [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" $layer \
    [expr {$fitted_ohm / 1000.0}] $fitted_fF]
}
foreach name [lsort [dict keys $via_count]] {
  set mean_r [expr {[dict get $via_r $name] / [dict get $via_count $name]}]
  set row [format "%-6s %7d vias, table %.2f ohm, extraction %.3f ohm" $name [dict get $via_count $name] \
    [expr {[value_of $table_via $name 0.0] * 1000.0}] $mean_r]
  puts $row
  puts $report $row
  append fitted [format "set_layer_rc -via %s -resistance %.4E\n" $name [expr {$mean_r / 1000.0}]]
}
close $report
set channel [open [file join $out_dir fitted_rc.tcl] w]
puts -nonewline $channel $fitted
close $channel

# ESTIMATED PARASITICS
# The extracted network is given the table's values in place: each segment its layer's resistance
# and capacitance per um times its length, each via its resistance, and no coupling. The estimate
# thus has the routed topology and differs from the extraction in its values alone.
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getRSegCount] == 0} {
    continue
  }
  set wire [$net getWire]
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set name [via_layer $shape]
      if {![dict exists $table_via $name]} {
        fail "the table gives no resistance for via layer $name"
        dict set table_via $name 0.0
      }
      $rseg setResistance [expr {[dict get $table_via $name] * 1000.0}]
      $rseg setCapacitance 0.0
      continue
    }
    set name [[$shape getTechLayer] getName]
    set dx [$shape getDX]
    set dy [$shape getDY]
    set microns [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
    if {![dict exists $table_r $name]} {
      fail "the table gives no values for $name"
      dict set table_r $name 0.0
      dict set table_c $name 0.0
    }
    $rseg setResistance [expr {[dict get $table_r $name] * 1000.0 * $microns}]
    $rseg setCapacitance [expr {[dict get $table_c $name] * $microns}]
  }
  foreach node [$net getCapNodes] {
    foreach coupling [$node getCCSegs] {
      $coupling setCapacitance 0.0
    }
  }
}
write_spef [file join $out_dir estimated.spef]

# TIMING
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner extracted [file join $out_dir extracted.spef]
read_spef -corner estimated [file join $out_dir estimated.spef]

# Late arrivals of one pin in one corner, as {"clock_edge rise" {late ...} "clock_edge fall" {late ...}}
proc arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    # A transition that a tag does not reach prints no number, and only the other is kept.
    if {[regexp {^\s*\((\S+ \S)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock_edge rise_early rise fall_early fall]} {
      if {[string is double -strict $rise]} {
        dict lappend found "$clock_edge rise" $rise
      }
      if {[string is double -strict $fall]} {
        dict lappend found "$clock_edge fall" $fall
      }
    }
  }
  return $found
}

proc is_driver {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction eq "input"}]
  }
  return [expr {$direction eq "output"}]
}

# WIRE DELAY ON THE WORST PATHS
# A wire arc's delay is the late arrival at its load less that at its driver, in the clock edge
# and transition whose arrival at the load is the path's own. An arc from an input port is left
# out, because its delay holds the outside driver that the constraints model. The error is that of
# the summed wire delay of the paths, each path weighed by its own wire delay. Single paths are
# listed with their own error, which a table per layer cannot bound, since one net's neighbours
# can move its capacitance by a third either way.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -scenes extracted] {
  # Each path's pins and arrivals are read at once, because a later report can free the path.
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] $points]
}
# An endpoint in two path groups is kept once, with its worse slack.
set ends [lsort -unique -index 1 [lsort -real -decreasing -index 0 $ends]]
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
  fail "only [llength $ends] paths were found, not $path_count"
}

set table [open [file join $out_dir wire_delay.txt] w]
puts $table [format "%4s %9s %9s %9s %8s  %s" rank slack_ps extr_ps estim_ps error_% endpoint]
set rank 0
set total_extracted 0.0
set total_estimated 0.0
set worst_error 0.0
set over_limit 0
foreach item $ends {
  lassign $item slack endpoint points
  incr rank
  set path_extracted 0.0
  set path_estimated 0.0
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne "" && [is_driver $previous] && ![is_driver $pin] && ![get_property $previous is_port]} {
      set load_extracted [arrivals $pin extracted]
      set driver_extracted [arrivals $previous extracted]
      set load_estimated [arrivals $pin estimated]
      set driver_estimated [arrivals $previous estimated]
      # The path's arrival at the load picks the clock edge, transition and tag. Where common-path
      # pessimism makes an endpoint's worst path pass a pin below its latest arrival, none matches,
      # and the arrival whose extracted wire delay equals the path's own arc is taken instead.
      set arc [expr {$arrival - $previous_arrival}]
      set best ""
      foreach measure {arrival arc} {
        dict for {tag values} $load_extracted {
          set index 0
          foreach value $values {
            if {$measure eq "arrival"} {
              set gap [expr {abs($value - $arrival)}]
            } elseif {[dict exists $driver_extracted $tag] && [llength [dict get $driver_extracted $tag]] > $index} {
              set gap [expr {abs($value - [lindex [dict get $driver_extracted $tag] $index] - $arc)}]
            } else {
              set gap ""
            }
            if {$gap ne "" && $gap <= 0.01 && ($best eq "" || $gap < [lindex $best 0])} {
              set best [list $gap $tag $index]
            }
            incr index
          }
        }
        if {$best ne ""} {
          break
        }
      }
      if {$best eq ""} {
        fail "path $rank: neither an arrival at [get_full_name $pin] nor its wire delay matches the path's [format %.3f $arrival] ps and [format %.3f $arc] ps"
        break
      }
      lassign $best gap tag index
      # A pin can carry several arrivals of one clock edge and transition, one for each timing
      # tag. They are paired by their order, which must then agree at both pins and in both scenes.
      set count [llength [dict get $load_extracted $tag]]
      set complete 1
      foreach arrival_set [list $driver_extracted $load_estimated $driver_estimated] {
        if {![dict exists $arrival_set $tag] || [llength [dict get $arrival_set $tag]] != $count} {
          set complete 0
        }
      }
      if {!$complete} {
        fail "path $rank: the $tag arrivals at [get_full_name $pin] and its driver differ in number between pins or scenes"
        break
      }
      set path_extracted [expr {$path_extracted + [lindex [dict get $load_extracted $tag] $index]
        - [lindex [dict get $driver_extracted $tag] $index]}]
      set path_estimated [expr {$path_estimated + [lindex [dict get $load_estimated $tag] $index]
        - [lindex [dict get $driver_estimated $tag] $index]}]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  if {$path_extracted <= 0.0} {
    set error 0.0
  } else {
    set error [expr {100.0 * ($path_estimated / $path_extracted - 1.0)}]
  }
  set total_extracted [expr {$total_extracted + $path_extracted}]
  set total_estimated [expr {$total_estimated + $path_estimated}]
  if {abs($error) > abs($worst_error)} {
    set worst_error $error
  }
  if {abs($error) > $delay_limit} {
    incr over_limit
  }
  puts $table [format "%4d %9.2f %9.3f %9.3f %8.1f  %s" $rank $slack $path_extracted $path_estimated $error $endpoint]
}
close $table
if {$total_extracted <= 0.0} {
  puts "FAIL no wire delay was measured on the $rank paths"
  exit 1
}
set total_error [expr {100.0 * ($total_estimated / $total_extracted - 1.0)}]
puts [format "wire delay on %d paths: extraction %.1f ps, estimate %.1f ps, error %+.1f%%, worst path %+.1f%%, %d paths over %s%% alone" \
  $rank $total_extracted $total_estimated $total_error $worst_error $over_limit $delay_limit]
if {abs($total_error) > $delay_limit} {
  fail "the estimated wire delay of the $rank worst paths is [format %+.1f $total_error]% from the extraction, over $delay_limit%"
}

# RESULT
if {$failures > 0} {
  puts "RC CORRELATION FAILED: $failures faults on $level"
  exit 1
}
puts "RC CORRELATION PASSED on $level"
exit 0
