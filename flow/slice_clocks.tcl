# SLICE CLOCK OFFSET
# Routing the tree can move a slice's registers ahead of the top's. Port budgets at both levels
# count from the mean arrival at the registers, so delay buffers on each slice's clock pin bring
# the mean of its registers to within the tolerance of the top registers' mean at SS.
foreach file $::env(FLOW_BLOCK_CLOCK) {
  source $file
}

proc balance_slice_clocks {slices {tolerance 15.0}} {
  set top_mean [mean_clock_arrival clk SS]
  if {$top_mean <= 0.0} {
    stop_stage "no mean clock arrival at the registers, so the slices can't be balanced"
  }
  puts [format "registers' mean clock arrival at SS %.1f ps" $top_mean]
  set clock_pin [[[[lindex $slices 0] getMaster] findMTerm clk] getName]
  set worst 0.0
  foreach slice $slices {
    set pin [get_pins [$slice getName]/$clock_pin]
    set name slice[regsub -all {[^0-9]} [$slice getName] ""]_clock_delay
    set added 0
    while {1} {
      set offset [expr {[clock_pin_arrival $pin SS] + $::slice_register_arrival(SS) - $top_mean}]
      if {$offset > -$tolerance || $added == 12} {
        break
      }
      set net [get_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $::clock_delay_cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr added
    }
    puts [format "%s: %d delay buffers added, registers %.1f ps from the mean at SS" [$slice getName] $added $offset]
    set worst [expr {min($worst, $offset)}]
  }
  if {$worst < -$tolerance} {
    stop_stage [format "a slice stays %.1f ps ahead of the top's registers" $worst]
  }
}

# TAP CLOCK OFFSET
# The top's leaf trees under the taps are shallower than a slice's own tree, and the larger
# groups take more levels than the smaller ones. Delay buffers after each tap bring the mean of
# its registers nearest the slices' registers' mean at SS. On global routes a tap can come out
# late, and then loses a delay buffer.
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      incr sinks
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc tap_mean {net {corner SS}} {
  set arrivals {}
  foreach leaf [leaf_nets $net] {
    foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential]} {
        lappend arrivals [clock_pin_arrival $pin $corner]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    stop_stage "no register below [$net getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A tap is found by its buffer, whose output net can take another name in repair.
proc tap_net {index} {
  set buffer [[ord::get_db_block] findInst clock_tap_$index]
  if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
    stop_stage "no tap buffer clock_tap_$index"
  }
  return [[$buffer findITerm Y] getNet]
}

proc slice_pin_arrivals {slices corner} {
  set clock_pin [[[[lindex $slices 0] getMaster] findMTerm clk] getName]
  return [lmap slice $slices {clock_pin_arrival [get_pins [$slice getName]/$clock_pin] $corner}]
}

proc slices_mean {slices {corner SS}} {
  set arrivals [slice_pin_arrivals $slices $corner]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $::slice_register_arrival($corner)}]
}

# A tap aims within half the tolerance of the slices' mean. One delay cell moves a tap by tens of
# picoseconds at SS, so a tap may end further off, and the stage stops only beyond the 30 ps share
# of the skew between the top's registers and the slices' mean.
proc balance_tap_clocks {slices {tolerance 15.0} {stop_limit 30.0}} {
  set target [slices_mean $slices]
  puts [format "slices' registers' mean clock arrival at SS %.1f ps" $target]
  for {set index 0} {$index < [llength $slices]} {incr index} {
    set tap [tap_net $index]
    set offset [expr {[tap_mean $tap] - $target}]
    set added 0
    while {$offset < -$tolerance / 2 && $added < 12} {
      set buffer [insert_buffer -buffer_cell $::clock_delay_cell -net [$tap getName] \
        -buffer_name clock_tap_${index}_delay -net_name clock_tap_${index}_delay_net]
      set later [expr {[tap_mean $tap] - $target}]
      if {abs($later) >= abs($offset)} {
        remove_buffers [get_name $buffer]
        set tap [tap_net $index]
        break
      }
      set offset $later
      incr added
    }
    while {$offset > $tolerance / 2} {
      set delays [get_cells -quiet clock_tap_${index}_delay*]
      if {[llength $delays] == 0} {
        break
      }
      remove_buffers [get_name [lindex $delays end]]
      set tap [tap_net $index]
      set earlier [expr {[tap_mean $tap] - $target}]
      if {abs($earlier) >= abs($offset)} {
        insert_buffer -buffer_cell $::clock_delay_cell -net [$tap getName] \
          -buffer_name clock_tap_${index}_delay -net_name clock_tap_${index}_delay_net
        set offset [expr {[tap_mean $tap] - $target}]
        break
      }
      set offset $earlier
      incr added -1
    }
    puts [format "clock_tap_%d: %+d delay buffers, registers %+.1f ps from the slices' mean at SS" \
      $index $added $offset]
    if {abs($offset) > $stop_limit} {
      stop_stage [format "the registers of clock_tap_%d stay %+.1f ps from the slices' mean" $index $offset]
    }
  }
}

# CLOCK BALANCE REPORT
# One line a corner: the spread of the slice pins, the slices' registers' mean, and each tap's
# registers' mean against it.
proc report_clock_balance {slices} {
  foreach corner $::flow_corners {
    set pins [slice_pin_arrivals $slices $corner]
    set target [slices_mean $slices $corner]
    set offsets {}
    for {set index 0} {$index < [llength $slices]} {incr index} {
      lappend offsets [format %+.1f [expr {[tap_mean [tap_net $index] $corner] - $target}]]
    }
    puts [format "clock balance at %s: slice pins %.1f to %.1f ps, slices' registers' mean %.1f ps, taps %s" \
      $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $target [join $offsets " "]]
  }
}
