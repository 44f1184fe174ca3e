source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

# SHIFT MODE HOLD
# Every other stage repairs hold in func, where the scan paths are cut. The scan inputs and the
# chains' neighbour paths meet their own budgets in shift, so their hold is repaired here, on the
# stage's database, with the shift constraints loaded. It runs after the tree and again after
# global route, since the top's global route stage moves the taps and the slices' clocks by delay
# cells, which moves the scan inputs' budget reference by up to 20 ps.
set stage $::env(FLOW_STAGE)
set routed [expr {$stage eq "7_global_route"}]
load_stage_corners $stage

if {!$routed} {
  estimate_parasitics -placement
  repair_hold 10
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_corner_timing ${stage}_shift
  save_stage $stage
  exit
}

# ON GLOBAL ROUTES
# Given the whole design with global route parasitics, the repair put some 660 delay cells on
# fill port paths that already met 5 ps in shift (R6's top, two endpoints short). So it works
# here only on the cells and nets of the paths that end short of the 5 ps margin, and all others
# are held untouched for the repair and freed after it.
estimate_global_routing
report_hold_counts "shift, before the repair"
set margin 5
set short_ends [find_timing_paths -path_delay min -corner FF -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
# Only scan paths are repaired here, those that start at a scan input or end at a scan data pin.
# A functional port path is timed in func as well, where its setup is, and the shift repair, which
# sees only the shift mode's 10 ns period, put 120 ps on tex_rsp_ready[0] into slice 0 for 1.3 ps
# of shift hold and took func setup to -65 ps (R7c, stopped).
set scan_ends {}
foreach path_end $short_ends {
  set start [get_full_name [lindex [[$path_end path] pins] end]]
  set end [get_full_name [[$path_end path] pin]]
  if {[string match scan_in* $start] || [string match */SI $end] || [string match */scan_in* $end]} {
    lappend scan_ends $path_end
  }
}
puts "shift hold: [llength $short_ends] endpoints short of $margin ps at FF, [llength $scan_ends] on scan paths"
set short_ends $scan_ends
if {[llength $short_ends] > 0} {
  set free_nets {}
  set free_cells {}
  foreach path_end $short_ends {
    puts [format "  %.1f ps at %s" [expr {[$path_end slack] * 1e12}] [get_full_name [[$path_end path] pin]]]
    foreach pin [[$path_end path] pins] {
      lappend free_nets {*}[get_nets -quiet -of_objects $pin]
      set name [get_full_name $pin]
      if {[string first / $name] > 0} {
        lappend free_cells {*}[get_cells -quiet -of_objects [get_pins $name]]
      }
    }
  }
  set_dont_touch [get_nets *]
  set_dont_touch [get_cells *]
  unset_dont_touch $free_nets
  unset_dont_touch $free_cells
  global_route -start_incremental
  repair_hold $margin
  unset_dont_touch [get_nets *]
  unset_dont_touch [get_cells *]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file [file join $results ${stage}.congestion_shift.rpt]
}
estimate_global_routing
report_hold_counts "shift, after the repair"
report_corner_timing ${stage}_shift
save_stage $stage
