set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# ORFS sources this file inside a procedure, so the core origin is shared through the global namespace
set ::core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name count} {
  set found [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
  if {[llength $found] != $count} {
    utl::error FLW 231 "expected $count $master_name, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_site {x} {
  return [expr {$::core_left + 0.054 * round(($x - $::core_left) / 0.054)}]
}

proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 232 [format "%s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# spine between the middle partitions
set partitions [lsort -real -index 0 [lmap inst [instances_of crb_chan 4] {list [expr {[[$inst getBBox] xMin] / double($dbu)}] $inst}]]
set spine_left [expr {[[[lindex $partitions 1 1] getBBox] xMax] / double($dbu)}]
set spine_right [expr {[[[lindex $partitions 2 1] getBBox] xMin] / double($dbu)}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# north row
# Two pin-facing pairs of data SRAMs, ways 0 and 1 west and ways 2 and 3 east, each pair around a channel
# that holds the L2 registers of its two ways. The tag SRAM stands back to back with way 1 and turns its
# pins east into the middle channel, where the way select sits between the pairs. Every SRAM is flush with
# the core top, so its M4 pins are on track.
set data [instances_of fakeram_256x128 4]
set tag [instances_of fakeram_256x64 1]
lassign [size_of [lindex $data 0]] data_width data_height
lassign [size_of $tag] tag_width tag_height
set pair_channel 10.8
set middle_channel 16.2
set back_gap 0.96
set row_width [expr {4 * $data_width + $tag_width + 2 * $pair_channel + $back_gap + $middle_channel}]
set x [on_site [expr {$spine_middle - $row_width / 2}]]
set row_y [expr {$core_top - $data_height}]
place [lindex $data 0] $x $row_y MY
set x [on_site [expr {$x + $data_width + $pair_channel}]]
place [lindex $data 1] $x $row_y R0
set x [on_site [expr {$x + $data_width + $back_gap}]]
place $tag $x [expr {$core_top - $tag_height}] MY
set x [on_site [expr {$x + $tag_width + $middle_channel}]]
place [lindex $data 2] $x $row_y MY
set x [on_site [expr {$x + $data_width + $pair_channel}]]
place [lindex $data 3] $x $row_y R0

# link band under the north row
# The partition links cross the spine here, because over the SRAMs only M6 runs east to west. A soft
# blockage keeps the placer's cells out of it and still lets repair buffer the lanes.
set band_bottom [expr {$row_y - $::env(TOP_BAND_HEIGHT)}]
set band [odb::dbBlockage_create $block [expr {round($spine_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round($spine_right * $dbu)}] [expr {round($row_y * $dbu)}]]
$band setSoft
utl::info FLW 233 [format "link band from %.3f to %.3f um" $band_bottom $row_y]

# move buffer under the band
# Both halves face one central channel, which opens into the band above.
set move [instances_of fakeram7_64x256 2]
lassign [size_of [lindex $move 0]] move_width move_height
set move_channel 10.8
set move_y [expr {0.048 * floor(($band_bottom - $move_height) / 0.048)}]
place [lindex $move 0] [on_site [expr {$spine_middle - $move_channel / 2 - $move_width}]] $move_y MY
place [lindex $move 1] [on_site [expr {$spine_middle + $move_channel / 2}]] $move_y R0
