# CUT RESISTANCE AT THE TOP
# The generated table's cuts V1 to V6 follow the kit's extraction as the LEF leaves it, about
# 0.5 ohm a cut. Sign-off's extraction sets the platform's cut resistances, 8 to 17 ohm, and on
# the top's trunk, whose wide wires leave the vias the larger part of the resistance, the taps
# then switch 65 to 103 ps later than the flow saw (runs/translator_hold.rst). The top reads the
# generated table and then the platform's cut resistances, so that its estimates and its final
# extraction, which takes the cut resistances from the database, count them as sign-off does.
source [file join $::tech_folder layer_rc_translator.tcl]
set platform_rc [open [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]]
set platform_cuts 0
foreach line [split [read $platform_rc] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)\s*$} $line -> cut resistance]} {
    set_layer_rc -via $cut -resistance $resistance
    incr platform_cuts
  }
}
close $platform_rc
if {$platform_cuts != 8} {
  error "the platform's setRC.tcl gave $platform_cuts cut resistances, not V1 to V8"
}
