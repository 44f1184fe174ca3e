# ARGUMENTS
set usage "synth.tcl top=MODULE out=FOLDER sdc=FILE tech=FOLDER cells=FOLDER threads=N files=LIST\
    \[blackbox=MODULE\] \[parameters=NAME=VALUE,..\] \[block_lib=FILE\] \[effort=LEVEL\]"
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        error "word '$word' is not name=value; usage: $usage"
    }
    set option($name) $value
}
foreach name {top out sdc tech cells threads files} {
    if {![info exists option($name)] || $option($name) eq ""} {
        error "$name= is missing; usage: $usage"
    }
}
set out $option(out)
file mkdir $out

proc read_cell_list {path} {
    if {![file readable $path]} {
        error "synth.tcl: cell list $path is missing"
    }
    set channel [open $path r]
    set patterns {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend patterns $line
        }
    }
    close $channel
    return $patterns
}

set_thread_count $option(threads)

# LIBRARIES
# Synthesis times the slow corner. The macros' views are typical only and come
# last, so the standard cells set the units (ps, fF).
source [file join $option(tech) tech.tcl]
foreach library $tech_libs(SS) {
    read_liberty $library
}
if {[info exists option(block_lib)] && $option(block_lib) ne ""} {
    read_liberty $option(block_lib)
}
read_lef $tech_lef
flow_source $tech_layer_rc

set_dont_use [read_cell_list [file join $option(cells) dont_use.txt]]

set tie_high [lindex [read_cell_list [file join $option(cells) tie.txt]] 0]
set tie_low [lindex [read_cell_list [file join $option(cells) tie.txt]] 1]
set_tie_cells -high [list $tie_high H] -low [list $tie_low L] -per_port

# DESIGN
set rtl_options [list -top $option(top)]
if {[info exists option(blackbox)] && $option(blackbox) ne ""} {
    lappend rtl_options -blackbox $option(blackbox)
}
if {[info exists option(parameters)] && $option(parameters) ne ""} {
    foreach parameter [split $option(parameters) ,] {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl {*}$rtl_options {*}$option(files)

# REGISTERS AND CLOCK GATES
# Every register of the RTL keeps its cell and its stored value, so that the
# equivalence and structure checks pair them by name. Only the RTL's own
# clock gates are used, and none are inferred.
set_register_policy keep
set_keep_registers
set_clock_gating -off

# Where the arms of a choice agree, the netlist gives their value under an
# unknown select as the RTL does, so a four-state netlist simulation shows no
# x after reset that the RTL lacks.
set_design_rules -same_polarity -keep_macros -needed_arms

# CONSTRAINTS
# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir /opt/signoff $option(sdc)

# An always-enabled gate would otherwise be removed.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
puts "synth.tcl: [llength $gates] clock gates held"
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# SYNTHESIS
set effort medium
if {[info exists option(effort)] && $option(effort) ne ""} {
    set effort $option(effort)
}
synthesize -effort $effort -stages [file join $out stages]

# RESULTS
write_netlist [file join $out synth.v]
write_register_record [file join $out registers.tsv]
report_results > [file join $out synth_results.txt]
report_cell_usage -flat > [file join $out synth_stat.txt]
report_estimate > [file join $out synth_estimate.txt]
report_checks -path_count 20 > [file join $out synth_checks.txt]
report_check_types > [file join $out synth_limits.txt]
