set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_folder $::env(FLAT_TOP)
set slice_folder $::env(FLAT_SLICE)
set out_folder $::env(FLAT_OUT)
set slice_copies [expr {[info exists ::env(FLAT_SPEF_COPIES)] ? $::env(FLAT_SPEF_COPIES) : {0 1 2 3 4 5 6 7}}]
set session "${mode}_$corner"
set row_file [file join $out_folder $session.row]
file delete $row_file

proc fail {message} {
    upvar #0 mode mode corner corner row_file row_file
    puts "flat timing: FAIL $mode $corner: $message"
    set channel [open $row_file w]
    puts $channel [format "%-6s %-6s %10s %10s %10s %10s  FAIL (%s)" $mode $corner - - - - $message]
    close $channel
    exit 1
}

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} { fail "missing input $path" }
    return $path
}

if {[catch {

# LIBRARIES
source [require $::env(FLAT_TECH)]
if {![info exists tech_libs($corner)]} { fail "no libraries for corner $corner" }
foreach library $tech_libs($corner) { read_liberty [require $library] }

# NETLISTS
read_verilog [require [file join $slice_folder layout final.v]]
read_verilog [require [file join $top_folder layout final.v]]
link_design texture_translator

# PARASITICS
read_spef [require [file join $top_folder parasitics $corner.spef]]
set slice_spef [require [file join $slice_folder parasitics $corner.spef]]
foreach copy $slice_copies {
    read_spef -path "g_slice\[$copy\].u_slice" $slice_spef
}

# ANNOTATION BY INSTANCE
# Tie cells and unread SRAM outputs drive no wire, which leaves 185 drivers of each slice without
# parasitics, 172 of them the tag SRAM's unused bits. A copy whose SPEF was not read shows about
# 35,000, so the limit separates the two with a wide margin.
set unannotated_limit 1000
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> total_unannotated]} {
    fail "no annotation summary in report_parasitic_annotation"
}
set owners {top}
for {set copy 0} {$copy < 8} {incr copy} { lappend owners "g_slice\[$copy\].u_slice" }
foreach owner $owners { set unannotated($owner) 0 }
foreach line [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    if {[regexp {^(g_slice\[\d\]\.u_slice)/} $name -> owner]} {
        incr unannotated($owner)
    } else {
        incr unannotated(top)
    }
}
set offenders {}
foreach owner $owners {
    puts [format "parasitics %-20s %6d drivers unannotated" $owner $unannotated($owner)]
    if {$unannotated($owner) > $unannotated_limit} { lappend offenders "$owner $unannotated($owner)" }
}
if {[llength $offenders]} { fail "drivers without parasitics in [join $offenders {, }]" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [require [file join constraints translator_$mode.sdc]]
set_propagated_clock [all_clocks]

# The SRAM views exist at the typical corner only. The slice's constraints give their arcs 10% at every
# corner, and the top's constraints do not, because the top alone has no SRAM.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells] != 4} { fail "SRAM views not found" }
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SETUP AND HOLD
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set endpoints [sta::endpoint_count]
set violations [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
if {$endpoints == 0} { fail "no timed endpoints" }
foreach slack [list $worst_setup $worst_hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "no constrained path (slack $slack)" }
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
    > [file join $out_folder $session.setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
    > [file join $out_folder $session.hold.rpt]

set result PASS
if {$worst_setup < 0 || $worst_hold < 0} { set result FAIL }
set channel [open $row_file w]
puts $channel [format "%-6s %-6s %10.1f %10.1f %10d %10d  %s" $mode $corner $worst_setup $worst_hold $endpoints $violations $result]
close $channel
puts [format "flat timing: %s %s %s setup %.1f ps hold %.1f ps over %d endpoints" $result $mode $corner $worst_setup $worst_hold $endpoints]
if {$result ne "PASS"} { exit 1 }

} error]} {
    fail "session stopped: [lindex [split $error \n] 0]"
}
exit 0
