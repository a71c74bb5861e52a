set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    utl::error FLW 111 "expected two $master_name, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 112 "[$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

# SRAM columns
# Both pairs stand in two columns against the outer (west) edge with their pin edges facing one channel.
# The outer column is mirrored so that its pins, on the left edge in R0, face east. The channel is 300
# sites wide, room for the registers at the SRAM pins and for their hold buffers.
set outer_x $core_left
set inner_x [expr {$outer_x + 16.72 + 300 * 0.054}]
set inner_x [expr {round($inner_x / 0.054) * 0.054}]

# extent table against the north edge
# A top edge flush with the core keeps the SRAM's M4 pins on track, since the height is a whole number of tracks.
set extent [instances_of fakeram_256x128]
set extent_height [expr {[[[lindex $extent 0] getMaster] getHeight] / double($dbu)}]
set extent_y [expr {$core_top - $extent_height}]
place [lindex $extent 0] $outer_x $extent_y MY
place [lindex $extent 1] $inner_x $extent_y R0

# bitmap below the link band
# The link band runs from edge to edge under the extent table, clear of both halos, and the bitmap stands
# below it on an M4 track.
set halo $::env(MACRO_ROWS_HALO_Y)
set band_bottom [expr {$extent_y - $halo - $::env(LINK_BAND_HEIGHT)}]
set bitmap [instances_of fakeram_256x64]
set bitmap_height [expr {[[[lindex $bitmap 0] getMaster] getHeight] / double($dbu)}]
set bitmap_y [expr {0.048 * floor(($band_bottom - $halo - $bitmap_height) / 0.048)}]
place [lindex $bitmap 0] $outer_x $bitmap_y MY
place [lindex $bitmap 1] $inner_x $bitmap_y R0
