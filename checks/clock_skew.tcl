set corner $::env(SKEW_CORNER)
set top_folder $::env(SKEW_TOP)
set slice_folder $::env(SKEW_SLICE)
set out_folder $::env(SKEW_OUT)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
# Shares of the skew as the specification plans them: inside a slice, between slice clock pins,
# and between the top's registers and the slices' mean.
set share_limits [expr {[info exists ::env(SKEW_SHARES)] ? $::env(SKEW_SHARES) : {within 40.0 between 30.0 top 30.0}}]
set report_file [file join $out_folder clock_skew_$corner.txt]
file delete $report_file

proc fail {message} {
    upvar #0 corner corner
    puts "clock skew: FAIL $corner: $message"
    exit 1
}

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} { fail "missing input $path" }
    return $path
}

# Midway between the early and late arrival of the rising edge, so the OCV derate adds no skew of its own.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {[catch {

# DESIGN AND PARASITICS
source [require $::env(SKEW_TECH)]
if {![info exists tech_libs($corner)]} { fail "no libraries for corner $corner" }
foreach library $tech_libs($corner) { read_liberty [require $library] }
read_verilog [require [file join $slice_folder layout final.v]]
read_verilog [require [file join $top_folder layout final.v]]
link_design texture_translator
read_spef [require [file join $top_folder parasitics $corner.spef]]
set slice_spef [require [file join $slice_folder parasitics $corner.spef]]
for {set copy 0} {$copy < 8} {incr copy} {
    read_spef -path "g_slice\[$copy\].u_slice" $slice_spef
}
set ::clock_tree_built 1
read_sdc [require constraints/translator_func.sdc]
set_propagated_clock [all_clocks]

# Reading an arrival before the first full timing update crashed the analyser, so the update comes first.
worst_slack -max

# CORE CLOCK SINKS
set register_pins [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
set sram_pins {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
    if {[get_property $pin name] in {clk rclk wclk}} { lappend sram_pins $pin }
}
if {[llength $register_pins] == 0} { fail "no register clocked by clk" }
if {[llength $sram_cells] != 40 || [llength $sram_pins] != 48} {
    fail "found [llength $sram_pins] clock pins on [llength $sram_cells] SRAMs, expected 48 on 40"
}

set owners {top}
for {set copy 0} {$copy < 8} {incr copy} { lappend owners "g_slice\[$copy\].u_slice" }
foreach owner $owners { set sinks($owner) {} }
foreach pin [concat $register_pins $sram_pins] {
    set name [get_full_name $pin]
    set owner top
    regexp {^(g_slice\[\d\]\.u_slice)/} $name -> owner
    set time [arrival $pin]
    lappend sinks($owner) $time
    if {![info exists latest] || $time > [lindex $latest 1]} { set latest [list $name $time] }
    if {![info exists earliest] || $time < [lindex $earliest 1]} { set earliest [list $name $time] }
}
foreach owner $owners {
    if {[llength $sinks($owner)] == 0} { fail "no core clock sink in $owner" }
}

# SLICE CLOCK PINS
# A hierarchical pin has no arrival of its own. The leaf input on the slice's side of the clk net stands for it.
set pin_arrivals {}
set slice_sinks {}
set within_slices 0.0
for {set copy 0} {$copy < 8} {incr copy} {
    set owner "g_slice\[$copy\].u_slice"
    set net [get_nets "g_slice\\\[$copy\\\].u_slice/clk"]
    set entry {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input" && [string first "$owner/" [get_full_name $pin]] == 0} { lappend entry $pin }
    }
    if {[llength $entry] != 1} { fail "$owner/clk reaches [llength $entry] leaf inputs, expected its root buffer alone" }
    lappend pin_arrivals [arrival [lindex $entry 0]]
    set within_slices [expr {max($within_slices, [spread $sinks($owner)])}]
    lappend slice_sinks {*}$sinks($owner)
}
set between_slices [spread $pin_arrivals]
set slice_mean [mean $slice_sinks]
set top_offset [expr {max(abs([tcl::mathfunc::max {*}$sinks(top)] - $slice_mean), abs([tcl::mathfunc::min {*}$sinks(top)] - $slice_mean))}]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

# REPORT
proc verdict {value limit} {
    expr {$value <= $limit ? "PASS" : "FAIL"}
}
set shares [dict create within $within_slices between $between_slices top $top_offset]
foreach share {within between top} {
    if {![dict exists $share_limits $share] || ![string is double -strict [dict get $share_limits $share]]} {
        fail "no limit for the share $share in '$share_limits'"
    }
}
set lines {}
lappend lines "core clock skew at $corner over [llength [concat $register_pins $sram_pins]] sinks ([llength $sram_pins] SRAM clock pins)"
lappend lines [format "  latest arrival            %7.1f ps  %s" [lindex $latest 1] [lindex $latest 0]]
lappend lines [format "  earliest arrival          %7.1f ps  %s" [lindex $earliest 1] [lindex $earliest 0]]
lappend lines [format "  skew                      %7.1f ps  limit %.1f ps  %s" $skew $skew_limit [verdict $skew $skew_limit]]
lappend lines [format "  within slices (worst)     %7.1f ps  share %.1f ps  %s" $within_slices \
    [dict get $share_limits within] [verdict $within_slices [dict get $share_limits within]]]
lappend lines [format "  between slice clock pins  %7.1f ps  share %.1f ps  %s" $between_slices \
    [dict get $share_limits between] [verdict $between_slices [dict get $share_limits between]]]
lappend lines [format "  top against slices' mean  %7.1f ps  share %.1f ps  %s  (top %d sinks, slices' mean %.1f ps)" $top_offset \
    [dict get $share_limits top] [verdict $top_offset [dict get $share_limits top]] [llength $sinks(top)] $slice_mean]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
set faults {}
if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over the limit of %.1f ps" $skew $skew_limit] }
foreach {share label} {within "within slices" between "between slice clock pins" top "top against slices' mean"} {
    if {[dict get $shares $share] > [dict get $share_limits $share]} {
        lappend faults [format "%s %.1f ps over the share of %.1f ps" $label [dict get $shares $share] [dict get $share_limits $share]]
    }
}
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 end-1] { puts "clock skew: FAIL $corner: $fault" }
    fail [lindex $faults end]
}

} error]} {
    fail "session stopped: [lindex [split $error \n] 0]"
}
exit 0
