# outline
# The core is inset by four sites and one row, so that the outer rails and cell shapes stay inside the die.
# Rows + 1 is a multiple of 8, which puts the core top on an M4 track, and an SRAM flush with it has its
# pins on track.
set site_width 0.054
set row_height 0.27
set core_sites $::env(CHAN_CORE_SITES)
set core_rows $::env(CHAN_CORE_ROWS)
if {($core_rows + 1) % 8} {
  utl::error FLW 142 "$core_rows rows leave the core top off the M4 tracks"
}
set core_left [expr {4 * $site_width}]
set core_bottom $row_height
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_right $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
