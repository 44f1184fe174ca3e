set usage "usage: scan_chains.tcl NETLIST CHAINS ARGS_OUT \[-block CELL BLOCK_ARGS\] \[-plant CHAIN POSITION PIN VALUE NETLIST_OUT\]..."
if {[llength $argv] < 3} {
  puts stderr $usage
  exit 2
}
set argv [lassign $argv netlist chains args_out]
set block_cell ""
set plants {}
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  if {$option eq "-block" && [llength $argv] >= 2} {
    set argv [lassign $argv block_cell block_args]
  } elseif {$option eq "-plant" && [llength $argv] >= 5} {
    lappend plants [lrange $argv 0 4]
    set argv [lrange $argv 5 end]
  } else {
    puts stderr $usage
    exit 2
  }
}

set file [open $netlist]
set text [read $file]
close $file

# BLOCK CHAINS
# A block's chains come from its own trace, as the +length and +inverted lines given to the bench.
set block_chains 0
if {$block_cell ne ""} {
  set file [open $block_args]
  foreach line [split [read $file] \n] {
    if {[regexp {^\+length([0-9]+)=([0-9]+)$} $line -> chain value]} {
      set block_length($chain) $value
      set block_chains [expr {max($block_chains, $chain + 1)}]
    } elseif {[regexp {^\+inverted([0-9]+)=([01])$} $line -> chain value]} {
      set block_inverted($chain) $value
    } elseif {[string trim $line] ne ""} {
      puts "SCAN CHAINS FAILED: unread line in $block_args: $line"
      exit 1
    }
  }
  close $file
  for {set chain 0} {$chain < $block_chains} {incr chain} {
    if {![info exists block_length($chain)] || ![info exists block_inverted($chain)]} {
      puts "SCAN CHAINS FAILED: $block_args lacks the length or parity of chain $chain"
      exit 1
    }
  }
  if {$block_chains == 0} {
    puts "SCAN CHAINS FAILED: no chain in $block_args"
    exit 1
  }
}

# Bus connections are written most significant bit first.
proc bus_nets {connection} {
  set nets [lmap net [split [string trim $connection "{} \n\t"] ,] {string trim $net}]
  return [lreverse $nets]
}

# INSTANCES
# Each statement of the written netlist is one instance, and only the scan flops, the blocks and
# the buffers and inverters that the router may put on a chain are kept. Repair can take a clock
# inverter for a data net.
set flop_count 0
set blocks {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  if {[string match SDFH*_ASAP7_75t_* $cell]} {
    incr flop_count
    if {![dict exists $pins QN] || ![dict exists $pins SI]} {
      puts "SCAN CHAINS FAILED: scan flop $name lacks QN or SI"
      exit 1
    }
    set driver([dict get $pins QN]) [list flop $name [dict get $pins SI]]
  } elseif {$cell eq $block_cell} {
    if {![dict exists $pins scan_in] || ![dict exists $pins scan_out]} {
      puts "SCAN CHAINS FAILED: block $name lacks scan_in or scan_out"
      exit 1
    }
    set inputs [bus_nets [dict get $pins scan_in]]
    set outputs [bus_nets [dict get $pins scan_out]]
    if {[llength $inputs] != $block_chains || [llength $outputs] != $block_chains} {
      puts "SCAN CHAINS FAILED: block $name has [llength $inputs] scan inputs and [llength $outputs] outputs, its trace $block_chains chains"
      exit 1
    }
    for {set chain 0} {$chain < $block_chains} {incr chain} {
      set driver([lindex $outputs $chain]) [list block [list $name $chain] [lindex $inputs $chain]]
    }
    lappend blocks $name
  } elseif {[regexp {^(BUF|HB|INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_} $cell -> kind]} {
    if {[dict exists $pins Y] && [dict exists $pins A]} {
      set driver([dict get $pins Y]) [list [expr {$kind in {INV CKINVDC} ? "inverter" : "buffer"}] $name [dict get $pins A]]
    }
  }
}
if {$flop_count == 0} {
  puts "SCAN CHAINS FAILED: no scan flop in $netlist"
  exit 1
}
if {$block_cell ne "" && [llength $blocks] == 0} {
  puts "SCAN CHAINS FAILED: no instance of $block_cell in $netlist"
  exit 1
}

# CHAIN TRACE
# Each chain is followed back from its scan output to its scan input. The flops are listed in
# shift order, and the inverters along the way set the parity together with the flops. A block
# adds its chain's length and parity.
set failed 0
set total 0
set plusargs {}
array set block_uses {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set segments {}
  set length 0
  set odd 0
  set inverters 0
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {![info exists driver($net)] || [incr steps] > 2 * $flop_count + 2 * $block_chains * [llength $blocks]} {
      puts "MISS chain $chain: net $net after $length flops is not driven by a scan flop, block, buffer or inverter"
      set failed 1
      break
    }
    lassign $driver($net) kind name net
    if {$kind eq "flop"} {
      set flops [linsert $flops 0 $name]
      incr length
      incr odd
    } elseif {$kind eq "block"} {
      lassign $name instance block_chain
      set segments [linsert $segments 0 "$instance chain $block_chain"]
      lappend block_uses($instance,$block_chain) $chain
      incr length $block_length($block_chain)
      incr odd $block_inverted($block_chain)
    } elseif {$kind eq "inverter"} {
      incr inverters
      incr odd
    }
  }
  set parity [expr {$odd % 2}]
  set chain_flops($chain) $flops
  incr total $length
  set through [expr {[llength $segments] > 0 ? " through [join $segments {, }]" : ""}]
  puts "chain $chain: $length flops, $inverters inverters outside them$through, output [expr {$parity ? "inverted" : "true"}]"
  lappend plusargs "+length$chain=$length" "+inverted$chain=$parity"
}

# Every chain of every block is shifted exactly once.
set block_flops 0
foreach instance $blocks {
  for {set block_chain 0} {$block_chain < $block_chains} {incr block_chain} {
    incr block_flops $block_length($block_chain)
    if {![info exists block_uses($instance,$block_chain)]} {
      puts "MISS block $instance: its chain $block_chain is on no traced chain"
      set failed 1
    } elseif {[llength $block_uses($instance,$block_chain)] > 1} {
      puts "MISS block $instance: its chain $block_chain is on chains $block_uses($instance,$block_chain)"
      set failed 1
    }
  }
}
if {$total != $flop_count + $block_flops} {
  puts "MISS flops: the chains hold $total of the [expr {$flop_count + $block_flops}] scan flops"
  set failed 1
}

set file [open $args_out w]
puts $file [join $plusargs \n]
close $file

# PLANTED FAULTS
# The flop at the given position of a chain's own flops takes the given value at one pin, such
# as a constant at SI, which cuts the chain there.
foreach plant $plants {
  lassign $plant plant_chain position pin value plant_netlist
  if {$failed || ![info exists chain_flops($plant_chain)] || $position < 1
      || $position >= [llength $chain_flops($plant_chain)]} {
    puts "SCAN CHAINS FAILED: no flop $position in chain $plant_chain to change"
    exit 1
  }
  set victim [lindex $chain_flops($plant_chain) $position]
  set start [string first " $victim " $text]
  set close [string first ";" $text $start]
  set statement [string range $text $start $close]
  set edited [regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($value\)"]
  if {$start < 0 || $edited eq $statement} {
    puts "SCAN CHAINS FAILED: could not change pin $pin of $victim"
    exit 1
  }
  set file [open $plant_netlist w]
  puts -nonewline $file [string replace $text $start $close $edited]
  close $file
  puts "chain $plant_chain planted at flop $position ($victim): $pin on $value in $plant_netlist"
}

if {$failed} {
  puts "SCAN CHAINS FAILED"
  exit 1
}
puts "SCAN CHAINS TRACED: $chains chains, $total flops"
