# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

set step [setting MARGIN_STEP]
set out_dir [setting MARGIN_OUT]
set endpoint_count 200
set endpoint_file [file join $out_dir final.slack]

# Estimate and corners of each stage, as the flow times it when it writes the stage's reports
set stages {
  3_global_place  {placement      0}
  5_detail_place  {placement      0}
  6_cts           {placement      1}
  7_global_route  {global_routing 1}
}

# Reads "slack name" lines, and stops on any other line.
proc read_slacks {path} {
  set slacks {}
  set channel [open [need_file $path]]
  set line_number 0
  foreach line [split [string trimright [read $channel] \n] \n] {
    incr line_number
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]]} {
      puts "FAIL unparsed line $line_number of $path: $line"
      exit 1
    }
    dict set slacks [lindex $line 1] [lindex $line 0]
  }
  close $channel
  return $slacks
}

proc write_slacks {path slacks} {
  set channel [open $path.partial w]
  dict for {name slack} $slacks {
    puts $channel [list [format %.2f $slack] $name]
  }
  close $channel
  file rename -force $path.partial $path
}

# Parses an end report of report_checks into {endpoint slack}, with the worse slack of an endpoint
# that stands in two path groups.
proc end_report_slacks {text} {
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line \
        -> name required actual slack]} {
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

file mkdir $out_dir

# FINAL SLACK
# Parasitics are extracted afresh with the kit's rules. The SPEF is read before the constraints,
# so that the port budgets count from the clock arrival of the routed tree, and again after them,
# because the port loads that the constraints set are timed wrongly until it is.
if {$step eq "final"} {
  source [need_file [setting MARGIN_TECH]]
  foreach library $tech_libs(SS) {
    read_liberty $library
  }
  if {[info exists ::env(MARGIN_BLOCK_LIB)]} {
    read_liberty [need_file $::env(MARGIN_BLOCK_LIB)]
  }
  read_lef $tech_lef
  if {[info exists ::env(MARGIN_BLOCK_LEF)]} {
    read_lef [need_file $::env(MARGIN_BLOCK_LEF)]
  }
  read_def [need_file [setting MARGIN_DEF]]

  # The LEF states no cut resistance, so the platform's go into the database first, as in
  # sign-off's extraction.
  set cuts 0
  set channel [open [need_file [setting MARGIN_CUTS]]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)\s*$} $line -> name r]} {
      set_layer_rc -via $name -resistance $r
      incr cuts
    }
  }
  close $channel
  if {$cuts != 8} {
    puts "FAIL $::env(MARGIN_CUTS) gives $cuts cut resistances, not V1 to V8"
    exit 1
  }
  extract_parasitics -ext_model_file [need_file [setting MARGIN_RULES]]
  set spef [file join $out_dir final.spef]
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [need_file [setting MARGIN_SDC]]
  set_propagated_clock [all_clocks]
  read_spef $spef

  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  set ends [lsort -unique -index 1 [lsort -real -decreasing -index 0 $ends]]
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$endpoint_count - 1}]]
  if {[llength $ends] < $endpoint_count} {
    puts "FAIL only [llength $ends] endpoints were timed, not $endpoint_count"
    exit 1
  }
  set slacks {}
  foreach end $ends {
    dict set slacks [lindex $end 1] [lindex $end 0]
  }
  write_slacks $endpoint_file $slacks
  puts "extracted slack of the $endpoint_count worst endpoints in $endpoint_file, worst [format %.2f [lindex $ends 0 0]] ps"
  exit 0
}

# STAGE SLACK
if {$step eq "stage"} {
  set stage [setting MARGIN_STAGE]
  if {![dict exists $stages $stage]} {
    puts "FAIL $stage is no stage with a margin"
    exit 1
  }
  lassign [dict get $stages $stage] estimate corners
  source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
  if {$corners} {
    source [file join $flow_dir corners.tcl]
    load_stage_corners $stage
    set corner_option {-corner SS}
  } else {
    load_stage $stage
    set corner_option {}
  }
  if {$estimate eq "global_routing"} {
    estimate_global_routing
  } else {
    estimate_parasitics -$estimate
  }

  set wanted [read_slacks $endpoint_file]
  set pins {}
  set ports {}
  foreach name [dict keys $wanted] {
    if {[string first / $name] >= 0} {
      lappend pins $name
    } else {
      lappend ports $name
    }
  }
  set targets [concat [get_pins -quiet $pins] [get_ports -quiet $ports]]
  sta::redirect_string_begin
  report_checks -path_delay max {*}$corner_option -to $targets -group_path_count [dict size $wanted] \
    -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  set found [end_report_slacks $text]
  set slacks {}
  set missing 0
  foreach name [dict keys $wanted] {
    if {![dict exists $found $name]} {
      puts "FAIL $stage has no slack for $name"
      incr missing
      continue
    }
    dict set slacks $name [dict get $found $name]
  }
  if {$missing > 0} {
    exit 1
  }
  write_slacks [file join $out_dir $stage.slack] $slacks
  puts "$stage slack of [dict size $slacks] endpoints in [file join $out_dir $stage.slack]"
  exit 0
}

# COMPARISON
# A stage passes when its slack less its margin is at most the extracted slack on every endpoint.
# The margin that each stage needs is the largest amount by which its slack exceeds the extraction.
if {$step eq "compare"} {
  set margins [setting MARGIN_VALUES]
  set final [read_slacks $endpoint_file]
  if {[dict size $final] != $endpoint_count} {
    puts "FAIL $endpoint_file holds [dict size $final] endpoints, not $endpoint_count"
    exit 1
  }
  set failures 0
  set table [format "%-16s %9s %9s %9s %5s %6s  %s" stage margin_ps needed_ps mean_ps over result "endpoint of the largest gap"]
  dict for {stage settings} $stages {
    if {![dict exists $margins $stage] || ![string is double -strict [dict get $margins $stage]]} {
      puts "FAIL no margin is stated for $stage"
      incr failures
      continue
    }
    set margin [dict get $margins $stage]
    set slacks [read_slacks [file join $out_dir $stage.slack]]
    set needed ""
    set worst_endpoint ""
    set over 0
    set sum 0.0
    dict for {name extracted} $final {
      if {![dict exists $slacks $name]} {
        puts "FAIL $stage has no slack for $name"
        incr failures
        continue
      }
      set gap [expr {[dict get $slacks $name] - $extracted}]
      set sum [expr {$sum + $gap}]
      if {$needed eq "" || $gap > $needed} {
        set needed $gap
        set worst_endpoint $name
      }
      if {[dict get $slacks $name] - $margin > $extracted + 1e-6} {
        incr over
      }
    }
    if {$needed eq ""} {
      continue
    }
    set result [expr {$over == 0 ? "pass" : "FAIL"}]
    append table \n [format "%-16s %9.1f %9.1f %9.1f %5d %6s  %s" $stage $margin $needed \
      [expr {$sum / $endpoint_count}] $over $result $worst_endpoint]
    if {$over > 0} {
      puts "FAIL $stage: on $over of $endpoint_count endpoints the slack less $margin ps exceeds the extracted slack"
      incr failures
    }
  }
  puts $table
  set channel [open [file join $out_dir [setting MARGIN_TABLE]] w]
  puts $channel $table
  close $channel
  if {$failures > 0} {
    puts "STAGE MARGINS FAILED: $failures faults"
    exit 1
  }
  puts "STAGE MARGINS PASSED"
  exit 0
}

puts "FAIL unknown step $step"
exit 1
