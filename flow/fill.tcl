source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_stage_corners 8_detail_route

# FILL
# Only plain filler cells go in after routing, because a decap cell's pins can come too close to
# the wires that are already there.
set fillers [lsearch -all -inline -glob [cell_list fill] FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose

# STAGE CHECKS
check_macros
check_supplies 1

save_stage 9_fill
