lassign $argv source target port
if {$port eq "" || ![file readable $source]} {
    puts stderr "remove_output: usage NETLIST OUTPUT PORT, with a readable NETLIST"
    exit 2
}
set channel [open $source r]
set text [read $channel]
close $channel

set header_pattern "(module\\s+\\S+\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp -indices $header_pattern $text -> open_range list_range close_range]} {
    puts stderr "remove_output: no module header in $source"
    exit 1
}
set ports [split [string range $text {*}$list_range] ,]
set kept {}
set removed 0
foreach entry $ports {
    if {[string trim $entry] eq $port} {
        incr removed
    } else {
        lappend kept $entry
    }
}
if {$removed != 1} {
    puts stderr "remove_output: port $port is not in the header of $source"
    exit 1
}
set text [string replace $text {*}$list_range [join $kept ,]]

# The port's wires stay as internal nets, so the cells that drove it keep
# their connections.
set declaration "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;"
if {[regsub $declaration $text "\n\\1wire\\2$port;" text] != 1} {
    puts stderr "remove_output: no output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
