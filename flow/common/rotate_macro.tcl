# turns the first SRAM to R90 in a copy of a placed database, a known bad input for check_floorplan.tcl
read_db $::env(PLACED_ODB)
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set macro [[ord::get_db_block] findInst [lindex $macros 0]]
$macro setPlacementStatus PLACED
$macro setOrient R90
write_db $::env(ROTATED_ODB)
