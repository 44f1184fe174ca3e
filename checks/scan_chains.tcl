if {[llength $argv] != 3 && [llength $argv] != 6} {
  puts stderr "usage: scan_chains.tcl NETLIST CHAINS ARGS_OUT \[CUT_CHAIN CUT_POSITION CUT_NETLIST\]"
  exit 2
}
lassign $argv netlist chains args_out cut_chain cut_position cut_netlist

set file [open $netlist]
set text [read $file]
close $file

# INSTANCES
# Each statement of the written netlist is one instance, and only the scan flops and the
# single-input buffers and inverters that the router may put on a chain are kept.
set flop_count 0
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
  } elseif {[regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_} $cell -> kind]} {
    if {[dict exists $pins Y] && [dict exists $pins A]} {
      set driver([dict get $pins Y]) [list [expr {$kind eq "INV" ? "inverter" : "buffer"}] $name [dict get $pins A]]
    }
  }
}
if {$flop_count == 0} {
  puts "SCAN CHAINS FAILED: no scan flop in $netlist"
  exit 1
}

# CHAIN TRACE
# Each chain is followed back from its scan output to its scan input. The flops are listed in
# shift order, and the inverters along the way set the parity together with the flops.
set failed 0
set total 0
set plusargs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops {}
  set inverters 0
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {![info exists driver($net)] || [incr steps] > 2 * $flop_count} {
      puts "MISS chain $chain: net $net after [llength $flops] flops is not driven by a scan flop, buffer or inverter"
      set failed 1
      break
    }
    lassign $driver($net) kind name net
    if {$kind eq "flop"} {
      set flops [linsert $flops 0 $name]
    } elseif {$kind eq "inverter"} {
      incr inverters
    }
  }
  set length [llength $flops]
  set parity [expr {($length + $inverters) % 2}]
  set chain_flops($chain) $flops
  incr total $length
  puts "chain $chain: $length flops, $inverters inverters outside them, output [expr {$parity ? "inverted" : "true"}]"
  lappend plusargs "+length$chain=$length" "+inverted$chain=$parity"
}

if {$total != $flop_count} {
  puts "MISS flops: the chains hold $total of the $flop_count scan flops"
  set failed 1
}

set file [open $args_out w]
puts $file [join $plusargs \n]
close $file

# CUT LINK
# The flop at the given position takes a constant at its scan input instead of its predecessor.
if {$cut_netlist ne ""} {
  if {$failed || $cut_position < 1 || $cut_position >= [llength $chain_flops($cut_chain)]} {
    puts "SCAN CHAINS FAILED: no link $cut_position in chain $cut_chain to cut"
    exit 1
  }
  set victim [lindex $chain_flops($cut_chain) $cut_position]
  set start [string first " $victim " $text]
  set close [string first ";" $text $start]
  set statement [string range $text $start $close]
  set edited [regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)}]
  if {$start < 0 || $edited eq $statement} {
    puts "SCAN CHAINS FAILED: could not cut the scan input of $victim"
    exit 1
  }
  set file [open $cut_netlist w]
  puts -nonewline $file [string replace $text $start $close $edited]
  close $file
  puts "chain $cut_chain cut before flop $cut_position ($victim) in $cut_netlist"
}

if {$failed} {
  puts "SCAN CHAINS FAILED"
  exit 1
}
puts "SCAN CHAINS TRACED: $chains chains, $total flops"
