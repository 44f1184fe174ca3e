source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density {*}[place_options]

# STAGE CHECKS
check_constraints
check_macros
check_supplies

report_stage_timing 3_global_place
save_stage 3_global_place
