# outline
# The four partitions stand on the south edge above the port buffer strip, with the spine between the
# middle two. The partitions' outline comes from their abstract. The core top is a multiple of 2.16 um, a
# whole number of rows and of M4 tracks, so that SRAMs flush with it have their pins on track.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster crb_chan]
if {$partition eq "NULL"} {
  utl::error FLW 201 "no abstract of crb_chan"
}
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

set site_width 0.054
set row_height 0.27
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL_WIDTH)
set spine $::env(TOP_SPINE_WIDTH)
set strip $::env(TOP_STRIP_HEIGHT)
set width [expr {2 * $margin + 4 * $partition_width + 2 * $channel + $spine}]
set core_sites [expr {int(ceil(($width - 8 * $site_width) / $site_width))}]
set core_top [expr {2.16 * ceil(($strip + $partition_height) / 2.16)}]

set core_left [expr {4 * $site_width}]
set core_right [expr {$core_left + $core_sites * $site_width}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_right $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $row_height $core_right $core_top]
utl::info FLW 202 [format "die %.3f by %.3f um, aspect %.2f" $die_right $die_top [expr {$die_right / $die_top}]]
