# The pictures in doc/images come from `make images`, which runs this script in OpenROAD's viewer
# on the placed and the routed DEF of each level, since the viewer cannot read the router's database.
read_lef $::env(IMAGE_TECH_LEF)
if {[info exists ::env(IMAGE_BLOCK_LEF)]} {
  read_lef $::env(IMAGE_BLOCK_LEF)
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins only, with the grid and the macros' inner layers left out.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false

# A routed picture shows the signal wires of the layers named, over the cells.
if {[info exists ::env(IMAGE_LAYERS)]} {
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# The viewer writes no picture offscreen unless it is given the area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
