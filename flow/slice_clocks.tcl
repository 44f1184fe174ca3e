# SLICE CLOCK OFFSET
# The tree builder takes a slice's insertion delay from its timing view and underrates the top's
# long wires, so a slice's registers can be clocked far ahead of the top's, and routing the tree
# moves them further. Port budgets at both levels count from the mean arrival at the registers,
# so delay buffers on each slice's clock pin bring the mean of its registers to within the
# tolerance of the top registers' mean at SS. Arrivals are midway between early and late; with
# the constraints' 5% derates on cells and nets that is the late arrival over 1.05.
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
      set offset [expr {[get_property $pin arrival_max_rise] / 1.05 + $::slice_register_arrival(SS) - $top_mean}]
      if {$offset > -$tolerance || $added == 12} {
        break
      }
      set net [get_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pin -buffer_name $name -net_name $name
      incr added
    }
    puts [format "%s: %d delay buffers added, registers %.1f ps from the mean at SS" [$slice getName] $added $offset]
    set worst [expr {min($worst, $offset)}]
  }
  if {$worst < -$tolerance} {
    stop_stage [format "a slice stays %.1f ps ahead of the top's registers" $worst]
  }
}
