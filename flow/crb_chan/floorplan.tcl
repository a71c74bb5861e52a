# outline
# The core is 1,492 sites by 631 rows (80.57 by 170.37 um), inset by four sites and one row, so that the
# outer rails and cell shapes stay inside the 81.0 by 170.91 um die. With the SRAMs that is the planned
# 54% utilization. The core top, 170.64 um, is a whole number of M4 tracks, so an SRAM flush with it
# has its pins on track.
set site_width 0.054
set row_height 0.27
set core_sites 1492
if {[info exists ::env(CHAN_CORE_SITES)] && $::env(CHAN_CORE_SITES) ne ""} {
  set core_sites $::env(CHAN_CORE_SITES)
  utl::warn FLW 141 "core widened to $core_sites sites, off the planned outline"
}
set core_left [expr {4 * $site_width}]
set core_bottom $row_height
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + 631 * $row_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_right $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
