set slvt_limit 28.0

lassign $argv lef_path table_path
set levels [lrange $argv 2 end]
if {$table_path eq "" || [llength $levels] == 0} {
    puts stderr "cell_count: usage LEF TABLE LEVEL=NETLIST .."
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} {
        puts stderr "cell_count: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# CELL SIZES
set sizes {}
foreach {match name width height} [regexp -all -inline -line {^MACRO\s+(\S+)\n(?:(?!^END).*\n)*?\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_text $lef_path]] {
    dict set sizes $name [expr {$width * $height}]
}
if {[dict size $sizes] == 0} {
    puts stderr "cell_count: no cell sizes in $lef_path"
    exit 1
}

# NETLISTS
# A level's counts are its own cells; instances of another level's module are
# counted as blocks and added up in the block row.
set modules {}
foreach level $levels {
    if {![regexp {^([a-z_]+)=(.+)$} $level -> name path]} {
        puts stderr "cell_count: '$level' is not LEVEL=NETLIST"
        exit 2
    }
    set text [read_text $path]
    set module_names [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} $text]
    if {[llength $module_names] != 2} {
        puts stderr "cell_count: $path must hold exactly one flat module"
        exit 1
    }
    dict set modules [lindex $module_names 1] $name
    dict set netlists $name $text
}

set failures {}
set rows {}
foreach name [dict keys $netlists] {
    set counts [dict create cells 0 registers 0 gates 0 macros 0 physical 0 area 0.0 L 0 R 0 SL 0]
    set blocks {}
    foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} [dict get $netlists $name]] {
        if {$type eq "module"} {
            continue
        }
        if {[dict exists $modules $type]} {
            dict incr blocks [dict get $modules $type]
            continue
        }
        if {![dict exists $sizes $type]} {
            lappend failures "$name: cell $type is not in $lef_path"
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $type]} {
            dict incr counts physical
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavour]} {
            dict incr counts macros
            continue
        }
        dict incr counts cells
        dict incr counts $flavour
        dict set counts area [expr {[dict get $counts area] + [dict get $sizes $type]}]
        if {[regexp {^(DFF|SDF)} $type]} {
            dict incr counts registers
        } elseif {[regexp {^ICG} $type]} {
            dict incr counts gates
        }
    }
    set cells [dict get $counts cells]
    if {$cells == 0} {
        lappend failures "$name: no standard cells found"
        continue
    }
    foreach flavour {L R SL} {
        dict set counts share_$flavour [expr {100.0 * [dict get $counts $flavour] / $cells}]
    }
    if {[dict get $counts share_SL] > $slvt_limit} {
        lappend failures [format "%s: SLVT share %.1f%% is over %.0f%%" $name [dict get $counts share_SL] $slvt_limit]
    }
    dict set counts blocks $blocks
    dict set rows $name $counts
}

# TABLE
set header {Level Cells Registers {Clock gates} Macros {Area (um2)} {SLVT %} {LVT %} {RVT %} {Tap and fill}}
set lines {}
foreach name [dict keys $rows] {
    set counts [dict get $rows $name]
    lappend lines [list $name [dict get $counts cells] [dict get $counts registers] [dict get $counts gates] \
        [dict get $counts macros] [format %.1f [dict get $counts area]] [format %.1f [dict get $counts share_SL]] \
        [format %.1f [dict get $counts share_L]] [format %.1f [dict get $counts share_R]] [dict get $counts physical]]
}

# A level that holds others also gets a row for the whole block.
foreach name [dict keys $rows] {
    set blocks [dict get $rows $name blocks]
    if {[dict size $blocks] == 0} {
        continue
    }
    set total [dict get $rows $name]
    set whole {}
    foreach key {cells registers gates macros area L R SL} {
        dict set whole $key [dict get $total $key]
    }
    set description $name
    dict for {level copies} $blocks {
        if {![dict exists $rows $level]} {
            lappend failures "$name: holds $level, which has no counts"
            continue
        }
        foreach key {cells registers gates macros area L R SL} {
            dict set whole $key [expr {[dict get $whole $key] + $copies * [dict get $rows $level $key]}]
        }
        append description " + $copies x $level"
    }
    set cells [dict get $whole cells]
    lappend lines [list $description $cells [dict get $whole registers] [dict get $whole gates] [dict get $whole macros] \
        [format %.1f [dict get $whole area]] [format %.1f [expr {100.0 * [dict get $whole SL] / $cells}]] \
        [format %.1f [expr {100.0 * [dict get $whole L] / $cells}]] [format %.1f [expr {100.0 * [dict get $whole R] / $cells}]] -]
}

set widths {}
foreach column [lindex [list $header] 0] {
    lappend widths [string length $column]
}
foreach line $lines {
    set index 0
    foreach field $line {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_row {fields widths} {
    set padded {}
    foreach field $fields width $widths {
        lappend padded [format "%-*s" $width $field]
    }
    return [string trimright [join $padded "  "]]
}
set table "$rule\n[table_row $header $widths]\n$rule\n"
foreach line $lines {
    append table "[table_row $line $widths]\n"
}
append table "$rule\n"

set channel [open $table_path w]
puts -nonewline $channel $table
close $channel
puts -nonewline $table

foreach failure $failures {
    puts stderr "cell_count: $failure"
}
exit [expr {[llength $failures] > 0}]
