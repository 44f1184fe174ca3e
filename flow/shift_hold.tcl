source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

# SHIFT MODE HOLD
# Every other stage repairs hold in func, where the scan paths are cut. The scan inputs and the
# chains' neighbour paths meet their own budgets in shift, so their hold is repaired here, on the
# stage's database, with the shift constraints loaded.
set stage $::env(FLOW_STAGE)
load_stage_corners $stage
estimate_parasitics -placement
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing ${stage}_shift
save_stage $stage
