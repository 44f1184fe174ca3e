# HOLD CELLS BY STAGE
# Reads each stage's DEF of one level and counts the cells that hold repair added (named hold and
# a number), the delay cells of any name, and every buffer off the clock nets.
foreach name {HOLD_LEFS HOLD_LEVEL HOLD_PNR HOLD_STAGES HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold cells: FAIL $name is not set"
    exit 2
  }
}
foreach lef $::env(HOLD_LEFS) {
  if {![file readable $lef]} {
    puts "hold cells: FAIL the LEF $lef is missing"
    exit 1
  }
  read_lef $lef
}

set rows {}
foreach stage $::env(HOLD_STAGES) {
  set def [file join $::env(HOLD_PNR) $stage.def]
  if {![file readable $def]} {
    puts "hold cells: FAIL $::env(HOLD_LEVEL) has no $def"
    exit 1
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def -continue_on_errors $def
  set hold 0
  set hold_masters [dict create]
  set delay 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
      incr hold
      dict incr hold_masters $master
    }
    if {[string match HB* $master]} {
      incr delay
    }
    if {!$on_clock && [regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
  }
  set masters [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
    regsub {_ASAP7_75t_} $master _ master; format "%s %d" $master $count}] ", "]
  lappend rows [format "%-10s %-16s %8d %8d %8d  %s" $::env(HOLD_LEVEL) $stage $hold $delay $buffers $masters]
}
set channel [open $::env(HOLD_TABLE) w]
puts $channel [format "%-10s %-16s %8s %8s %8s  %s" level stage hold delay buffers "hold cells by master"]
puts $channel [join $rows \n]
close $channel
puts [format "%-10s %-16s %8s %8s %8s  %s" level stage hold delay buffers "hold cells by master"]
puts [join $rows \n]
exit 0
