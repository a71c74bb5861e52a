read_db $::env(LAYOUT_ODB)

# A message lets the window take the design in; without one the first image is refused (GUI-0078).
utl::info FLW 160 "[[ord::get_db_block] getName] loaded from [file tail $::env(LAYOUT_ODB)]"

# cells, macros and pins, without the supply grid and signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
# a cell row must span a pixel or the cells are not drawn
set resolution 0.15
save_image -area $area -resolution $resolution $::env(LAYOUT_PNG)
utl::info FLW 161 "layout of [file tail $::env(LAYOUT_ODB)] in $::env(LAYOUT_PNG)"
