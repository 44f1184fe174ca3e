source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_stage_corners 7_global_route

# DETAILED ROUTE
set violations_file [file join $results 8_detail_route.drc.rpt]
detailed_route \
  -output_drc $violations_file \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1

# Any marker that the router leaves stops the flow. The database is then kept under another
# name for a look, so that make does not take the stage as done.
set violations 0
if {[file exists $violations_file]} {
  set channel [open $violations_file]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "router violations: $violations"
if {$violations > 0} {
  save_stage 8_detail_route_failed
  stop_stage "$violations violations are left after detailed routing, listed in $violations_file"
}
save_stage 8_detail_route
