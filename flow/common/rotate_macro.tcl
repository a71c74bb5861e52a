# turns a macro of a placed database in a copy, a known bad input for check_floorplan.tcl: the first SRAM to
# R90, or the instance ROTATE_INST to ROTATE_ORIENT
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
if {[info exists ::env(ROTATE_INST)]} {
  set macro [$block findInst $::env(ROTATE_INST)]
  set orient $::env(ROTATE_ORIENT)
} else {
  set macros [lsort [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
  set macro [$block findInst [lindex $macros 0]]
  set orient R90
}
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setLocation [$box xMin] [$box yMin]
write_db $::env(ROTATED_ODB)
