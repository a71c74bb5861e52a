set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 211 [format "%s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc on_track {x} {
  return [expr {0.048 * round($x / 0.048)}]
}

# partitions by query, west to east in instance order
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "crb_chan" ? $inst : [continue]}}]]
if {[llength $partitions] != 4} {
  utl::error FLW 212 "expected four crb_chan, found [llength $partitions]"
}
set width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]

# positions
# Each partition sits on the M5 track grid, so that its south pins and the top's channel pins above them
# share tracks. A mirrored copy's pins are on track when its east edge lies half a pitch off the grid.
set y $::env(TOP_STRIP_HEIGHT)
set x0 [on_track $::env(TOP_MARGIN)]
set x1 [on_track [expr {$x0 + $width + $::env(TOP_CHANNEL_WIDTH)}]]
set spine_left [expr {$x1 + $width}]
set x2 [expr {[on_track [expr {$spine_left + $::env(TOP_SPINE_WIDTH) + $width - 0.024}]] + 0.024 - $width}]
set x3 [expr {[on_track [expr {$x2 + 2 * $width + $::env(TOP_CHANNEL_WIDTH) - 0.024}]] + 0.024 - $width}]

# inner edges toward the spine: the west pair upright, the east pair mirrored
foreach inst $partitions x [list $x0 $x1 $x2 $x3] orient {R0 R0 MY MY} {
  place $inst $x $y $orient
}
