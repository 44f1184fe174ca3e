source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stop_stage "there is no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# SCAN TWINS
# The master cannot be swapped in place, since the scan twin has two pins more. Each flop is
# rebuilt under its own name with the same connections and fence, SE on scan_en and SI left for
# stitching.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    stop_stage "$master_name has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "replaced $swapped flops by their scan twins"

# FLOPS LEFT OUT OF SCAN
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    puts "[$inst getName] ([$master getName]) has no scan twin"
    incr unscanned
  }
}
if {$unscanned > 0} {
  stop_stage "$unscanned sequential cells stay outside the scan chains"
}

check_supplies
save_stage 2_scan_swap
