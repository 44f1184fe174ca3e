source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

load_stage_corners 9_fill

# ROUTED DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches from the database.
save_stage 10_final
write_verilog [file join $results $design_top.v]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same parasitics.
set extraction_rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $results $design_top.spef]
write_spef $spef
foreach corner $flow_corners {
  read_spef -corner $corner $spef
}

# STAGE CHECKS
check_constraints
check_macros
check_supplies 1

report_corner_timing 10_final
