# planted: orientation fakeram_256x128
set sector [lindex [macros_of fakeram_256x128] 0]
$sector setPlacementStatus PLACED
$sector setOrient MY
$sector setPlacementStatus FIRM

# planted: halo fakeram_256x64
[lindex [macros_of fakeram_256x64] 0] setHalo 0 0 0 0

# planted: pin-side tex_req_valid
place_pin -pin_name tex_req_valid -layer M5 -location {20.0 0.0} -force_to_die_boundary

# planted: routing-layer max
set_routing_layers -signal M2-M7

# planted: chain 2
[[ord::get_db_block] findBTerm {scan_out[2]}] disconnect

# planted: fence planted_fence
set region [odb::dbRegion_create [ord::get_db_block] planted_fence]
odb::dbBox_create $region 0 0 1000 1000
set group [odb::dbGroup_create $region planted_fence]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $group addInst $inst
    break
  }
}

# planted: scan-inputs
set stray_flop ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set stray_flop $inst
  }
}
set stray_d [$stray_flop findITerm D]
$stray_d disconnect
$stray_d connect [[[ord::get_db_block] findBTerm {scan_in[0]}] getNet]
