# Layout picture of a database
# Run: IMAGE_DB=... IMAGE_FILE=....png [IMAGE_WIDTH=pixels] [IMAGE_AREA="x1 y1 x2 y2"] [IMAGE_HIDE="Nets/Power ..."]
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/layout_image.tcl
read_db $::env(IMAGE_DB)
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_HIDE)]} {
  foreach control $::env(IMAGE_HIDE) {
    gui::set_display_controls $control visible false
  }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width $::env(IMAGE_FILE)
